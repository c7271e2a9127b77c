# Steps of the flow that need laypnr's own commands; flow/common.tcl sources this file and each stage calls its hooks by name

# Wire estimates follow the platform's extraction rules from the clock tree
# on. A set_wire_rc after this would set the rules aside for every net.
proc hook_estimates {} {
  set_extraction_rules_file $::rcx_rules
}

# Hold that the extracted wires still miss after the detailed route is
# mended, routed and extracted again. -hold_missed_only pads no endpoint
# that meets hold. Without -more_rounds the rounds for nets that neighbours
# throw stay off: no limit asks for crosstalk buffers, and they crowd the
# routes.
proc hook_after_detail_route {bottom_layer top_layer} {
  repair_routed_timing -hold_margin $::hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::rcx_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
  set faults [check_wiring]
  set out [open $::flow_dir/reports/wiring.txt w]
  report_line $out "wiring faults (opens, dead ends, rings): $faults"
  close $out
}
