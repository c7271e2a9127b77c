# tambour_pmd, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 904.2 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# test controls
# The tester holds scan enable and scan mode low outside scan shift, so the
# scan muxes take functional data, the clock gates follow their enables and
# the resets come from their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# scan data
# Scan data moves in shift mode alone, where its budgets are timed. Outside
# shift the tester holds scan_in low, as the interface requires, so the scan
# inputs of the chain heads are constant here. Nothing samples scan_out.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
