R12: release 1.1
================

A fresh clone of commit 8d5ccfe (tag ``v1.1``), then ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` (1,815 s): the 1.0 flow to GDS, the
``scan_en`` ECO, sign-off of both configurations with the release bars, and
every own script and the views on the ECO's layout. The routed DEF of 1.0,
and the ECO's DEF and netlist, equalled those of R11 byte for byte, and so
did the ``scan_en`` table, the power, clock and port timing figures.

.. code-block:: text

   signoff            PASS    755 s  SIGNOFF PASS tambour_pmd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   eco-signoff        PASS    719 s  SIGNOFF PASS tambour_pmd_eco: 31 passed; not applicable: antenna, rebuilt, levels
   eco-timing         PASS     20 s  24 passed, 0 failed
   eco-timing-case    PASS      0 s  the table failed the layout of 1.0
   power              PASS     88 s  11 passed, 0 failed
   power-worst        PASS     89 s  9 passed, 0 failed
   check-floorplan    PASS     28 s  check_floorplan: 99 checks, 0 failed
   clock-report       PASS      5 s  8 passed, 0 failed
   gating-share       PASS      2 s  2 passed, 0 failed
   slvt-share         PASS      2 s  2 passed, 0 failed
   scan-shift         PASS      1 s  12 passed, 0 failed
   scan-shift-cases   PASS      3 s  2 passed, 0 failed
   reset-check        PASS      0 s  3 passed, 0 failed
   reset-check-fault  PASS      1 s  the check caught the planted fault
   views              PASS     25 s  84 passed, 0 failed
   17 passed, 0 failed

With ``--release`` the record check compared each configuration's figures
with ``runs/signoff.csv`` (28 of 28 items passed for each: those of R8 for
``tambour_pmd``, those of R11 for ``tambour_pmd_eco``), and both reports
mark the run as a release run. Nothing is pending. The weaknesses stand as
listed in R8's and R11's records and in the README.
