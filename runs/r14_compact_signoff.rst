R14: the compact derivative signed off beside release 1.1
=========================================================

A fresh clone of commit 078eb7b, then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (2,653 s): the 1.0 flow, the ``scan_en`` ECO and the
compact derivative (attempt C4 of R13) to GDS, sign-off of all three
configurations, and our own scripts on the ECO's layout and on the
derivative's. Every step passed. The derivative's routed DEF equalled C4's
of R13, built at 4 threads, byte for byte, and the 1.0 and ECO layouts
equalled those of R12, whose figures they gave again, so
``runs/signoff.csv`` kept its rows for ``tambour_pmd`` and
``tambour_pmd_eco`` and gained 26 for ``tambour_pmd_compact``.

.. code-block:: text

   signoff                   PASS    690 s  SIGNOFF PASS tambour_pmd: 29 passed
   eco-signoff               PASS    727 s  SIGNOFF PASS tambour_pmd_eco: 30 passed
   eco-timing ... views      PASS           (15 steps on the ECO's layout, as in R12)
   compact-power-sources     PASS      1 s  signoff/power_sources_compact.toml matches build/compact/flow/final.def
   compact-signoff           PASS    642 s  SIGNOFF PASS tambour_pmd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   compact-power             PASS     87 s  11 passed, 0 failed
   compact-power-worst       PASS     91 s  9 passed, 0 failed
   compact-check-floorplan   PASS      3 s  check_floorplan: 102 checks, 0 failed
   compact-clock-report      PASS      4 s  8 passed, 0 failed
   compact-gating-share      PASS      1 s  2 passed, 0 failed
   compact-slvt-share        PASS      2 s  2 passed, 0 failed
   compact-scan-shift        PASS      1 s  12 passed, 0 failed
   compact-scan-shift-cases  PASS      4 s  2 passed, 0 failed
   compact-views             PASS     19 s  84 passed, 0 failed   (see below: wrong parasitics)
   28 passed, 0 failed

Sign-off of the derivative
--------------------------

.. code-block:: text

   PASS  lock, size, structure, equiv, design, placement, parasitics, crossings, electrical,
         slack, corners, grid, lvs, macros, coverage, rtl, constrained, clocks, exceptions, sdc,
         power, routing, bench, gatesim, ir, drc, mutants, goals, faults
   PASS  goals        die_area_um2 28696 (at most 28700), throughput 1, combiner lanes 4
   PASS  ir           VDD 0.535% (3.75 mV), VSS 0.425% (2.98 mV)
   figures: die_area_um2=28696.2 core_area_um2=27179.2 cell_area_um2=4983.3 placed_cells=32427
   utilisation_pct=70.4 wire_length_um=305405 power_mw=55.674 setup_slack_ns=0.065368
   hold_slack_ns=0.004691 timed_endpoints=30614

Slack by mode and corner (ps): functional setup +65.4 / +215.9 / +279.2
and hold +12.5 / +7.6 / +4.7 at SS / TT / FF; shift setup +4,183.7 /
+4,506.7 / +4,629.5 and hold +12.5 / +7.6 / +4.7, with ``scan_en`` timed
from the first run.

.. list-table:: The derivative beside release 1.1
   :header-rows: 1

   * - Figure
     - 1.1, the ECO's layout (R11)
     - Compact (R14)
   * - Die
     - 242.460 x 151.470 um, 36,725 um2
     - 231.552 x 123.930 um, 28,696 um2 (goal 28,700), -21.9%
   * - Utilization at the floorplan; routed, with taps and SRAMs
     - 52.99%; 54.6%
     - 68.32%; 70.4%
   * - Placed cells, cell area
     - 31,922, 4,954.2 um2
     - 32,427, 4,983.3 um2
   * - Wire length
     - 293,978 um
     - 305,405 um (+3.9%)
   * - Setup / hold, sign-off
     - +40.1 / +4.5 ps
     - +65.4 / +4.7 ps
   * - ``scan_en`` hold margin in the port timing table, SS / TT / FF
     - +35.6 / +28.0 / +22.0 ps
     - +66.2 / +41.0 / +30.5 ps
   * - IR drop, VDD / VSS
     - 0.34% / 0.33%
     - 0.535% / 0.425%
   * - Power at TT, sign-off (SRAMs at 4 mW each)
     - 55.256 mW (clock 1.833)
     - 55.674 mW (clock 2.003)
   * - Standard-cell power, full / partial / idle
     - 11.950 / 4.353 (36.4%) / 0.512 (4.3%) mW
     - 12.390 / 4.510 (36.4%) / 0.547 (4.4%) mW
   * - With random data between transfers, partial / idle
     - 40.4% / 9.0%
     - 40.7% / 9.5%
   * - SLVT share; flops behind a gate
     - 2.56%; 98.80%
     - 6.40%; 98.80%
   * - ``core_clk`` skew and insertion, SS / FF
     - 17.9 / 15.7 ps, 205.0 / 123.5 ps
     - 22.8 / 22.0 ps, 250.1 / 160.8 ps
   * - ``ring_clk`` skew and insertion, SS / FF
     - 2.4 / 4.1 ps, 84.7 / 48.6 ps
     - 3.4 / 2.4 ps, 87.8 / 49.0 ps
   * - SRAM clock lead over the bank registers, SS / FF
     - -1.2 to 16.9 ps / 1.6 to 11.4 ps
     - 6.9 to 18.6 ps / 3.6 to 13.5 ps
   * - Scan shift
     - 12 of 12 chains
     - 12 of 12 chains

The floorplan check held the derivative to its own plan: 68.32% at the
floorplan, die 28,696.2 um2 within the goal, every channel 12.006 um, pins
on the west and east edges only and above the SRAM row, units from west to
east at 33.2, 66.0, 128.6 and 205.6 um and the register ring at 222.6 um.

Views written with the wrong parasitics
---------------------------------------

The derivative's views of this run were written and checked with the ECO's
SPEF: ``notes.txt`` named ``build/signoff/tambour_pmd_eco/parasitics``.
The top make exported ``SIGNOFF_PARASITICS`` with ``?=``, so the make for
the derivative, started from ``scripts/signoff_all.sh``, took the ECO's
folder from the environment, and the views' check, given the same folder,
compared only dates and copies. Commit f7b54c6 sets the variable in each
make and makes the check require each SPEF's nets to be the routed nets of
``final.def``. On this run's derivative views the new check fails (981
nets not in the layout and 1,485 left out, at each corner); on its ECO
views it passes (36,689 nets). The step ``compact-views`` was then run again
in the same clone at f7b54c6, on the same layout and sign-off folder:

