R41: the compact's status ECO, second run and sign-off
======================================================

The second ECO run on the compact's routed layout of 1.2, with the
compact's own ECO settings (``eco/status_compact.tcl``) that the review of
run R40 led to, then sign-off with ``--record`` and our own scripts on its
layout (commits f23cb0d and ecb3793, 8 threads). The plan of the second
run (``make VARIANT=compact status-plan``) set its goals in the
specification before it ran: 35 cells added, 9 removed, none moved, at most
85 nets routed again.

ECO
---

.. code-block:: text

   scan: u_regring.u_core_link.u_tick_sync.stage1  chain  8 after pending[0] (1.3 um)
   scan: u_regring.u_core_link.u_tick_sync.q       chain  8 after u_tick_sync.stage1 (0.0 um)
   scan: u_regring.u_core_link.ring_edges[0]       chain  6 after pending[4] (3.0 um)
   scan: u_regring.u_core_link.ring_edges[1]       chain  5 after g_entry[6].g_slot[2].data[23] (67.6 um)
   scan: u_regring.u_core_link.ring_edges[2]       chain  2 after g_pair[4].write_data[77] (89.6 um)
   scan: u_regring.u_core_link.tick_seen           chain  0 after g_pair[4].pair_data[24] (104.3 um)
   scan: u_regring.u_node.ring_tick                chain 11 after config_n_rb[4] (0.6 um)
   core_clk chains 485 485 485 485 485 485 486 485 486 485 485, ring_clk 146
   cells added 35, start cells moved 0, start cells removed 9, router violations 0
   paths through the new cells: worst setup at SS 536.3 ps, hold at FF 17.0 ps

The DEF is ``1abc8c9f``. 1.5's ECO, rerun with the same scripts, still
gives ``7dff0fa5``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tambour_pmd_compact_status_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   setup +65.4 ps (func SS), hold +2.7 ps (func and shift FF), 55.686 mW
   cells_added 35, cells_removed 9, cells_moved 0, nets_rerouted 81 (goal 85)

.. list-table:: Against the compact of 1.2 (sign-off, runs R37 and R41)
   :header-rows: 1

   * - Figure
     - ``tambour_pmd_compact``
     - ``tambour_pmd_compact_status_eco``
   * - Setup, func SS; hold, FF
     - +65.4 ps; +4.7 ps
     - +65.4 ps; +2.7 ps
   * - Hold, SS and TT
     - +12.5 ps, +7.6 ps
     - +11.6 ps, +7.6 ps
   * - Power
     - 55.674 mW
     - 55.686 mW
   * - Placed cells; synthesized
     - 32,427; 28,020
     - 32,453; 27,933 from the patched RTL
   * - Wire
     - 305,405 um
     - 306,024 um

Own scripts
-----------

All 19 steps of ``scripts/signoff_all.sh`` for the new layout passed: the
failing case on 1.2's netlist, equivalence of the final netlist with the
patched RTL, the status bench on the patched RTL and at every ring period
on the final netlist at 904.2 ps and 2 ns, the ``scan_en`` table (24
checks) and its case without the new flops, power and its worst case,
the floorplan check (102 checks), the clock report, gating (98.69%) and
SLVT (6.39%) shares, scan shift through all 12 chains and the damaged
chain files, the reset check on the patched RTL, the drop map and the
views (87 checks) with their 20 damaged copies.

The ECO was run again after sign-off to check that the scripts give the
same DEF, which left the routed DEF newer than sign-off's parasitics. The
power, the views and the port table of this run therefore read our own
extraction; the release run R42 gives them from sign-off's. The views'
damaged copies had named 1.1's pin and strap counts, so the first run of
that step failed three of its 20 cases on the compact's abstract; the
counts now come from the intact abstract, and all 20 cases fail the checks
on both outlines (``tambour_pmd_lp`` too).
