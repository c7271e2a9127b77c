R44: release 1.10
=================

The release run of 1.10: a clean clone of the tagged commit 5c98071 (tag
``v1.10``) in an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. It rebuilt release 1.1's layout from commit
2e4748e, laid out ``tambour_pmd_lp`` from its RTL, signed it off with the
release bars and ran our own scripts on it beside the sign-off run: 22 of
22 steps passed in 1,822 s (R43: 1,620 s).

.. code-block:: text

   lp-signoff        PASS  990 s  SIGNOFF PASS tambour_pmd_lp: 32 passed; not applicable: antenna, levels
   setup +51.1 ps (func SS), hold +4.6 ps (FF), 53.772 mW, 33,231 cells, drop 0.371% / 0.314%
   record            0 figures outside the release bars against R43's rows
   mutants           28 of 30 and 19 of 20 in control logic, by the bench in tb/ alone
   lp-cases-bench    6 of 6 cases on rtl/ and build/lp/rtl, 5 of 5 planted faults caught

The routed DEF is ``de5b390f``, R43's, and the rebuilt layout of release
1.1 is ``16b48419``, the DEF that release runs R37 and R42 gave. Every own
script gave R43's figures: power ratios 36.3% and 4.3% (38.1% and 6.5%
with random data), gating 98.69%, SLVT 9.12%, register skew 27.3 / 23.9
ps, scan shift 12 of 12, the reset check on three seeds, the floorplan
check (101 checks), the spare distance (26.9 um) and the views with their
damaged copies.

The directed case ``demapper_large_amplitude``, added after R43, passes on
both RTL copies and fails on its planted fault. At the release the bench
in ``tb/`` alone counts for mutants, so the saturation survivor is listed
again beside the one in the product of LLR b3 and, in control logic, the
core reset's clear of the settling count, which the status bench catches
at a 2 ns core clock outside the release count, as in every release since
1.5.

Not run: the ten earlier configurations, which this release does not
build. The GDS was not compared byte for byte with R43's.
