# tambour_pmd_lp: the function of release 1.5 (the RTL with
# eco/status_wait.patch) in the outline and pins of release 1.1, with its
# spare islands placed with the design and its standard-cell power
# recovered, laid out with its own settings (flow/lp.tcl, make VARIANT=lp)
# under 1.1's copy of the constraints. make writes the RTL copy and the
# design file under build/lp.
include = ["signoff/tambour_pmd_lp.limits.toml", "signoff/power_sources.toml"]
design = "build/lp/design.json"

[files]
synth = "build/lp/synth/tambour_pmd.v"
def = "build/lp/flow/final.def"
gds = "build/lp/flow/final.gds"

[[mode]]
name = "func"
sdc = ["build/lp/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lp/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The handshake across short core resets at ring clocks of 10 to 100 ns, as
# for release 1.5. The last run takes a 2 ns core clock, so that the
# 64-cycle count and not the four ring edges ends the wait.
[[extra_bench]]
top = "tambour_pmd_status_tb"
files = ["tb/tambour_pmd_tb_pkg.sv", "tests/tambour_pmd_status_tb.sv"]
plusargs = ["+ring_period_ns=10", "+ring_period_ns=40", "+ring_period_ns=100", "+ring_period_ns=10 +period_ns=2.0"]

# The directed cases of the input stage's discard and of the demapper's
# max-log terms
[[extra_bench]]
top = "tambour_pmd_cases_tb"
files = ["model/tambour_pmd_model_pkg.sv", "tb/tambour_pmd_tb_pkg.sv", "tests/tambour_pmd_cases_tb.sv"]
plusargs = ["+case=index_range_discard", "+case=index_range_after_core_reset", "+case=index_range_running", "+case=demapper_outer_point", "+case=demapper_inner_sinr20", "+case=demapper_large_amplitude"]

# The derivative takes 1.1's slot in the top: its pins, their order and
# the outline are those of the layout of 1.1, rebuilt from the commit of
# release 1.9 (make release-1-1). The flow copies the pins from the
# committed frame of that layout, which must equal the rebuilt one.
[frozen]
start = "build/release_1_1/source/build/eco/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the derivative replaces release 1.1 in the same slot of the top, so its pins and outline must be 1.1's; its cells and wires are its own"

[[rebuilt]]
committed = "flow/release_1_1_frame.def"
built = "build/release_1_1/frame.def"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement; the spare flops, placed after that, stay outside the chains"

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
command = "bash tools/reset_check.sh build/lp/reset_check_fault"
says = "ring_out_done is unknown after reset"
