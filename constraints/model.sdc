# tambour_pmd, timing models of the hand-off views (ps, fF)

# A model holds the arcs of both modes: the functional clocks and budgets,
# and the scan ports with the budgets of shift. No test control or scan
# input is held constant here, since a constant port gets no arcs and the
# top times scan_en, scan_mode and scan_in in its own shift mode. The data
# ports keep their functional arcs, or take a few ps more where a free scan
# enable reaches a scan mux. The reset ports get the recovery arcs of shift,
# where they reset every flop directly, which are the longer ones.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_ports {scan_in[*]}]

# test controls, north edge
set_input_delay {*}$core_outside -max 4500 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]
