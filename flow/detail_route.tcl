# Detailed route on the global route, fill, and the routed database, DEF and netlist

source flow/common.tcl

set flag [open $flow_dir/global_route.overflow]
set overflow [string trim [read $flag]]
close $flag
if {$overflow} {
  error "the global route overflows, see reports/global_route.txt; no detailed route on it"
}

load_stage_corners global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $flow_dir/reports/detail_route_drc.rpt

# Hold that the extracted wires still miss is mended in the hook, without
# buffers against crosstalk, which no limit asks for.
hold_cells_free 1
hook after_detail_route $bottom_layer $top_layer

# The chain heads are timed in shift mode alone, so they get a round of
# their own under the shift constraints. scan_en is freed first, since shift
# constraints that time it hold it no more.
unset_case_analysis [get_ports {scan_in[*]}]
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_sdc $shift_sdc
hook after_detail_route $bottom_layer $top_layer
hold_cells_free 0
read_sdc $::env(SDC_FILE)
set violations [detailed_route_num_drvs]

# Every gap in the rows gets a filler, beside the taps that stand.
filler_placement $fill_masters
global_connect
check_placement -verbose

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage detail_route
write_def $flow_dir/final.def.part
file rename -force $flow_dir/final.def.part $flow_dir/final.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $flow_dir/final.v.part
file rename -force $flow_dir/final.v.part $flow_dir/final.v

extract_parasitics -ext_model_file $rcx_rules
set out [open $flow_dir/reports/detail_route.txt.part w]
report_line $out "Detailed route of tambour_pmd, functional mode, extracted wires"
report_line $out ""
report_line $out [format "%-36s %12d" "router violations" $violations]
report_stage_figures $out
close $out
file rename -force $flow_dir/reports/detail_route.txt.part $flow_dir/reports/detail_route.txt
