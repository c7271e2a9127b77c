# Load, slew and clock-to-output of every synchronizer's first stage, and its slack to the second
source scripts/review_compact_status/load.tcl

foreach stage [get_cells -hierarchical *_sync.stage1*] {
  set name [get_full_name $stage]
  set qn [get_pins $name/QN]
  set next [get_pins [string map {stage1 q} $name]/D]
  set loads [lmap p [get_pins -of_objects [get_nets -of_objects $qn] -filter "direction == input"] {get_full_name $p}]
  puts $out [format "%-50s slew %.1f arrival at QN %.1f slack to q %s loads %s" $name \
    [get_property $qn slew_max] [get_property $qn arrival_max_rise] [worst_slack max -from $qn -to $next] $loads]
  close $out
  report_checks -from $qn -to $next -fields {cap slew} -digits 1 >> $::env(REVIEW_OUT)
  set out [open $::env(REVIEW_OUT) a]
}
close $out
