TAMBOUR-PMD release notes
=========================

TAMBOUR-PMD is hardened as one flat ASAP7 macro. Releases 1.1 to 1.9 kept
the earlier layouts unchanged and added an ECO, a derivative or a speed
grade beside them, or in 1.4 the speed grade's sign-off. Release 1.10
mends two faults of the function in the layout handed off and builds no
other. Every release is tagged on ``main`` and signed off from a clean
checkout with the release bars by its release run. The README gives the
tag, commit and run of each release, the targets of the layout handed off
and the state of every configuration. The newest release comes first here.

Release 1.10
------------

Release 1.10 lays out ``tambour_pmd_lp`` again from its RTL with two mends
of the function. The input stage no longer raises ``INDEX_RANGE`` for an
out-of-range first beat that it discards after a reset or a rise of
enable, as the specification (Input stage) checks nothing while
discarding. The soft demapper uses the max-log terms of the standard's
64QAM mapping in every region (specification, Demapper), where the sign
and middle bits had linear terms that gave the outer points LLRs that were
too small. The RTL, the reference model, the model's known answers and the
specification changed together, and every configuration that shares the
demapper takes the same RTL. The pins, outline and grid are those of 1.8.

The ten earlier configurations are no longer built, signed off or checked
by CI. Their scripts, ECOs and patches stay in the tree and build them at
commit 2e4748e (release 1.9), and they carry both faults. ``make signoff``
rebuilds release 1.1's layout from that commit only to hold the
derivative's pins and outline to it. CI now runs on the hand-off's own
RTL copy, constraints and placed netlist. Run R43 signed the layout off
with ``--record``, and release run R44 signed it off with the release bars
from a clean checkout of the tagged commit, with the same DEF.

.. list-table:: ``tambour_pmd_lp`` in 1.9 and 1.10 (runs R42 and R43)
   :header-rows: 1

   * - Figure
     - 1.9
     - 1.10
   * - Setup, func SS; hold, FF
     - +40.0 ps; +4.4 ps
     - +51.1 ps; +4.6 ps
   * - Power, sign-off
     - 53.432 mW
     - 53.772 mW (goal 54.5 mW)
   * - Placed cells
     - 32,404
     - 33,231
   * - Partial load and idle over full load
     - 36.6%, 4.5%
     - 36.3%, 4.3%
   * - SLVT share
     - 2.61%
     - 9.12%
   * - Register skew SS / FF
     - 35.5 / 26.1 ps
     - 27.3 / 23.9 ps
   * - Static drop VDD / VSS
     - 0.38% / 0.35%
     - 0.37% / 0.31%
   * - The point I = +7, Q = +1 at SINR 6, slot 0
     - ``0xFF2E14`` (b0 = 4)
     - ``0xFF2E17`` (b0 = 7)
   * - ``ERRORS`` after an out-of-range symbol discarded after enable
     - 0x08
     - 0x00

New commands: ``make cases-bench`` and ``make cases-bench-faults`` run the
directed cases of both mends and their planted faults, ``make
release-1-1`` rebuilds release 1.1's layout from commit 2e4748e, and
``make VARIANT=lp ci-function`` runs function sign-off of the hand-off's
RTL as CI does.

Weaknesses:

- The SLVT share rose from 2.61% to 9.12%. Before timing repair the
  combiner's first stage from the input registers started 14 ps short
  (+0.5 ps in 1.9), and repair swapped 1,635 cells of its fan-in to SLVT
  (run R43).
- The ten earlier configurations carry both faults, and at this commit
  their targets would build them from the mended RTL, which their frozen
  tables and ECO scripts do not expect.
- Two mutants of the demapper survive the bench in ``tb/`` (run R43). One
  changes no output (run R43 gives the reason). The other removes the
  16-bit saturation of the equalized symbol, which matters once its
  unsaturated value reaches 65,536. The bench in ``tb/`` never drives the
  block there, and only the directed case ``demapper_large_amplitude``
  does, which sign-off does not count at a release.
- The directed cases compare every word with the project's own model;
  only the demapper points, the ``ERRORS`` values and the word counts are
  worked out apart from it.

Release 1.9
-----------

Release 1.9 adds ``tambour_pmd_compact_status_eco``: the compact
derivative's routed layout of 1.2 with the status fix of 1.5, as a
functional ECO in its outline and pins. The hand-off stays
``tambour_pmd_lp``, and the ten earlier layouts are unchanged. The compact
had kept 1.1's 64-cycle settling wait, and the status bench on its final
netlist of 1.2 fails from a 40 ns ring period at 904.2 ps and from 80 ns at
a 2 ns core clock (run R38). ``make VARIANT=compact status-eco`` applies
``eco/status_wait.patch`` to a copy of the RTL, synthesizes it with the
compact's settings and builds the changed cones into the compact's routed
database with the scripts of 1.5 (specification, Status ECO, On the
compact derivative). ``make VARIANT=compact status-plan`` writes the ECO's
decisions before it runs, and the goals were set from them.

The first ECO run (R39) signed off, but its review (R40, design review rows
69 to 73) found a synchronizer's first stage driving a 93 um scan link, the
core reset's new pins on the reset tree's root and a scan link on a
decoder port register that cost its output path 71 ps. The second run
(R41) stitches by the link in and out together, keeps the synchronizer's
stages together, hangs no link on a first stage or a port register and
takes a deeper start net within 3 um (``eco/status_compact.tcl``). 1.5's
ECO keeps its own rules and DEF. R41 signed the layout off with
``--record``, and release run R42 signed off all eleven configurations
from a clean checkout of the tagged commit.

.. image:: images/compact_status_eco.png
   :width: 480
   :alt: Routed layout of tambour_pmd_compact_status_eco with the ECO's new cells marked

.. list-table:: ``tambour_pmd_compact_status_eco`` against the compact of 1.2 (runs R38, R41 and R42)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.9
   * - Status bench, ring 10 to 100 ns, core 904.2 ps and 2 ns
     - fails from 40 ns (80 ns at 2 ns)
     - passes at every period, on the RTL and the final netlist
   * - First ``STATUS`` copy after a core reset
     - 64 ``core_clk`` cycles after the reset ends
     - 64 cycles and four ring edges
   * - Cells placed; synthesized
     - 32,427; 28,020
     - 32,453 (35 added, 9 removed, 0 moved); 27,933 from the patched RTL
   * - Chain lengths
     - 484 to 485 and 145
     - 485 to 486 and 146
   * - Nets routed again
     - none
     - 81
   * - Setup, SS; hold, FF
     - +65.4 ps; +4.7 ps
     - +65.4 ps; +2.7 ps
   * - Sign-off power
     - 55.674 mW
     - 55.686 mW
   * - ``core_clk`` register skew and insertion, SS
     - 22.8 ps, 250.1 ps
     - 24.0 ps, 251.4 ps
   * - Partial and idle over full load (with random data)
     - 36.40%, 4.41% (40.66%, 9.50%)
     - 36.47%, 4.51% (40.72%, 9.58%)
   * - ``core_clk`` flops behind clock gates; SLVT share
     - 98.80%; 6.40%
     - 98.69%; 6.39%
   * - Static drop, VDD and VSS
     - 0.535%, 0.425%
     - 0.535%, 0.425%

