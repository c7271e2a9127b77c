R8: closure, sign-off and every own script from a clean checkout
=================================================================

A fresh clone of commit cc9c718, then ``make signoff THREADS=8
SIGNOFF_ARGS=--record``: synthesis and the flow to GDS, the sign-off run
with ``--record`` (20.5 minutes on 8 cores), and our own scripts on the
same layout. The routed DEF equalled that of the last trial of R7 byte for
byte, and the supply feed points equalled the committed ones.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 1206 s
         note: survivor 3 (all): rtl/tambour_demapper.sv:252: 'shifted[axis] > limit' stuck at 0
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: synth_cells=28020 die_area_um2=36725 core_area_um2=35042 cell_area_um2=4953.8
   power_mw=55.256 setup_slack_ns=0.040114 hold_slack_ns=0.004518 throughput_per_planned_rate=1
   SIGNOFF PASS tambour_pmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   power-sources      PASS      2 s  signoff/power_sources.toml matches the routed layout
   signoff            PASS   1228 s  SIGNOFF PASS tambour_pmd: 29 passed
   power              PASS    132 s  11 passed, 0 failed
   power-worst        PASS    137 s  9 passed, 0 failed
   check-floorplan    PASS      7 s  check_floorplan: 99 checks, 0 failed
   clock-report       PASS      5 s  8 passed, 0 failed
   gating-share       PASS      4 s  2 passed, 0 failed
   slvt-share         PASS      2 s  2 passed, 0 failed
   scan-shift         PASS      2 s  12 passed, 0 failed
   scan-shift-cases   PASS      4 s  2 passed, 0 failed
   reset-check        PASS      1 s  3 passed, 0 failed
   reset-check-fault  PASS      0 s  reset-check-fault: PASS, the check caught the planted fault
   views              PASS     36 s  84 passed, 0 failed
   13 passed, 0 failed

Mutants were 29 of 30 caught (two more proved equivalent) and 20 of 20 in
control logic, and coverage was 100% of 512 lines and 163 branches. The
survivor is the demapper's 16-bit saturation of the equalized value, which
never changes an LLR because the scale shift is at most 21 whenever the noise
is nonzero. The core link's settling wait and the sequencer's subframe-start
flush, which survived in R6 and in a function run after the unit gates, are
now caught by the status-copy timing and the paused subframe starts of the
bench. The write FIFO's unused path is gone. The DRC deck ran on 80 of the
die's 400 windows and found no violation; 65,656 markers in 15 rules that
stock blocks break too are not judged by it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R8
   * - setup slack, worst mode and corner
     - +41.3 ps
     - +40.1 ps
   * - hold slack, worst mode and corner
     - +4.6 ps
     - +4.5 ps
   * - static IR drop, worse rail
     - 0.49%
     - 0.34% (VDD), 0.33% (VSS)
   * - standard-cell power, full load, TT
     - 12.44 mW
     - 11.95 mW
   * - idle over full load (limit 15%)
     - 16.9%
     - 4.3%
   * - partial over full load (limit 40%)
     - 42.1%
     - 36.4%
   * - the same two, random data between transfers (no limit)
     - 16.9%, 42.1%
     - 9.0%, 40.4%
   * - ``core_clk`` flops behind gates (at least 95%)
     - 96.79%
     - 98.80%
   * - SLVT share (at most 32%)
     - 2.86%
     - 2.56%
   * - ``core_clk`` register skew SS / FF, sign-off's parasitics (at most 45 ps)
     - 30.8 / 18.7 ps
     - 17.9 / 15.7 ps
   * - ``core_clk`` insertion delay SS / FF, latest register (at most 300 ps)
     - 227.2 / 131.6 ps
     - 204.9 / 123.5 ps
   * - placed cells, cell area
     - 31,355, 4,891 um2
     - 31,917, 4,954 um2
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20

The R6 power figures had random data between transfers, fixed windows and a
partial run that read about one cycle in 26; R8's bench holds the inputs
(the interface's condition), marks its windows and reads one cycle in four
at partial load, with the workload's traffic.

Clock gate enables and SRAM inputs
----------------------------------

From the clock report with sign-off's parasitics:

.. code-block:: text

   clock gate enable                                           setup SS ps   hold FF ps
   u_combiner.u_gate_unit.u_icg/ENA                                  223.1        140.5
   u_demapper.u_gate_unit.u_icg/ENA                                  373.3        118.1
   u_softbuf.g_pair[1].u_pair.u_unit_gate.u_icg/ENA                   82.1        140.8
   u_softbuf.u_read_path.u_address_gate.u_icg/ENA                    267.6         25.2
   u_softbuf.u_write_gate.u_icg/ENA                                  267.4        122.0
   SRAM inputs (1380 pins)
     setup SS  worst slack   566.1 ps
     hold  SS  worst slack    54.0 ps
     hold  FF  worst slack     7.0 ps

The other four pair gates lie between +112 and +152 ps of setup at SS. The
SRAM clocks lead their bank registers by 7.7 to 20.6 ps at SS and 5.5 to
11.1 ps at FF (the tree step's report), short of the 25 ps that hold without
buffers needs at FF, and 13 SRAM input nets carry a hold buffer.

Views
-----

``make views`` used sign-off's SPEF of each corner and read its views
back:

.. code-block:: text

   lef: macro tambour_pmd class BLOCK size 242.460 x 151.470 um, 519 pins
   lef: supply pin VDD POWER on M7, 22 shapes
   lef: supply pin VSS GROUND on M7, 22 shapes
   lef: signal pins by layer: M5 132, M6 83, M4 302
   lef: obstruction shapes by layer: M1 1, M2 1, M3 1, M4 529, M5 134, M6 167, M7 47
   liberty: cell tambour_pmd_SS/tambour_pmd, 517 pins
   liberty: clock pins core_clk ring_clk

The Liberty models' port timing beside the budgets, worst of each class at
SS (margins after the clock uncertainty, from ``port_timing.txt``):

.. code-block:: text

   class      clock     corner  arrival    setup    share   margin     hold   margin
   rx_        core_clk  SS        182.5    161.1    544.2    173.6    144.3     30.2
   dec_       core_clk  SS        182.5    -43.0    454.2    287.7    126.6     47.9
   ring_in_   ring_clk  SS         64.2     68.2   5500.0   5067.6     11.4     44.8
   scan_      core_clk  SS        182.5    720.8   5500.0   4569.8    208.6    -34.1
   class      clock     corner  arrival      max    share   margin      min   margin
   rx_        core_clk  SS        182.5    330.9    544.2    368.8    310.3    119.8
   dec_       core_clk  SS        182.5    448.8    454.2    160.9    290.7    100.2
   ring_out_  ring_clk  SS         64.2    176.9   5500.0   5087.3    151.9     79.7

Every class keeps its side of its budget at SS but one: the hold margin of
``scan_en``, which both of the block's modes hold constant, so its hold
was never part of the sign-off (-34 ps at SS, -26 ps at FF). The tester must
change ``scan_en`` well away from a clock edge. The GDS holds the ten
SRAMs as references to ``fakeram_256x128``, which the kit has no layout
of; the top merges the memory's own GDS.

Not checked
-----------

The SRAM figures rest on a typical-only view and on the stated 4 mW per
macro, so power and IR drop are estimates. The gate-level power runs use the
simulator without cell delays, so glitch power is left out. The ASAP7 kit
has no LVS deck: sign-off traced the GDS's metal to the cells' pins and
extracted no device.
