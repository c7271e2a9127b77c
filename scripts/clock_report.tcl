# Skew and insertion delay of core_clk and ring_clk on the routed layout, at SS and FF, SRAMs and clock gates included

source flow/common.tcl
load_stage_corners detail_route
extract_parasitics -ext_model_file $rcx_rules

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
report_line $out ""
report_line $out [format "%-9s %-6s %-10s %6s %9s %9s %9s %9s" clock corner pins count "min ps" "mean ps" "max ps" "skew ps"]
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
      if {$kind eq "registers"} { set register_mean $mean }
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

# The timer's own view: skew between registers that share a path, with
# derates, uncertainty and reconvergence.
report_line $out ""
foreach corner {ss ff} {
  with_output_to_variable text { report_clock_skew -scenes $corner -digits 1 }
  report_line $out "report_clock_skew at [string toupper $corner]:"
  foreach line [split [string trim $text] \n] { report_line $out "  $line" }
}
close $out