.. list-table:: Status bench on the compact's final netlists (``make VARIANT=compact status-case-released`` and ``status-bench-final``, runs R38 and R41)
   :header-rows: 1

   * - ``core_clk``
     - 1.2, passes
     - 1.2, fails
     - 1.9, passes
     - 1.9, fails
   * - 904.2 ps
     - 10 to 30 ns
     - 40 to 100 ns
     - 10 to 100 ns
     - none
   * - 2 ns
     - 10 to 70 ns
     - 80 to 100 ns
     - 10 to 100 ns
     - none

The integration notes (Compact derivative) give what a top sees change.

Weaknesses of 1.9:

- Hold at FF is +2.7 ps against +4.7 ps on 1.2. The six new flops on
  ``clknet_leaf_23_core_clk`` delay its other sinks by up to 7 ps at SS
  and 3.8 ps at FF, and ``pointers_ready``'s scan input loses the most
  (design review row 72). No hold cell was added.
- Three new scan links run 68 to 104 um from the register ring into the
  soft buffer, since the chains that must grow to stay within one flop of
  each other have no flop near the ring. Their shift timing holds.
- The ECO's report counts the nets that it routes (70) and not those that
  the router moves aside; sign-off counts 81 in all.
- The ECO's own settings for the compact are a second rule set beside
  1.5's. 1.5's layout would take other links and starts under them, so its
  ECO keeps the first set.
- Five layouts keep the 64-cycle wait as released (README, Closed and
  open), and their ``ring_clk`` must stay at 30 ns or less.
- Weaknesses of 1.8 carry over, except that the 1.6 figures in the
  integration notes now come from the release run.

Commands of 1.9
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make VARIANT=compact status-eco``
     - The status ECO on the compact's routed layout, to GDS, in
       ``build/compact/status_eco/flow`` (reports ``eco.txt``,
       ``eco_cells.tsv``, ``eco_nets.tsv`` and ``eco_scan.tsv``).
       ``make VARIANT=compact status-equivalence`` proves its netlist equal
       to the patched RTL.
   * - ``make status-plan``, ``make VARIANT=compact status-plan``
     - The ECO's decisions on 1.1's or the compact's layout, with the free
       sites around each new cell, before anything is placed
       (``reports/eco_plan.txt``).
   * - ``make VARIANT=compact status-case-released``,
       ``make VARIANT=compact status-bench-final``
     - The status bench at every ring period on the compact's final netlist
       of 1.2, where it must fail, and on the ECO's final netlist, where it
       must pass.
   * - ``make eco-timing-flops-case``
     - The ``scan_en`` table's verdict with the ECO's new flops left out of
       the count, which must fail.
   * - ``make VARIANT=compact status-picture``
     - The picture of the ECO's layout with its new cells marked.

Release 1.8
-----------

Release 1.8 adds ``tambour_pmd_lp`` and hands it off in place of
``tambour_pmd_spare``. It is 1.5's function in 1.1's outline and pins, with
the spare islands placed with the design as in 1.7, and with less power:
sign-off's figure is 53.432 mW against 55.270 mW for 1.6, inside the locked
goal of 54.5 mW. Run R33 split 1.6's power by group and found that 63.7% of
the SRAMs' clock edges came without an access, 1.6 mW at full load that the
layout can't reach. Each SRAM now has a clock gate of its own in a copy of
the bank pair's RTL (``rtl/lp``), which ``make lp-rtl-compare`` shows equal
to 1.5's at every output in every cycle of the bench's twelve runs. Hold is
padded with the kit's delay cells, 1,658 cells and 95 uW against 2,287
buffers and 285 uW. Run R34 reviewed the plan (design review rows 65 to
68), R35 holds the thirteen layout trials and R36 the sign-off with
``--record``. Release run R37 on the tagged commit d2d7626 signed off all
ten configurations from a clean checkout with the release bars, 133 of 133
steps passing in 7,683 s, with every earlier DEF equal to R32's. The nine
earlier layouts are unchanged. ``make signoff`` runs
the sign-off command in a lane of its own, one run at a time, with our own
scripts beside it.

.. image:: images/lp_routed.png
   :width: 480
   :alt: Routed layout of tambour_pmd_lp with its 46 spare islands marked

.. list-table:: ``tambour_pmd_lp`` against 1.6 (runs R36 and R25)
   :header-rows: 1

   * - Figure
     - ``tambour_pmd_lp``
     - 1.6
   * - Sign-off power
     - 53.432 mW
     - 55.270 mW
   * - Standard cells, full / partial / idle (``make power``)
     - 11.79 / 4.32 / 0.54 mW
     - 11.95 / 4.36 / 0.52 mW
   * - SRAMs by Liberty, full / partial / idle
     - 2.22 / 2.16 / 1.29 mW
     - 3.85 / 7.26 / 1.29 mW
   * - Partial and idle over full load
     - 36.6%, 4.5% (38.5%, 6.8% with random data)
     - 36.5%, 4.4% (40.5%, 9.1%)
   * - Setup, hold
     - +40.0, +4.4 ps
     - +40.1, +4.1 ps
   * - Standard cells placed, area
     - 32,404, 4,997 um2
     - 32,740, 5,046 um2
   * - Register skew SS / FF
     - 35.5 / 26.1 ps
     - 18.5 / 15.7 ps
   * - Drop VDD / VSS
     - 0.38% / 0.35%
     - 0.34% / 0.33%

Weaknesses of 1.8:

- The standard cells give back only 163 uW at full load and 44 uW at
  partial load, and idle rises by 13 uW. Almost all of the saving is the
  SRAMs' (1.62 mW at full load, 5.10 mW at partial load). The trials found
  no layout setting that cut the registers, the trees or the logic further
  (run R35).
- The SRAM gates load the pairs' unit gates, so the bank registers are
  clocked up to 30 ps later than in 1.6 and register skew nearly doubles,
  within our clock report's 45 ps (design review row 65). The ``dec_``
  outputs lose 24 ps of setup margin at SS and the ``rx_`` inputs 25 ps.
- ``make lp-rtl-compare`` runs the bench's functional runs and no scan
  shift. The review read the scan case, and sign-off's ``gatesim`` and our
  scan shift run the final netlist.
- The figures of 1.6's views in the integration notes come from the same
  scripts as the derivative's, run on 1.6's layout in the working build, not
  in the release run.
