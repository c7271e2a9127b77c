R22: the status handshake after a core reset at slow ring clocks
==================================================================

The core link waits 64 ``core_clk`` cycles after a core reset before it
latches its first status word, and the specification gave that wait as
enough while it outlasts three ring cycles. A register ring is often
clocked below its nominal 100 MHz, so we wrote a bench that runs short core
resets over every phase of the handshake at ring periods from 10 to 100 ns
(``tests/tambour_pmd_status_tb.sv``, ``scripts/status_bench.sh``) and ran it
on the RTL of release 1.1 (``rtl/``), at both core clocks.

The bench
---------

It drives the block at its ports only, like the bench in ``tb/``, with the
ring period as a plusarg (``+ring_period_ns``). It configures and enables
the block, streams beats so that each status word carries a new write
pointer, and releases every word at once. After the power-on reset it
applies 20 core resets, fifteen of the minimum 16 ``core_clk`` edges and
five longer (17 to 600 edges). The odd ones are spread over the phases of
one handshake, and the even ones are aimed so that a transfer from before
the reset lands close to the end of the 64-cycle wait. It polls ``STATUS``
and ``ERRORS`` with ring reads and checks:

- the first copy of a word latched after the reset, with ``CORE_RESET``,
  no earlier than 64 ``core_clk`` cycles after the reset ends and no later
  than ``4 Tr`` after the later of those 64 cycles and ``5 Tr``;
- that a word from before the reset lands no later than three ring cycles
  after the reset takes effect;
- that ``CORE_RESET``, once cleared, stays clear until the next reset;
- write-pointer changes in ``STATUS`` within ``9 Tr + 6 Tc`` and
  ``READ_RANGE`` in ``ERRORS`` within ``9 Tr + 8 Tc``;
- that two copies are at least four ring cycles apart, since between them
  the ring side must see the request fall and rise again through its
  two-flop synchronizer.

Each check was seen to fail on a tightened copy of the bench at 10 ns, where
the bench passes. One run takes under a second in the simulator.

Result on the RTL of 1.1
------------------------

``scripts/status_bench.sh rtl`` with the bench of this record's commit, at
each ring period (``make status-bench`` runs the same beside the patched
RTL from run R23 on):

.. list-table::
   :header-rows: 1

   * - ``core_clk``
     - 10 ns
     - 20 ns
     - 30 ns
     - 40 ns
     - 50 to 100 ns
   * - 904.2 ps
     - pass
     - pass
     - pass
     - fail
     - fail
   * - 813.8 ps
     - pass
     - pass
     - pass
     - fail
     - fail

The slowest passing ring period is 30 ns and the first failing one 40 ns at
both core clocks. Seeds 1 to 6 give the same verdicts. A finer sweep in
Verilator, outside this table, failed already at 33.3 ns with the 813.8 ps
core clock. The first failing case at 904.2 ps:

.. code-block:: text

   BENCH FAIL ring 40.000 ns, core 0.9042 ns, reset 12 (core_rst_n low 16 edges,
   fell 6.009 ns after a ring_clk edge): lost: CORE_RESET not in ERRORS by
   21281.303 ns, R + 1575.459 ns, bound R + 360.005 ns; a word from before the
   reset landed at 19761.303 ns, R + 55.459 ns

A transfer from before the reset was copied 55.5 ns after the reset ended,
2.4 ns before the 64 cycles ran out, and ``CORE_RESET`` never reached
``ERRORS``. We traced no waveform. By the RTL, the core latched the first
new word while the acknowledge of that stale copy was on its way, took the
acknowledge as its own and dropped the request before the ring side had
seen it, and then latched the next word over the one that carried
``CORE_RESET``.

At 813.8 ps the first failure is reset 9 at 40 ns, two copies at most
120 ns apart. From 60 ns on, the first reset already breaks the handshake:

.. code-block:: text

   BENCH FAIL ring 100.000 ns, core 0.9042 ns, reset 1 (core_rst_n low 16 edges,
   fell 82.601 ns after a ring_clk edge): copied too soon: STATUS changed to
   00070004 by 12101.303 ns and to 00070029 by 12201.303 ns, R + 1898.867 ns,
   at most 300.000 ns apart, less than the 4 ring cycles of a four-phase
   handshake through two-flop synchronizers

The request was low for 18 + 64 core cycles, 74 ns, shorter than a ring
period. By the RTL (no waveform was traced), the ring side sampled it low
once in the middle of a high, the request and acknowledge loop then carried
three edges instead of one, and copies came one to two ring cycles apart
long after the reset. On 1.1's final netlist (``build/eco/flow/final.v``)
the bench fails at 40 and 100 ns with the same first lines as on the RTL,
at 904.2 ps; the other periods were not run on that netlist.

Why
---

From the edge at which the shortest core reset takes effect to the edge
that latches the first new word there are 81 core cycles. A transfer that
the ring side was synchronizing is copied up to two ring periods after the
request fell, and the core needs up to three more cycles to see its
acknowledge. The 64-cycle wait holds only while two ring periods and three
core cycles fit into the 81: up to about 35 ns at 904.2 ps and 31 ns at
813.8 ps, between the passing 30 ns and the failing 40 ns of the sweep. The
specification's "more than three ring cycles" gave 19.3 ns and was safe
but did not state the limit; the README listed the wait as a weakness at
100 MHz only.

What follows
------------

The wait must end on evidence from the ring side. Release 1.5 adds it as
an ECO on the routed layout of 1.1 (run R23). The compact derivative and the
speed grade keep the RTL of 1.1, so their ``ring_clk`` stays bounded below
(a period of 30 ns at most), which the integration notes and the README
list.

Not checked here: ring resets during the sweep, enable changes, beats during
a reset window, and events other than ``READ_RANGE`` and ``CORE_RESET``.
A second ``CORE_RESET`` copy inside one window, before the bench clears the
bit, cannot be told from the first, because the bit is sticky.
