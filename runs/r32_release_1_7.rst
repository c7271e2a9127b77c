R32: release 1.7
================

The release run of 1.7: a clean clone of the tagged commit 4a91d2e (tag
``v1.7``) in an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. It built the eight earlier layouts and
``tambour_pmd_sram64`` from the RTL, signed off all nine configurations with
the release bars and ran our own scripts on every layout after 1.0. It
took 10,436 s.

.. code-block:: text

   configuration                 verdict        checks passed  record   setup ps  hold ps  power mW  drop %
   tambour_pmd                   SIGNOFF PASS       30         28 of 28     +40.1     +4.5    55.256  0.340
   tambour_pmd_eco               SIGNOFF PASS       31         28 of 28     +40.1     +4.5    55.256  0.340
   tambour_pmd_status_eco        SIGNOFF PASS       31         28 of 28     +40.1     +4.5    55.269  0.340
   tambour_pmd_compact           SIGNOFF PASS       30         28 of 28     +65.4     +4.7    55.674  0.535
   tambour_pmd_fast              SIGNOFF PASS       30         28 of 28     +22.5     +4.9    57.189  0.430
   tambour_pmd_spare             SIGNOFF PASS       31         28 of 28     +40.1     +4.1    55.270  0.340
   tambour_pmd_fast_spare        SIGNOFF PASS       31         28 of 28     +22.5     +4.6    57.191  0.430
   tambour_pmd_fast_metal_eco    SIGNOFF PASS       31         28 of 28     +22.4     +4.3    57.210  0.430
   tambour_pmd_sram64            SIGNOFF PASS       31         28 of 28     +46.5     +4.9    99.254  0.669

   111 passed, 0 failed
   rc=0 seconds=10436

The drop column is the worse rail (VSS on the derivative, 0.669%; VDD
0.565%).

The routed DEFs of the eight earlier layouts equal run R28's byte for byte
(``11862f73``, ``16b48419``, ``7dff0fa5``, ``3641519b``, ``83881f14``,
``ec3615e9``, ``88f3e422``, ``af7eeb3a``), and that of
``tambour_pmd_sram64`` equals run R31's (``69cea682``). The record check
compared each configuration's figures with its row in ``runs/signoff.csv``,
and ``frozen`` held the derivative's pins, pin order and outline to 1.1's.

Our own scripts on the derivative gave the figures of run R31: partial and
idle power 36.6% and 4.8% (40.3% and 9.3% with random data between
transfers), gating 98.69%, SLVT 2.22%, scan shift 12 of 12, the reset check
on its RTL, the clock report (skew 29.7 and 28.0 ps), the floorplan check
(142 checks) and its seam case, the read-path stages, the drop map and the
views (87 checks). The bank bench passed and caught its planted fault, and
the status bench passed on the derivative's final netlist.

CI (``.ci/run`` with an empty ``HOME``) passed 14 of 14 on a clean clone of the tagged commit 4a91d2e, with the derivative's floorplan check and bank bench among its steps. Nothing failed or was left out.
