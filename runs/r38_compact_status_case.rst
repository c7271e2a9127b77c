R38: the status handshake on the compact derivative
===================================================

The compact derivative of 1.2 was built from 1.1's RTL, so it keeps the
64-cycle settling wait that run R22 found too short for slow ring clocks.
We ran the status bench of R22 on its final netlist (the routed netlist of
1.2, DEF ``3641519b``) at every ring period from 10 to 100 ns, with the
compact's 904.2 ps core clock and with the 2 ns core clock, where the
64-cycle count rather than the ring edges ends the wait. ``make
VARIANT=compact status-case-released`` runs the same and passes only when
the bench fails with a verdict of its own.

.. list-table:: Status bench on the compact's final netlist of 1.2
   :header-rows: 1

   * - ``core_clk``
     - 10 to 30 ns
     - 40 to 70 ns
     - 80 to 100 ns
   * - 904.2 ps
     - pass
     - fail
     - fail
   * - 2 ns
     - pass
     - pass
     - fail

At 904.2 ps the slowest passing ring period is 30 ns and the first failing
one 40 ns, the same verdicts that R22 gave on 1.1's RTL. The first failing
case is the same too:

.. code-block:: text

   ring 40 ns: FAIL BENCH FAIL ring 40.000 ns, core 0.9042 ns, reset 12 (core_rst_n low
   16 edges, fell 6.009 ns after a ring_clk edge): lost: CORE_RESET not in ERRORS by
   21281.303 ns, R + 1575.459 ns, bound R + 360.005 ns; a word from before the reset
   landed at 19761.303 ns, R + 55.459 ns
   core 2.0 ns: slowest passing ring period 70 ns, first failing 80 ns

From 70 ns on, the 904.2 ps runs also copy two words less than four ring
cycles apart. The fix is that of release 1.5 (Status ECO in the
specification), and its ECO on the compact's layout must turn these twelve
failing runs into passes and keep the eight that pass.
