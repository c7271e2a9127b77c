R7: power breakdown and the fixes it justified
==============================================

R6 met sign-off but missed both power ratios (idle 16.9%, partial 42.1% of
full load). ``make power`` now splits standard-cell power by group, kind and
unit and lists the costliest cells. On the R6 layout, with the bench's
random data between transfers and its fixed windows of then, it gave for
idle:

.. code-block:: text

   idle, uW                  cells  internal  switching  leakage    total  share %
   clock tree core_clk         103     393.2      683.0      0.2   1076.4     51.1
   clock gates                  99      84.1        0.2      4.2     88.5      4.2
   gated registers core_clk   5164     131.0        0.0     22.2    153.2      7.3
   free registers core_clk     171     246.3        4.7      0.5    251.5     12.0
   combinational             25165     243.1      109.9     40.8    393.9     18.7
   input buffers               310     110.0       19.7      0.3    130.1      6.2
   standard cells            31355    1215.0      819.8     69.8   2104.6    100.0

The same split for the two other loads, and the costliest cells at idle:

.. code-block:: text

   workload, uW              cells  internal  switching  leakage    total  share %
   clock tree core_clk         103     393.2      683.0      0.2   1076.4      8.7
   clock tree ring_clk           8       3.0        2.2      0.0      5.3      0.0
   clock gates                  99     140.2       91.2      4.0    235.5      1.9
   clock tree behind gates     146     340.0      703.7      0.6   1044.3      8.4
   gated registers core_clk   5164    3720.1      536.8     21.3   4278.3     34.4
   free registers core_clk     171     259.3       13.4      0.5    273.3      2.2
   combinational             25165    2102.5     3305.0     24.6   5432.0     43.7
   input buffers               310      65.6       11.4      0.3     77.4      0.6
   output buffers               40       1.7       10.1      0.0     11.8      0.1
   standard cells            31355    7029.9     5357.0     52.3  12439.2    100.0

   partial, uW               cells  internal  switching  leakage   total  share %
   clock tree core_clk         103     393.2      683.0      0.2  1076.4     20.6
   clock gates                  99     104.4       21.6      4.1   130.2      2.5
   clock tree behind gates     146      79.4      164.3      0.8   244.5      4.7
   gated registers core_clk   5164    1052.9      156.7     22.3  1231.9     23.5
   free registers core_clk     171     253.7        9.2      0.5   263.4      5.0
   combinational             25165     887.9     1234.3     24.3  2146.5     41.0
   input buffers               310     110.2       19.9      0.3   130.5      2.5
   standard cells            31355    2889.5     2293.3     53.3  5236.0    100.0

   The 20 standard cells of highest power at idle (uW)
    1-14  clkbuf_leaf_{2,1,0,27,22,26,25}, clkbuf_0, clkbuf_leaf_{21,28,20,16,32,29}
          BUFx16f and BUFx12f of the free core_clk tree, 21.2 to 36.9 each
   15-20  sram_clock_buffer (6 of the 10), BUFx12f on the free tree, 20.5 to 20.7 each
          the 20 together                                                     516.9

Half of idle was the free-running ``core_clk`` tree that reaches 95 clock
gates, and the twenty costliest cells were all buffers of that tree, six of
them the buffers of the SRAM clocks. Another eighth was the 171 registers on
the free clock. The input buffers, the combinational logic and the gated
registers' internal power followed the random data on the ports between
transfers, and leakage was 3% of idle. Each fix below comes from one of
these lines.

Fixes, in the order they landed
-------------------------------

1. The between-transfer condition of the interface: the neighbours hold the
   data inputs while their valid is 0, the power runs follow it and mark
   their own windows, and ``make power-worst`` keeps the random case.
2. Unit gates for the combiner, the demapper, the soft buffer's write side
   and each bank pair, with their valid, mark and hit registers behind them,
   and a gate on the read address register (commit 050e7b3).
3. The SRAMs on their pair's gated clock (commit 4c93c79), hung on the gate's
   output after tree building (commit 0e37df9), since left on the gated net
   the tree builder balanced them with the bank registers and their inputs
   lost all clock lead (132 SRAM input nets with hold buffers, against 13
   with the SRAMs hung after the tree).

Leakage was dropped as a target: 70 uW at idle on R6 and 69 uW of 510 uW on
the last trial, 0.6% of full load, so no threshold swap stage was written.
The write FIFO's unused path went with the RTL change, after the packer's
assertion had passed on all twelve bench runs (commits dbae719, b9ed2d8).

Trial layouts
-------------

Each trial is ``make layout`` of the working tree with sign-off run as
``--only slack,clocks,electrical`` and ``make power`` with our own
extraction. The bench between the trials changed too (held inputs, windows
from the bench, reads at partial load one cycle in four, where the R6 bench
read about one cycle in 26), so the rows name the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - unit gates (050e7b3)
     - SRAMs on pair gates (0e37df9)
   * - setup slack, sign-off
     - +41.3 ps
     - +47.3 ps
     - +40.1 ps
   * - hold slack, sign-off
     - +4.6 ps
     - +2.1 ps
     - +4.5 ps
   * - ``core_clk`` register skew SS / FF, sign-off's parasitics
     - 30.8 / 18.7 ps
     - 39.9 / 27.1 ps
     - 17.9 / 15.7 ps
   * - hold buffers
     - 1,805
     - 2,725
     - 2,287
   * - placed cells
     - 31,355
     - 33,803
     - 31,917
   * - full load, TT
     - 12.44 mW
     - 12.46 mW
     - 11.93 mW
   * - idle / full, inputs held
     - (16.9%, random)
     - 5.8%
     - 4.3%
   * - partial / full, inputs held, reads one in four
     - (42.1%, random, reads one in 26)
     - 41.0%
     - 40.2%

The partial run of that bench differed from the workload in more than its
rate: 12 RB with two non-MBSFN symbols, and a second subframe of samples
with every field random, which toggle far more logic per beat than the
workload's samples. A bench copy with the workload's kind of samples in that
subframe gave 36.4% on the last trial layout. The partial run now carries
the workload's traffic at one in four (see the closure run).

The unit gates' enables have room: with sign-off's parasitics the worst
setup slack at a unit gate's enable at SS was +99.7 ps (pair 4) and the
read address gate's +245 ps, with hold at FF at least +32 ps (the clock
report of the unit-gate trial).
