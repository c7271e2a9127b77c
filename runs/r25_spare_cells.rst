R25: spare cells in the layouts of 1.5 and of the speed grade
=============================================================

No layout of the project carried spare cells, so a fix after a base
tape-out would have needed new base layers. This run sizes the islands
(specification, Spare cells), puts them into the routed layout of release
1.5 (``make spare``) and into the speed grade's (``make VARIANT=fast
spare``), and signs off the first with ``--record`` in the working tree
of release 1.6, before its commit.

Plan figures
------------

The mix and the grid are in ``eco/spare_settings.tcl``: 36 islands of two
``SDFHx1``, three each of NAND2, NOR2 and AOI21, one OAI21, AOI22 and XOR2,
four inverters, a buffer and three tie-low cells, 8.964 um of row each.
``make spare-reach`` gave the reach at the speed grade's period:

.. code-block:: text

   distance um        four NAND2   NAND2 and NOR2            mixed
   0                        +648             +643             +625
   10                       +510             +494             +483
   20                       +372             +338             +348
   30                       +224             +171             +205
   40                        +66               +1              +55
   60                       -289             -391             -280

The grid's pitch of 19.85 by 20.69 um puts every point of the strip within
20.3 um of an island's centre. A first table, timed without the wire's
resistance and with the derate taken as a flat figure, gave +238 ps at
30 um and +127 ps at 40 um; the review (design review row 50) recomputed
it, and the script above replaced it.

Leakage of the 792 spares at TT with their inputs low, from OpenSTA with the
kit's TT Liberty on the stage's netlist, is 0.699 uW in all: 0.188 uW in the
72 flops, 0.116 uW in the AOI21, 0.113 uW in the NOR2 and 2e-6 uW in the
tie cells.

The stage
---------

From ``reports/spare.txt`` of each layout (our extraction):

.. code-block:: text

                                       1.5 + spares   speed grade + spares
   cells added                                  792                    792
     their area um2                           87.13                  87.13
   tie nets                                     108                    108
   start cells moved                              0                      0
   start cells removed                            0                      0
   fillers taken out in the way              40,874                 41,332
   router violations                              0                      0
   standard cell area um2                    5045.5                 5039.2
   utilization, cells, taps and SRAMs %        54.9                   54.8

Before the spares the two layouts had 4,958.4 and 4,952.1 um2 of standard
cells and a utilization of 54.6%, so the spares add 1.76% of each. The
islands' cells spread up to 3.66 um from their centre on 1.5's layout and
up to 3.79 um on the speed grade's.

First sign-off tries
--------------------

The first run of ``--only logic`` on the spare layout of 1.5 stopped in the
netlist reader: each tie cell and its net had the same name
(``spare_00_tie_complex``), which Verilog does not allow, and a full run on
a metal ECO built from it had 106 tie nets without parasitics for the same
reason. The nets are now ``spare_NN_low_GROUP``.

The second try failed ``frozen`` on the clock tree, with the 72 spare flops
as added sinks. Their clocks are tied low, but they are new registers, so
they are the configuration's exceptions (``spare_*_flop_*``).

The full run with ``--record`` then passed every check but one goal:

.. code-block:: text

   FAIL  goals        8 of 9 items passed
           fail nets_rerouted: 152 (at most 108)
   N/A   record       26 figures were written to runs/signoff.csv, not compared

The goal had allowed the 108 tie nets alone. The router moved 44 other nets
aside where the islands' pins, in sites that had held fillers, took their
tracks. The goal is now 152, with that reason, in
``signoff/tambour_pmd_spare.toml``. The speed grade's spare layout, signed
off the same way, failed the same goal alone with 157 (49 moved), and its
goal is now 157. Against 1.5 (run R24) setup stayed at
+40.1 ps, hold at FF went from +4.5 to +4.1 ps, power by sign-off from
55.269 to 55.270 mW, leakage from 1.3407 to 1.3414 mW (0.70 uW more, the
spares' own), and the drop stayed at 0.34%.

Own checks
----------

The floorplan check and the gating share failed on the idle spare flops at
first: the check found 72 scan flops outside every chain and on no scan
enable, and the gating share could not trace their clocks. Both now take a
flop whose clock is on a tie-low cell as an idle spare, which the floorplan
check holds to have every input tied low. The power groups count them
apart, as idle spare flops.

The new item of the floorplan check was seen to fail once: on a copy of
the spare layout's DEF with ``spare_00_flop_0``'s scan enable taken off its
tie net, it printed ``FAIL: 72 idle spare flops outside the chains, clock
and inputs tied low (1 inputs are not)``, and the check failed 1 of 100.

The gating share takes a flop whose clock is on a tie-low cell as an idle
spare only if its name is a spare's. On a copy of 1.6's final netlist with
``spare_00_flop_0`` renamed ``u_bad_flop`` it failed: ``untraced:
u_bad_flop: its clock is tied low, and it is no spare cell``, 1 passed and
1 failed.
