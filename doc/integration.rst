TAMBOUR-PMD integration notes
=============================

These notes are for the chip team that places ``tambour_pmd`` in the modem.
The block is a flat ASAP7 macro. Its behaviour at the ports is in
:doc:`interface`, and the views come from ``make views``. The layout
handed off is ``tambour_pmd_lp``, laid out again in release 1.10 with the
outline, pins and port budgets of the earlier layouts and less power
(Low-power derivative, below). The earlier layouts are built only at the
commit of release 1.9, and they keep the input stage's and the demapper's
faults that 1.10 mends.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 242.460 x 151.470 um, origin at the south-west corner, placed
       unrotated (R0) with the long side east-west
   * - Core
     - 238.140 x 147.150 um, 2.16 um inside the die on every side
   * - SRAMs
     - ten fakeram_256x128 in one row along the south edge
   * - West edge
     - ``rx_*`` (219 pins) on M4 and M6, above the SRAM row; budget 360 ps
       each way on ``core_clk``
   * - East edge
     - ``dec_*`` (166 pins) on M4 and M6, above the SRAM row; budget 450 ps
       each way on ``core_clk``
   * - North edge
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, ``core_clk``, ``ring_clk``,
       ``core_rst_n``, ``ring_rst_n`` (132 pins) on M5; ring budget 4.5 ns
       each way on ``ring_clk``, scan 4.5 ns in shift mode
   * - South edge
     - no pins
   * - Signal layers
     - M1 to M7 inside the block; M8 and M9 are free for the top

The west pins face the FFT and channel-estimate buffer, which abuts. The east
pins face the decoder across a channel. Every port except the resets,
``scan_en`` and ``scan_mode`` is registered right at its edge, so a port's
timing does not depend on the block's placement inside.

The abstract obstructs M1 to M7 over the whole outline, except for a gap of
the wide-metal spacing around each pin shape, so the top routes to the pins
from outside the outline and crosses the block on M8 and M9 only. The top
places no cells inside the outline. The pins of each bus stay together and in
bit order along their edge.

Power grid
----------

The block's supply pins are its M7 straps, VDD and VSS, running north-south
at a pitch of 10.8 um. The top's M8 straps run east-west over the block and
land on them with vias. The block was analysed with the top's M8 straps at
one VDD and one VSS strap in every 21.6 um, VDD at ``y = 10.8 + 21.6k`` um
and VSS at ``y = 21.6 + 21.6k`` um in block coordinates, each crossing with
an M7 strap of its own net taken as an ideal feed point. With each SRAM at
its stated 4 mW and the workload's activity, the static drop was 0.34% of
the supply on VDD and 0.33% on VSS (run R11), against the block's limit of
2.5%.
The block takes the whole limit, since it has no levels of its own; the
top's drop down to M8 comes on top and is the top's to budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 1105.92 MHz (904.2 ps), setup uncertainty 27 ps, hold 8 ps; 100 MHz
       in scan shift
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``, setup uncertainty 300 ps,
       hold 8 ps
   * - ``core_rst_n``
     - asynchronous, active low, held for at least 16 ``core_clk`` edges
       with the clock running
   * - ``ring_rst_n``
     - asynchronous, active low, held for at least 3 ``ring_clk`` edges with
       the clock running

``ring_clk`` may run slower than 100 MHz, for example where the register
ring is clocked down. The core's first status transfer after a core reset
waits for the ring side, and how it does so sets the slowest ring clock that
each layout supports:

