R39: the status ECO on the compact derivative, first run
========================================================

``make VARIANT=compact status-plan`` and then ``make VARIANT=compact
status-eco`` at 8 threads on commit 96acd88, on the compact's routed
database of 1.2 (DEF ``3641519b``), with 1.5's rules for stitching and
starts. The plan came first and set the ECO's goals in the specification
(Status ECO, On the compact derivative) before the ECO ran. The same plan
on 1.1's layout gave the decisions of the ECO of 1.5 link for link, and
1.5's ECO rerun with this commit's scripts gave its DEF byte for byte
(``7dff0fa5``).

Plan
----

The cones on the compact's netlist are those of 1.5: 7 new registers,
15 pins, 22 gates from 36 starts, 6 inverters at starts. One more gate went
(``rebuffer2878``, an inverter of the compact's setup repair behind the old
cone). The register ring's corner of the compact is thinly filled, so
every new cell had free sites beside it:

.. code-block:: text

   cells added                                      35
   gates removed                                    10
   nets touched before routing                      70
   new cells' windows: 271 to 540 free sites of 555, nearest free site 0.0 to 0.6 um
   clknet_leaf_23_core_clk   core_clk  sinks  12 before,  18 after, driver BUFx3_ASAP7_75t_L
   clknet_leaf_3_ring_clk    ring_clk  sinks   7 before,   8 after, driver BUFx4_ASAP7_75t_L
   core_clk chains 486 485 486 485 485 485 485 485 485 485 485, longest minus shortest 1

ECO
---

The ECO closed in one run of about a minute, with no start cell moved and
no router violation (``reports/eco.txt``, own extraction):

.. code-block:: text

   cells added                                    35
   start cells moved                               0
   start cells removed                            10
   nets routed again                              70
   router violations                               0
   SS setup worst slack ps                      58.5
   FF hold worst slack ps                        3.2

The legalizer moved the new cells 0.68 um from their first places on
average and 2.33 um at most. Its DEF (``18a8ff93``) passed sign-off with
``--record`` (commit 6ff80de: ``SIGNOFF PASS``, 30 checks, setup
+65.4 ps, hold +3.1 ps, 35 added, 10 removed, none moved, 83 nets
rerouted), and the status bench passed at every ring period on its final
netlist.

The review of this layout (run R40) found that three of its insertions
put long scan links on a synchronizer's first stage and on a decoder port
register, and that the core reset's new pins hung on the root of the
reset tree. Run R41 is the second ECO run, which replaced this one.
