# Settings of the scan_en ECO of release 1.1 (eco/scan_en.tcl)

# Hold slack that every path from scan_en is to reach, at SS and FF, on our
# own extraction (ps). The rest of the scan_en tree has 19.5 ps at FF on the
# released layout (run R10); a block read flat at a top showed hold 4 to 6 ps
# worse than alone, and sign-off's extraction differs from ours by a few ps.
set eco_hold_target 15.0

# The delay cell: the smallest buffer that the flow may use (the xp cells
# are barred), in the flavour of the port buffers.
set eco_buffer BUFx2_ASAP7_75t_L

# Rounds of insertion, routing and extraction; each round puts one buffer
# in front of each endpoint that still misses the target.
set eco_rounds 8

# Fillers are taken out only within this distance of a new cell's target
# place (um, either side, in its row and the row above and below), so that
# the legalizer finds free sites there and every other filler stays.
set eco_fill_window 1.5