.. list-table:: Supported ``ring_clk``
   :header-rows: 1

   * - Layout
     - After a core reset the core waits for
     - ``ring_clk``
   * - ``tambour_pmd_spare`` (release 1.6, handed off),
       ``tambour_pmd_status_eco`` (1.5),
       ``tambour_pmd_fast_metal_eco`` (the speed grade's fix of 1.6),
       ``tambour_pmd_sram64`` (1.7), ``tambour_pmd_lp`` (1.8 and 1.10,
       handed off), ``tambour_pmd_compact_status_eco`` (1.9)
     - 64 ``core_clk`` cycles and four ``ring_clk`` edges
     - 100 MHz or slower, without a lower bound (status bench passes from
       10 to 100 ns, runs R22, R25, R27, R31, R41 and R43)
   * - ``tambour_pmd_eco`` (1.1), ``tambour_pmd`` (1.0),
       ``tambour_pmd_compact`` (1.2), ``tambour_pmd_fast``,
       ``tambour_pmd_fast_spare``
     - 64 ``core_clk`` cycles
     - 33.3 to 100 MHz (period up to 30 ns)

Below that bound a layout that waits for the 64 cycles alone can lose the
``CORE_RESET`` event or copy a status word twice, and can leave the
handshake copying one to two ring cycles apart until the next reset (run
R22, and the specification's Register ring and crossings). The status bench
passes on that RTL up to 30 ns and fails from 40 ns at both core clocks,
and by analysis the limit is about 35 ns at 904.2 ps and 31 ns at
813.8 ps.

In a four-state simulation of the netlist of release 1.5 or 1.6, of the
speed grade's metal-only ECO or of the compact's status ECO, let the ring
reset take effect before ``core_rst_n`` rises, or start the registers at
random values. With the core out of reset first, ``ring_tick`` is still
unknown when the core counts its changes, and ``STATUS`` and ``ERRORS`` read
as unknown until the next core reset. Hardware has no unknown state, and
the RTL stays known in the same order.

Our clock report (``make clock-report`` with sign-off's parasitics, runs
R23 and R25) gives the clock arrival at the registers of the layouts of
releases 1.5 and 1.6, counted from the clock pin; the spares of 1.6 take no
clock, and its figures equal 1.5's. The status ECO's seven flops hang on
existing leaves, and against 1.1 (run R11) the latest ``core_clk`` arrival
at SS moved by 0.6 ps and the ``ring_clk`` figures by 0.1 ps:

.. list-table:: Insertion delay and skew at the registers
   :header-rows: 1

   * - Clock
     - Corner
     - Mean
     - Latest
     - Skew
   * - ``core_clk``
     - SS
     - 195.2 ps
     - 205.6 ps
     - 18.5 ps
   * - ``core_clk``
     - FF
     - 115.6 ps
     - 123.5 ps
     - 15.7 ps
   * - ``ring_clk``
     - SS
     - 84.1 ps
     - 84.8 ps
     - 2.5 ps
   * - ``ring_clk``
     - FF
     - 47.4 ps
     - 48.7 ps
     - 4.1 ps

The top balances its own tree against the mean. The Liberty models of
``make views`` carry the same latency in their arcs.

Port budgets count from the mean register arrival, so the top sees the
budgets below at the pins.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
   * - ``rx_*``
     - ``core_clk``
     - 360 ps
   * - ``dec_*``
     - ``core_clk``
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns
   * - ``scan_*``
     - ``core_clk`` (chain 11: ``ring_clk``), shift mode only
     - 4.5 ns

Reset sequences
---------------

Each domain resets alone, and neither reset needs the other clock.

- ``core_rst_n``: hold it low for at least 16 rising edges of ``core_clk``
  with the clock running. It takes effect at the third edge after it falls
  and ends at the fifth edge after it rises (one more when the synchronizer
  resolves late). ``rx_ready`` is 0 and reads are ignored from then until the
  pointer start-up is done. The decoder must answer each new value of
  ``dec_wr_ptr`` during the start-up within 8 ``core_clk`` edges (first
  4095, then 0). With ``ENABLE`` at 1, ``rx_ready`` then rises at the
  latest at the 16th edge after ``core_rst_n`` rises, 11 edges after the
  reset ends (one more when the synchronizer resolves late).
  ``STATUS.READY`` shows when it is done.
- ``ring_rst_n``: hold it low for at least 3 rising edges of ``ring_clk``
  with the clock running. It clears the registers, so ``ENABLE`` falls and
  the core drains and stops accepting; ``ring_out_valid`` is 0 and arriving
  packets are dropped while it lasts.
- After both resets, write ``CONFIG`` and then ``CONTROL.ENABLE = 1``. The
  core takes the configuration on the rise of enable and discards beats
  until a subframe starts.

Decoder
-------

The decoder must follow the pointer start-up after every core reset
(:doc:`interface`, Pointer start-up): it answers 4095 on ``dec_release_ptr``
after discarding its words, then 0, each within 8 ``core_clk`` edges of the
change of ``dec_wr_ptr``. A read returns five edges after its request, with
no handshake.

Register ring
-------------

The block is one node of the register ring, in the ``ring_clk`` domain, with
the window ``0x5000`` to ``0x500F``. A packet enters on ``ring_in_*`` at a
rising edge of ``ring_clk`` and leaves on ``ring_out_*`` two edges later;
the node reads or writes a register when the packet is valid, addressed to
the window and not yet done, and sets ``done``. A refused ``CONFIG`` write
leaves with ``done`` at 0. The register map and the rules for each access
are in :doc:`interface` (Register ring).

``STATUS`` and the core events in ``ERRORS`` are copies that cross from the
core through a four-phase handshake. With ``Tr`` the ``ring_clk`` period and
``Tc`` the ``core_clk`` period, an event is in ``ERRORS`` at most
``9 Tr + 8 Tc`` after the ``core_clk`` edge that samples its cause, and a
change of ``STATUS`` at most ``9 Tr + 6 Tc`` after it happens in the core.
With the 10 ns ring clock that is 97.2 ns and 95.4 ns at 1105.92 MHz, and
96.5 ns and 94.9 ns at 1228.8 MHz. Driver software that clears an event
should wait this long after it has removed the cause (for example after it
has moved the release pointer back into the ring), or a copy still on its
way sets the bit again. The bound is derived in :doc:`specification`
(Status latency).

Test
----

Twelve scan chains, shifted at 100 MHz with ``scan_en`` and ``scan_mode``
at 1. Chains 0 to 10 are clocked by ``core_clk`` and chain 11 by
``ring_clk``, so the tester must pulse both clocks. The ASAP7 scan flop has
an inverted output, so a chain of odd length inverts: the chain file of the
layout (``tambour_pmd_scan_chains.tsv`` among the views) gives each chain's
length, order and polarity, and ``make scan-shift`` shifts a pattern through
every chain of the routed netlist. Outside shift, ``scan_en``, ``scan_mode``
and ``scan_in`` must be held at 0. ``scan_en`` is timed in shift mode
against the scan ports' budget (0 to 4.5 ns from the mean register arrival,
against ``core_clk`` and, for chain 11, ``ring_clk``), so the tester or the
chip's test controller may change it on a shift clock edge like any other
scan input. Release 1.1 added five buffers in front of the one scan enable
that missed hold on the 1.0 layout (see Views and ``runs/r11_eco_closure.rst``).

In scan test, ``scan_mode`` hands both resets to their ports, past the
reset synchronizers, so that the tester controls them. Hold ``core_rst_n``
and ``ring_rst_n`` high while the chains shift and capture, and change them
only with both clocks stopped. The block's constraints bound their paths by
a maximum delay of one period of their clock and no hold check, and
sign-off takes them in shift mode as a crossing listed with this protocol as
its reason, which it does not verify (``signoff/tambour_pmd_eco.toml`` and
``signoff/tambour_pmd_status_eco.toml``).

Spare cells
-----------

``tambour_pmd_spare``, ``tambour_pmd_fast_spare`` and the speed grade's
metal-only ECO carry 36 islands of spare cells over the logic strip, on a
grid of 12 columns and 3 rows at 19.85 by 20.69 um, named ``spare_NN_*``
(``NN`` from 00 at the south-west to 35 at the north-east, row by row).
Each island holds two ``SDFHx1`` scan flops, three each of ``NAND2x1``,
``NOR2x1`` and ``AOI21x1``, one each of ``OAI21x1``, ``AOI22x1`` and
``XOR2x1``, four ``INVx1``, one ``BUFx2`` and three ``TIELOx1``. Every input
of a spare, the flops' clock, scan input and scan enable included, is on a
tie-low net of its island (``spare_NN_low_*``), and the outputs are open, so
the idle spares take no clock and only 0.70 uW of leakage at TT. The idle
spare flops are in no scan chain and the chain file does not list them. A
fix in metal frees a spare's inputs from the tie net and joins them to the
fix's nets. The compact derivative has no spares.

On the speed grade's metal-only ECO, 54 spares of ``spare_18``,
``spare_29``, ``spare_30`` and ``spare_31`` carry the status fix: seven of
its flops hold the new registers (``spare_18_flop_1`` holds ``ring_tick``,
the ring clock toggle that the core synchronizes), and the rest are gates
of the changed cones and one buffer. ``reports/spares_used.tsv`` of the
ECO's build folder lists each with its use. Its scan chains are in the
chain file of ``make VARIANT=fast views``.

Power
-----

Standard-cell power is ``make power`` at TT on the routed netlist, with
sign-off's extracted parasitics and the activity of the bench's power runs
in the simulator. The table gives release 1.1's figures (run R11); on
the layout of release 1.5 (run R23) the standard cells take 11.96, 4.37
and 0.52 mW at full, partial and idle load, 36.5% and 4.4% of full load.
The SRAM power is an estimate either way: the
requirements state 4 mW per macro, which is what the IR drop analysis uses,
and the SRAM's Liberty view, which is typical only, gives the second column
from the same activity on its pins. Totals add the standard cells to each.

.. list-table:: Power at TT (mW; SRAM figures and totals are estimates)
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAMs, stated
     - SRAMs, Liberty
     - Total, stated
     - Total, Liberty
   * - Full load
     - 11.95
     - 40.0
     - 3.85
     - 51.95
     - 15.80
   * - Partial load
     - 4.35
     - 40.0
     - 7.26
     - 44.35
     - 11.61
   * - Idle
     - 0.51
     - 40.0
     - 1.29
     - 40.51
     - 1.80

Full load is the sustained workload at 100 RB, one subcarrier per cycle,
with the decoder reading each code block as it is published. Partial load
is the same traffic with a beat and a read one cycle in four, and idle has
no beats and no reads with ``ring_clk`` running. The partial load reads more
often than the full load's decoder does, which is why its SRAM figure is the
higher one. The figures assume that the FFT buffer holds the stream's data
inputs while ``rx_valid`` is 0 and that the decoder holds ``dec_rd_addr``
while ``dec_rd_valid`` is 0. With random data on those inputs between
transfers (``make power-worst``) the standard-cell power is 11.97 mW at full
load, 4.84 mW at partial load and 1.08 mW at idle, 40.4% and 9.0% of full
load. On the layout of 1.5 they are 11.98, 4.85 and 1.10 mW, 40.5% and
9.1% (run R23). The gate-level runs have no cell delays, so glitch power is left out.

Views
-----

``make views`` writes the views of the layout handed off,
``tambour_pmd_lp``, into ``build/lp/views``. At the commit of release 1.9,
``make views CHECK_DIR=build/spare/flow CHECK_OUT=build/spare`` writes
those of 1.6 (``tambour_pmd_spare``) into ``build/spare/views``, and ``make
VARIANT=fast views`` those of the speed grade's metal-only ECO into
``build/fast/views``. Each checks every view against the layout, the routed netlist and the
constraints. The views are build results and are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tambour_pmd.gds``
     - The layout's own stream-out, with the standard cells and the fill
       cells merged in. The ten SRAM instances refer to
       ``fakeram_256x128``, which the kit has no layout of, so the top must
       merge the memory's own GDS under that name.
   * - ``tambour_pmd.lef``
     - The abstract: the outline, every signal pin on the edge and layer of
       the floorplan, and VDD and VSS as the M7 straps (USE POWER and USE
       GROUND). M1 to M7 are obstructed over the whole block, except for a
       gap of the wide-metal spacing (72 nm) around each pin shape, where the
       top's wire reaches the pin. M8 and M9 hold nothing.
   * - ``tambour_pmd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written with its corner's libraries alone. They
       hold the arcs of both modes (``model.sdc`` of the constraints of 1.1,
       which make patches into ``build/constraints``), so the scan
       ports and the test controls have their arcs too, and they have no
       port drivers.
   * - ``tambour_pmd.v``
     - The routed netlist, for sign-off at the top.
   * - ``tambour_pmd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Sign-off's extraction of each corner when it is as new as the
       layout, otherwise the layout tool's extraction at the kit's single
       process corner under each name. ``notes.txt`` says which.
   * - ``tambour_pmd_func.sdc``, ``tambour_pmd_shift.sdc``
     - The constraints of each mode, with their port budgets; the shift
       mode times ``scan_en``.
   * - ``port_timing.txt``
     - The models' worst setup, hold and clock-to-output figures of each
       port class beside its budget, with the margin that is left.

The port budgets count from the mean register arrival, while a model's
arcs count from its clock pin, so ``port_timing.txt`` adds the arrival that
the model's session reports. The table has rows of ``scan_en`` alone
against ``core_clk``, which clocks 5,337 of its 5,483 scan flops, and
against ``ring_clk``. Since release 1.1, ``scan_en`` is timed in the
block's own shift constraints, and the table shows it within its budget at
every corner: a hold margin against ``core_clk`` of +35.7, +28.0 and
+21.9 ps at SS, TT and FF (run R23; +35.6, +28.0 and +22.0 ps in 1.1).

What the figures rest on
------------------------

- Timing and drop are sign-off's, on its own extraction of the routed
  layout with the kit's single set of RC rules for every corner.
- The SRAM has a typical-only Liberty view, which sign-off derates by 10%,
  and an abstract without layout, so every path through it, its power and
  the drop it causes are estimates.
- Power is the bench's activity from a simulation without cell delays, so
  glitch power is not in it, and each load's figure holds for its bench
  window only.
- The clock arrivals come from our own clock report with sign-off's
  parasitics, and the port timing from the Liberty models of ``make views``.


Compact derivative
------------------

``tambour_pmd_compact`` (release 1.2) has the same ports, behaviour,
register map, clocks, resets, test protocol and port budgets as
``tambour_pmd``; what differs for the top is below, from run R14. Its views
come from ``make VARIANT=compact views`` into ``build/compact/views``, under
the same file names.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tambour_pmd_compact``
   * - Die
     - 231.552 x 123.930 um, origin at the south-west corner, placed
       unrotated (R0) with the long side east-west
   * - Core
     - 227.232 x 119.610 um, 2.16 um inside the die on every side
   * - SRAMs
     - the same ten in one row along the south edge, channels of 12.006 um
   * - West edge
     - ``rx_*``, ``scan_in*``, ``scan_out*``, ``scan_en``, ``core_clk``
       (at 89.40 um, the south end of the span), ``core_rst_n``: 246 pins on
       M4 and M6 between 89.40 and 121.77 um
   * - East edge
     - ``dec_*``, ``ring_in_*``, ``ring_out_*``, ``scan_mode``, ``ring_clk``,
       ``ring_rst_n``: 271 pins on M4 and M6 in the same span
   * - North and south edges
     - no pins
   * - Power grid
     - as ``tambour_pmd``: M7 straps every 10.8 um as the supply pins; with
       the same M8 straps, a static drop of 0.535% on VDD and 0.425% on VSS
   * - ``core_clk`` arrival at the registers, SS / FF
     - mean 239.5 / 147.6 ps, latest 250.1 / 160.8 ps, skew 22.8 / 22.0 ps
   * - ``ring_clk`` arrival at the registers, SS / FF
     - mean 85.5 / 48.3 ps, latest 87.8 / 49.0 ps, skew 3.4 / 2.4 ps

The ring and test ports move from the north edge to the west and east
edges, so a top built for ``tambour_pmd`` must route them anew, and its
clock tree must allow for the later ``core_clk`` arrival (about 44 ps at
SS). The port timing of the derivative's models stands in its own
``port_timing.txt``; its ``scan_en`` hold margin is +66.2, +41.0 and
+30.5 ps at SS, TT and FF.

With the status ECO
~~~~~~~~~~~~~~~~~~~

``tambour_pmd_compact_status_eco`` (release 1.9) is the compact's routed
layout with the status fix of 1.5, so that the status handshake after a
short core reset holds at any ``ring_clk`` period from 10 to 100 ns. Its
outline, pins, pin order, abstract, grid and port budgets are the
compact's, and a top built for the compact takes it in the same place. Its
views come from ``make VARIANT=compact BUILD=build/compact
CHECK_DIR=build/compact/status_eco/flow CHECK_OUT=build/compact/status_eco
CHECK_PARASITICS=build/signoff/tambour_pmd_compact_status_eco/parasitics
views`` into ``build/compact/status_eco/views``. What changes against 1.2:

- Cells: 35 added in free sites of the register ring's corner at the east
  end (seven scan flops, 22 gates and six inverters, named
  ``u_regring.u_core_link.ring_edges*``, ``tick_seen``, ``u_tick_sync.*``,
  ``u_regring.u_node.ring_tick`` and ``eco_status_*``), and nine removed
  (``_33339_``, ``_33767_``, ``_33769_``, ``_33771_``, ``_33773_``,
  ``_33775_``, ``_33777_``, ``_54641_`` and ``_54647_``). No other cell
  moved, and 81 nets were routed again.
- Scan: the chain file (``tambour_pmd_scan_chains.tsv``) changes. Chains 0,
  2 and 5 grow to 485 flops, 6 and 8 to 486, and chain 11 to 146, and
  ``scan_out`` changes polarity on chains 0, 2, 5, 6 and 11. A tester
  program written for 1.2's chains must be regenerated from the new file.
- Clocks: the ``core_clk`` registers arrive at a mean of 239.6 / 147.7 ps
  at SS / FF, latest 251.4 / 160.8 ps and skew 24.0 / 21.9 ps, against
  239.5 / 147.6, 250.1 / 160.8 and 22.8 / 22.0 ps (run R41, sign-off's
  parasitics). ``ring_clk`` is within 2 ps of 1.2's.
- Port timing: in the models' port table (``port_timing.txt``), the
  largest move is the setup margin of ``scan_en`` against ``ring_clk`` at
  SS, 4,266.2 to 4,260.0 ps. The functional ports move by 0.3 ps at most,
  and the mean ``core_clk`` register arrival that the budgets count from
  is 244.1 ps at SS against 244.0 ps (release run R42, sign-off's
  parasitics of both layouts).
- Hold at FF inside the block is +2.7 ps against +4.7 ps, and setup is
  unchanged at +65.4 ps. Sign-off's power is 55.686 mW against 55.674 mW,
  and the static drop is the same 0.535% and 0.425%.

Speed grade
-----------

``tambour_pmd_fast`` (release 1.3) runs ``core_clk`` at 1228.8 MHz
(813.8 ps, the same 27 ps setup and 8 ps hold uncertainty) and has the die,
pins, abstract, ports, behaviour, register map, ring clock, resets and test
protocol of ``tambour_pmd``, so a top can place either grade in the same
spot with the same routes. What differs for a top that clocks the block at
1228.8 MHz is below, from run R20, which signed it off. Its views come from
``make VARIANT=fast views`` into ``build/fast/views``, under the same file
names, with timing models and SDC at 813.8 ps. From release 1.6 they are those
of ``tambour_pmd_fast_metal_eco``, the speed grade with the spare islands
and the status fix of 1.5 made in metal (run R27). Against ``tambour_pmd_fast``
its pins, outline, abstract, base layers and masks from V6 up are the same,
its first status transfer after a core reset waits for four ``ring_clk``
edges as well, and its scan chains 0, 2, 5, 8, 10 and 11 hold the seven
spare flops that the fix uses.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tambour_pmd_fast``
   * - Port budgets
     - ``rx_*`` 324 ps and ``dec_*`` 405 ps, counted from the mean register
       arrival as for ``tambour_pmd``; ring and scan ports as before
   * - ``core_clk`` arrival at the registers, SS / FF
     - mean 197.6 / 116.7 ps, latest 210.5 / 127.1 ps, skew 20.1 / 17.1 ps
       (1.1: mean 195.2 / 115.6 ps)
   * - ``ring_clk`` arrival at the registers, SS / FF
     - mean 74.8 / 42.8 ps, latest 77.3 / 44.4 ps, skew 7.8 / 6.0 ps
   * - Power at TT, SRAMs at the stated 4 mW each
     - 57.19 mW by sign-off; standard cells 13.70 mW at full load,
       4.83 mW at partial load and 0.57 mW at idle (``make VARIANT=fast
       power``, at 813.8 ps)
   * - Static drop with the same M8 straps
     - 0.430% on VDD and 0.390% on VSS, worst in the north-west corner at
       the sample input's registers
   * - Setup and hold inside the block
     - +22.5 ps at SS and +4.9 ps at FF

The ``core_clk`` tree is 2.4 ps later on average than 1.1's at SS and
1.1 ps later at FF, so a top balanced for ``tambour_pmd`` stays balanced
within a few ps for the speed grade. Each
port keeps its share of the period, so the top's paths to the sample
stream and decoder ports must fit 489.8 ps and 408.8 ps of the period
outside the block (813.8 less 324 and 405 ps). The port timing of the speed
grade's models stands in its own ``port_timing.txt``; in R17 its worst setup
margins at SS are +128.0 ps on the ``rx_`` inputs, +287.1 ps on
``rx_ready``, +242.7 ps on the ``dec_`` inputs and +86.3 ps on the ``dec_``
outputs. Its test ports work as in 1.1, and ``scan_en`` keeps a hold margin
of +60.7 ps at FF against ``core_clk`` and +143.8 ps against ``ring_clk``.

The bench runs at the grade's own period, and every run passes at
813.8 ps. Its partial-load window there is twelve symbols (46.9 us) rather
than the five of 904.2 ps, since five symbols at 813.8 ps last less than
the 20 us that the window needs, so the partial-load figures of the two
grades come from different windows. ``ERRORS`` events can arrive up to
96.5 ns after their cause (Register ring, above), and driver software must
wait that long after the cause ends before it clears them, as the bench
does.

Derivative with 256x64 SRAMs
----------------------------

``tambour_pmd_sram64`` (release 1.7) is for a top that can't take the
256x128 macro. It has the die, pins, ports, budgets, behaviour, register
map, clocks, resets and test protocol of ``tambour_pmd`` and the status
handshake of 1.5, so it takes 1.1's slot with the same routes, and its
``ring_clk`` may run at any period of 10 ns and more, as for 1.5. Its pins
are copied from 1.1's layout and frozen against it in sign-off. What
differs for the top is below, from run R31, which signed it off. Its views
come from ``make VARIANT=sram64 views`` into ``build/sram64/views``, under
the same file names.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tambour_pmd_sram64``
   * - SRAMs
     - twenty ``fakeram_256x64``, two a bank, named
       ``u_softbuf.g_pair[P].u_pair.u_sram_even.u_mem_low`` and
       ``u_mem_high`` (and ``u_sram_odd``), in the stacks where 1.1 has
       its ten 256x128. The GDS holds them as references only, and the top
       merges the memory's own layout. Each stack leaves 0.168 um between
       its halves, checked against the macro's LEF alone, so the memory's
       own abutment rule must be checked at the merge.
   * - SRAM leakage
     - 20 x 128.9 uW = 2.58 mW, against 1.29 mW, from the kit's Liberty
   * - Power at TT, SRAMs at the stated 4 mW each
     - 99.25 mW by sign-off, against 55.27 mW for 1.6
   * - Static drop with the same M8 straps
     - 0.56% on VDD and 0.67% on VSS, worst at the low halves' supply pins
       (1.6: 0.34% and 0.33%)
   * - ``core_clk`` arrival at the registers, SS / FF
     - mean 196.9 / 119.4 ps, latest 212.6 / 136.2 ps, skew 29.7 / 28.0 ps
       (1.6: mean 195.2 / 115.6 ps, skew 18.5 / 15.7 ps)
   * - ``ring_clk`` arrival at the registers, SS / FF
     - mean 81.8 / 46.4 ps, latest 82.6 / 47.5 ps
   * - Setup and hold inside the block
     - +46.5 ps at SS and +4.9 ps at FF
   * - Spares
     - 46 islands of the 1.6 mix, 10 of them in the channels, placed with
       the design; every register lies within 26.8 um of an island's
       centre. No metal-only ECO has been run on them.

The ``core_clk`` tree's mean arrival is within 2 ps of 1.1's at SS and 4 ps
at FF, so a top balanced for ``tambour_pmd`` stays balanced. The port
timing of the derivative's models stands in its own ``port_timing.txt``.
Against 1.6's at SS, the ``dec_`` output margin is +134.6 ps (1.6:
+155.6 ps), the ``dec_`` input setup margin +249.9 ps (+285.5 ps), and the
``rx_`` margins are +169.2 ps on the inputs and +344.3 ps on ``rx_ready``
(+173.5 and +369.6 ps). The hold margins stay positive at every corner.

