# Slack and delay of every HB1xp67..HB4xp67 cell at one corner, with the worst setup paths through the tightest ones (REVIEW_OUT)

source scripts/review_lp/corner.tcl
if {![info exists ::env(REVIEW_OUT)]} { error "review: REVIEW_OUT is not set" }

set cells [get_cells -hierarchical -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
if {![llength $cells]} { error "review: no delay cells found" }
set out [open $::env(REVIEW_OUT) w]
puts $out [join {instance master setup_slack_ps hold_slack_ps delay_ps} \t]
set rows {}
foreach cell $cells {
  set name [get_full_name $cell]
  set in [get_pins $name/A]
  set y [get_pins $name/Y]
  set delay 0.0
  foreach edge {rise fall} {
    set a [get_property $in arrival_max_$edge]
    set b [get_property $y arrival_max_$edge]
    if {$a ne "" && $b ne "" && abs($a) < 1e6 && abs($b) < 1e6} { set delay [expr {max($delay, $b - $a)}] }
  }
  set setup [get_property $y slack_max]
  set hold [get_property $y slack_min]
  puts $out [join [list $name [get_property $cell ref_name] [format %.2f $setup] [format %.2f $hold] [format %.2f $delay]] \t]
  lappend rows [list $name $setup]
}
close $out

# worst setup paths through the ten tightest
foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
  lassign $row name setup
  puts [format "== %s setup %.1f ps" $name $setup]
  report_checks -path_delay max -through [get_pins $name/Y] -digits 1 -fields {cap slew}
}
