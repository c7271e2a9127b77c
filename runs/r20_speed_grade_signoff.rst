R20: the speed grade signed off with the bench that takes any period
=====================================================================

The bench in ``tb/`` now chooses its partial-load window from the period
and waits for the last status copy before each clear of ``ERRORS``, so the
six items that kept ``tambour_pmd_fast`` at ``SIGNOFF OPEN`` in R17 and R18
have no cause left, and ``tb/pending`` holds none. A fresh clone of commit
be9b0ec, then ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (3,806 s):
the 1.0 flow, the ``scan_en`` ECO, the compact derivative and the speed
grade to GDS, sign-off of all four configurations, and every own script and
the views on the ECO's, the derivative's and the speed grade's layouts.

.. code-block:: text

   signoff                   PASS    726 s  SIGNOFF PASS tambour_pmd: 29 passed; not applicable: frozen, antenna, rebuilt, l
   eco-signoff               PASS    718 s  SIGNOFF PASS tambour_pmd_eco: 30 passed; not applicable: antenna, rebuilt, level
   compact-signoff           PASS    685 s  SIGNOFF PASS tambour_pmd_compact: 29 passed; not applicable: frozen, antenna, re
   fast-signoff              PASS    765 s  SIGNOFF PASS tambour_pmd_fast: 29 passed; not applicable: frozen, antenna, rebui
   fast-power                PASS     97 s  11 passed, 0 failed
   fast-power-worst          PASS    100 s  9 passed, 0 failed
   fast-check-floorplan      PASS      5 s  check_floorplan: 100 checks, 0 failed
   fast-scan-shift           PASS      1 s  12 passed, 0 failed
   fast-views                PASS     24 s  87 passed, 0 failed
   39 passed, 0 failed   (3,806 s)

The run had no step that failed. The record check is not applicable in a
run with ``--record``, which wrote the figures instead of comparing them
(one item fewer than in R18 for each configuration). ``runs/signoff.csv``
changed only by four new rows of the speed grade, the partial run's window
and rates, which the failing bench never printed. Every other figure of
all four configurations was written back with the value that R17 recorded.

The speed grade
---------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 466 s
   PASS  coverage     3 of 3 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  mutants      2 of 2 items passed, 758 s
         note: survivor 3 (all): rtl/tambour_demapper.sv:252: 'shifted[axis] > limit' stuck at 0, in the logic of u_demapper.amplitude
   SIGNOFF PASS tambour_pmd_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

All twelve runs of the bench pass on the RTL at 813.8 ps, and on the
synthesized and routed netlists from each of the four start states. The
partial run's window is 8,387.9 to 55,271.0 ns (46.9 us). Coverage is 100%
of lines (512 of 512) and branches (163 of 163). Mutants are 29 of 30 and
20 of 20 caught, and the draw is that of the three 904.2 ps configurations:
the 53 rows of ``mutants.csv`` give the same mutant, draw and verdict in
all four runs, and the one survivor is the demapper's, listed as before.
Only the run that catches a mutant first can differ between them. Timing,
layout, drop and power have the figures of R17.

Power
-----

.. code-block:: text

   mW                                       workload        partial           idle
   window ns                               573-24015     8388-55271      1658-5728
   standard cells total                       13.702          4.834          0.566
   share of full load %                        100.0           35.3            4.1
   partial / full load %                       35.28    <= 40.0  PASS
   idle / full load %                           4.13    <= 15.0  PASS

The power report needs no accepted failure any more, and the worst case
with random data between transfers is 39.2% and 8.8% (R17: 40.0% and
8.8%). Partial load moved from R17's 36.1% to 35.3%, because the window is
no longer the first 24,002 cycles from symbol 2 but twelve symbols into the
next subframe. We measured the two parts of the window by hand with
``scripts/power_report.py --window`` on R20's layout and parasitics:

.. list-table:: The partial run of R20 in two parts
   :header-rows: 1

   * - Window
     - Standard cells
     - Share of full load
   * - 8,387.9 to 27,920.6 ns, the 24,002 cycles of R17's window
     - 4.910 mW
     - 35.8%
   * - 27,920.6 to 55,271.0 ns, the rest
     - 4.785 mW
     - 34.9%
   * - The whole window
     - 4.834 mW
     - 35.3%

