# Global route of the clock trees and signals on M2 to M7, antenna repair, timing on the routes

source flow/common.tcl
load_stage_corners cts

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# A route with overflow is kept too, so that its congestion can be judged
# here, but marked, and the detailed route refuses to start on it. Edges
# over the adjusted capacity alone leave free tracks and are only counted.
# The router writes its report only when some edge is over capacity.
set overflow 0
file delete -force $flow_dir/reports/global_route_congestion.rpt
if {[catch {global_route -congestion_report_file $flow_dir/reports/global_route_congestion.rpt} error]} {
  puts "global route with overflow: $error"
  set overflow 1
  global_route -allow_congestion -congestion_report_file $flow_dir/reports/global_route_congestion.rpt
}
if {[file exists $flow_dir/reports/global_route_congestion.rpt]} {
  set report [open $flow_dir/reports/global_route_congestion.rpt]
  set crowded [regexp -all {violation type} [read $report]]
  close $report
} else {
  set crowded "no report"
}

repair_antennas
set antennas [check_antennas -report_file $flow_dir/reports/global_route_antennas.rpt]

estimate_parasitics -global_routing
set out [open $flow_dir/reports/global_route.txt.part w]
report_line $out "Global route of tambour_pmd, functional mode, propagated clocks"
report_line $out ""
report_line $out [format "%-36s %12s" "overflow" [expr {$overflow ? "yes" : "none"}]]
report_line $out [format "%-36s %12s" "gcell edges over adjusted capacity" $crowded]
report_line $out [format "%-36s %12d" "antenna violations" $antennas]
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/global_route.txt.part $flow_dir/reports/global_route.txt

set flag [open $flow_dir/global_route.overflow w]
puts $flag $overflow
close $flag

save_stage global_route
