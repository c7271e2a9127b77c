R3: clock trees, routing and stream-out
=======================================

``make layout`` on commit 6d065e9 (RTL of c6a1a0f), 8 threads, about 75 s from the netlist to
GDS. Figures after each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS ps
     - SS hold ps
     - FF hold ps
     - Cell area um2
     - Notes
   * - clock tree, repaired
     - +32.8
     - +10.4
     - +5.2
     - 4,925
     - about 2,400 hold buffers, mostly on input-port paths
   * - global route
     - +41.1
     - +9.4
     - +4.7
     - 4,925
     - no overflow, 0 antenna violations
   * - detailed route, extracted
     - +39.6
     - +10.3
     - +5.2
     - 4,925
     - 0 router violations

Most hold buffers sit on input-port paths: the minimum input delay of 0 ps
counts from the mean register arrival, and the early derate pulls the
capture clock later than the launch. Shift mode needed hold repair at the
chain heads as well (59 buffers), which the clock-tree stage now does.

The clock tree (extracted, from ``make clock-report``):

.. code-block:: text

   clock     corner pins        count    min ps   mean ps    max ps   skew ps
   core_clk  SS     registers    5367     108.7     127.1     141.0      32.3
   core_clk  FF     registers    5367      63.5      74.9      82.8      19.3
   core_clk  SS     SRAM lead              17.7                72.1
   ring_clk  SS     registers     149      71.5      72.4      72.7       1.2

Each SRAM's clock pin hangs on its own buffer from the register tree, at the
tap that arrives closest to 50 ps before the mean register arrival. The lead
came out at 12 to 44 ps at FF, so pairs 3 and 4 fall short of the 50 ps that
the plan asked for. Hold into the SRAMs is met all the same, so this was not
pursued.