The later part holds the next subframe's first symbols, with the
workload's share of reference-signal symbols and its non-MBSFN symbol, so
its data share is lower (79% in the whole window against 80% in the first
five symbols) and so is its power. The first part gives 35.8%, not R17's
36.1%, over the same cycles; the 0.3 points between them were not traced.

Drop
----

The drop is 0.430% on VDD and 0.390% on VSS, as in R17. We ran
``scripts/ir_drop_map.py`` of commit c14dec2 (``make ir-map``, a step of
``make signoff`` from that commit on) on this run's sign-off folders: the
drop maps, currents and per-instance power of the speed grade and of 1.1's
ECO layout.

.. code-block:: text

   rail layer     x um     y um   drop mV  drop %  instance                           cell
   VDD  M1      12.744  107.730     3.012   0.430  clkbuf_leaf_0__06866_              BUFx12f_ASAP7_75t_L
   VSS  M1      15.390  118.800     2.732   0.390  u_input.u_sample_gate.u_icg        ICGx8DC_ASAP7_75t_SL

   unit                cells   power mW   SLVT %     VDD mV     VSS mV
   u_softbuf            7362     45.435      0.2      2.230      2.084
   u_combiner           8309      3.298      8.3      2.434      2.459
   u_input              4008      2.512     39.1      3.012      2.732

   figure                                 this      other    ratio
   power for the drop mW                57.189     55.256    1.035
   VDD node, 10 um, uW/um2               4.417      3.022    1.461
   VSS node, 10 um, uW/um2               5.423      3.414    1.589

   VDD: 154 feed points on 22 M7 stripes; 0 off a stripe, 0 stripes without one.
   VDD wires M1 905, M2 905, M3 20544, M4 35, M5 133, M6 28, M7 22; 77014 vias of 10 kinds; identical to the other layout's
   VSS wires M1 905, M2 905, M3 20509, M5 133, M6 28, M7 22; 77112 vias of 8 kinds; identical to the other layout's

Both worst nodes lie in the north-west corner, in the sample input's
output registers, its clock gate and the clock leaf buffers that drive
them, halfway between two rows of the top's M8 straps. 1.1's worst nodes
are in the same corner, at (6.7, 114.2) and (10.5, 119.3) um. The layout's
repairs put that stage in SLVT (``u_input`` has 39% SLVT power), so the
standard-cell power within 10 um of the worst node is 46% (VDD) and 59%
(VSS) above 1.1's, while the total that sets the plan's estimate, mostly
SRAM power, rose 3.5%. The combiner's tiles reach 2.5 mV and the SRAM row
2.1 mV, and the grid is 1.1's exactly, with every shape connected and no
feed above 1.14 mA. So the cause is the input stage's local density, not a
fault of the grid, and the grid stays. The first version of the script
counted half the M7 stripes, because its pattern took a ``NEW`` keyword for
a via name; the figures above are from the corrected one.

Layouts
-------

.. list-table:: SHA-256 of the routed layouts (first 16 digits)
   :header-rows: 1

   * - Configuration
     - ``final.def``
     - ``final.gds``
   * - ``tambour_pmd``
     - 11862f73266d671f
     - d117448b2a490b7c
   * - ``tambour_pmd_eco``
     - 16b484195698f43c
     - 5e54c0e1f88c29e3
   * - ``tambour_pmd_compact``
     - 3641519b65a9b950
     - 7d4073aef847c655
   * - ``tambour_pmd_fast``
     - 83881f142177f75b
     - f2a4397170d2778d

A GDS holds the date on which it was written in its library and structure
headers, so its SHA-256 holds for this run only; R21 compared the GDS with
those dates masked. The build folders of R17 and R18 did not survive the machine's restart, so
these DEFs were not compared with theirs byte for byte. The speed grade's
DEF equals that of a separate build at four threads in a working tree.

What was not checked
--------------------

- The bench's logs at 904.2 ps were not compared line by line with R19's,
  whose folders are gone. The bench's window and cycle figures of the three
  904.2 ps configurations equal their records, and so do their power,
  coverage and mutant figures.
- The 0.3 points between R17's partial figure and the first part of R20's
  window were not traced.
