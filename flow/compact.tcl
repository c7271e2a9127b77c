# Layout settings of tambour_pmd_compact: those of tambour_pmd, with the
# outline, pins and shift constraints of the compact plan

source flow/settings.tcl

# floorplan
set target_utilization 0.70
set aspect_ratio 1.868
set core_rows 443
set core_sites 4208
set utilization_range {0.66 0.72}

# pins
# scan_mode goes east: its only loads are the reset selects, which stand by
# the reset synchronizers at the east end.
set west_ports {rx_* scan_in* scan_out* scan_en core_clk core_rst_n}
set east_ports {dec_* ring_in_* ring_out_* scan_mode ring_clk ring_rst_n}
set north_ports {}
set clock_pin_side west

# scan_en is timed in shift, so it meets the scan muxes as logic and gets a
# port buffer.
set port_logic_pins {SI SE}

# The shift constraints time scan_en from the first run: the patched copy of
# the constraints beside the flow's folder.
if {[info exists ::env(FLOW_DIR)]} {
  set shift_sdc [file join [file dirname $::env(FLOW_DIR)] constraints shift.sdc]
}

# plan figures that the floorplan check holds the layout to
set plan_target_utilization 0.70
set plan_aspect 1.868
set plan_utilization 68.3
set plan_die_area 28700.0
set plan_unit_order {u_input u_combiner u_demapper u_softbuf.u_read_path}
set plan_east_units {u_regring}
