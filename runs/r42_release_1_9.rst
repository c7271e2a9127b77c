R42: release 1.9
================

The release run of 1.9: a clean clone of the tagged commit 2e4748e (tag
``v1.9``) in an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. It built the ten earlier layouts and
``tambour_pmd_compact_status_eco`` from the RTL, signed off all eleven
configurations with the release bars, one sign-off run at a time, and ran
our own scripts on every layout after 1.0 beside them. It took 9,978 s,
against 7,683 s for ten in run R37.

.. code-block:: text

   configuration                   verdict        checks passed  setup ps  hold ps  power mW
   tambour_pmd                     SIGNOFF PASS       30           +40.1     +4.5    55.256
   tambour_pmd_eco                 SIGNOFF PASS       31           +40.1     +4.5    55.256
   tambour_pmd_status_eco          SIGNOFF PASS       31           +40.1     +4.5    55.269
   tambour_pmd_compact             SIGNOFF PASS       30           +65.4     +4.7    55.674
   tambour_pmd_compact_status_eco  SIGNOFF PASS       31           +65.4     +2.7    55.686
   tambour_pmd_fast                SIGNOFF PASS       30           +22.5     +4.9    57.189
   tambour_pmd_spare               SIGNOFF PASS       31           +40.1     +4.1    55.270
   tambour_pmd_fast_spare          SIGNOFF PASS       31           +22.5     +4.6    57.191
   tambour_pmd_fast_metal_eco      SIGNOFF PASS       31           +22.4     +4.3    57.210
   tambour_pmd_sram64              SIGNOFF PASS       31           +46.5     +4.9    99.254
   tambour_pmd_lp                  SIGNOFF PASS       31           +40.0     +4.4    53.432

   153 passed, 0 failed
   rc=0 seconds=9978

The record check compared each configuration's figures with its row in
``runs/signoff.csv`` and found none outside the release bars. The routed
DEFs of the ten earlier layouts equal run R37's byte for byte
(``11862f73``, ``16b48419``, ``7dff0fa5``, ``3641519b``, ``83881f14``,
``ec3615e9``, ``88f3e422``, ``af7eeb3a``, ``69cea682``, ``d7438065``), and
that of ``tambour_pmd_compact_status_eco`` equals run R41's (``1abc8c9f``).

All 20 steps for the new layout passed, among them the failing case on the
compact's netlist of 1.2, the status bench at every ring period on the
ECO's final netlist, the ``scan_en`` table and its case without the new
flops, and the views with their damaged copies. With sign-off's parasitics
the power ratios are 36.47% and 4.51% (40.72% and 9.58% with random data),
and the models' port table moves against 1.2's by 6.2 ps at most
(``scan_en`` setup against ``ring_clk`` at SS) and by 0.3 ps on the
functional ports.

The integration notes now take 1.6's power, clock and port figures from
this run's scripts on 1.6's layout, in place of the working build's.
