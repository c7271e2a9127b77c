# ECO of release 1.1 on the routed database of release 1.0: delay on the
# scan_en tree where its paths miss hold in scan shift.
#
# The released layout is read as it stands, under the ECO's shift
# constraints (scan_en timed against its budget, see eco/shift_scan_en.patch).
# In rounds, each endpoint of scan_en that misses the hold target at SS or
# FF gets one buffer in front of its pin, placed next to it. Only the new
# cells move: every other cell is locked while they are legalized, and only
# the fillers in their way are taken out. The touched nets are routed again
# by incremental global and detailed routing, the layout is extracted and
# timed again, and the next round starts. No start cell is moved or removed
# (fillers in the way aside), the clock tree is not touched, and registers
# keep their names.
#
# Settings from the environment: FLOW_DIR (the ECO's folder), ECO_START (the
# routed database of 1.0), SDC_FILE (the ECO's shift constraints).

source flow/common.tcl
source eco/settings.tcl

set block_start $::env(ECO_START)
if {![file exists $block_start]} { error "eco: the start database $block_start is missing" }

# corners as in the flow's last stages, and the ECO's shift constraints
define_corners ss ff
foreach lib [concat $slow_libs [list $sram_lib]] { read_liberty -corner ss $lib }
foreach lib [concat $fast_libs [list $sram_lib]] { read_liberty -corner ff $lib }
read_db $block_start
# The wires are extracted before the constraints are read, as sign-off
# does, so that the port budgets count from the mean clock arrival of the
# extracted tree.
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

set out [open $flow_dir/reports/eco.txt.part w]
report_line $out "ECO of tambour_pmd on the routed layout of 1.0: delay on the scan_en tree"
report_line $out "start: $block_start"
report_line $out "constraints: $::env(SDC_FILE)"
report_line $out "hold target [format %.1f $eco_hold_target] ps at SS and FF, own extraction"
report_line $out ""

# Place of every start cell, to prove at the end that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# endpoints of scan_en that miss the target, with their worst slack over
# both corners
proc missing_endpoints {target} {
  set found [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $target -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $pin]} { dict set found $pin [get_property $path slack] }
  }
  return $found
}

proc report_scan_en {out label} {
  foreach corner {ss ff} {
    set worst ""
    set where ""
    foreach path [lrange [find_timing_paths -from [get_ports scan_en] -path_delay min -scene $corner \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0 0] {
      set worst [get_property $path slack]
      set where [get_full_name [get_property $path endpoint]]
    }
    report_line $out [format "%-8s %s scan_en hold worst %7.1f ps at %s" $label [string toupper $corner] $worst $where]
  }
  foreach corner {ss ff} {
    report_line $out [format "%-8s %s shift setup worst %7.1f ps, hold worst %7.1f ps" $label [string toupper $corner] \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
}

# Fillers whose box meets a window around a point, in the point's row and
# the rows above and below
proc fillers_near {x y} {
  set half [expr {round($::eco_fill_window * $::dbu)}]
  set row_height [[lindex [$::block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set y0 [expr {$y - $row_height}]
  set y1 [expr {$y + $row_height}]
  set found {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend found $inst
  }
  return $found
}

report_scan_en $out before
report_line $out ""

set new_cells {}
set touched_nets {}
set removed_fillers 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set missing [missing_endpoints $eco_hold_target]
  if {![dict size $missing]} break
  report_line $out "round $round: [dict size $missing] endpoints under the target"

  global_route -start_incremental
  set placed_now {}
  dict for {pin slack} $missing {
    # the buffer goes in front of the pin, at the pin's place
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: endpoint $pin is not in the database" }
    set driver_net [[$iterm getNet] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach filler [fillers_near $x $y] {
      odb::dbInst_destroy $filler
      incr removed_fillers
    }
    set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_scan_en_hold -net_name eco_scan_en_hold]
    set name [get_full_name $buffer]
    set inst [$block findInst $name]
    lappend new_cells $name
    lappend placed_now $inst
    set out_net [[$inst findITerm Y] getNet]
    lappend touched_nets $driver_net [$out_net getName]
    report_line $out [format "  %-52s %7.1f ps: %s after net %s" $pin $slack $name $driver_net]
  }

  # Only the new cells move: every other cell is locked while they are
  # legalized, and gets its status back after.
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $placed_now} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED FIRM}} {
      dict set statuses [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }

  # The nets whose pins changed are routed again from scratch.
  foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $flow_dir/reports/eco_route_drc.rpt
  extract_parasitics -ext_model_file $rcx_rules -for_timing
}
set missing [missing_endpoints $eco_hold_target]
set violations [detailed_route_num_drvs]

# Gaps that the taken fillers leave are filled again.
filler_placement $fill_masters
global_connect
check_placement -verbose

# No start cell moved, and none went
set moved 0
set gone 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { incr gone; continue }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} { incr moved }
}

report_line $out ""
report_scan_en $out after
report_line $out ""
report_line $out [format "%-36s %12d" "cells added" [llength $new_cells]]
report_line $out [format "%-36s %12d" "start cells moved" $moved]
report_line $out [format "%-36s %12d" "start cells removed" $gone]
report_line $out [format "%-36s %12d" "fillers taken out in the way" $removed_fillers]
report_line $out [format "%-36s %12d" "nets routed again" [llength [lsort -unique $touched_nets]]]
report_line $out [format "%-36s %12d" "router violations" $violations]
report_line $out [format "%-36s %12d" "endpoints under the target" [dict size $missing]]
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/eco.txt.part $flow_dir/reports/eco.txt

if {$moved || $gone} { error "eco: $moved start cells moved and $gone removed" }
if {$violations} { error "eco: $violations router violations" }
if {[dict size $missing]} { error "eco: [dict size $missing] endpoints of scan_en still under the hold target" }

save_stage eco
write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $flow_dir/final.v.part
file rename -force $flow_dir/final.v.part $flow_dir/final.v
