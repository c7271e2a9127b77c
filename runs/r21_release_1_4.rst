R21: release 1.4
================

A fresh clone of commit 5f0edf9 (tag ``v1.4``), then ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` (4,042 s): the 1.0 flow, the ``scan_en``
ECO, the compact derivative and the speed grade to GDS, sign-off of all four
configurations with the release bars, every own script and the views on the
ECO's, the derivative's and the speed grade's layouts, and the speed
grade's drop map.

.. code-block:: text

   power-sources             PASS      1 s  signoff/power_sources.toml matches build/flow/final.def
   signoff                   PASS    792 s  SIGNOFF PASS tambour_pmd: 30 passed; not applicable: frozen, antenna, rebuilt, l
   eco-power-sources         PASS      1 s  signoff/power_sources.toml matches build/eco/flow/final.def
   eco-signoff               PASS    790 s  SIGNOFF PASS tambour_pmd_eco: 31 passed; not applicable: antenna, rebuilt, level
   eco-timing                PASS     26 s  24 passed, 0 failed
   eco-timing-case           PASS      0 s  eco-timing-case: PASS, the table failed the layout of 1.0: FAIL: ECO layout, shi
   power                     PASS    100 s  11 passed, 0 failed
   power-worst               PASS     94 s  9 passed, 0 failed
   check-floorplan           PASS     30 s  check_floorplan: 99 checks, 0 failed
   clock-report              PASS      4 s  8 passed, 0 failed
   gating-share              PASS      1 s  2 passed, 0 failed
   slvt-share                PASS      4 s  2 passed, 0 failed
   scan-shift                PASS      1 s  12 passed, 0 failed
   scan-shift-cases          PASS      4 s  2 passed, 0 failed
   reset-check               PASS      0 s  3 passed, 0 failed
   reset-check-fault         PASS      1 s  reset-check-fault: PASS, the check caught the planted fault
   views                     PASS     26 s  87 passed, 0 failed
   compact-power-sources     PASS      0 s  signoff/power_sources_compact.toml matches build/compact/flow/final.def
   compact-signoff           PASS    667 s  SIGNOFF PASS tambour_pmd_compact: 30 passed; not applicable: frozen, antenna, re
   compact-power             PASS     98 s  11 passed, 0 failed
   compact-power-worst       PASS     94 s  9 passed, 0 failed
   compact-check-floorplan   PASS      4 s  check_floorplan: 102 checks, 0 failed
   compact-clock-report      PASS      3 s  8 passed, 0 failed
   compact-gating-share      PASS      2 s  2 passed, 0 failed
   compact-slvt-share        PASS      4 s  2 passed, 0 failed
   compact-scan-shift        PASS      1 s  12 passed, 0 failed
   compact-scan-shift-cases  PASS      3 s  2 passed, 0 failed
   compact-views             PASS     20 s  87 passed, 0 failed
   fast-power-sources        PASS      1 s  signoff/power_sources.toml matches build/fast/flow/final.def
   fast-signoff              PASS    752 s  SIGNOFF PASS tambour_pmd_fast: 30 passed; not applicable: frozen, antenna, rebui
   fast-power                PASS    118 s  11 passed, 0 failed
   fast-power-worst          PASS    115 s  9 passed, 0 failed
   fast-check-floorplan      PASS      5 s  check_floorplan: 100 checks, 0 failed
   fast-clock-report         PASS      4 s  8 passed, 0 failed
   fast-gating-share         PASS      3 s  2 passed, 0 failed
   fast-slvt-share           PASS      6 s  2 passed, 0 failed
   fast-scan-shift           PASS      2 s  12 passed, 0 failed
   fast-scan-shift-cases     PASS      4 s  2 passed, 0 failed
   fast-views                PASS     26 s  87 passed, 0 failed
   fast-ir-map               PASS     46 s  ir_drop_map: wrote build/reports/ir_map_tambour_pmd_fast.txt
   40 passed, 0 failed   (4,042 s)

All four configurations give ``SIGNOFF PASS`` with the release bars, each
with 30 checks passed (31 for ``tambour_pmd_eco``, which has a frozen
table), and the record check compared each one's figures with
``runs/signoff.csv`` (28 of 28 items each). Every figure line of the four
sign-off logs equals R20's.

.. list-table:: The four configurations in R21
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Setup, hold
     - Drop VDD / VSS
     - Power
   * - ``tambour_pmd`` (1.0)
     - ``SIGNOFF PASS``
     - 30
     - +40.1, +4.5 ps
     - 0.34% / 0.33%
     - 55.26 mW
   * - ``tambour_pmd_eco`` (1.1)
     - ``SIGNOFF PASS``
     - 31
     - +40.1, +4.5 ps
     - 0.34% / 0.33%
     - 55.26 mW
   * - ``tambour_pmd_compact`` (1.2)
     - ``SIGNOFF PASS``
     - 30
     - +65.4, +4.7 ps
     - 0.54% / 0.43%
     - 55.67 mW
   * - ``tambour_pmd_fast`` (speed grade)
     - ``SIGNOFF PASS``
     - 30
     - +22.5, +4.9 ps
     - 0.43% / 0.39%
     - 57.19 mW

Layouts and bench
-----------------

The routed DEFs of all four layouts equal R20's byte for byte. Their GDS
files differ from R20's only in the dates of the library and structure
headers: with those dates masked, every record is the same.

At 904.2 ps the workload, partial and idle runs are cycle for cycle those
of the bench before the change. We ran the earlier bench (``tb/`` of the
commit before 105cd0f) through sign-off's bench check in a scratch clone
of ``v1.4`` and compared its logs with R21's ``tambour_pmd`` logs. They
differ only in the source line of ``$finish`` and the simulator's wall-clock
and memory lines. The ``rs_patterns`` and ``errors`` runs end later with
the new bench (122 ``core_clk`` cycles in ``rs_patterns``), because their
clears of ``ERRORS`` now wait for the last status copy.

So the three released configurations keep their power, coverage (100% of
lines and branches) and mutant figures (29 of 30 and 20 of 20, the same 53
rows of ``mutants.csv`` in all four configurations, the demapper survivor
the one left). The speed grade's power report gives 35.3% and 4.1% of full
load (limits 40% and 15%), and 39.2% and 8.8% with random data between
transfers, as in R20, and its drop map equals R20's.

What stays open
---------------

Nothing of the sign-off: ``tb/pending`` and ``signoff/`` hold no open item.
The weaknesses listed in the README hold as before.
