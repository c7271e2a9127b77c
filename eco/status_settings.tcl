# Settings of the status ECO (eco/status_cones.tcl, eco/status_wait.tcl)

# Cells that end a cone: registers, clock gates and SRAMs, and the reset
# selects, which stay single cells for case analysis on scan_mode
set eco_sequential_masters {^(DFF|SDF|ICG|DH|DL|fakeram)}
set eco_kept_cells {u_core_reset.u_reset_select u_ring_reset.u_reset_select}

# pins whose cones are traced
set eco_data_pins {D ENA}

# inverter for a start whose polarity the layout's tree lacks
set eco_inverter INVx1_ASAP7_75t_L

# Fillers are taken out within this distance of a new cell's first place
# (um, either side, two rows below and three above), so that the legalizer
# finds free sites beside its loads and every other filler stays.
set eco_fill_window 3.0

# Stitching and start choice of 1.5's ECO: each new register after the
# nearest flop of the shortest chain, each start on the nearest net. A
# layout's own settings (ECO_SETTINGS) may choose the balanced stitching,
# with groups of new flops that go in together and flops to avoid, and a
# tie distance (um) within which a deeper net of a start's tree wins.
set eco_scan_balanced 0
set eco_scan_groups {}
set eco_scan_avoid {}
set eco_start_tie 0
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} { source $::env(ECO_SETTINGS) }
