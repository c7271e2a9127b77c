# Shift-mode timing of the scan links into and out of each new flop
source scripts/review_compact_status/load.tcl

puts $out "link from to setup hold"
foreach flop [get_cells -hierarchical {u_regring.u_core_link.ring_edges* u_regring.u_core_link.tick_seen* u_regring.u_core_link.u_tick_sync.* u_regring.u_node.ring_tick*}] {
  set name [get_full_name $flop]
  set si_net [get_nets -of_objects [get_pins $name/SI]]
  set previous [get_pins -of_objects $si_net -filter "direction == output"]
  set qn_net [get_nets -of_objects [get_pins $name/QN]]
  set next [get_pins -of_objects $qn_net -filter "direction == input && lib_pin_name == SI"]
  foreach {from to} [list $previous [get_pins $name/SI] [get_pins $name/QN] $next] {
    foreach end $to {
      set setup [worst_slack max -from $from -to $end]
      set hold [worst_slack min -from $from -to $end]
      puts $out [format "link %-60s %-70s setup %8s hold %8s" [get_full_name $from] [get_full_name $end] $setup $hold]
      close $out
      report_checks -path_delay min -from $from -to $end -fields {cap slew} -digits 1 >> $::env(REVIEW_OUT)
      set out [open $::env(REVIEW_OUT) a]
    }
  }
}
close $out