- Weaknesses of 1.7 and 1.6 carry over, except that the hand-off now has
  islands in the channels.

Release 1.7
-----------

Release 1.7 adds ``tambour_pmd_sram64``, the function of 1.5 with each bank
built from two ``fakeram_256x64``, for a top that can't take the 256x128
macro. It has 1.1's outline and pins, copied from 1.1's layout and frozen
against it in sign-off, so it takes 1.1's slot in the top, and its spare
islands are placed with the design, ten of them in the channels. The eight
earlier layouts are unchanged, ``make signoff`` rebuilds them byte for byte,
and the hand-off stays ``tambour_pmd_spare``. Run R29 holds the derivative's
first synthesis and layout trials, R30 the review of its plan (design
review rows 55 to 64), and R31 its sign-off with ``--record`` in the
working tree. Release run R32 on the tagged commit 4a91d2e signed off all
nine configurations from a clean checkout with the release bars, with 111
of 111 steps of ``make signoff`` passing and every earlier DEF equal to
R28's. The README was shortened, and its release history moved here.

.. image:: images/sram64_routed.png
   :width: 480
   :alt: Layout of tambour_pmd_sram64, the twenty SRAM halves in five facing pairs of stacks, with the 46 spare islands marked

Against 1.6's hand-off (run R31, and runs R23 and R25 for 1.6):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tambour_pmd_sram64``
     - ``tambour_pmd_spare``
   * - SRAMs
     - 20 x ``fakeram_256x64``, stacked in pairs
     - 10 x ``fakeram_256x128``
   * - Setup / hold, sign-off
     - +46.5 / +4.9 ps
     - +40.1 / +4.1 ps
   * - Power at TT, sign-off (SRAMs at 4 mW each)
     - 99.25 mW
     - 55.27 mW
   * - Static drop VDD / VSS
     - 0.56% / 0.67%
     - 0.34% / 0.33%
   * - Partial / idle over full load
     - 36.6% / 4.8%
     - 36.5% / 4.4%
   * - Standard cells (area)
     - 33,229 (5,090.1 um2), 1,012 of them spares
     - 32,740 (5,045.5 um2), 792 of them spares
   * - ``core_clk`` skew SS / FF
     - 29.7 / 28.0 ps
     - 18.5 / 15.7 ps
   * - Registers more than 60 um from a spare island
     - none (26.8 um at most)
     - 775 of the 1,223 beside the SRAMs

Commands of 1.7
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make VARIANT=sram64 TARGET``
     - The derivative in ``build/sram64`` with ``flow/sram64.tcl``: its RTL
       copy (``variant-rtl``), ``layout`` and the own checks (``power``,
       ``clock-report``, ``check-floorplan``, ``views`` and the rest, with
       ``CHECK_PARASITICS`` naming sign-off's parasitics). It builds the
       released flow through the scan stitch first, for the pins.
   * - ``make sram64-bank-bench``, ``make sram64-bank-fault``
     - The two-macro bank against a 256x128 reference, and the same bench
       on the planted swap of the halves, which it must fail.
   * - ``make VARIANT=sram64 sram64-bench-netlist``
     - The status bench on the derivative's final netlist.
   * - ``make read-path``
     - The worst slack of each read-path stage and hold at the SRAM inputs,
       with sign-off's parasitics, on ``CHECK_DIR``'s layout.
   * - ``make spare-distance``
     - Registers by distance to the nearest spare island.
   * - ``make check-floorplan-seam-case``
     - The derivative's floorplan check on settings with abutting halves,
       which it must refuse.

Weaknesses of 1.7
~~~~~~~~~~~~~~~~~

- Nothing holds a pair's registers to its own channel. Pair 0's bank
  registers stand in pair 1's channel (as in 1.1), and the write FIFO
  spreads into channel 2 (design review row 57).
- The output port's margin falls from +131.5 to +89.1 ps at SS, and the
  ``core_clk`` skew rises by about 11 ps, because the registers beside the
  SRAMs hang lower in the tree.
- A fix that adds a register to a bank pair can't be made in metal yet,
  although every register is within 26.8 um of an island: the metal-only
  ECO script handles no register behind a clock gate, and no make target
  runs it on the derivative (design review row 60).
- The 0.168 um seam between the halves is checked against the 256x64's LEF
  only, since the kit gives the macro no layout.

Release 1.6
-----------

Release 1.6 hands off ``tambour_pmd_spare``, the layout of 1.5 with the
spare islands, and adds ``tambour_pmd_fast_spare`` and
``tambour_pmd_fast_metal_eco``, the speed grade with the islands and with
the status fix made on them in metal. The five earlier layouts are
unchanged, and ``make signoff`` rebuilds them byte for byte before it builds
the three new ones. Runs R25 and R27 signed off the new configurations in
the working tree with ``--record``, and R26 holds the metal ECO's trials.
``make views`` now writes the hand-off views from ``tambour_pmd_spare`` and
``make VARIANT=fast views`` from the metal-only ECO's layout.

Against 1.5 the hand-off changes in the 792 spare cells, the 152 nets that
their tie nets and the router's moves touch, the netlist, the SPEF and the
timing models. The pins, outline, abstract and scan chains are as in 1.5.
The port timing table moves by 7.9 ps at most, on the scan inputs' setup in
shift, and by 5.4 ps on the decoder port, where the router moved
neighbouring wires (run R25). The compact derivative keeps the 64-cycle
wait and has no spares.

Run R28 signed off the tagged commit from a clean checkout with the release
bars. It gave ``SIGNOFF PASS`` for all eight configurations, with all 91
steps of ``make signoff`` passing and every figure equal to its record. The
five earlier layouts' DEFs were equal to R24's and the three new ones' to
R25's and R27's byte for byte. The commits after the tag change only records
and the README. The targets of the layout handed off are in the README
(Targets and results).

Spare cells
~~~~~~~~~~~

A fix found after a base tape-out needs spare cells in the base, or new base
layers. ``make spare`` puts 36 islands on a 12 by 3 grid over the logic strip
of 1.5's routed layout (the marks in the README's picture). Each island
holds two scan flops, three NAND2, three NOR2, three AOI21, one OAI21, one
AOI22, one XOR2, four inverters, a buffer and three tie-low cells that hold
every input, the flops' clocks included. The cells go into sites that held
fillers, no start cell moves, and the tie nets are routed.

Every register of the strip lies within 24 um of a spare, where four spare
gates between two flops still leave over 230 ps at the speed grade's
813.8 ps (``make spare-reach``). The registers in the channels lie out of
that reach, and the design review lists what the islands cannot serve
(specification, Spare cells, and design review, rows 49 to 54). ``make
VARIANT=fast spare`` puts the same islands into the speed grade's layout.

