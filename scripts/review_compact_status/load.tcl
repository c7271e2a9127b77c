# Loads a compact netlist at one corner and mode with sign-off's parasitics

foreach name {REVIEW_LAYOUT REVIEW_CORNER REVIEW_MODE REVIEW_NETLIST REVIEW_SPEF REVIEW_SDC_DIR REVIEW_OUT} {
  if {![info exists ::env($name)]} { error "review: $name is not set" }
}
set corner $::env(REVIEW_CORNER)
set mode $::env(REVIEW_MODE)
source flow/settings.tcl

set libs $slow_libs
if {$corner eq "FF"} { set libs $fast_libs }
lappend libs $sram_lib
foreach file [concat $libs [list $::env(REVIEW_NETLIST) $::env(REVIEW_SPEF) $tech_lef $sram_lef] $cell_lefs] {
  if {![file exists $file]} { error "review: $file is missing" }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib $libs { read_liberty $lib }
read_verilog $::env(REVIEW_NETLIST)
link_design tambour_pmd
read_spef $::env(REVIEW_SPEF)

# The port budgets count from the propagated tree, so the SDC is read with
# the parasitics in place, as sign-off reads it.
set ::clock_tree_built 1
read_sdc [file join $::env(REVIEW_SDC_DIR) $mode.sdc]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps -capacitance fF

set out [open $::env(REVIEW_OUT) w]
set ws [sta::worst_slack_cmd max]
set wh [sta::worst_slack_cmd min]
puts $out [format "%s %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $::env(REVIEW_LAYOUT) $corner $mode [expr {$ws * 1e12}] [expr {$wh * 1e12}]]

set new_cells [concat [get_cells eco_status_*] [get_cells -hierarchical {u_regring.u_core_link.ring_edges* u_regring.u_core_link.tick_seen* u_regring.u_core_link.u_tick_sync.* u_regring.u_node.ring_tick*}]]

proc worst_slack {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} { return untimed }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
