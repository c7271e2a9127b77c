# Clock trees of core_clk and ring_clk, the SRAMs hung on the core_clk tree, then timing repair at SS and FF

source flow/common.tcl
load_stage_corners detail_place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Input ports that meet logic, inverters included, get a buffer of their
# own. Those that meet only the data pins of flops, which stand at the edge,
# or buffers need none. A scan input counts as logic, since it enters the
# flop's scan mux. The buffers are kept from the repairs, which would take
# them out again where they cost time.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk ring_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL" && ![string match BUF* [[$inst getMaster] getName]]} { set logic 1 }
    if {[[$iterm getMTerm] getName] eq "SI"} { set logic 1 }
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
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. They are taken off now and hung on the
# register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst $pin]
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

# taps of the core_clk tree: nets behind the port through buffers and
# inverters alone, so that no clock gate stands before an SRAM
set root [[$block findBTerm core_clk] getNet]
set taps {}
set queue [list $root]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" || $net eq $root} { lappend taps [list $net $driver] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
    }
  }
}

# Each SRAM gets a clock buffer of its own beside its clock pin, since
# the pin's 25 fF would slow any tree net that it joined. The buffer takes
# the tree net whose arrival at the SRAM lies closest to sram_clock_lead
# before the mean arrival at the registers, set at the fast corner, where
# hold binds. Nets are ranked by the arrival at their driver and the way to
# their nearest pin, the best few are tried, and a net feeds two SRAMs at
# most. The port's own net is left alone, as its wire would slow every tree.
foreach corner {ss ff} {
  set mean_before($corner) [mean_clock_arrival core_clk $corner]
}
set target [expr {$mean_before(ff) - $sram_clock_lead}]

set tap_arrival {}
foreach tap $taps {
  lassign $tap net driver
  if {$net eq $root} continue
  set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] core_clk ff]
  if {$arrival ne ""} { dict set tap_arrival $net $arrival }
}

proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

set fed {}
set records {}
set index 0
foreach entry $srams {
  lassign $entry inst pin
  lassign [pin_center $pin] x
  set y [expr {[[$inst getBBox] yMax] + round(($sram_halo + 0.27) * $dbu)}]
  set load [get_pins "[$inst getName]/clk"]

  set ranked {}
  dict for {net arrival} $tap_arrival {
    if {[dict exists $fed $net] && [dict get $fed $net] >= 2} continue
    set distance [expr {double([nearest_pin $net $x $y]) / $dbu}]
    lappend ranked [list [expr {abs($arrival + 30 + 0.3 * $distance - $target)}] $net $distance]
  }
  set ranked [lsort -real -index 0 $ranked]
  $pin connect [lindex $ranked 0 1]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $load] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best ""
  foreach candidate [lrange $ranked 0 4] {
    lassign $candidate estimate net distance
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $load core_clk ff]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
      set best [list $arrival $net $distance]
    }
  }
  lassign $best arrival net distance
  $input disconnect
  $input connect $net
  dict incr fed $net
  lappend records [list $inst $net $distance]
  incr index
}
estimate_parasitics -placement
foreach corner {ss ff} {
  set mean($corner) [mean_clock_arrival core_clk $corner]
}

set out [open $flow_dir/reports/cts_sram_clocks.txt w]
report_line $out [format "mean register arrival of core_clk before the SRAMs: SS %.1f ps, FF %.1f ps; SRAM target at FF %.1f ps" \
  $mean_before(ss) $mean_before(ff) $target]
report_line $out [format "mean register arrival of core_clk with the SRAMs:   SS %.1f ps, FF %.1f ps" $mean(ss) $mean(ff)]
report_line $out [format "%-48s %-26s %7s %7s %7s %7s %7s" SRAM tap "way um" "SS ps" "FF ps" "lead SS" "lead FF"]
foreach record $records {
  lassign $record inst net distance
  set name [string map {\\ {}} [$inst getName]]
  set pin_name "$name/clk"
  set ss [clock_arrival [get_pins $pin_name] core_clk ss]
  set ff [clock_arrival [get_pins $pin_name] core_clk ff]
  report_line $out [format "%-48s %-26s %7.1f %7.1f %7.1f %7.1f %7.1f" $name [$net getName] $distance $ss $ff \
    [expr {$mean(ss) - $ss}] [expr {$mean(ff) - $ff}]]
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
repair_timing -hold -hold_margin $hold_margin
report_corners $out "hold repaired"

# The functional mode holds scan_in low and sets scan_out aside, so the ends
# of the chains get their hold repaired under the shift constraints. The
# functional constraints come back after.
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $shift_sdc
estimate_parasitics -placement
report_corners $out "shift mode"
repair_timing -hold -hold_margin $hold_margin
report_corners $out "shift hold repaired"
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
