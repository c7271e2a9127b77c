R37: release 1.8
================

The release run of 1.8: a clean clone of the tagged commit d2d7626 (tag
``v1.8``) in an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. It built the nine earlier layouts and
``tambour_pmd_lp`` from the RTL, signed off all ten configurations with the
release bars, one sign-off run at a time, and ran our own scripts on every
layout after 1.0 beside them. It took 7,683 s, against 10,436 s for nine in
run R32, where the own scripts waited for each sign-off run.

.. code-block:: text

   configuration                 verdict        checks passed  setup ps  hold ps  power mW
   tambour_pmd                   SIGNOFF PASS       30           +40.1     +4.5    55.256
   tambour_pmd_eco               SIGNOFF PASS       31           +40.1     +4.5    55.256
   tambour_pmd_status_eco        SIGNOFF PASS       31           +40.1     +4.5    55.269
   tambour_pmd_compact           SIGNOFF PASS       30           +65.4     +4.7    55.674
   tambour_pmd_fast              SIGNOFF PASS       30           +22.5     +4.9    57.189
   tambour_pmd_spare             SIGNOFF PASS       31           +40.1     +4.1    55.270
   tambour_pmd_fast_spare        SIGNOFF PASS       31           +22.5     +4.6    57.191
   tambour_pmd_fast_metal_eco    SIGNOFF PASS       31           +22.4     +4.3    57.210
   tambour_pmd_sram64            SIGNOFF PASS       31           +46.5     +4.9    99.254
   tambour_pmd_lp                SIGNOFF PASS       31           +40.0     +4.4    53.432

   133 passed, 0 failed
   rc=0 seconds=7683

The record check compared each configuration's figures with its row in
``runs/signoff.csv`` and found none outside the release bars. The routed
DEFs of the nine earlier layouts equal run R32's byte for byte
(``11862f73``, ``16b48419``, ``7dff0fa5``, ``3641519b``, ``83881f14``,
``ec3615e9``, ``88f3e422``, ``af7eeb3a``, ``69cea682``), and that of
``tambour_pmd_lp`` equals run R36's (``d7438065``). Every own script
passed on the derivative, with the figures of run R36.
