R40: review of the compact's status ECO
=======================================

A reviewer with no part in the plan worked the five cases of the plan's
review through the requirements, the specification's section (Status ECO,
On the compact derivative) and the first ECO run's layout (run R39), with
sign-off's parasitics of that layout and of the compact of 1.2. The
scripts are in ``scripts/review_compact_status`` (``run.sh SCRIPT
start|eco SS|FF func|shift OUT`` loads a netlist in the timer with
sign-off's parasitics). A first pass of the review, whose brief lacked the
requirements' paragraphs on style and tools, found the same faults as
rows 71 to 73; its scripts were not kept.

Findings
--------

.. code-block:: text

   69 medium  u_tick_sync.stage1 drives a 92.7 um scan link through channel 3:
              11.7 fF, 122 ps slew, clock-to-output 120.5 ps against 71.4 ps for the
              other first stages, about 60 ps less settling time
   70 medium  the core reset's 16 new pins hang on the reset tree's root (_07658_):
              4 to 20 loads, slew 82 to 155 ps at SS, a path through it 175.6 to 145.7 ps
   71 medium  six long scan links, not three; the one into tick_seen loads the decoder
              port register dec_rd_data[23]: its output path 210.6 to 139.4 ps at SS
   72 low     clknet_leaf_23_core_clk's six new sinks delay its old sinks by 6.6 to
              7.0 ps at SS and 2.6 to 3.8 ps at FF; pointers_ready/SI hold at FF
              7.2 to 3.1 ps, the block's worst; "the most sinks on a leaf" has no limit
   73 low     the ECO's report kept the last path group's slack (ring_tick's crossing
              781.6 ps shown as 9562.6), counts 70 nets where the router moved 73, and
              leaves out scan-in paths (tick_sync.q hold at FF 18.6 against 53.3)

Cases that held: every timing figure passed with sign-off's parasitics
(setup +65.3 ps at SS, hold +3.1 ps at FF, shift setup +4,180.9 ps and
hold +3.1 ps). The leaves' slew stays far under the kit's 320 ps (48.6 ps
at SS on leaf 23). The chains traced through the netlist match the chain
file, each new flop stands in exactly one chain, parity is consistent and
the chains end within one flop of each other. The status bench passed at
10 and 100 ns on the final netlist at both core clocks, and a control run
on the compact's netlist of 1.2 failed at 100 ns.

Fixes
-----

Rows 69 to 71 were fixed in the compact's own ECO settings
(``eco/status_compact.tcl``): balanced stitching by the length of the link
in and out, the synchronizer's stages kept together, no link after a
synchronizer's first stage or a port register, and a deeper start net
within 3 um. The second ECO run (R41) was read with the same scripts and
sign-off's parasitics of its layout:

.. list-table:: The review's cases on both runs (sign-off's parasitics)
   :header-rows: 1

   * - Case
     - Compact of 1.2
     - First run (R39)
     - Second run (R41)
   * - ``u_tick_sync.stage1``: load, slew, clock-to-output, SS
     - none
     - 11.7 fF, 122 ps, 120.5 ps
     - 1.5 fF, 32.7 ps, 72.4 ps
   * - ``_07658_``: loads; worst setup through it, SS
     - 4; 175.6 ps
     - 20; 145.7 ps
     - 4; 170.0 ps
   * - ``dec_rd_data[23]`` output path setup, SS
     - 210.6 ps
     - 139.4 ps
     - 210.6 ps
   * - Longest scan link
     - none
     - 104.2 um
     - 104.3 um (into ``tick_seen``)
   * - Block hold at FF (``pointers_ready/SI``)
     - +4.7 ps (``tambour_pmd_compact``)
     - +3.1 ps
     - +2.7 ps

Row 72 stays as a listed weakness, since hold is met and a hold cell on a
scan input would be one more change. Row 73: the per-cell and per-register
slacks now take the worst path group, and the nets whose pins changed get
their own table; the nets that the router moves aside are counted by
sign-off's ``nets_rerouted``, not by the ECO's report.
