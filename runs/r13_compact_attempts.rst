R13: the compact derivative, attempts C1 to C4
==============================================

Four layouts of ``tambour_pmd_compact`` (``make VARIANT=compact
THREADS=4 layout``, settings in ``flow/compact.tcl``), each judged at
global route and then on sign-off's timing and drop checks alone
(``signoff run signoff/tambour_pmd_compact.toml --only timing,ir -j 4``),
before the next. All four share the outline of the specification's compact
section: core 227.232 x 119.610 um, die 231.552 x 123.930 um
(28,696.2 um2 against the goal of 28,700), channels of 12.006 um and 68.3%
utilization at the floorplan. Each attempt changed only what the one before
showed; the first three were built in a working tree whose changes are
those named here, and C4 is the state committed in a4e32ba.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Global route
     - Result
   * - C1
     - The plan as first written: ``core_clk`` at the middle of the west
       pin span, ``scan_mode`` west with the other scan ports
     - no overflow, 32 gcell edges over their adjusted capacity, all with
       free tracks
     - routed with 0 router violations; sign-off's electrical check failed
       (``scan_en`` had no port buffer) and shift hold from ``scan_en`` to
       ``u_input.u_skid`` missed by 35.8 ps at SS (10 endpoints)
   * - C2
     - ``scan_en`` counted as logic at the scan enables, so that it gets a
       port buffer (``port_logic_pins`` ``SI SE``), and left free in the
       shift rounds of the tree and routing stages, so that their hold
       repair sees it
     - no overflow
     - slack passed; one slew miss, 320.5 ps at SS against 320 ps, on
       ``u_ring_reset.u_reset_select/A1``: ``scan_mode`` came in at the
       west edge and its port buffer drove 200 um of wire to the reset
       selects by the east edge
   * - C3
     - ``scan_mode`` on the east edge
     - no overflow
     - parasitics, electrical, slack and corners passed; the clock report
       on sign-off's parasitics gave ``core_clk`` an insertion delay of
       295.2 ps at SS (186.6 at FF) against 300 ps, skew 30.4 / 23.7 ps;
       SRAM hold at FF +12.3 ps
   * - C4
     - ``core_clk`` at the south end of the west pin span (89.40 um), the
       point of the span nearest the middle of the die
     - no overflow, 28 gcell edges over, all with free tracks; SS setup
       +56.5 ps, hold +14.5 ps, FF hold +4.7 ps on the flow's estimate
     - every timing and drop check passed (below)

The C1 miss was the cause that release 1.1 mends on the 1.0 layout, met
here at layout time: the shift rounds of the flow held ``scan_en`` at 0 as
the functional constraints do, so nothing repaired its hold. C2 put the
``scan_en`` timing of 1.1 into the flow itself. C3 and C4 are the two pin
changes that the reports asked for; the clock pin of C4 is the one whose
estimate the specification's clock tree section now gives.

C4 in detail
------------

The flow's own report of the routed stage, on extracted wires (32,427 cells
without taps and fill, 4,983.3 um2, 70.4% with taps and SRAMs): 0 router
violations, SS setup +58.5 ps, SS hold +13.2 ps, FF setup +273.8 ps, FF hold
+5.2 ps. The placement picture is ``doc/images/compact_placed.png``: the
strip is full from the west edge to pair 3, and the placer spread the
combiner and the demapper into the tops of the first four channels, as the
plan expected. The floorplan check's unit centres from west to east are
33.2, 66.0, 128.6 and 205.6 um for the input stage, combiner, demapper and
read path, and 222.6 um for the register ring.

Sign-off's trial (``--only timing,ir``, ``--out
build/signoff/compact_try4``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  corners      11 of 11 items passed, 164 s
   PASS  ir           2 of 2 items passed, 319 s
   PASS  clocks       16 of 16 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 378 s
   PASS  exceptions   3 of 3 items passed, 378 s
   PASS  sdc          21 of 21 items passed, 378 s
   figures: period_ns=0.9042 setup_slack_ns=0.065368 hold_slack_ns=0.004691
   timed_endpoints=30614 exceptions=21 excepted_endpoints=11816

The drop was 0.535% (3.75 mV), against the plan's estimate of about 0.44%
over the core and under 0.6% at worst. Our own scripts on the same layout,
with those parasitics where they read any:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - ``core_clk`` skew 22.8 / 22.0 ps, insertion 250.1 / 160.8 ps at SS /
       FF; ``ring_clk`` 3.4 / 2.4 ps and 87.8 / 49.0 ps; 8 passed
   * - ``make power``
     - 12.390 mW of standard-cell power at full load, 4.510 partial (36.4%),
       0.547 idle (4.4%); 11 passed
   * - ``make gating-share``, ``make slvt-share``
     - 98.80% of ``core_clk`` flops behind a gate; SLVT 6.40% of 32,427
       cells
   * - ``make scan-shift``
     - 12 of 12 chains
   * - ``make check-floorplan``
     - 102 checks, 0 failed

The SLVT share is 6.40% against 1.0's 2.56%; which paths took the extra
SLVT cells was not read. It stays far under the 32% limit. This trial decided that C4 goes to a
whole sign-off (run R14).