.. list-table:: Power of the derivative at TT (mW; SRAM figures and totals are estimates)
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAMs, stated
     - SRAMs, Liberty
     - Total, stated
     - Total, Liberty
   * - Full load
     - 12.10
     - 80.0
     - 7.69
     - 92.10
     - 19.79
   * - Partial load
     - 4.42
     - 80.0
     - 14.52
     - 84.42
     - 18.94
   * - Idle
     - 0.58
     - 80.0
     - 2.58
     - 80.58
     - 3.15

The standard cells come from ``make VARIANT=sram64 power`` with sign-off's
parasitics (run R31), 36.6% and 4.8% of full load at partial load and idle.
With random data between transfers (``make power-worst``) they are 12.12,
4.89 and 1.12 mW, 40.3% and 9.3%. Each access clocks both halves of a bank,
so the SRAMs' Liberty power doubles against 1.1's table above, and the
stated figure counts each half at 4 mW, as the derivative's limits do.

Low-power derivative
--------------------

``tambour_pmd_lp`` is the layout handed off. It has 1.5's function, with
the input stage and demapper of release 1.10, 1.1's outline, pins, port
budgets and grid, ten ``fakeram_256x128`` in the same places, and 46 spare
islands placed with the design, ten of them in the channels. Each SRAM has
a clock gate of its own, an ICGx8DC beside its clock pin, so that the SRAM
sees a clock edge only when it is enabled. Its GDS merges like 1.6's, and
its views come from ``make views``.