.. list-table:: Release 1.6 against 1.5 (runs R25 and R24)
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.6
   * - Cells placed; standard-cell area
     - 31,948; 4,958.4 um2
     - 32,740 (792 added, 0 moved, 0 removed); 5,045.5 um2 (+1.76%)
   * - Utilization, cells, taps and SRAMs
     - 54.6%
     - 54.9%
   * - Nets routed again
     - none
     - 152 (108 tie nets, 44 moved aside)
   * - Leakage by sign-off, TT
     - 1.3407 mW
     - 1.3414 mW (+0.70 uW)
   * - Power by sign-off, SRAMs at 4 mW
     - 55.269 mW
     - 55.270 mW
   * - Partial and idle power over full load
     - 36.5%, 4.4%
     - 36.5%, 4.4%
   * - Setup and hold, SS and FF, both modes
     - +40.1 ps, +4.5 ps
     - +40.1 ps, +4.1 ps
   * - ``core_clk`` register skew and insertion, SS
     - 18.5 ps, 205.6 ps
     - 18.5 ps, 205.6 ps
   * - SLVT share; ``core_clk`` flops behind gates
     - 2.56%; 98.69%
     - 2.50%; 98.69%
   * - Static drop, VDD and VSS
     - 0.34%, 0.33%
     - 0.34%, 0.33%

Metal-only ECO of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: images/fast_metal_eco.png
   :width: 480
   :alt: The speed grade's spare layout after the metal-only ECO, islands marked and the used ones lighter

The speed grade keeps 1.1's 64-cycle status wait, which fails from a 40 ns
``ring_clk`` (run R22). ``make VARIANT=fast metal-eco`` makes the fix of 1.5
on ``tambour_pmd_fast_spare`` in metal and vias alone. The patched RTL is
synthesized with the speed grade's settings, and the changed registers'
cones are found by query, written as one module and mapped onto the
islands' gates with every other cell barred (46 gates). ``eco/metal_eco.tcl``
then wires them, the seven new registers and one buffer for hold from 54
spares of the four islands nearest the core link. No cell is added, moved,
removed or resized, fill included.

The fix's nets are routed first and without timing on global routes of M2
to M5. The used flops join their neighbours' clock leaves and the shortest
chains of their clocks (``ring_tick`` into chain 11), and the chain file is
written again (specification, Metal-only ECO of the speed grade).

.. list-table:: The metal-only ECO against the speed grade of 1.3 (runs R27 and R24)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.6, metal-only ECO
   * - Status bench, ring 10, 40 and 100 ns
     - fails from 40 ns (run R22)
     - 6 of 6 on the final netlist at 813.8 ps and 2 ns
   * - Cells
     - 31,348 placed
     - 32,140 as in the spare layout; 0 added, moved, removed, resized
   * - Spares used, by island
     - none
     - ``spare_30`` 17, ``spare_29`` 16, ``spare_18`` 13, ``spare_31`` 8
       (7 flops, 12 NAND2, 9 NOR2, 8 AOI21, 3 OAI21, 2 XOR2, 12
       inverters, 1 buffer)
   * - Layers changed; kept
     - none
     - M1 to M5 and V1 to V4 for the fix, V5 and M6 where the router
       moved two neighbours aside; V6, M7, V7, M8, V8 and M9 kept
   * - Nets routed again
     - none
     - 111 (54 new, 52 whose pins change, 5 moved aside)
   * - Setup at SS at the used spares, our extraction
     - none
     - +87.5 ps at worst
   * - Hold at FF at the used spares, our extraction
     - none
     - +9.5 ps at worst, after one spare buffer ahead of a scan input
   * - Clock arrival at the used flops against their leaf's register, SS
     - none
     - within 1.9 ps
   * - Setup and hold of the block, SS and FF
     - +22.5 ps, +4.9 ps
     - +22.4 ps, +4.3 ps
   * - ``core_clk`` register skew and latest arrival, SS
     - 20.1 ps, 210.5 ps
     - 22.0 ps, 212.6 ps
   * - Partial and idle power over full load
     - 35.3%, 4.1%
     - 35.4%, 4.3%
   * - Registers; chain lengths
     - 5,484; 484 to 485 and 145
     - 5,491; 485 to 486 and 146
   * - Power by sign-off; static drop VDD, VSS
     - 57.19 mW; 0.43%, 0.39%
     - 57.21 mW; 0.43%, 0.39%

The ECO's netlist is proven equal to the patched RTL by sign-off and by the
equivalence checker (``make VARIANT=fast metal-equivalence``), whose netlist
names each used spare flop after the register it holds. The design review
(rows 49 to 54) lists its weaknesses:

- Two neighbouring wires detour over M6, so V5 and M6 change with the fix.
- The fix takes all 12 NAND2 of the four islands, so a second fix near the
  core link reaches islands about 40 um away.
- The deepest path hops between islands over six spare levels.
- ``tick_seen`` joins chain 0 over a 130.6 um link.
- A new register behind a clock gate, a constant and an asynchronous-reset
  or falling-edge register are beyond the script.

Commands of 1.6
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make spare``, ``make VARIANT=fast spare``
     - Spare cells of release 1.6 in the routed layout of 1.5 or of the
       speed grade, to GDS, in ``build/spare/flow`` or
       ``build/fast/spare/flow`` (``reports/spare.txt``, and the list of
       spares in ``spare_cells.tsv``). ``make spare-picture`` draws the
       layout with the islands marked, ``make spare-reach`` times four
       spare gates against the distance to an island, and ``make
       spare-bench-netlist`` runs the status bench on 1.6's final netlist.
   * - ``make VARIANT=fast metal-eco``
     - The metal-only ECO of the speed grade: the patched RTL synthesized
       with its settings, the cones, the cone module and its mapping onto
       the islands' gates, and the ECO on ``build/fast/spare/flow``, to GDS,
       in ``build/fast/metal_eco/flow`` (``reports/metal_eco.txt``,
       ``reports/spares_used.tsv``). ``make VARIANT=fast
       metal-equivalence`` proves its netlist equal to the patched RTL,
       ``make VARIANT=fast metal-bench-netlists`` runs the status bench on
       the patched and final netlists, and ``make VARIANT=fast
       metal-picture`` draws it.

Release 1.5
-----------

Release 1.5 hands off ``tambour_pmd_status_eco``, the layout of 1.1 with the
status ECO, and carries the layouts of 1.0, 1.1, the derivative and the
speed grade unchanged. Its design, flow, constraints and benches are those
of commit 7128893. Run R23 signed off commit 738beaf from a clean checkout,
all five configurations, with every own script passing but the ``scan_en``
table on 1.5's layout, whose count of scan enables did not allow for the
ECO's new flops. Commit 7128893 mends that script and nothing else, and the
commits after it change only documents and records. ``make signoff`` builds
both ECOs, and ``make views`` wrote the hand-off views from the status ECO's
layout in this release.

