R28: release 1.6
================

The release run of 1.6: a clean clone of the tagged commit 93867fa (tag
``v1.6``) in an empty build folder, ``make signoff THREADS=8
SIGNOFF_ARGS=--release``. It built the five earlier layouts, the two spare
layouts and the metal-only ECO from the RTL, signed off all eight
configurations with the release bars and ran our own scripts on every
layout after 1.0. It took 8,772 s.

.. code-block:: text

   configuration                 verdict        checks passed  record   setup ps  hold ps  power mW  drop %
   tambour_pmd                   SIGNOFF PASS   30             28 of 28    +40.1     +4.5    55.256    0.34
   tambour_pmd_eco               SIGNOFF PASS   31             28 of 28    +40.1     +4.5    55.256    0.34
   tambour_pmd_status_eco        SIGNOFF PASS   31             28 of 28    +40.1     +4.5    55.269    0.34
   tambour_pmd_compact           SIGNOFF PASS   30             28 of 28    +65.4     +4.7    55.674    0.535
   tambour_pmd_fast              SIGNOFF PASS   30             28 of 28    +22.5     +4.9    57.189    0.43
   tambour_pmd_spare             SIGNOFF PASS   31             28 of 28    +40.1     +4.1    55.270    0.34
   tambour_pmd_fast_spare        SIGNOFF PASS   31             28 of 28    +22.5     +4.6    57.191    0.43
   tambour_pmd_fast_metal_eco    SIGNOFF PASS   31             28 of 28    +22.4     +4.3    57.210    0.43

   91 passed, 0 failed
   rc=0 seconds=8772

The routed DEFs of the five earlier layouts equal run R24's byte for byte
(``11862f73``, ``16b48419``, ``7dff0fa5``, ``3641519b``, ``83881f14``), and
those of the three new layouts equal runs R25 and R27's (``ec3615e9`` for
``tambour_pmd_spare``, ``88f3e422`` for ``tambour_pmd_fast_spare``,
``af7eeb3a`` for the metal-only ECO). The goals of the new configurations
held: 792 cells added and 152 and 157 nets rerouted on the spare layouts,
and on the metal-only ECO no cell added, moved, removed or resized and 111
nets rerouted. ``frozen`` kept the base layers and V6 to M9 of the
metal-only ECO.

Our own scripts on the three new layouts gave the figures of run R27, with
sign-off's parasitics throughout: partial and idle power 36.5% and 4.4%
on the spare layout of 1.6 (40.5% and 9.1% with random data between
transfers), 35.3% and 4.1% on the speed grade's spare layout and 35.4% and
4.3% on the metal-only ECO; scan shift 12 of 12 on each; the status bench 9
of 9 on 1.6's final netlist and 12 of 12 on the metal ECO's two netlists;
the equivalence checker proved the metal ECO's netlist equal to the patched
RTL; the views of 1.6 and of the metal-only ECO passed 87 checks each.

CI (``.ci/run`` with an empty ``HOME``) passed 12 of 12 on a clean clone of
93867fa. Nothing failed or was left out.