Release 1.10 laid the block out again from its RTL, so every cell and wire
is new while the pins, outline and grid are those of 1.8. Two things change
at the ports. ``INDEX_RANGE`` is no longer raised by an out-of-range first
beat that the block discards after a reset or a rise of enable. The LLRs
are max-log throughout, so a decoder sees larger magnitudes on the outer
points of the constellation than 1.8 and 1.9 gave (the point I = +7 at an
SINR of 6 gives b0 = +7 against +4 before), and never a smaller one.

.. list-table:: Power at TT (mW; SRAM figures and totals are estimates; runs R43 and, for 1.6, release run R42)
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAMs, Liberty
     - Total, Liberty
     - 1.6, standard cells
     - 1.6, SRAMs, Liberty
   * - Full load
     - 12.15
     - 2.22
     - 14.37
     - 11.97
     - 3.85
   * - Partial load
     - 4.40
     - 2.16
     - 6.56
     - 4.37
     - 7.26
   * - Idle
     - 0.52
     - 1.29
     - 1.81
     - 0.52
     - 1.29

With the SRAMs at the stated 4 mW each, add 40 mW to each total as for
1.6. Sign-off's figure on its own workload is 53.77 mW against 55.27 mW for
1.6. The standard cells take 36.3% and 4.3% of full load at partial load
and idle, and with random data between transfers 12.15, 4.63 and 0.79 mW,
38.1% and 6.5%.

