# Sinks, driver, slew and clock arrival on the two clock leaves that take the new flops
source scripts/review_compact_status/load.tcl

foreach leaf {clknet_leaf_23_core_clk clknet_leaf_3_ring_clk} {
  set net [get_nets $leaf]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set in_pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  puts $out "leaf $leaf driver [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] sinks [llength $sinks]"
  puts $out [format "  driver input slew %.1f arrival %.1f / %.1f, output slew %.1f" \
    [get_property $in_pin slew_max] [get_property $in_pin arrival_max_rise] [get_property $in_pin arrival_min_rise] [get_property $driver slew_max]]
  foreach pin $sinks {
    puts $out [format "  sink %-70s slew_max %6.1f arrival_max %7.1f arrival_min %7.1f" [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# sinks on every leaf, to find the largest
foreach net [get_nets clknet_leaf_*] {
  set count [llength [get_pins -of_objects $net -filter "direction == input"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  puts $out [format "leafcount %-32s %3d worst_sink_slew %.1f" [get_full_name $net] $count $worst]
}

close $out
report_check_types -max_slew -max_capacitance -max_fanout >> $::env(REVIEW_OUT)
