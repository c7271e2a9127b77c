# Sign-off limits of tambour_pmd_lp: the function of tambour_pmd with its standard-cell power recovered, in the outline and pins of tambour_pmd, from its specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.5              # static drop on each rail; the whole share, since the block is flat

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M7"        # M8 and M9 carry the top's grid

[power]
macro_mw.fakeram_256x128 = 4.0 # each SRAM counted at 4 mW for IR

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

# Clocks: the first entry that names a clock in a mode binds
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9042             # 1105.92 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports: west edge, the sample stream from the FFT and channel-estimate buffer
[[timing.port]]
name = ["rx_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# East edge: decoder read port and pointers, across a channel
[[timing.port]]
name = ["dec_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

# North edge: register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# North edge: scan ports, timed in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and anything else: driver and load only
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one subcarrier per 4/M cycles with M combiner lanes, M from 2 to 4
[[goal]]
figure = "bench_combiner_lanes"
min = 2
max = 4

[[goal]]
figure = "throughput_per_planned_rate"
value = "bench_subcarriers_per_cycle * 4 / bench_combiner_lanes"
min = 1.0

# outline of tambour_pmd, frozen with its RTL: die 242.460 x 151.470 um (aspect 1.60)
[[goal]]
figure = "die_area_um2"
max = 36725.5

# Power at the typical corner on the bench's workload, the ten SRAMs counted
# at 4 mW each: at most 54.5 mW, against 55.27 mW for the layout handed off
# in release 1.6, so that the standard cells give back about 0.8 mW
[[goal]]
figure = "power_mw"
max = 54.5
