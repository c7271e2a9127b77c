R27: sign-off of the metal-only ECO, and our own scripts on the three new layouts
===================================================================================

With the configuration mended after run R26 (the crossing on
``spare_18_flop_1``, ``frozen.layers`` V6 to M9, the goal of 111 rerouted
nets), ``signoff/tambour_pmd_fast_metal_eco.toml`` ran in full with
``--record`` in the working tree of release 1.6, on the same routed DEF as
R26's try (the ECO's later changes touch only its report). Our own scripts
then ran on the three new layouts with sign-off's parasitics of each
(``scripts/signoff_all.sh``, the ``spare-``, ``fast-spare-`` and ``metal-``
steps).

Sign-off
--------

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tambour_pmd_fast_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures: cells added, moved, removed and resized 0, nets rerouted 111,
setup +22.4 ps and hold +4.3 ps over SS, TT and FF in both modes, power
57.21 mW with the SRAMs at 4 mW, and a drop of 0.430% on VDD and 0.390% on
VSS. The speed grade of 1.3 gave +22.5 ps, +4.9 ps, 57.19 mW and the same
drop (run R24), and its spare layout +22.5 ps, +4.6 ps and 57.19 mW (run
R25).

Own scripts
-----------

Every step passed on the three layouts:

.. code-block:: text

   step                        1.6 spare     speed grade spare   metal-only ECO
   power sources               match         match               match
   status bench, netlists      9 of 9        not run             12 of 12 (both netlists)
   equivalence                 (sign-off)    (sign-off)          equal
   power, partial and idle     36.5%, 4.4%   35.3%, 4.1%         35.4%, 4.3%
   power, random data          40.5%, 9.1%   39.2%, 8.8%         39.3%, 8.9%
   floorplan and scan plan     100 checks    101 checks          101 checks
   clock report                8 of 8        8 of 8              8 of 8
   gating share                98.69%        98.80%              98.69%
   SLVT share                  2.50%         6.71%               6.71%
   scan shift                  12 of 12      12 of 12            12 of 12
   scan shift cases            2 of 2        2 of 2              2 of 2
   views                       87 checks     not run             87 checks

The speed grade's spare layout carries no views, since it is the start of
the ECO and is not handed off; the status bench is not run on it, since
its RTL is 1.1's, which the bench fails from 40 ns (run R22). On the metal
ECO's layout the used spare flops put the latest ``core_clk`` arrival at SS
at 212.6 ps against 1.3's 210.5 ps, and the register skew at 22.0 ps
against 20.1 ps, within the clock report's 45 ps. The SLVT share of the
spare layouts falls from 2.56% and 6.87% to 2.50% and 6.71%, since the 792
spares are LVT.

The power report of 1.6's spare layout took our own extraction, since its
DEF had been written again, unchanged, after sign-off's parasitics (``make
spare`` rebuilt every stage once a make include had changed); the other two
took sign-off's, and the release run takes sign-off's for all.
