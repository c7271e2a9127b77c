# tambour_pmd, scan shift mode (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# test controls
# Shift holds scan enable and scan mode high: every flop takes its scan input,
# every clock gate is open and both resets follow their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# test controls, north edge
set_input_delay {*}$core_outside -max 4500 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