Against 1.1 the hand-off changes in the 35 added and 9 removed cells, the
nets they touch, the netlist, the SPEF, the timing models and the scan chain
file (chains 0, 2, 5, 8 and 11 are one or two flops longer). The pins,
outline and abstract are as in 1.1, and the port timing table moves by
0.2 ps at most (run R23).

Run R24 signed off the tagged commit from a clean checkout with the release
bars. It gave ``SIGNOFF PASS`` for all five configurations, with all 56
steps of ``make signoff`` passing, every figure equal to its record, and the
routed DEFs of the four earlier layouts equal to R21's byte for byte. The
commits after the tag change only records and the README.

Status ECO
~~~~~~~~~~

After a core reset, the core link of 1.1 waits 64 ``core_clk`` cycles before
its first status transfer, so that a transfer that the ring side is still
copying has landed. That holds only while 64 core cycles outlast the ring
side's synchronizer and copy. The status bench
(``tests/tambour_pmd_status_tb.sv``) sweeps short core resets over the
handshake at ring periods of 10 to 100 ns. On 1.1's RTL it passes up to
30 ns and fails from 40 ns at both core clocks, where ``CORE_RESET`` is lost
or the handshake is left copying one to two ring cycles apart (run R22).

The fix (``eco/status_wait.patch``) adds a ``ring_clk`` flop that toggles at
every ring edge. After the reset, the core counts four of its changes
through a synchronizer, besides the 64 cycles, before the first transfer.
At 100 MHz the wait ends as before. ``make status-eco`` applies the patch to
a copy of the RTL, synthesizes it, finds the changed registers' cones by
query and builds them into the routed database of 1.1. New cells go into
free sites beside their loads, no start cell is moved, the new flops join
their neighbours' clock leaves and scan chains, the nine dead gates are
removed and only the touched nets are routed again (specification, Status
ECO). The RTL and scripts of 1.0 and 1.1 are unchanged, and ``make eco``
still rebuilds 1.1 byte for byte.

.. list-table:: Release 1.5 against 1.1 (runs R23 and R11)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.5
   * - Status bench, ring 10 to 100 ns, core 904.2 ps, 813.8 ps and 2 ns
     - fails from 40 ns (80 ns at 2 ns)
     - passes at every period, on the RTL and both netlists
   * - First ``STATUS`` copy after a core reset
     - 64 ``core_clk`` cycles after the reset ends
     - 64 cycles and four ring edges; equal at 100 MHz
   * - Cells placed; synthesized
     - 31,922; 28,020
     - 31,948 (35 added, 9 removed, 0 moved); 27,933 from the patched RTL
   * - Registers; chain lengths
     - 5,484; 484 to 485 and 145
     - 5,491; 485 to 486 and 146
   * - Nets routed again
     - none
     - 80 (35 new, 9 removed)
   * - Setup and hold, SS and FF, both modes
     - +40.1 ps, +4.5 ps
     - +40.1 ps, +4.5 ps
   * - Hold at the new flops, FF, our extraction
     - none
     - +34.6 ps and more
   * - ``core_clk`` register skew and insertion, SS
     - 17.9 ps, 205.0 ps
     - 18.5 ps, 205.6 ps
   * - Partial and idle power over full load
     - 36.4%, 4.3%
     - 36.5%, 4.4%
   * - ``core_clk`` flops behind clock gates
     - 98.80%
     - 98.69%
   * - Static drop, VDD and VSS
     - 0.34%, 0.33%
     - 0.34%, 0.33%

Coverage and mutants at the release count the bench in ``tb/`` alone. It
reaches every line and branch of the patched RTL, the new logic included
(R24, the release run). Its mutant draw puts none in the new logic, but one
drawn mutant of the old count survives there. It is a core reset that no
longer clears the 64-cycle count, which the four ring edges hide at 904.2 ps
(design review, row 48). The status bench catches it at a 2 ns core clock,
so outside a release, where it counts as an extra bench, 20 of 20 control
mutants are caught. At the release 19 of 20 are, within the bar of 14.

The weaknesses of the status ECO:

- Hold at FF stays +4.5 ps, as in 1.1.
- One new scan link runs 131.5 um, since the four short chains all lie away
  from the core link.
- The netlist's four-state simulation needs the ring reset first
  (integration notes, Clocks and resets).

Commands of 1.5
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make status-eco``
     - The status ECO of release 1.5: the patched copy of the RTL and its
       synthesis in ``build/status_eco``, the cones, and the ECO on the
       routed layout of 1.1, to GDS, in ``build/status_eco/flow`` (report in
       ``reports/eco.txt`` there). ``make status-equivalence`` proves its
       netlist equal to the patched RTL.
   * - ``make status-bench``, ``make status-bench-netlists``
     - The status bench at ring periods of 10 to 100 ns and core periods
       of 904.2 ps, 813.8 ps and 2 ns. It must pass on the patched RTL and
       fail on the RTL of 1.1 (in CI), then pass on the ECO's synthesized
       and final netlists at 10, 40 and 100 ns.

Release 1.4
-----------

Release 1.4 carries the four layouts of 1.3 unchanged and signs off the
speed grade, with the bench in ``tb/`` that runs at any ``core_clk`` period.
Its design, flow and constraints are those of 1.3. ``make signoff`` adds the
speed grade's drop map (``make ir-map``), and run R20 signed off all four
configurations at commit be9b0ec. Run R21 signed off the tagged commit from
a clean checkout with the release bars. It gave ``SIGNOFF PASS`` for all
four configurations, every own script passing on the three handed-off
layouts, routed DEFs equal to R20's byte for byte and every figure equal to
the records. The commits after the tag change only documents and records.

Speed grade signed off
~~~~~~~~~~~~~~~~~~~~~~

All twelve runs of the bench pass at 813.8 ps on the RTL and on the
synthesized and routed netlists. Coverage is 100% of lines and branches, and
the same draw of mutants is caught as at 904.2 ps (29 of 30 and 20 of 20,
with the demapper survivor listed under release 1.1). Until release 1.3 the
speed grade stayed at ``SIGNOFF OPEN`` on six items of the bench. Its
partial-load window was too short at this clock, and its errors run cleared
``RELEASE_RANGE`` before the last status copy had landed. Run R19 rehearsed
the change of the bench that removed both causes, and ``tb/`` now holds it.
The partial-load window at 813.8 ps runs over twelve symbols (46.9 us),
which moved the partial figure from R17's 36.1% to 35.3%.

