# core_clk arrival spread over the rising-edge registers (SRAMs and clock gates apart) at one corner, against the clock report's 45 ps and 300 ps

source scripts/review_lp/corner.tcl

set times {}
foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
  lappend times [list [expr {($early + $late) / 2}] [get_full_name $pin]]
}
if {[llength $times] < 5000} { error "review: only [llength $times] register clock pins timed" }
set times [lsort -real -index 0 $times]
set low [lindex $times 0]
set high [lindex $times end]
set sum 0.0
foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
puts [format "core_clk %s registers %d: min %.1f (%s) mean %.1f max %.1f (%s) skew %.1f ps" $::env(REVIEW_CORNER) \
  [llength $times] [lindex $low 0] [lindex $low 1] [expr {$sum / [llength $times]}] [lindex $high 0] [lindex $high 1] \
  [expr {[lindex $high 0] - [lindex $low 0]}]]

# mean by unit, bank pairs apart
set units [dict create]
foreach entry $times {
  lassign $entry time name
  set unit [lindex [split $name .] 0]
  if {[regexp {g_pair\[(\d)\]} $name -> pair]} { set unit "pair $pair" }
  dict lappend units $unit $time
}
dict for {unit values} $units {
  puts [format "  %-14s %5d  mean %6.1f  max %6.1f ps" $unit [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
