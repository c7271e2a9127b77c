# Outline of tambour_pmd, frozen in the settings and checked against the synthesized netlist

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design tambour_pmd
read_constraints

# area to place, with every flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twin_of [dict create]
foreach {flop twin} $scan_twins {
  foreach flavor {L SL} {
    dict set twin_of ${flop}_ASAP7_75t_$flavor [$db findMaster ${twin}_ASAP7_75t_$flavor]
  }
}
set cell_area 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin_of [$master getName]] && ![scan_excluded [$inst getName]]} {
    set master [dict get $twin_of [$master getName]]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is aspect_ratio times as wide as high, and the core inside the
# margin holds the cells and SRAMs at the target utilization:
# (aspect_ratio * h - 2m) * (h - 2m) = core area, solved for the die height h.
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_target [expr {($cell_area + $sram_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set half_b [expr {$m * ($a + 1)}]
set die_height [expr {($half_b + sqrt($half_b * $half_b - $a * (4 * $m * $m - $core_target))) / $a}]
set derived_rows [expr {int(round(($die_height - 2 * $m) / $row_height))}]
set derived_sites [expr {int(round($core_target / ($derived_rows * $row_height) / $site_width))}]

# frozen outline, where the settings give one
if {[info exists core_rows]} {
  set rows $core_rows
  set sites $core_sites
  set outline "frozen at $rows rows and $sites sites"
} else {
  set rows $derived_rows
  set sites $derived_sites
  set outline "derived from the netlist"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]

set out [open $flow_dir/reports/floorplan.txt w]
report_line $out "Outline derivation"
report_line $out [format "  standard cells, %d flops as scan flops  %10.1f um2" $flops $cell_area]
report_line $out [format "  SRAMs                                  %10.1f um2" $sram_area]
report_line $out [format "  core at %.0f%% utilization               %10.1f um2" [expr {100 * $target_utilization}] $core_target]
report_line $out [format "  core %d rows of %.3f um, %d sites of %.3f um" $derived_rows $row_height $derived_sites $site_width]
report_line $out ""
report_line $out "Outline, $outline"
report_line $out [format "  core %.3f x %.3f um, %.1f um2, utilization %.2f%%" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
report_line $out [format "  die  %.3f x %.3f um with a %.2f um margin, aspect %.3f" $die_width $die_height $m \
  [expr {$die_width / $die_height}]]
close $out

# A netlist that no longer fits the outline at a sound utilization has
# changed enough for the outline to be reviewed.
lassign $utilization_range least most
if {$utilization < $least || $utilization > $most} {
  error [format "the netlist fills %.2f%% of the core, outside %.0f%% to %.0f%%; review the outline in flow/settings.tcl" \
    [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $most}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_script

save_stage floorplan
