R15: release 1.2
================

A fresh clone of commit 0f33ba7 (tag ``v1.2``), then ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` (2,913 s): the 1.0 flow, the ``scan_en``
ECO and the compact derivative to GDS, sign-off of all three configurations
with the release bars, and every own script and the views on the ECO's and
the derivative's layouts. The routed DEFs of all three layouts, and the
derivative's netlist, equalled those of R14 byte for byte; the derivative's
power, clock report and port timing figures equalled those of R14 (its
views' rerun at f7b54c6), and its views were written from its own sign-off
parasitics.

.. code-block:: text

   signoff                   PASS    719 s  SIGNOFF PASS tambour_pmd: 30 passed
   eco-signoff               PASS    832 s  SIGNOFF PASS tambour_pmd_eco: 31 passed
   eco-timing                PASS     24 s  24 passed, 0 failed
   eco-timing-case           PASS      0 s  the table failed the layout of 1.0
   power                     PASS     95 s  11 passed, 0 failed
   power-worst               PASS     99 s  9 passed, 0 failed
   check-floorplan           PASS     34 s  check_floorplan: 99 checks, 0 failed
   clock-report              PASS      4 s  8 passed, 0 failed
   gating-share              PASS      2 s  2 passed, 0 failed
   slvt-share                PASS      2 s  2 passed, 0 failed
   scan-shift                PASS      2 s  12 passed, 0 failed
   scan-shift-cases          PASS      3 s  2 passed, 0 failed
   reset-check               PASS      1 s  3 passed, 0 failed
   reset-check-fault         PASS      0 s  the check caught the planted fault
   views                     PASS     29 s  87 passed, 0 failed
   compact-power-sources     PASS      1 s  signoff/power_sources_compact.toml matches build/compact/flow/final.def
   compact-signoff           PASS    737 s  SIGNOFF PASS tambour_pmd_compact: 30 passed
   compact-power             PASS     89 s  11 passed, 0 failed
   compact-power-worst       PASS     85 s  9 passed, 0 failed
   compact-check-floorplan   PASS      4 s  check_floorplan: 102 checks, 0 failed
   compact-clock-report      PASS      3 s  8 passed, 0 failed
   compact-gating-share      PASS      2 s  2 passed, 0 failed
   compact-slvt-share        PASS      1 s  2 passed, 0 failed
   compact-scan-shift        PASS      2 s  12 passed, 0 failed
   compact-scan-shift-cases  PASS      2 s  2 passed, 0 failed
   compact-views             PASS     21 s  87 passed, 0 failed
   28 passed, 0 failed

With ``--release`` the record check compared each configuration's figures
with ``runs/signoff.csv`` (28 of 28 items passed for each: R8's figures for
``tambour_pmd``, R11's for ``tambour_pmd_eco``, R14's for
``tambour_pmd_compact``), and all three reports mark the run as a release
run. Nothing is pending. The weaknesses stand as listed in the records of
R8, R11 and R14 and in the README.
