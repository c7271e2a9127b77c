# Setup or hold slack (by corner: SS setup, FF hold) at every clock gate's ENA, the ten tightest

source scripts/review_lp/corner.tcl
set side [expr {$::env(REVIEW_CORNER) eq "SS" ? "max" : "min"}]
set rows {}
foreach pin [get_pins -hierarchical */ENA] {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  lappend rows [list $slack [get_full_name $pin]]
}
if {![llength $rows]} { error "review: no clock gate enables" }
puts "clock gate enables [llength $rows], $side slack at $::env(REVIEW_CORNER)"
foreach row [lrange [lsort -real -index 0 $rows] 0 9] { puts [format "%9.1f  %s" {*}$row] }