.. list-table:: The speed grade beside release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 (R11)
     - Speed grade (R20)
   * - ``core_clk``
     - 1105.92 MHz; speed grade 1228.8 MHz
     - 904.2 ps
     - 813.8 ps
   * - Setup and hold, both modes, SS, TT and FF, 5% OCV
     - slack >= 0
     - +40.1 ps, +4.5 ps
     - +22.5 ps, +4.9 ps
   * - Port budgets, west and east
     - 360 and 450 ps; speed grade 324 and 405 ps
     - met
     - met
   * - ``scan_en`` hold margin in shift, SS / TT / FF, ``core_clk``;
       ``ring_clk``
     - >= 0
     - +35.6 / +28.0 / +22.0 ps; +336.5 / +256.2 / +211.2 ps (R17)
     - +108.1 / +78.6 / +60.7 ps; +243.1 / +180.5 / +143.8 ps
   * - Static IR drop, VDD / VSS
     - <= 2.5%
     - 0.34% / 0.33%
     - 0.430% / 0.390%
   * - Power at TT, sign-off, SRAMs at 4 mW each
     - none
     - 55.26 mW
     - 57.19 mW
   * - Standard-cell power, full load
     - none
     - 11.95 mW
     - 13.70 mW
   * - Partial load and idle over full load
     - <= 40%, <= 15%
     - 36.4%, 4.3%
     - 35.3%, 4.1%
   * - The same with random data between transfers
     - none
     - 40.4%, 9.0%
     - 39.2%, 8.8%
   * - SLVT share; ``core_clk`` flops behind gates
     - <= 32%; >= 95%
     - 2.56%; 98.80%
     - 6.87%; 98.80%
   * - ``core_clk`` skew and insertion delay, SS / FF
     - <= 45 ps, <= 300 ps
     - 17.9 / 15.7 ps, 205.0 / 123.5 ps
     - 20.1 / 17.1 ps, 210.5 / 127.1 ps
   * - Scan shift; reset check
     - every chain; none unknown
     - 12 of 12; pass
     - 12 of 12; pass (same RTL)
   * - Bench at the grade's clock
     - every run passes
     - 12 of 12 (at 904.2 ps)
     - 12 of 12, and on both netlists
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - Die area; utilization at the floorplan
     - <= 36,725.5 um2; about 53%
     - 36,725 um2; 52.99%
     - 36,725 um2; 52.89%
   * - Cells synthesized; placed; wire length
     - none
     - 28,020; 31,922; 293,978 um
     - 26,861; 31,348; 296,636 um

Synthesis at the new clock took 1,159 fewer cells than 1.1's and 9.3% SLVT.
The layout's repairs swapped 1,212 cells to SLVT and added 343, most of them
(1,276 in all) feeding combiner registers, and the routed share is 6.87%
(``make VARIANT=fast slvt-share``). The drop is higher than the plan's 0.35
to 0.38%, well within the limit. Its worst nodes lie in the north-west
corner at the sample input's registers, clock gate and clock leaf buffers,
where 1.1's lie too, and the layout's SLVT repairs raised the power there by
about half (``make ir-map``, and the specification, Speed grade). All
figures of the table are those of run R20, and the layout is R17's. The
power figures are at 813.8 ps.

Commands of 1.4
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ir-map``
     - Sign-off's static drop map and power of ``IR_CONFIG`` (the speed
       grade) by unit and 20 um tile beside those of ``IR_AGAINST`` (1.1's
       ECO layout), from the sign-off folders of a ``make signoff`` run, in
       ``build/reports/ir_map_tambour_pmd_fast.txt``.
   * - ``make bench-sweep``, ``make bench-faults``
     - The bench in a scratch copy in ``build/bench_sweep``: its twelve
       runs through ``tb/run.sh`` at 904.2 ps and at ``BENCH_PERIODS``
       (813.8 ps), then the partial and errors runs from 800 to 1000 ps in
       5 ps steps, in the simulator of ``tools/`` (about 35 s). The second
       target plants the faults of ``tests/faults/bench_*.patch`` (a lost
       ``RELEASE_RANGE`` clear, late ``RELEASE_RANGE`` copies, a core reset
       reported twice) and needs the bench to catch each one with its check
       that cleared ``ERRORS`` bits stay clear.

Release 1.3
-----------

Release 1.3 carries the layouts of 1.1 and 1.2 unchanged and adds the speed
grade. Its design, flow, constraints and bench are those of commit cd2d7a1,
which run R17 signed off. The commits after it change only documents,
records and the speed grade's rows of ``runs/signoff.csv``. The speed grade
is released with ``SIGNOFF OPEN``, and its six open items are those of the
locked bench at 813.8 ps (see Speed grade below). ``make signoff`` builds and
signs off all four configurations from a clean checkout, and ``make
VARIANT=fast views`` writes the speed grade's hand-off views. Run R18 signed
off the tagged commit from a clean checkout with the release bars. It gave
``SIGNOFF PASS`` for the three earlier configurations, with every own script
passing on all three handed-off layouts, and ``SIGNOFF FAIL`` for the speed
grade on exactly its six open bench items, which the release bars do not
allow.

Speed grade
~~~~~~~~~~~

.. image:: images/fast_routed.png
   :width: 480
   :alt: Routed layout of the speed grade: the outline, SRAM row and pins of release 1.1

``tambour_pmd_fast`` is the same RTL at 1228.8 MHz (``core_clk`` at
813.8 ps) in the outline, pins and abstract of release 1.1, so that a top
can take either grade in the same place. It builds with ``make
VARIANT=fast`` (settings in ``flow/fast.tcl``, constraints patched by
``constraints/fast.patch``, results in ``build/fast``), synthesized at the
new clock. Timed at 813.8 ps, the layout of 1.1 misses by 55.0 ps at SS on
220 combiner and demapper endpoints, all of it cell delay (run R16). The
specification's Speed grade section derives the plan from that, and design
review rows 24 to 33 are its review. The first layout met the clock, so no
second attempt and no retiming was needed. Run R20 of release 1.4 signed it
off with ``signoff/tambour_pmd_fast.toml`` (``SIGNOFF PASS``, 29 checks
passed) and ran our own scripts on it.

The weaknesses of the speed grade, also in the record of run R17:

- Hold at FF is +4.9 ps, as thin as 1.1's.
- Setup is +22.5 ps at SS, 2.8% of the period.
- The SRAM clocks lead their bank registers by -0.6 to 9.2 ps at FF, short
  of the 25 ps that hold without buffers needs, as in 1.1, and hold at the
  SRAM inputs is +7.8 ps at FF.
- The drop is above the plan's estimate, from the input stage's local
  density.
- It keeps 1.1's RTL and so the 64-cycle wait after a core reset, which
  needs a ``ring_clk`` period of 30 ns or less (run R22, integration notes).

Its views (``make VARIANT=fast views``) are 1.1's pins and abstract with
timing models at the new clock.

