# Clock trees of core_clk and ring_clk, the SRAMs hung on the core_clk tree, then timing repair at SS and FF

source flow/common.tcl
load_stage_corners detail_place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Input ports that meet logic, inverters included, get a buffer of their
# own. Those that meet only the data pins of flops, which stand at the edge,
# or buffers need none. A scan input counts as logic, since it enters the
# flop's scan mux, and so does a scan enable where the settings time it
# (port_logic_pins). The buffers are kept from the repairs, which would take
# them out again where they cost time.
if {![info exists port_logic_pins]} { set port_logic_pins {SI} }
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL" && ![string match BUF* [[$inst getMaster] getName]]} { set logic 1 }
    if {[[$iterm getMTerm] getName] in $port_logic_pins} { set logic 1 }
  }
  if {!$logic} continue
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
  set_dont_touch $buffer
  incr port_buffers
}
puts "$port_buffers input ports that meet logic buffered"

# Clock wires are estimated by the extraction rules on the layers that they
# will take (the estimates hook), not by the platform's clock value of
# 51 ohm/um, where M5 has 19.
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would balance the SRAMs with the bank registers one gate
# further down their pair's clock, which leaves their inputs no clock lead.
# They are taken off now and hung on the pair gate's own output once the
# tree stands.
# An SRAM with a clock gate of its own (sram_gates) stays on the gate, and
# the gate's clock pin comes off in its place.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  if {[info exists sram_gates] && $sram_gates} {
    set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm CLK]
  }
  lappend srams [list $inst $pin [$pin getNet]]
  $pin disconnect
}
puts "[llength $srams] SRAM clock pins taken off the tree"

clock_tree_synthesis -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM gets a buffer of its own on the net that its pair gate drives,
# placed above the macro at its clock pin, since the pin's 25 fF would slow
# that net's tree.
set index 0
if {[info exists sram_gates] && $sram_gates} {
  # Each SRAM's gate goes back on its pair's unit gate output, moves above
  # the macro at its clock pin and drives the pin alone, so it needs no
  # buffer. A strong gate keeps the pin's edge sharp.
  foreach entry $srams {
    lassign $entry inst pin net
    set gate [$pin getInst]
    $pin connect $net
    $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
    lassign [pin_center [$inst findITerm clk]] x
    set y [expr {[[$inst getBBox] yMax] + round(($sram_halo + 0.27) * $dbu)}]
    $gate setLocation $x $y
  }
} elseif {[info exists srams_per_bank] && $srams_per_bank > 1} {
  source flow/cts_stacked.tcl
} else {
  foreach entry $srams {
    lassign $entry inst pin net
    $pin connect $net
    lassign [pin_center $pin] x
    set y [expr {[[$inst getBBox] yMax] + round(($sram_halo + 0.27) * $dbu)}]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins "[$inst getName]/clk"]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    incr index
  }
}
estimate_parasitics -placement

# SRAM clocks against the bank registers of their pair, which sit one gate
# further down the same pair clock
set out [open $flow_dir/reports/cts_sram_clocks.txt w]
report_line $out [format "%-48s %8s %8s %8s %8s" SRAM "SS ps" "FF ps" "lead SS" "lead FF"]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [string map {\\ {}} [$inst getName]]
  set pair [string range $name 0 [expr {[string first ".u_sram_" $name] - 1}]]
  set bank [expr {[string match *u_sram_even* $name] ? "row_even" : "row_odd"}]
  set registers [get_pins -quiet "${pair}.${bank}*/CLK"]
  if {![llength $registers]} { error "no bank registers of $name found" }
  set row {}
  foreach corner {ss ff} {
    set arrival [clock_arrival [get_pins "$name/clk"] core_clk $corner]
    set sum 0.0
    foreach pin $registers { set sum [expr {$sum + [clock_arrival $pin core_clk $corner]}] }
    lappend row $arrival [expr {$sum / [llength $registers] - $arrival}]
  }
  lassign $row ss lead_ss ff lead_ff
  report_line $out [format "%-48s %8.1f %8.1f %8.1f %8.1f" $name $ss $ff $lead_ss $lead_ff]
}
close $out

report_cts -out_file $flow_dir/reports/cts.rpt

# Port budgets follow the tree once it stands: the constraints are read
# again, and at_mean_arrival now counts from a register near the mean.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open $flow_dir/reports/cts_timing.txt w]
proc report_corners {out label} {
  foreach corner {ss ff} {
    report_line $out [format "%-24s %s setup WNS %7.1f ps, TNS %9.1f ps; hold WNS %7.1f ps, TNS %9.1f ps" $label \
      [string toupper $corner] [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
report_corners $out "tree built"

# The repairs see scan_en free, so that its tree keeps to the slew and load
# limits, and then time the functional mode again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
report_corners $out "setup repaired"
hold_cells_free 1
repair_timing -hold -hold_margin $hold_margin
report_corners $out "hold repaired"

# The functional mode holds scan_in low and sets scan_out aside, so the ends
# of the chains get their hold repaired under the shift constraints, with
# scan_en freed for those that time it. The functional constraints come back
# after.
unset_case_analysis [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $shift_sdc
estimate_parasitics -placement
report_corners $out "shift mode"
repair_timing -hold -hold_margin $hold_margin
report_corners $out "shift hold repaired"
hold_cells_free 0
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners $out "legal placement"
close $out

set out [open $flow_dir/reports/cts.txt.part w]
report_line $out "Clock trees of tambour_pmd, functional mode, estimated wires"
report_line $out ""
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/cts.txt.part $flow_dir/reports/cts.txt

save_stage cts
