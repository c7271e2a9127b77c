# Release 1.9: the routed layout of the compact derivative of 1.2 with the
# status ECO of 1.5 (eco/status_wait.tcl, make VARIANT=compact status-eco),
# so that the first status transfer after a core reset waits for four ring
# clock edges as well as 64 core cycles. The compact's locked limits; the
# design is the RTL with eco/status_wait.patch, in the copy that make
# writes under build/compact/status_eco.
include = ["signoff/tambour_pmd_compact.limits.toml", "signoff/power_sources_compact.toml"]
design = "build/compact/status_eco/design.json"

[files]
# The patched RTL, synthesized again with the compact's settings, is the
# reference of the ECO's netlist.
synth = "build/compact/status_eco/synth/tambour_pmd.v"
def = "build/compact/status_eco/flow/final.def"
gds = "build/compact/status_eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/compact/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The handshake across short core resets at ring clocks of 10 to 100 ns. It
# counts for coverage and mutants only outside a release. The last run
# takes a 2 ns core clock, ahead of the period that sign-off appends, so
# that the 64-cycle count and not the four ring edges ends the wait; at
# 904.2 ps and 10 ns the ring edges alone come within 0.6 ns of it, and a
# counter that missed its reset went unseen.
[[extra_bench]]
top = "tambour_pmd_status_tb"
files = ["tb/tambour_pmd_tb_pkg.sv", "tests/tambour_pmd_status_tb.sv"]
plusargs = ["+ring_period_ns=10", "+ring_period_ns=40", "+ring_period_ns=100", "+ring_period_ns=10 +period_ns=2.0"]

# What the ECO may change against the compact's routed layout of 1.2
[frozen]
start = "build/compact/flow/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
# the nine gates of the old cones that the ECO removes, and its seven new flops
except = ["_33339_", "_33767_", "_33769_", "_33771_", "_33773_", "_33775_", "_33777_", "_54641_", "_54647_",
  "u_regring.u_core_link.ring_edges*", "u_regring.u_core_link.tick_seen*", "u_regring.u_core_link.u_tick_sync.*",
  "u_regring.u_node.ring_tick*"]
reason = "a functional ECO on the compact's routed layout: the new cells sit in free sites and no start cell moves; the nine gates that the new cones replace are removed, and the seven new flops hang on existing clock leaves, so these are the exceptions; pins and outline are as released in 1.2"

# The ECO's own targets, set from its plan (make VARIANT=compact
# status-plan) before it runs
# cells_added: the cones hold 22 gates and 7 new registers, and each of
# the 6 starts that a new register gives inverted needs an inverter.
[[goal]]
figure = "cells_added"
max = 35
# cells_moved: the ECO moves no start cell.
[[goal]]
figure = "cells_moved"
max = 0
# cells_removed: the nine gates of the old cones, as in 1.5, which nothing
# else reads.
[[goal]]
figure = "cells_removed"
max = 9
# nets_rerouted: the 70 nets that the ECO touches (35 of them new: the
# starts of the cones, the old D and enable nets, the removed gates' inputs,
# the scan links and scan enables of the seven insertions and the two clock
# leaves), the 9 nets of the removed gates, and up to six that the router
# moves aside.
[[goal]]
figure = "nets_rerouted"
max = 85

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement, and the ECO's flops into them"

# clock-domain crossings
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
from = ["u_regring.u_node.control_enable", "u_regring.u_core_link.status_request", "u_regring.u_node.status_acknowledge", "u_regring.u_node.ring_tick"]
reason = "the configuration enable, the status request and acknowledge and the ring clock toggle are levels that pass two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regring.u_node.config_area_id", "u_regring.u_node.config_n_rb", "u_regring.u_node.config_non_mbsfn"]
to = ["u_regring.u_core_link.cfg_area_id", "u_regring.u_core_link.cfg_n_rb", "u_regring.u_core_link.cfg_non_mbsfn"]
reason = "held configuration, copied by the core on the rising edge of the synchronized enable; the ring side refuses writes while enable is set"

[[crossing]]
scheme = "qualified"
from = ["u_regring.u_core_link.held_status", "u_regring.u_core_link.held_events"]
to = ["u_regring.u_node.status", "u_regring.u_node.errors"]
reason = "held status word, copied by the ring side on the synchronized request of the four-phase handshake and changed by the core only after the acknowledge has fallen, and after a core reset only once four ring edges have been seen"

# our own checks, each shown failing on a planted fault
[[fault]]
patch = "tests/faults/reset_check_unknown_done.patch"
command = "bash tools/reset_check.sh build/compact/status_eco/reset_check_fault"
says = "ring_out_done is unknown after reset"
