# Skew and insertion delay of core_clk and ring_clk on the routed layout, at SS and FF, SRAMs and clock gates included

source flow/common.tcl
load_stage_corners detail_route

# sign-off's parasitics of each corner when given, else our own extraction
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(CLOCK_SPEF_DIR)/[string toupper $corner].spef
  }
  set parasitics "sign-off's extraction, $::env(CLOCK_SPEF_DIR)"
} else {
  extract_parasitics -ext_model_file $rcx_rules
  set parasitics "own extraction"
}

# clock pins by kind: registers, clock gates, SRAMs
proc sinks_of {clock} {
  set found [dict create registers {} gates {} srams {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_master} {
      dict lappend found srams $pin
    } else {
      dict lappend found registers $pin
    }
  }
  foreach pin [get_pins -hierarchical */CLK -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
      dict lappend found gates $pin
    }
  }
  return $found
}

proc summary {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set out [open $flow_dir/reports/clock_report.txt w]
report_line $out "Clock trees of tambour_pmd after routing, extracted wires, rising edge"
report_line $out "Insertion delay from the clock port; skew is the spread of the arrivals."
report_line $out "Parasitics: $parasitics"
report_line $out ""
report_line $out [format "%-9s %-6s %-10s %6s %9s %9s %9s %9s" clock corner pins count "min ps" "mean ps" "max ps" "skew ps"]
# A lower skew limit from the environment shows the verdict failing.
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} { set clock_skew_limit $::env(CLOCK_SKEW_LIMIT) }
set verdicts {}
foreach clock {core_clk ring_clk} {
  set sinks [sinks_of [get_clocks $clock]]
  foreach corner {ss ff} {
    set all {}
    set register_mean ""
    foreach kind {registers gates srams} {
      set times {}
      foreach pin [dict get $sinks $kind] {
        set time [clock_arrival $pin $clock $corner]
        if {$time ne ""} { lappend times $time }
      }
      if {![llength $times]} continue
      lassign [summary $times] count low mean high
      if {$kind eq "registers"} {
        set register_mean $mean
        lappend verdicts [list "$clock [string toupper $corner] register skew ps" [expr {$high - $low}] $clock_skew_limit]
        lappend verdicts [list "$clock [string toupper $corner] insertion delay ps" $high $clock_insertion_limit]
      }
      if {$kind ne "gates"} { set all [concat $all $times] }
      report_line $out [format "%-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [string toupper $corner] \
        $kind $count $low $mean $high [expr {$high - $low}]]
      if {$kind eq "srams"} {
        report_line $out [format "%-9s %-6s %-10s %6s %9.1f %9s %9.1f %9s" $clock [string toupper $corner] \
          "SRAM lead" "" [expr {$register_mean - $high}] "" [expr {$register_mean - $low}] ""]
      }
    }
    lassign [summary $all] count low mean high
    report_line $out [format "%-9s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [string toupper $corner] \
      "all sinks" $count $low $mean $high [expr {$high - $low}]]
  }
}

# Worst endpoint of a group of pins at one corner, from the timer's end report
proc worst_end {pins delay corner} {
  with_output_to_variable text { report_checks -to $pins -path_delay $delay -scenes $corner -format end }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required actual slack]} {
      return [list $pin $slack]
    }
  }
  error "no $delay path to [llength $pins] pins at $corner"
}

# Clock gate enables: setup at SS and hold at FF, the gates that stop whole
# units first, then the worst of the others
report_line $out ""
report_line $out [format "%-58s %12s %12s" "clock gate enable" "setup SS ps" "hold FF ps"]
set unit_gates {}
set leaf_gates {}
foreach pin [get_pins -hierarchical */ENA] {
  set name [get_full_name $pin]
  if {[regexp {u_gate_unit|u_unit_gate|u_write_gate|u_address_gate} $name]} {
    lappend unit_gates $pin
  } else {
    lappend leaf_gates $pin
  }
}
foreach pin $unit_gates {
  report_line $out [format "%-58s %12.1f %12.1f" [get_full_name $pin] \
    [lindex [worst_end $pin max ss] 1] [lindex [worst_end $pin min ff] 1]]
}
lassign [worst_end $leaf_gates max ss] setup_pin setup
lassign [worst_end $leaf_gates min ff] hold_pin hold
report_line $out [format "%-58s %12.1f %12s" "worst other gate: $setup_pin" $setup ""]
report_line $out [format "%-58s %12s %12.1f" "worst other gate: $hold_pin" "" $hold]

# SRAM inputs: the lead of their clock buys hold, so hold is shown at both
# corners
report_line $out ""
set sram_inputs {}
foreach cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![string match */clk [get_full_name $pin]]} { lappend sram_inputs $pin }
  }
}
report_line $out [format "SRAM inputs (%d pins)" [llength $sram_inputs]]
foreach {delay corner} {max ss min ss min ff} {
  lassign [worst_end $sram_inputs $delay $corner] pin slack
  report_line $out [format "  %-5s %-3s worst slack %7.1f ps at %s" [dict get {max setup min hold} $delay] \
    [string toupper $corner] $slack $pin]
}

# The timer's own view: skew between registers that share a path, with
# derates, uncertainty and reconvergence.
report_line $out ""
foreach corner {ss ff} {
  with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
  report_line $out "report_clock_skew at [string toupper $corner]:"
  foreach line [split [string trim $text] \n] { report_line $out "  $line" }
}

# verdict: skew and insertion delay of the registers at each corner
set lines [list "" [format "%-40s %9s %9s  %s" check value limit result]]
set failed 0
foreach verdict $verdicts {
  lassign $verdict name value limit
  set result [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { incr failed }
  lappend lines [format "%-40s %9.1f %9s  %s" $name $value "<= $limit" $result]
}
lappend lines "[expr {[llength $verdicts] - $failed}] passed, $failed failed"
foreach line $lines { report_line $out $line }
close $out
if {[info exists ::env(CHECK_REPORT)]} {
  set verdict_file [open $::env(CHECK_REPORT) w]
  foreach line $lines { puts $verdict_file $line }
  if {$failed} { puts $verdict_file "FAIL: clock report, $failed of [llength $verdicts] limits missed" }
  close $verdict_file
}
if {$failed} { exit 1 }
