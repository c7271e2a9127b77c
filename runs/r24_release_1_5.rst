R24: release 1.5
================

The release run: a clean checkout of tag ``v1.5`` (commit 6a3e5c5), then
``make signoff THREADS=8 SIGNOFF_ARGS=--release``, which builds the flow,
both ECOs, the compact derivative and the speed grade and signs off all
five configurations with the release bars. It took 5,204 s and passed 56
of 56 steps.

.. code-block:: text

   SIGNOFF PASS tambour_pmd: 30 passed
   SIGNOFF PASS tambour_pmd_eco: 31 passed
   SIGNOFF PASS tambour_pmd_status_eco: 31 passed
   SIGNOFF PASS tambour_pmd_compact: 30 passed
   SIGNOFF PASS tambour_pmd_fast: 30 passed

In every configuration the record check passed 28 of 28 items: each figure
equals its row in ``runs/signoff.csv``, the status ECO's rows written by
R23. The routed DEFs of 1.0, 1.1, the derivative and the speed grade equal
R21's and R23's byte for byte, and the status ECO's equals R23's:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF, SHA-256 (first 16)
   * - ``tambour_pmd`` (1.0)
     - 11862f73266d671f
   * - ``tambour_pmd_eco`` (1.1)
     - 16b484195698f43c
   * - ``tambour_pmd_status_eco`` (1.5)
     - 7dff0fa573ff4c6d
   * - ``tambour_pmd_compact``
     - 3641519b65a9b950
   * - ``tambour_pmd_fast``
     - 83881f142177f75b

Every step of ``scripts/signoff_all.sh`` passed, the own scripts on the
layouts of 1.1, 1.5, the derivative and the speed grade among them. On 1.5's
layout: the status bench passes on the patched RTL (30 of 30 runs) and on
the ECO's synthesized and final netlists (18 of 18), and fails on 1.1's RTL
from 40 ns; the ECO's netlist equals the patched RTL; the ``scan_en``
table, with the seven added flops counted, passes 24 of 24; power, gating
and SLVT shares, the floorplan check, the clock report, scan shift, the
reset check on the patched RTL and the views all pass with R23's figures.

At the release the bench in ``tb/`` alone counts for coverage and mutants.
On the patched RTL it reaches 100% of lines and branches, the new logic
included, and catches 29 of 30 mutants and 19 of 20 in control logic. The
survivors are the demapper's, as in every release, and the one that
stops the core reset from clearing the 64-cycle count (design review,
row 48), which the status bench catches at a 2 ns core clock outside the
release. No drawn mutant lies in the new logic.

The GDS files were not compared byte for byte; their headers carry the
write date.