Commands of 1.3
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make VARIANT=fast speed-grade-timing``
     - The layout of 1.1 timed at SS at 904.2 ps and at the speed grade's
       813.8 ps, with the failing endpoints by unit and register and the
       worst paths taken apart (``RELEASE_BUILD`` names the build folder
       that holds 1.1's layout and sign-off's parasitics of it).

Release 1.2
-----------

Release 1.2 is tagged ``v1.2`` on ``main``. It carries release 1.1
unchanged and adds the compact derivative. Its design, flow, constraints and
bench are those of commit 078eb7b, which run R14 signed off. Commit f7b54c6
then mended which parasitics the derivative's views read, and the commits
after it change only documents and records. Run R15 signed off the tagged
commit itself from a clean checkout with the release bars, all three
configurations and every own script. ``make signoff`` builds and signs off
both layouts from a clean checkout.

Compact derivative
~~~~~~~~~~~~~~~~~~

.. image:: images/compact_routed.png
   :width: 480
   :alt: Routed layout of the compact derivative: the same SRAM row under a logic strip about half as high

``tambour_pmd_compact`` is the same design in a die of 231.552 x 123.930 um
(28,696 um2, against the goal of 28,700 um2 in its locked limits), which the
specification's Compact derivative section derives from the SRAM row at its
narrowest (ten SRAMs and five 12.006 um channels) and the cell area at 70%.
The logic strip is 34 um high instead of 62, the pins stand on the west and
east edges only, and ``core_clk`` enters at the west edge. It builds from
the same RTL with ``make VARIANT=compact`` (settings in
``flow/compact.tcl``, results in ``build/compact``) and times ``scan_en`` in
shift from its first run. Four attempts (run R13) led to its layout, and run
R14 signed it off with ``signoff/tambour_pmd_compact.toml`` and ran our own
scripts on it. The `placed picture <images/compact_placed.png>`_ shows it
before routing.

.. list-table:: The derivative beside release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 (R11)
     - Compact (R14)
   * - Die area
     - 1.0's frozen outline; compact goal <= 28,700 um2
     - 36,725 um2
     - 28,696 um2
   * - Utilization at the floorplan; routed, with taps and SRAMs
     - about 53%; compact plan 68.3%
     - 52.99%; 54.6%
     - 68.32%; 70.4%
   * - Setup and hold, both modes, SS, TT and FF, 5% OCV
     - slack >= 0
     - +40.1 ps, +4.5 ps
     - +65.4 ps, +4.7 ps
   * - ``scan_en`` hold margin in shift, port timing table, SS / TT / FF
     - >= 0
     - +35.6 / +28.0 / +22.0 ps
     - +66.2 / +41.0 / +30.5 ps
   * - Static IR drop, VDD / VSS
     - <= 2.5%
     - 0.34% / 0.33%
     - 0.535% / 0.425%
   * - Power at TT, sign-off, SRAMs at 4 mW each
     - none
     - 55.26 mW
     - 55.67 mW
   * - Standard-cell power, full load
     - none
     - 11.95 mW
     - 12.39 mW
   * - Partial load and idle over full load
     - <= 40%, <= 15%
     - 36.4%, 4.3%
     - 36.4%, 4.4%
   * - SLVT share; ``core_clk`` flops behind gates
     - <= 32%; >= 95%
     - 2.56%; 98.80%
     - 6.40%; 98.80%
   * - ``core_clk`` skew and insertion delay, SS / FF
     - <= 45 ps, <= 300 ps
     - 17.9 / 15.7 ps, 205.0 / 123.5 ps
     - 22.8 / 22.0 ps, 250.1 / 160.8 ps
   * - Scan shift; reset check
     - every chain; none unknown
     - 12 of 12; pass
     - 12 of 12; pass (same RTL)
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - Placed cells, wire length
     - none
     - 31,922, 293,978 um
     - 32,427, 305,405 um

The weaknesses of the derivative, also in the record of run R14:

- Its SLVT share is 2.5 times 1.1's, because its combiner paths missed by
  up to 10.7 ps at placement and the repair swapped 1,401 cells to SLVT
  (read after 1.2, in the same record).
- Its ``core_clk`` arrives about 44 ps later than 1.1's, which a top must
  balance.
- Its hold at FF is +4.7 ps.
- The weaknesses of 1.1 that lie in the design, not the layout, hold for it
  too, among them the 64-cycle wait after a core reset. It keeps 1.1's RTL,
  so ``ring_clk`` must run with a period of 30 ns or less (run R22,
  integration notes).

Its views (``make VARIANT=compact views``) have pins on the west and east
edges only.

Release 1.1
-----------

Release 1.1 is tagged ``v1.1`` on ``main``. Its design, flow, constraints
and bench are those of commit cf89fd6, which run R11 signed off, and the
commits after it change only documents and records. Run R12 signed off the
tagged commit itself from a clean checkout with the release bars.

The hand-off is what ``make views`` built from a clean checkout, then from
the ECO's layout. It contains the merged GDS, the LEF, Liberty and SPEF at
SS, TT and FF, the sign-off netlist, the SDC of each mode (the shift
constraints with ``scan_en`` timed) and the scan chain file. The register
map is in the interface document, and what the chip team needs to place the
block is in the integration notes. Against 1.0 the hand-off changes in the
five buffers and six nets of the ECO, the netlist, the SPEF, the timing
models' ``scan_en`` arcs and the shift SDC. The pins, outline, abstract and functional timing are as
released.

The ``scan_en`` ECO
~~~~~~~~~~~~~~~~~~~

Release 1.1 is the routed layout of release 1.0 with one scripted ECO.
``scan_en`` is now a timed input in scan shift, within the scan ports'
budget, where 1.0 held it constant in both modes and left its change
between shift and capture untimed. On 1.0's layout, timed that way, one scan
enable missed hold by 35.4 ps at SS (run R10), since it sat on the port net
itself. The ECO (``make eco``, ``eco/scan_en.tcl``) puts five buffers in
front of that one pin, in free sites beside it, reroutes the six nets that
they touch and fills again. No start cell is moved or removed, the clock
trees, pins and outline are as released, and the functional constraints are
unchanged. The constraints of 1.1 are 1.0's with
``eco/shift_scan_en.patch`` applied, which make writes to
``build/constraints``.

A clean checkout (run R11, commit cf89fd6) gives ``SIGNOFF PASS`` for both
configurations. ``signoff/tambour_pmd.toml`` signs off the rebuilt 1.0
layout, which equals the released one byte for byte, and
``signoff/tambour_pmd_eco.toml`` the ECO's layout, with a ``[frozen]`` table
against 1.0's routed layout and the ECO's own goals (cells added at most 5,
moved 0, removed 0, nets rerouted at most 6). Every one of our own scripts
passes on the ECO's layout. The block is flat, so sign-off times it whole
and there is no separate flat timing across a hierarchy.

