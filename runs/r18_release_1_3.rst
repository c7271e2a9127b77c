R18: release 1.3
================

A fresh clone of commit da7756a (tag ``v1.3``), then ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` (4,079 s): the 1.0 flow, the ``scan_en``
ECO, the compact derivative and the speed grade to GDS, sign-off of all four
configurations with the release bars, and every own script and the views on
the ECO's, the derivative's and the speed grade's layouts. The routed DEFs
of all four layouts equalled those of R17 byte for byte.

.. code-block:: text

   power-sources             PASS      1 s  signoff/power_sources.toml matches build/flow/final.def
   signoff                   PASS    779 s  SIGNOFF PASS tambour_pmd: 30 passed; not applicable: frozen, antenna, rebuilt, l
   eco-power-sources         PASS      2 s  signoff/power_sources.toml matches build/eco/flow/final.def
   eco-signoff               PASS    815 s  SIGNOFF PASS tambour_pmd_eco: 31 passed; not applicable: antenna, rebuilt, level
   eco-timing                PASS     29 s  24 passed, 0 failed
   eco-timing-case           PASS      0 s  eco-timing-case: PASS, the table failed the layout of 1.0: FAIL: ECO layout, shi
   power                     PASS    111 s  11 passed, 0 failed
   power-worst               PASS    114 s  9 passed, 0 failed
   check-floorplan           PASS     36 s  check_floorplan: 99 checks, 0 failed
   clock-report              PASS      5 s  8 passed, 0 failed
   gating-share              PASS      2 s  2 passed, 0 failed
   slvt-share                PASS      5 s  2 passed, 0 failed
   scan-shift                PASS      2 s  12 passed, 0 failed
   scan-shift-cases          PASS      4 s  2 passed, 0 failed
   reset-check               PASS      0 s  3 passed, 0 failed
   reset-check-fault         PASS      0 s  reset-check-fault: PASS, the check caught the planted fault
   views                     PASS     31 s  87 passed, 0 failed
   compact-power-sources     PASS      1 s  signoff/power_sources_compact.toml matches build/compact/flow/final.def
   compact-signoff           PASS    693 s  SIGNOFF PASS tambour_pmd_compact: 30 passed; not applicable: frozen, antenna, re
   compact-power             PASS     98 s  11 passed, 0 failed
   compact-power-worst       PASS    111 s  9 passed, 0 failed
   compact-check-floorplan   PASS      6 s  check_floorplan: 102 checks, 0 failed
   compact-clock-report      PASS      4 s  8 passed, 0 failed
   compact-gating-share      PASS      2 s  2 passed, 0 failed
   compact-slvt-share        PASS      4 s  2 passed, 0 failed
   compact-scan-shift        PASS      2 s  12 passed, 0 failed
   compact-scan-shift-cases  PASS      4 s  2 passed, 0 failed
   compact-views             PASS     27 s  87 passed, 0 failed
   fast-power-sources        PASS      1 s  signoff/power_sources.toml matches build/fast/flow/final.def
   fast-signoff              FAIL    735 s  SIGNOFF FAIL tambour_pmd_fast (not signed off): 26 passed; failed: bench, covera
   fast-power                PASS    101 s  11 passed, 0 failed
   fast-power-worst          PASS    115 s  9 passed, 0 failed
   fast-check-floorplan      PASS      4 s  check_floorplan: 100 checks, 0 failed
   fast-clock-report         PASS      4 s  8 passed, 0 failed
   fast-gating-share         PASS      2 s  2 passed, 0 failed
   fast-slvt-share           PASS      3 s  2 passed, 0 failed
   fast-scan-shift           PASS      1 s  12 passed, 0 failed
   fast-scan-shift-cases     PASS      3 s  2 passed, 0 failed
   fast-views                PASS     25 s  87 passed, 0 failed
   38 passed, 1 failed   (4,079 s)

``tambour_pmd``, ``tambour_pmd_eco`` and ``tambour_pmd_compact`` give
``SIGNOFF PASS`` with the release bars, and the record check compared each
one's figures with ``runs/signoff.csv`` (28 of 28 items each).

The speed grade gives ``SIGNOFF FAIL tambour_pmd_fast (not signed off): 26
passed; failed: bench, coverage, mutants, gatesim``. A release run allows
no open item, so the six rows of ``tb/pending`` that made R17's verdict
``SIGNOFF OPEN`` count as failures here. They are the same items: the
bench's partial run (window of 19,532.7 ns against its 20 us rule) and its
errors run (``ERRORS reads 00000050, expected 00000040``) on the RTL and
on both netlists, and coverage and mutants, which stop at the partial run.
Every other check passes, and its record check compared its figures with
R17's rows (24 of 24 items). Its own scripts all pass with R17's figures.

So release 1.3 carries 1.1 and the compact derivative signed off, and the
speed grade closed at 813.8 ps in timing, layout and power but not signed
off, until the locked bench runs at its clock. Nothing else is open.
