# Constraints that both modes of tambour_pmd share, read after the clocks and
# the case analysis of the mode

set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# core_clk
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a single view for every corner, so its own delays get
# twice the derate of the characterized cells.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [get_ports rx_ready]
set_load 15.0 [get_ports -filter "direction == output" dec_*]
set_load 5.0 [get_ports -filter "direction == output" ring_out_*]
set_load 5.0 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# sample stream, west edge
set rx_in [get_ports -filter "direction == input" rx_*]
set_input_delay {*}$core_outside -max 360 $rx_in
set_input_delay {*}$core_outside -min 0 $rx_in
set_output_delay {*}$core_outside -max 360 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_ready]

# decoder port, east edge
set dec_in [get_ports -filter "direction == input" dec_*]
set dec_out [get_ports -filter "direction == output" dec_*]
set_input_delay {*}$core_outside -max 450 $dec_in
set_input_delay {*}$core_outside -min 0 $dec_in
set_output_delay {*}$core_outside -max 450 $dec_out
set_output_delay {*}$core_outside -min 0 $dec_out

# register ring, north edge
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 4500 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan data, north edge
# Chains 0 to 10 shift on core_clk and chain 11 on ring_clk. The budgets
# hold in shift mode, and the functional mode sets them aside.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 4500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 4500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[11]}]

# crossings between core_clk and ring_clk
# The configuration and status words are held while an enable or a
# request passes a two-flop synchronizer, which takes two cycles of the
# capturing clock at least. Bounding every crossing path to one core_clk
# period keeps the held words and the first synchronizer stages well inside
# that window, and hold does not apply between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# Each reset port is asserted without regard to its clock and released
# through a reset synchronizer, so its paths get a bound of one period of
# their clock and no hold or removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
