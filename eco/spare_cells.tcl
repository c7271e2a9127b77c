# Spare cells in a routed database: islands of the mix in
# eco/spare_settings.tcl on a grid over the logic strip, each cell in free
# sites near its island's centre, inputs on tie-low cells of the island.
# Start cells keep their places; only fillers in the way go, and the gaps
# are filled again. The tie nets are the only nets routed.
#
# Settings from the environment: FLOW_DIR (the output folder), SPARE_START
# (the routed database), SDC_FILE (the functional constraints).

source flow/common.tcl
source eco/spare_settings.tcl

set block_start $::env(SPARE_START)
if {![file exists $block_start]} { error "spare cells: the start database $block_start is missing" }

define_corners ss ff
foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty -corner ss $lib }
foreach lib [concat $fast_libs [list $sram_lib]] { read_liberty -corner ff $lib }
read_db $block_start

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

set out [open $flow_dir/reports/spare.txt.part w]
report_line $out "Spare cells of tambour_pmd"
report_line $out "start: $block_start"
report_line $out ""

set start_places [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

# the logic strip: above the SRAM row and its halo, across the core
set core [$block getCoreArea]
set strip_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {[[$inst getBBox] yMax] + round($sram_halo * $dbu)}]
    if {$top > $strip_bottom} { set strip_bottom $top }
  }
}
set strip_top [$core yMax]
set strip_left [$core xMin]
set strip_right [$core xMax]
report_line $out [format "logic strip: x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {double($strip_left) / $dbu}] [expr {double($strip_right) / $dbu}] \
  [expr {double($strip_bottom) / $dbu}] [expr {double($strip_top) / $dbu}]]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc new_inst {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "spare cells: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# islands: cells in rows of about the island's width, centred
set new_cells {}
set tie_nets {}
set island_rows {}
set removed_fillers 0
set island 0
for {set row 0} {$row < $spare_island_rows} {incr row} {
  for {set column 0} {$column < $spare_island_columns} {incr column} {
    set name [format "spare_%02d" $island]
    set center_x [expr {$strip_left + round(($column + 0.5) * ($strip_right - $strip_left) / $spare_island_columns)}]
    set center_y [expr {$strip_bottom + round(($row + 0.5) * ($strip_top - $strip_bottom) / $spare_island_rows)}]

    # the fillers in the window
    set half_x [expr {round($spare_window_x * $dbu)}]
    set half_y [expr {round($spare_window_y * $dbu)}]
    foreach filler [$block getInsts] {
      if {![[$filler getMaster] isFiller]} continue
      set box [$filler getBBox]
      if {[$box xMax] <= $center_x - $half_x || [$box xMin] >= $center_x + $half_x} continue
      if {[$box yMax] <= $center_y - $half_y || [$box yMin] >= $center_y + $half_y} continue
      odb::dbInst_destroy $filler
      incr removed_fillers
    }

    # tie cells, one for each group
    set ties [dict create]
    set start_x [expr {$center_x - round(1.5 * $dbu)}]
    set x $start_x
    set y [expr {$center_y - $row_height}]
    foreach group $spare_tie_groups {
      set tie [new_inst $spare_tie_master ${name}_tie_$group $x $y]
      set x [expr {$x + [[$tie getMaster] getWidth]}]
      set net [odb::dbNet_create $block ${name}_low_$group]
      [$tie findITerm L] connect $net
      dict set ties $group [list $net 0]
      lappend tie_nets $net
    }

    # the mix, every input on its group's tie net
    foreach {kind master count group} $spare_island_cells {
      for {set index 0} {$index < $count} {incr index} {
        set width [[$db findMaster $master] getWidth]
        if {$x + $width > $center_x + round(1.5 * $dbu)} {
          set x $start_x
          set y [expr {$y + $row_height}]
        }
        set inst [new_inst $master ${name}_${kind}_$index $x $y]
        set x [expr {$x + $width}]
        lassign [dict get $ties $group] net fanout
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          $iterm connect $net
          incr fanout
        }
        if {$fanout > $spare_tie_fanout} { error "spare cells: $name tie net of $group drives $fanout inputs" }
        dict set ties $group [list $net $fanout]
        lappend island_rows [list $name $kind $index [$inst getName] $master [$net getName]]
      }
    }
    incr island
  }
}
report_line $out "$island islands, [llength $new_cells] cells, [llength $tie_nets] tie nets, $removed_fillers fillers taken out"

# legalized into the free sites, every start cell locked
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

# the tie nets routed, the gaps filled
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/spare_route_drc.rpt
set violations [detailed_route_num_drvs]
filler_placement $fill_masters
global_connect
check_placement -verbose

# no start cell moved or went
set moved 0
set gone 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr gone; continue }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { incr moved }
}

# where each island ended up: the spread of its cells from the centre
report_line $out ""
report_line $out [format "%-10s %9s %9s %9s %9s" island "x um" "y um" "spread um" "cells"]
set islands [dict create]
foreach row $island_rows {
  lassign $row name kind index inst_name
  dict lappend islands $name [$block findInst $inst_name]
}
foreach name [lsort [dict keys $islands]] {
  set insts [dict get $islands $name]
  set xs [lmap inst $insts { expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2} }]
  set ys [lmap inst $insts { expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2} }]
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spread 0
  foreach x $xs y $ys { set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}] }
  report_line $out [format "%-10s %9.2f %9.2f %9.2f %9d" $name [expr {double($cx) / $dbu}] \
    [expr {double($cy) / $dbu}] [expr {double($spread) / $dbu}] [llength $insts]]
}

# area and leakage of the spares at TT come from the netlist's report
set spare_area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

report_line $out ""
report_line $out [format "%-36s %12d" "cells added" [llength $new_cells]]
report_line $out [format "%-36s %12.2f" "  their area um2" $spare_area]
report_line $out [format "%-36s %12d" "tie nets" [llength $tie_nets]]
report_line $out [format "%-36s %12d" "start cells moved" $moved]
report_line $out [format "%-36s %12d" "start cells removed" $gone]
report_line $out [format "%-36s %12d" "fillers taken out in the way" $removed_fillers]
report_line $out [format "%-36s %12d" "router violations" $violations]

# timing of the block as it stands, own extraction
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/spare.txt.part $flow_dir/reports/spare.txt

if {$moved} { error "spare cells: $moved start cells moved" }
if {$gone} { error "spare cells: $gone start cells went" }
if {$violations} { error "spare cells: $violations router violations" }

# the spare list for the metal-only ECO
set list_out [open $flow_dir/spare_cells.tsv.part w]
puts $list_out [join {island kind index instance master tie_net x_um y_um} \t]
foreach row $island_rows {
  lassign $row name kind index inst_name master net
  set box [[$block findInst $inst_name] getBBox]
  puts $list_out [join [list $name $kind $index $inst_name $master $net \
    [format %.3f [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]] \
    [format %.3f [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]] \t]
}
close $list_out
file rename -force $flow_dir/spare_cells.tsv.part $flow_dir/spare_cells.tsv

save_stage spare
write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $flow_dir/final.v.part
file rename -force $flow_dir/final.v.part $flow_dir/final.v