The clock arrives later at the registers than in 1.6, because the ten SRAM
gates load the pairs' unit gates. The ports' budgets count from the mean
register arrival, so a top that times the block with its models needs no
change, but a top balanced by hand for 1.1's arrival sees the registers
later:

.. list-table:: ``core_clk`` at the registers, sign-off's parasitics (``make clock-report``, runs R43 and R42)
   :header-rows: 1

   * - Figure
     - ``tambour_pmd_lp``
     - 1.6
   * - Mean arrival, SS / FF
     - 199.9 / 118.8 ps
     - 195.2 / 115.6 ps
   * - Latest arrival, SS / FF
     - 218.0 / 130.9 ps
     - 205.6 / 123.5 ps
   * - Register skew, SS / FF
     - 27.3 / 23.9 ps
     - 18.5 / 15.7 ps
   * - SRAM lead over the registers' mean, SS
     - 2.8 to 23.4 ps
     - -1.1 to +17.0 ps

.. list-table:: Worst port margins of the models against the budgets, ps (``make views``, runs R43 and R42)
   :header-rows: 1

   * - Class and check
     - ``tambour_pmd_lp``, SS / FF
     - 1.6, SS / FF
   * - ``rx_`` input setup
     - 137.3 / 293.7
     - 173.5 / 326.0
   * - ``rx_`` input hold
     - 40.6 / 18.6
     - 30.3 / 11.1
   * - ``dec_`` input setup
     - 281.5 / 347.3
     - 287.6 / 348.2
   * - ``dec_`` input hold
     - 44.4 / 21.0
     - 48.0 / 22.4
   * - ``dec_`` output setup
     - 137.1 / 268.8
     - 161.0 / 286.7
   * - ``dec_`` output hold
     - 113.2 / 60.4
     - 100.1 / 50.1
   * - ``ring_in_`` input hold
     - 39.3 / 18.6
     - 44.9 / 20.3
   * - ``ring_out_`` output hold
     - 76.0 / 34.3
     - 79.7 / 38.2

Every margin stays positive. The ``rx_`` inputs lose 36 ps of setup margin
at SS and the ``dec_`` outputs 24 ps, since the registers are clocked
later, and the ``rx_`` inputs gain hold margin for the same reason. The 1.6
figures are those of the release run R42 on 1.6's layout. The static drop
is 0.37% on VDD and 0.31% on VSS against 0.34% and 0.33% for 1.6
(sign-off, runs R43 and R25), and the spare list has the columns of 1.6's
with the island's place last.

