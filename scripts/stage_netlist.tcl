# Netlist and DEF of an unrouted layout stage, for the power estimate

source flow/common.tcl

if {![info exists ::env(POWER_STAGE)]} { error "stage netlist: POWER_STAGE must name a layout stage" }
set stage $::env(POWER_STAGE)
set db $flow_dir/$stage.odb
if {![file exists $db]} { error "stage netlist: $db is missing" }
read_libraries
read_db $db

# The wires are estimated from the placement, so every cell must stand in it.
set cells 0
set unplaced {}
foreach inst [[ord::get_db_block] getInsts] {
  incr cells
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
set report [open $::env(CHECK_REPORT) w]
if {[llength $unplaced]} {
  report_line $report "FAIL: $stage has [llength $unplaced] of $cells cells unplaced, such as [lindex $unplaced 0]"
  close $report
  exit 1
}

# taps and fill are left out of the netlist, as in the routed one
set out_dir $flow_dir/power_stage
file mkdir $out_dir
write_def $out_dir/$stage.def.part
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $out_dir/$stage.v.part
file rename -force $out_dir/$stage.def.part $out_dir/$stage.def
file rename -force $out_dir/$stage.v.part $out_dir/$stage.v
report_line $report "stage netlist of $stage: $cells cells placed, $out_dir/$stage.def and $stage.v written"
close $report
