# Worst setup and hold through the rerouted nets that cross the SRAM channels, and the long functional reroute
source scripts/review_compact_status/load.tcl

set names {eco_status_net_5 _00162_ eco_status_net_6 _01012_ net141 _07658_ _02505_ eco_status_net_2}
puts $out "net driver loads setup hold"
foreach name $names {
  if {[llength [get_nets -quiet $name]] == 0} { puts $out "$name: not in this netlist"; continue }
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  puts $out [format "%-18s %-60s loads %2d setup %8s hold %8s slew at loads %.1f" $name [get_full_name $driver] [llength $loads] \
    [worst_slack max -through $driver] [worst_slack min -through $driver] \
    [tcl::mathfunc::max {*}[lmap p $loads {get_property $p slew_max}]]]
  foreach load $loads {
    puts $out [format "    to %-70s setup %8s hold %8s" [get_full_name $load] [worst_slack max -through $load] [worst_slack min -through $load]]
  }
  close $out
  report_checks -path_delay max -through $driver -fields {cap slew fanout} -digits 1 >> $::env(REVIEW_OUT)
  set out [open $::env(REVIEW_OUT) a]
}
close $out