.. code-block:: text

   compact-views             PASS     21 s  87 passed, 0 failed
   PASS: SPEF of SS describes the 37193 routed nets of final.def   (and TT, FF)
   scan_en    core_clk  SS        244.0   1032.3   5500.0   4196.7    169.8     66.2
   scan_en    core_clk  TT        185.8    756.4   5500.0   4530.8    136.8     41.0
   scan_en    core_clk  FF        152.1    631.0   5500.0   4689.9    113.6     30.5

The port timing figures above are those of this second views step. The
power, clock report and other own scripts named their parasitics on their
own command lines and read the derivative's (their logs say so). The views
of release 1.1 in R11 and R12 were written from the ECO's own SPEF, as their
``notes.txt`` says, since the ECO's folder is the top make's default.

Review findings
---------------

Rows 18 to 23 of the design review and what this run and R13 gave:
row 18, ``core_clk`` insertion 250.1 ps at SS against 300 ps; row 19, no
overflow at global route (R13) and setup +65.4 ps at sign-off; row 20,
every channel 12.006 um; row 21, the floorplan report's derivation reported
and the outline frozen; row 22, drop 0.535% on VDD, over the 0.44% of the
core-wide estimate and under the 0.6% bound; row 23, routing and DRC clean.

Where the SLVT cells come from
------------------------------

Read after release 1.2 with ``make slvt-share`` at commit b4a8b66, which
now sets the routed netlist against the netlist of synthesis, on the
layouts of the release run R15 (equal to this run's). Both layouts start
from the same synthesis, which gave 3.6% SLVT cells (1,005 of 28,020).

.. list-table:: SLVT cells of the routed layouts
   :header-rows: 1

   * - SLVT cells
     - 1.1 (ECO)
     - Compact
   * - As synthesized
     - 264
     - 359
   * - Swapped or resized by the layout
     - 515
     - 1,401
   * - Added by the layout
     - 38
     - 315
   * - Feeding combiner registers
     - 199
     - 1,104
   * - Feeding demapper registers
     - 321
     - 594
   * - Share of cells
     - 2.56%
     - 6.40%

The extra SLVT cells of the derivative are the placement's setup repair at
work on the combiner. Before that repair, the derivative's worst path was
-10.7 ps, ``u_combiner.real_partial_1[109]`` to ``u_combiner.z_re_2[26]``,
and five combiner paths were under +7 ps, where 1.1's worst was +16.9 ps
(``before_repair.txt`` of each flow). The repair swaps cells to SLVT
first, and it does so over the whole near-critical cone, not only the few
failing paths: after the tree the derivative read +35.4 ps before and
+46.3 ps after the tree's setup repair at SS (1.1: +17.5 and +29.2 ps),
so it carried more margin than it needed. Why its combiner paths were
slower before repair (the denser strip, longer wires or another
placement) was not read. The same mechanism sets the share of any layout
whose paths miss at placement, so the speed grade's share follows from how
far its paths miss there.

What was not done
-----------------

- Its ``core_clk`` insertion delay (250.1 ps at SS) is 50 ps under our
  300 ps limit; a top that balances against 1.1's 195 ps mean arrival must
  allow for the derivative's 239.5 ps.
- Hold at FF is +4.7 ps, the same thin margin as 1.1's +4.5 ps.
