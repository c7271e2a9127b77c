# Status ECO on the compact derivative

# The synchronizer's two stages go in together, so that its first stage
# drives a short scan link; no link hangs on a synchronizer's first stage
# or a port register, and the chains stay within one flop.
set eco_scan_balanced 1
set eco_scan_groups {{u_regring.u_core_link.u_tick_sync.stage1* u_regring.u_core_link.u_tick_sync.q*}}
set eco_scan_avoid {*_sync.stage1*}

# The reset tree's root inverter and its first buffer stand 0.7 um apart
# here: the buffer's net is taken, as the old cone did.
set eco_start_tie 3.0