.. list-table:: Targets and results of release 1.1 (the ECO's layout)
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Setup and hold, both modes, SS, TT and FF, 5% OCV
     - slack >= 0
     - setup +40.1 ps, hold +4.5 ps
     - R11, sign-off
   * - ``scan_en`` in shift, to the scan flops' enables
     - budget 0 to 4.5 ns, slack >= 0
     - hold +35.5 / +24.5 / +16.9 ps at SS / TT / FF (1.0: -35.4 / -31.9 / -29.5)
     - R11, ``make eco-timing``
   * - ``scan_en`` in shift, to the clock gates' test enables
     - slack >= 0
     - hold +197.7 / +145.7 / +114.2 ps at SS / TT / FF
     - R11, ``make eco-timing``
   * - ECO: cells added, moved, removed; nets rerouted
     - at most 5, 0, 0; 6
     - 5 (BUFx2), 0, 0; 6
     - R11, sign-off
   * - Throughput
     - 1 subcarrier per cycle
     - 1.0, four combiner lanes
     - R11, sign-off bench
   * - Static IR drop per rail
     - <= 2.5%
     - 0.34% VDD, 0.33% VSS
     - R11, sign-off
   * - DRC, LVS, routing
     - clean
     - clean (the kit has no antenna rules and no LVS deck)
     - R11, sign-off
   * - Die area, frozen outline
     - <= 36,725.5 um2
     - 36,725 um2 (242.460 x 151.470 um)
     - R11, sign-off
   * - SLVT share of cells
     - <= 32%
     - 2.56%
     - R11, ``make slvt-share``
   * - ``core_clk`` flops behind clock gates
     - >= 95%
     - 98.80%
     - R11, ``make gating-share``
   * - Idle standard-cell power over full load
     - <= 15%
     - 4.3%
     - R11, ``make power``
   * - Partial-load standard-cell power over full load
     - <= 40%
     - 36.4%
     - R11, ``make power``
   * - Scan shift through all 12 chains
     - every chain
     - 12 of 12
     - R11, ``make scan-shift``
   * - No control output unknown after reset
     - none
     - none, three seeds; the planted fault is caught
     - R11, ``make reset-check``
   * - Register skew and insertion delay, SS and FF
     - <= 45 ps, <= 300 ps
     - ``core_clk`` 17.9 / 15.7 ps, 205.0 / 123.5 ps
     - R11, ``make clock-report``
   * - Utilization at the floorplan
     - about 53%
     - 52.99%
     - R11, ``make check-floorplan``
   * - Cells
     - about 50,000 planned
     - 31,922 placed, 28,020 synthesized
     - R11, sign-off

Power
~~~~~

The table gives power at TT from ``make power`` (run R11), in mW. The SRAM
figures and the totals are estimates, because the SRAMs have a typical view
only and the stated figure is 4 mW per macro.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAMs, stated
     - Total
     - Random data between transfers
   * - Full load
     - 11.95
     - 40.0
     - 51.95
     - 11.97
   * - Partial load
     - 4.35 (36.4%)
     - 40.0
     - 44.35
     - 4.84 (40.4%)
   * - Idle
     - 0.51 (4.3%)
     - 40.0
     - 40.51
     - 1.08 (9.0%)

The ratios hold on the interface's condition that the neighbours keep the
data inputs still while their valid is 0. The last column is the worst case
without it (``make power-worst``), which has no limit. How the SRAM figure
was taken, and the Liberty view's own SRAM figures, are in the integration
notes (Power).

What is closed
~~~~~~~~~~~~~~

Release 1.1 closed sign-off of both configurations, the ``scan_en`` timing
in shift, both power ratios, the gating and SLVT shares, the scan shift, the
reset check, the clock tree limits, the review of the unit gates (design
review, rows 13 to 17) and the hand-off views, which ``make views`` wrote
from the ECO's layout up to release 1.4.

Weaknesses
~~~~~~~~~~

Each of these is also in the records of runs R8 and R11.

- One mutant survives: the 16-bit saturation of the equalized value in the
  demapper. It changes the LLRs once the unsaturated value reaches 65,536,
  which no run of the bench reaches (Release 1.10 adds a directed case
  that does).
- The SRAM clocks lead their bank registers by 5.5 to 11.1 ps at FF, short
  of the 25 ps that hold without buffers needs. 13 SRAM input nets carry a
  hold buffer, and hold there is +7.0 ps at FF.
- Up to release 1.2 the port timing table of the views gave ``scan_en``
  against ``core_clk`` only. From 1.3 it has rows against ``ring_clk`` too
  (the 145 flops of chain 11), for every layout's views.
- The 1.0 flow's own report of the routed stage is not on the extracted
  wires (the layout tool's extraction reaches timing only when asked to), so
  its figures differ from sign-off's. The ECO's script and sign-off time the
  extracted wires. The 1.0 flow is frozen, so its report stays as it is.
- In scan test the reset selects hand both resets to their ports, and
  sign-off takes those paths in shift mode as a crossing listed on the test
  protocol (resets held high while the chains shift and capture), which it
  does not verify.
- The GDS holds the SRAMs as references only, since the kit has no SRAM
  layout. The top merges the memory's own GDS.
- With random data between transfers the partial-load ratio is 40.4%.
- The status handshake's settling wait holds only up to a 30 ns ring period
  (run R22). Release 1.5 mends it, and 1.1 keeps it as released.

Commands of 1.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco``
     - The ECO of release 1.1 on the routed layout of 1.0, to GDS, in
       ``build/eco/flow`` (report in ``reports/eco.txt`` there).
   * - ``make eco-timing``, ``make eco-timing-case``
     - ``scan_en`` and both modes before and after the ECO at SS, TT and FF,
       one session each, with sign-off's parasitics of each layout, and the
       table's verdict (``build/eco/timing/scan_en_table.txt``). The case
       puts the layout of 1.0 in the ECO's place and must fail.
       ``ECO_TIMING_DB`` and ``ECO_PARASITICS`` put the status ECO's layout
       in the ECO's place.
   * - ``make power-worst``
     - The power runs with random data on the inputs between transfers.
       Its two ratios are the worst case and have no limit.

Release 1.0
-----------

.. image:: images/routed.png
   :width: 480
   :alt: Routed layout: ten SRAMs in five facing pairs along the south edge, logic above

Release 1.0 (tag ``v1.0``, runs R8 and R9) is the first layout of
``tambour_pmd``. The routed layout is 242.5 by 151.5 um. The SRAMs stand in
five facing pairs along the south edge, and the logic strip above them runs
from the sample input in the west to the decoder port in the east. Release
1.0 stays as it was. ``make layout`` still rebuilds its routed database byte
for byte, and ``make eco`` starts from it.
