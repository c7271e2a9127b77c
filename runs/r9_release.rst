R9: release 1.0
===============

A fresh clone of commit d362265 (tag ``v1.0``), then ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``: the flow to GDS, sign-off with the
release bars, and every own script and the views on the same layout. The
routed DEF equalled that of R8 byte for byte, and every figure equalled
R8's.

.. code-block:: text

   PASS  record       28 of 28 items passed, 0 s
   figures: ... synth_cells=28020 die_area_um2=36725 cell_area_um2=4953.8
   power_mw=55.256 setup_slack_ns=0.040114 hold_slack_ns=0.004518 ...
   SIGNOFF PASS tambour_pmd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff            PASS   1295 s  SIGNOFF PASS tambour_pmd: 30 passed
   power              PASS    118 s  11 passed, 0 failed
   power-worst        PASS    130 s  9 passed, 0 failed
   check-floorplan    PASS      6 s  check_floorplan: 99 checks, 0 failed
   clock-report       PASS      5 s  8 passed, 0 failed
   gating-share       PASS      3 s  2 passed, 0 failed
   slvt-share         PASS      3 s  2 passed, 0 failed
   scan-shift         PASS      2 s  12 passed, 0 failed
   scan-shift-cases   PASS      4 s  2 passed, 0 failed
   reset-check        PASS      1 s  3 passed, 0 failed
   reset-check-fault  PASS      0 s  reset-check-fault: PASS, the check caught the planted fault
   views              PASS     36 s  84 passed, 0 failed
   13 passed, 0 failed

With ``--release`` the record check compared the run's figures with
``runs/signoff.csv`` of R8 and found all 28 within their bounds; the report
marks the run as a release run. The power report gave the same figures as
R8 (11.950, 4.353 and 0.512 mW of standard-cell power at full load, partial
load and idle; 11.971, 4.838 and 1.082 mW with random data between
transfers). The views were written from sign-off's parasitics of this run.
Nothing is pending. The weaknesses of R8 stand as listed there and in the
README.
