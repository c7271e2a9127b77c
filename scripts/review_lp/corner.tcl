# Loads the routed lp netlist at one corner and mode with sign-off's parasitics (REVIEW_CORNER SS|FF, REVIEW_MODE func|shift)

foreach name {REVIEW_CORNER REVIEW_MODE REVIEW_NETLIST REVIEW_SPEF REVIEW_SDC_DIR} {
  if {![info exists ::env($name)]} { error "review: $name is not set" }
}
set corner $::env(REVIEW_CORNER)
if {$corner ni {SS FF}} { error "review: corner $corner is neither SS nor FF" }
source flow/settings.tcl

set libs $slow_libs
if {$corner eq "FF"} { set libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }] }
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

# The SDC counts port budgets from the propagated tree, so it is read with
# the parasitics in place, as sign-off does.
set ::clock_tree_built 1
read_sdc [file join $::env(REVIEW_SDC_DIR) $::env(REVIEW_MODE).sdc]
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps -capacitance fF

set ws [sta::worst_slack_cmd max]
set wh [sta::worst_slack_cmd min]
puts [format "review corner %s mode %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner $::env(REVIEW_MODE) [expr {$ws * 1e12}] [expr {$wh * 1e12}]]
