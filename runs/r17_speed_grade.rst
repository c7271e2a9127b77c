R17: the speed grade, from its first layout to sign-off
=======================================================

The speed grade ``tambour_pmd_fast`` was built from the plan of the
specification's Speed grade section (``make VARIANT=fast``: synthesis at
813.8 ps with more effort, 1.1's outline, pins and grid, ``scan_en`` timed
in shift from the first run). Its first layout, F1, was judged in a
working tree at global route and then on a sign-off trial, and it met the
clock, so it is the only attempt; the settings that the review changed
afterwards (1.1's utilization range in place of a wider one, the die area
bound of the floorplan check) do not touch the flow's result, and the
rebuilt layout equalled F1's DEF byte for byte.

.. list-table:: F1 through the flow, SS unless marked (flow's own figures)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - Synthesis
     - met by its estimate
     - n/a
     - 26,861 standard cells (1.1: 28,020), 9.3% SLVT
   * - Placement, before repair
     - -10.1 ps
     - n/a
     - ``noise_base_2`` to ``noise_mantissa_3``, ideal clocks
   * - Tree built, then setup and hold repaired
     - -8.4, then +13.8 ps
     - +14.9 ps; +5.3 ps at FF
     -
   * - Global route
     - +18.1 ps
     - +15.1 ps; +0.6 ps at FF
     - no overflow, 12 gcell edges over their adjusted capacity, all with
       free tracks; 0 antenna violations
   * - Detailed route, extracted
     - +18.0 ps
     - +15.5 ps; +5.1 ps at FF
     - 0 router violations, 0 wiring faults

The sign-off trial of F1 (``signoff run signoff/tambour_pmd_fast.toml -j 8``)
passed every check of timing, layout, drop, DRC, LVS, equivalence and
crossings, with setup +22.5 ps and hold +4.9 ps. It failed the bench in two
runs, and coverage and mutants, which stop at the first run that fails. Both
are faults of the locked bench at this clock, not of the block:

- The partial-load run asks for a window of at least 20 us, and its 24,002
  cycles last 19,532.7 ns at 813.8 ps. At 904.2 ps they last 21.7 us.
- The errors run clears ``RELEASE_RANGE`` 60 to 67 ns after it ends the
  out-of-range release pointer. The last events of that stretch reach
  ``ERRORS`` through the status handshake up to one transfer and its copy
  later (about 88 ns), as the interface allows, so whether the bit is set
  again after the clear depends on the phase of ``core_clk`` to
  ``ring_clk``. A simulation with a monitor on the core link and the ring
  node traced it: at 813.8 ps the last transfer started 9.8 ns before the
  last event, so those events waited for the next one and landed 20 ns
  after the clear (5,761.3 against 5,741.3 ns); at 904.2 ps the last copy
  came one ring cycle before the clear. The run also fails at 950, 900 and
  880 ps and passes at 1000 and 905 ps. No event was raised outside the
  stretch.

These six items stand in ``tb/pending``, which narrows the locked list to
them, so the speed grade's verdict is ``SIGNOFF OPEN``. The power report
measures the partial run's window all the same, with
``--accept-failure 'partial=partial-load window of'`` (set by make for a
variant with its own clock). That acceptance was seen to refuse a log with
a second failure beside the window rule (``the partial run did not pass on
the netlist``) and to take one with the window rule alone.

The closure run
---------------

A fresh clone of commit cd2d7a1, then ``make signoff THREADS=8
SIGNOFF_ARGS=--record``: the 1.0 flow, the ECO, the compact derivative and
the speed grade to GDS, sign-off of all four configurations, and every own
script and the views on the ECO's, the derivative's and the speed grade's
layouts. The routed DEFs of 1.0, of the ECO and of the derivative equalled
those of R15 byte for byte, and the speed grade's equalled F1's.

.. code-block:: text

   power-sources             PASS      1 s  signoff/power_sources.toml matches build/flow/final.def
   signoff                   PASS    843 s  SIGNOFF PASS tambour_pmd: 29 passed; not applicable: frozen, antenna, rebuilt, l
   eco-power-sources         PASS      1 s  signoff/power_sources.toml matches build/eco/flow/final.def
   eco-signoff               PASS    814 s  SIGNOFF PASS tambour_pmd_eco: 30 passed; not applicable: antenna, rebuilt, level
   eco-timing                PASS     24 s  24 passed, 0 failed
   eco-timing-case           PASS      0 s  eco-timing-case: PASS, the table failed the layout of 1.0: FAIL: ECO layout, shi
   power                     PASS     96 s  11 passed, 0 failed
   power-worst               PASS    113 s  9 passed, 0 failed
   check-floorplan           PASS     33 s  check_floorplan: 99 checks, 0 failed
   clock-report              PASS      4 s  8 passed, 0 failed
   gating-share              PASS      2 s  2 passed, 0 failed
   slvt-share                PASS      4 s  2 passed, 0 failed
   scan-shift                PASS      2 s  12 passed, 0 failed
   scan-shift-cases          PASS      2 s  2 passed, 0 failed
   reset-check               PASS      1 s  3 passed, 0 failed
   reset-check-fault         PASS      0 s  reset-check-fault: PASS, the check caught the planted fault
   views                     PASS     30 s  87 passed, 0 failed
   compact-power-sources     PASS      1 s  signoff/power_sources_compact.toml matches build/compact/flow/final.def
   compact-signoff           PASS    753 s  SIGNOFF PASS tambour_pmd_compact: 29 passed; not applicable: frozen, antenna, re
   compact-power             PASS     96 s  11 passed, 0 failed
   compact-power-worst       PASS    120 s  9 passed, 0 failed
   compact-check-floorplan   PASS      4 s  check_floorplan: 102 checks, 0 failed
   compact-clock-report      PASS      3 s  8 passed, 0 failed
   compact-gating-share      PASS      2 s  2 passed, 0 failed
   compact-slvt-share        PASS      4 s  2 passed, 0 failed
   compact-scan-shift        PASS      1 s  12 passed, 0 failed
   compact-scan-shift-cases  PASS      3 s  2 passed, 0 failed
   compact-views             PASS     22 s  87 passed, 0 failed
   fast-power-sources        PASS      2 s  signoff/power_sources.toml matches build/fast/flow/final.def
   fast-signoff              PASS    817 s  SIGNOFF OPEN tambour_pmd_fast (not signed off): 25 passed; open: bench, coverage
   fast-power                PASS    106 s  11 passed, 0 failed
   fast-power-worst          PASS    121 s  9 passed, 0 failed
   fast-check-floorplan      PASS      5 s  check_floorplan: 100 checks, 0 failed
   fast-clock-report         PASS      3 s  8 passed, 0 failed
   fast-gating-share         PASS      2 s  2 passed, 0 failed
   fast-slvt-share           PASS      4 s  2 passed, 0 failed
   fast-scan-shift           PASS      2 s  12 passed, 0 failed
   fast-scan-shift-cases     PASS      3 s  2 passed, 0 failed
   fast-views                PASS     29 s  87 passed, 0 failed
   39 passed, 0 failed   (4,258 s)

A step passes when its command exits with 0, and sign-off exits with 0 on
``SIGNOFF OPEN`` too: the speed grade's verdict is ``SIGNOFF OPEN
tambour_pmd_fast (not signed off): 25 passed; open: bench, coverage,
mutants, gatesim``, every open item one of the six rows of ``tb/pending``.
The other three configurations give ``SIGNOFF PASS``. ``--record`` wrote
the speed grade's rows into ``runs/signoff.csv`` and left the others'
unchanged.

.. list-table:: The speed grade's figures (this run)
   :header-rows: 1

   * - Figure
     - Value
     - From
   * - Setup, hold (worst of both modes and three corners)
     - +22.5 ps (SS, functional), +4.9 ps (FF)
     - sign-off
   * - Setup at TT and FF; hold at SS and TT
     - +171.4, +223.0 ps; +15.1, +7.4 ps
     - sign-off
   * - Static drop, VDD / VSS
     - 0.430% / 0.390%
     - sign-off
   * - Power at TT, SRAMs at 4 mW each
     - 57.19 mW
     - sign-off
   * - Standard cells: full, partial, idle
     - 13.70, 4.95 (36.1%), 0.566 mW (4.1%)
     - ``make power``, at 813.8 ps
   * - The same with random data between transfers
     - 13.72, 5.50 (40.0%), 1.21 mW (8.8%)
     - ``make power-worst``
   * - SLVT share; flops behind gates
     - 6.87%; 98.80%
     - ``make slvt-share``, ``make gating-share``
   * - SLVT cells: as synthesized, swapped by the layout, added
     - 600, 1,212, 343 (1,276 feed combiner registers)
     - ``make slvt-share``
   * - ``core_clk`` skew and insertion, SS / FF
     - 20.1 / 17.1 ps, 210.5 / 127.1 ps
     - ``make clock-report``
   * - SRAM clock lead at FF; hold at the SRAM inputs at FF
     - -0.6 to 9.2 ps; +7.8 ps
     - ``make clock-report``
   * - Bank pair 1's unit gate enable, setup at SS
     - +51.9 ps (1.1 at 813.8 ps: -8.3 ps)
     - ``make clock-report``
   * - ``scan_en`` hold margin, ``core_clk`` and ``ring_clk``, SS / TT / FF
     - +108.1 / +78.6 / +60.7 ps; +243.1 / +180.5 / +143.8 ps
     - ``make views``, port table
   * - Port setup margins at SS, inputs and outputs
     - ``rx_`` +128.0, +287.1 ps; ``dec_`` +242.7, +86.3 ps
     - ``make views``, port table
   * - Cells: synthesized, placed; wire
     - 26,861, 31,348; 296,636 um
     - sign-off

Against the plan: the worst stage closed with faster cells, as planned, and
the SLVT share (6.87%) came out under the 10 to 15% that the first version
of the plan expected, since synthesis at the new clock already took most
paths within reach (-10.1 ps at placement). The drop (0.43% on VDD, worst at
12.7, 107.7 um in the combiner's corner of the strip) is above the plan's
0.35 to 0.38%, while sign-off's power rose only from 55.26 to 57.19 mW;
why the drop rose more than the power was not read. It is far under the
limit. The ECO's views now
also table ``scan_en`` against ``ring_clk``: +336.5 / +256.2 / +211.2 ps.

After the run, ``make views-cases`` on this run's ECO views stopped at
once: the damaged copy whose notes name sign-off's extraction could not be
made from notes that already name it, since the views of every
configuration are now written from sign-off's parasitics. Commit
ed89dbd has that case name the other extraction. With it, in
the same clone and on the same views, 20 of 20 damaged copies failed the
checks as they must, for the ECO's views and for the speed grade's
(``make VARIANT=fast views-cases``), the new copy without ``scan_en``'s
``ring_clk`` arcs included:

.. code-block:: text

   lib_scan_en_without_ring_arcs: PASS, the checks failed on it: FAIL: tambour_pmd_SS.lib: scan_ inputs have setup and hold arcs to core_clk ring_clk (13 of 14), lacking: scan
   notes_misname_parasitics: PASS, the checks failed on it: FAIL: SPEF of SS, TT and FF: sign-off extraction expected, notes.txt says layout, the three files are that ext
   20 passed, 0 failed

What was not done
-----------------

- The bench's partial and errors runs, coverage and mutants do not pass at
  813.8 ps (``tb/pending``), so the speed grade is not ``SIGNOFF PASS``.
  Its RTL and bench are those of 1.1, whose coverage and mutants pass at
  904.2 ps, but they were not run at 813.8 ps.
- Hold at FF is +4.9 ps and setup at SS +22.5 ps (2.8% of the period).
- The SRAM clocks lead their bank registers by -0.6 to 9.2 ps at FF, short
  of the 25 ps that hold without buffers needs, as in 1.1.
- The simulation that traced the errors run used a monitor outside the
  project; it is not part of the repository.
