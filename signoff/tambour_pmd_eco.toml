# Release 1.1: the routed layout of 1.0 with the scan_en ECO (eco/scan_en.tcl).
# The same locked limits as 1.0; the shift mode times scan_en against its
# budget (constraints/ patched by eco/shift_scan_en.patch in build/constraints,
# which make eco builds).
include = ["signoff/tambour_pmd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
# The ECO adds buffers only, so the netlist of synthesis stays the reference.
synth = "build/synth/tambour_pmd.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# What the ECO may change against the routed layout of 1.0
[frozen]
start = "build/flow/final.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "an ECO on the released layout: buffers on the scan_en tree only, placed in free sites, no start cell moved or removed, the clock trees, pins and outline as released"

# The ECO's own targets
# cells_added: one buffer for each 9 ps or so of hold that the one missing
# endpoint lacks at FF (29.7 ps on our extraction of 1.0, target +15 ps),
# so five; more would mean buffers where no path asked for them.
[[goal]]
figure = "cells_added"
max = 5
# cells_moved: the ECO moves no start cell.
[[goal]]
figure = "cells_moved"
max = 0
# cells_removed: the ECO removes no start cell.
[[goal]]
figure = "cells_removed"
max = 0
# nets_rerouted: the scan_en port net, which loses one pin and gains the
# first buffer, and the nets between the new buffers and their endpoint.
[[goal]]
figure = "nets_rerouted"
max = 6

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# clock-domain crossings
# In shift mode scan_mode hands each reset to its port (the reset select of
# tambour_reset_sync), and with scan_en timed the functional paths behind
# the scan muxes are searched too, so the raw resets reach the logic and the
# clock gate enables of their domains.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan test bypasses the reset synchronizers so that the tester controls both resets; the tester holds them high while the chains shift and capture and changes them only with both clocks stopped, and set_max_delay bounds their paths to one period of their clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_stage"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.release_stage"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regring.u_node.control_enable", "u_regring.u_core_link.status_request", "u_regring.u_node.status_acknowledge"]
reason = "the configuration enable and the status request and acknowledge are levels that pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regring.u_node.config_area_id", "u_regring.u_node.config_n_rb", "u_regring.u_node.config_non_mbsfn"]
to = ["u_regring.u_core_link.cfg_area_id", "u_regring.u_core_link.cfg_n_rb", "u_regring.u_core_link.cfg_non_mbsfn"]
reason = "held configuration, copied by the core on the rising edge of the synchronized enable; the ring side refuses writes while enable is set"

[[crossing]]
scheme = "qualified"
from = ["u_regring.u_core_link.held_status", "u_regring.u_core_link.held_events"]
to = ["u_regring.u_node.status", "u_regring.u_node.errors"]
reason = "held status word, copied by the ring side on the synchronized request of the four-phase handshake and changed by the core only after the acknowledge"

# our own checks, each shown failing on a planted fault
[[fault]]
patch = "tests/faults/reset_check_unknown_done.patch"
command = "bash tools/reset_check.sh build/reset_check_fault"
says = "ring_out_done is unknown after reset"
