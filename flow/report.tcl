# Timing at SS in the functional mode, utilization and congestion after placement

source flow/common.tcl
load_stage detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# worst paths in full
set timing $flow_dir/reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing

# cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 gates 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
    if {[string match *$slvt_suffix $name]} { dict incr counts slvt }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[string match SDFH* $name]} { dict incr counts scan_flops }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}

# summary
set out [open $flow_dir/reports/summary.txt.part w]
report_line $out "Placement of tambour_pmd, SS corner, functional mode, ideal clocks"
report_line $out ""
report_line $out [format "%-36s %12s" figure value]
report_line $out [format "%-36s %12.1f" "setup worst slack ps" [worst_slack -max]]
report_line $out [format "%-36s %12.1f" "setup TNS ps" [total_negative_slack -max]]
report_line $out [format "%-36s %12d" "setup failing endpoints" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
report_line $out [format "%-36s %12.1f" "hold worst slack ps (ideal clocks)" [worst_slack -min]]
report_line $out [format "%-36s %12d" "standard cells, without taps" [dict get $counts cells]]
report_line $out [format "%-36s %12d" "flops" [dict get $counts flops]]
report_line $out [format "%-36s %12d" "scan flops" [dict get $counts scan_flops]]
report_line $out [format "%-36s %12d" "clock gates" [dict get $counts gates]]
report_line $out [format "%-36s %12d" "taps" [dict get $counts taps]]
report_line $out [format "%-36s %12d" "SRAMs" [dict get $counts macros]]
report_line $out [format "%-36s %12.1f" "SLVT share of cells %" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
report_line $out [format "%-36s %12.1f" "standard cell area um2" [dict get $areas cells]]
report_line $out [format "%-36s %12.1f" "tap area um2" [dict get $areas taps]]
report_line $out [format "%-36s %12.1f" "SRAM area um2" [dict get $areas macros]]
report_line $out [format "%-36s %12.1f" "core area um2" $core_area]
report_line $out [format "%-36s %12.1f" "utilization, cells and SRAMs %" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
report_line $out [format "%-36s %12.1f" "utilization, with taps %" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area}]]

# worst endpoints
report_line $out ""
report_worst_endpoints $out 20

# Static drop at the default activity, fed over the M7 pins
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
report_line $out ""
foreach net {VDD VSS} {
  analyze_power_grid -net $net -fed_at_ports -voltage_file $flow_dir/reports/drop_$net.csv
  set csv [open $flow_dir/reports/drop_$net.csv]
  gets $csv
  set worst 0.0
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VSS" ? $volts : $supply_voltage - $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $csv
  report_line $out [format "%-36s %12.2f" "static drop estimate $net %" [expr {100 * $worst / $supply_voltage}]]
}

# Congestion, from a global route that is not kept
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
# The router writes its report only when some edge is over capacity.
file delete -force $flow_dir/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion.rpt
if {[file exists $flow_dir/reports/congestion.rpt]} {
  set report [open $flow_dir/reports/congestion.rpt]
  set congested [regexp -all {violation type} [read $report]]
  close $report
} else {
  set congested "no report"
}
report_line $out [format "%-36s %12s" "gcell edges over capacity" $congested]
close $out
file rename -force $flow_dir/reports/summary.txt.part $flow_dir/reports/summary.txt
