R23: the status ECO on the layout of 1.1, and sign-off of all five configurations
====================================================================================

Run R22 showed that the core's 64-cycle wait after a core reset fails from
a 40 ns ring period. The fix, ``eco/status_wait.patch``, makes the first
transfer after the reset also wait for four changes of a ``ring_clk``
toggle. This run builds it into the routed layout of release 1.1 as a
functional ECO and signs off all five configurations from a clean checkout
of commit 738beaf (``make signoff THREADS=8 SIGNOFF_ARGS=--record``).

The ECO
-------

``eco/status_cones.tcl`` on the patched netlist found 7 new registers and
15 pins whose cones reach one: the six ``pending`` bits, ``status_request``,
the held word's clock gate enable and the new registers' own inputs. The
cones hold 22 gates and 36 starts. ``eco/status_wait.tcl`` on 1.1's routed
database, from ``reports/eco.txt``:

.. code-block:: text

   cells added                                    35
     of which registers                            7
     of which inverters at starts                  6
   start cells moved                               0
   start cells removed                             9
   fillers taken out in the way                  701
   nets routed again                              69
     of which new                                 35
   nets removed with their gates                   9
   router violations                               0

The new core flops went on ``clknet_leaf_23_core_clk``, the leaf of
``status_request`` and ``pending``, and ``ring_tick`` on
``clknet_leaf_3_ring_clk`` beside the ring node's registers. The scan
stitch put four core flops into the four chains of 484 flops and two more
after them, so chains 0 to 10 hold 485 or 486 flops, and ``ring_tick`` into
chain 11 (146):

.. code-block:: text

   instance                                          chain  after                                              gap um
   u_regring.u_core_link.ring_edges[0]$_SDFFE_PP0P_   8     u_descrambler.x2_window[3]$_DFF_P_                  11.6
   u_regring.u_core_link.ring_edges[1]$_SDFFE_PP0P_   5     u_softbuf.u_fifo.g_entry[7].g_slot[3].data[16]      32.1
   u_regring.u_core_link.ring_edges[2]$_SDFFE_PP0P_   2     u_softbuf.u_fifo.g_entry[1].g_slot[0].data[1]       49.1
   u_regring.u_core_link.tick_seen$_DFF_P_            0     u_softbuf.g_pair[2].u_pair.pair_data[6]$_DFF_P_   131.5
   u_regring.u_core_link.u_tick_sync.q$_DFF_P_        0     u_regring.u_core_link.tick_seen$_DFF_P_             0.8
   u_regring.u_core_link.u_tick_sync.stage1$_DFF_P_   2     u_regring.u_core_link.ring_edges[2]                 0.8
   u_regring.u_node.ring_tick$_SDFF_PP0_             11     u_regring.u_node.status[13]$_SDFF_PP0_              0.4

Hold at the new flops on our extraction is +34.6 ps at FF at worst
(``ring_tick``), and +38.5 ps at the synchronizer's second stage. The
toggle's first synchronizer stage is a crossing and is not timed. The
clock report counts the new flops among the registers, whose skew stays
18.5 ps at SS and 15.7 ps at FF (17.9 and 15.7 ps in 1.1).

The first sign-off of the ECO's layout failed on two items that the
configuration had to state: ``frozen`` listed the nine removed gates and
the seven new flops, which are now its exceptions, and ``nets_rerouted``
read 80 against a goal of 69. Sign-off counts the 9 nets of the removed
gates and two nets that the router moved aside, which our count of touched
nets left out; the goal is now 80 with that breakdown. The layout did not
change.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tambour_pmd_status_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 7 changes
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  goals        8 of 8 items passed

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Drop VDD / VSS
   * - ``tambour_pmd`` (1.0)
     - PASS
     - +40.1 ps
     - +4.5 ps
     - 0.34% / 0.33%
   * - ``tambour_pmd_eco`` (1.1)
     - PASS
     - +40.1 ps
     - +4.5 ps
     - 0.34% / 0.33%
   * - ``tambour_pmd_status_eco`` (1.5)
     - PASS
     - +40.1 ps
     - +4.5 ps
     - 0.34% / 0.33%
   * - ``tambour_pmd_compact``
     - PASS
     - +65.4 ps
     - +4.7 ps
     - 0.535% / 0.425%
   * - ``tambour_pmd_fast``
     - PASS
     - +22.5 ps
     - +4.9 ps
     - 0.430% / 0.390%

The run took 5,291 s and passed 55 of its 56 steps. ``runs/signoff.csv``
came back unchanged. The routed DEFs of 1.0, 1.1, the derivative and the
speed grade equal R21's byte for byte (SHA-256 11862f73..., 16b48419...,
3641519b..., 83881f14...), and the status ECO's equals that of the first
builds of this work (7dff0fa5...).

The failed step was ``status-eco-timing``, the ``scan_en`` table with 1.5's
layout in the ECO's place. Every timing item passed; the table's count
failed:

.. code-block:: text

   FAIL: scan_en reaches 5483 scan enables of flops at SS after the ECO, 5476 before

The table required scan_en to reach as many scan enables after the ECO as
before it, which held for 1.1's buffers but not for an ECO that adds
scan flops. Commit 7128893 gives the table the number of added flops
(``--added-flops``, from the ECO's own list of stitched flops), and the
step then passed 24 of 24 on this run's build. The same table with 0 added
flops still fails, as it did here.

Our own scripts on the layout of 1.5 all pass: power 36.5% partial and 4.4%
idle (40.5% and 9.1% with random data between transfers), gating share
98.69%, SLVT share 2.56%, scan shift 12 of 12 chains, the floorplan check
(99 checks), the clock report (``core_clk`` skew 18.5 ps at SS and 15.7 ps
at FF, insertion 205.6 and 123.5 ps), the reset check on the patched RTL
with three seeds, the ``scan_en`` table with 1.5's layout in the ECO's
place, and the views (87 checks). The status bench passes on the patched
RTL at every ring period from 10 to 100 ns at 904.2 ps, 813.8 ps and 2 ns,
fails on 1.1's RTL from 40 ns (80 ns at 2 ns), and passes on the ECO's
synthesized and final netlists at 10, 40 and 100 ns. The equivalence
checker proves the ECO's netlist equal to the patched RTL; run once by hand
with 1.1's netlist in its place, it gave no proof and the step failed.

Mutants and coverage
--------------------

With the status bench as an extra bench (its run at a 2 ns core clock
included), sign-off catches 29 of 30 mutants and 20 of 20 in control logic
in this run; the survivor is the demapper's, as in every
release. Without it, in a first sign-off of this configuration before the
extra bench was added, one control mutant survived: the core reset no longer clears the 64-cycle count. At
904.2 ps and a 10 ns ring clock the four ring edges and the copy's own
synchronizer bring the first copy to within 0.6 ns of the 64 cycles, so the
bench in ``tb/`` and the status bench at that clock cannot see it. The
status bench's run at a 2 ns core clock catches it (a first new word
100 ns after the reset ends, against 128 ns), and sign-off's extra bench
now has that run. At a release only the bench in ``tb/`` counts, so this
mutant is listed as a survivor there. The bench in ``tb/`` alone reaches
every line and branch of the patched RTL, the new logic included; its
draw puts no mutant into the new logic.

Not run here: coverage and mutants with the bench in ``tb/`` alone,
which the release run (R24) counts.
