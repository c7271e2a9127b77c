# Repair of slew, load and setup timing, then legal placement

source flow/common.tcl
load_stage scan_stitch

# spare islands placed with the design, where the settings ask for them
if {[info exists spare_islands] && $spare_islands} {
  source flow/spare_islands.tcl
}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Output ports get the libraries' slew limit, which they lack, so that
# repair strengthens what drives the wires to the pins.
set_max_transition $port_slew [all_outputs]

# The functional mode holds scan_en by case analysis, which hides its net
# from repair. It switches at each start and end of shift all the same, so
# its thousands of SE pins get a buffer tree against the slew and load
# limits, with the case analysis lifted while repair runs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The paths as the RTL leaves them, before timing repair hides them
set out [open $flow_dir/reports/before_repair.txt w]
report_line $out [format "setup worst slack %.1f ps, TNS %.1f ps before timing repair" \
  [worst_slack -max] [total_negative_slack -max]]
report_worst_endpoints $out 40
close $out

repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place 1
