R5: sign-off passes
===================

A fresh clone of commit 1f17c58, ``make layout`` and then
``signoff run signoff/tambour_pmd.toml --record``, 12 cores, about 11 minutes
for sign-off. The supply feed points written from this layout were equal to
the committed ones.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=27907 die_area_um2=36725 core_area_um2=35042 cell_area_um2=4940.1
   power_mw=83.269 period_ns=0.9042 setup_slack_ns=0.048302 hold_slack_ns=0.004546
   bench_subcarriers_per_cycle=1 bench_combiner_lanes=4
   SIGNOFF PASS tambour_pmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went to ``runs/signoff.csv``. Sign-off itself does not cover
the power ratios, the gated share, the SLVT share, the scan shift and the
four-state reset check; those are our own scripts (see the README).

.. list-table:: Before and after the fixes of R4
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - setup slack, worst mode and corner
     - +44.8 ps
     - +48.3 ps
   * - hold slack, worst mode and corner
     - -25.6 ps
     - +4.5 ps
   * - crossings listed and clean
     - no
     - yes
   * - cell area
     - 4,925 um2
     - 4,940 um2
