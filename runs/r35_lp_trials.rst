R35: layout trials of the low-power derivative
=============================================

This run builds ``tambour_pmd_lp`` with ``make VARIANT=lp`` in a trial
folder for each setting, from the plan of the specification (Low-power
derivative). Each trial was routed, since the whole layout takes under two
minutes, and judged by ``make power`` on its routed netlist with our own
extraction, against 11.948 mW of standard cells and 3.847 mW of SRAM
Liberty power for 1.6 at full load (run R33). T1 ran at 8 threads in
``build/lp``, the others at 4 in folders of their own. T9 and T12 came out
the same cell for cell at 8 threads in ``build/lp``. The last trial, T12,
is the layout that run R36 signs off.

.. list-table:: Trials, full load (mW), routed
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - Setup / hold FF, ps
     - Standard cells
     - SRAMs
   * - T0
     - pins copied from 1.1 and spare islands placed with the design, no
       other change (judged at global route)
     - 33,672
     - +35.3 / +3.2
     - n/a
     - n/a
   * - T1
     - every flop at SDFHx1, delay cells free, tree without BUFx10 to x16f,
       slack given back, placement priced by the layout tool's power of
       random inputs
     - 33,368
     - +21.0 / +5.1
     - 11.919
     - 3.847
   * - T2
     - SRAM gates in the RTL, left to the tree; SDFHx1 flops, delay cells,
       slack given back
     - 34,776
     - +24.1 / +5.1
     - 11.782
     - 2.223
   * - T3
     - T2 with the released scan twins
     - 34,453
     - +29.9 / +5.1
     - 11.693
     - 2.223
   * - T4
     - T2 with placement priced by power
     - 34,363
     - +4.2 / +5.1
     - 11.884
     - 2.223
   * - T5
     - T3 with the SRAM gates put back on the unit gate's output (ICGx2)
     - 33,593
     - +33.2 / +5.1
     - 11.809
     - 2.223
   * - T6
     - T5 without slack given back
     - 33,589
     - +32.8 / +5.1
     - 11.810
     - 2.223
   * - T7
     - SRAM gates clocked ahead of the unit gate, on its clock net, as
       ICGx8DC
     - 33,063
     - +24.2 / +5.1
     - 11.847
     - 2.223
   * - T8
     - T9 with the tree without BUFx10 to x16f
     - 32,869
     - +41.8 / +5.4
     - 11.879
     - 2.223
   * - T9
     - T7 without slack given back: the same layout as T7
     - 33,063
     - +24.2 / +5.1
     - 11.847
     - 2.223
   * - T10
     - T9 at a placement density of 0.68
     - 32,569
     - +40.3 / +5.1
     - 11.910
     - 2.223
   * - T11
     - T9 with the delay cells freed for hold repair alone
     - 32,239
     - +33.0 / +5.0
     - 11.880
     - 2.223
   * - T12
     - T11 with the SRAM gates on the unit clock in the RTL, put back on
       the unit gate's output as ICGx8DC
     - 32,404
     - +33.2 / +5.0
     - 11.771
     - 2.223

Setup and hold are the flow's own figures after detailed routing.

What each trial decided
-----------------------

T1 put every idea of the plan's list into one run and saved only 29 uW.
The tree without its largest buffers had 147 more cells behind the gates
and no less power, the SDFHx1 start ended with 139 SDFHx4 flops against 57,
and the delay cells cut the hold cells' power from 300 to about 135 uW.
Pairs of trials then took one change each: the SDFHx1 start cost 89 uW (T2
against T3), the power-priced placement 102 uW (T4 against T2), the tree
without large buffers 32 uW (T8 against T9) and the denser placement 63 uW
and 7 ps of hold slack at SS (T10 against T9). Giving slack back as smaller
cells changed nothing (T5 against T6, and T7 against T9 cell for cell).

The SRAM gate cut the SRAMs' Liberty power from 3.847 to 2.223 mW at full
load and from 7.261 to 2.161 mW at partial load in every trial that had it.
Left to the tree builder (T2 to T4), the gates stood at the leaves of the
unit clock's tree, and the SRAMs came 61 to 70 ps after their bank
registers at SS:

.. code-block:: text

   Startpoint: u_softbuf.g_pair[2].u_pair.row_even[0]   (T5, SS, tree stage)
     u_pair.u_unit_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)    171.7
     u_pair.u_sram_even_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)  265.1   slew 158.2, 25.3 fF
     u_pair.u_sram_even.u_mem/clk                             268.5

Put back on the unit gate's output, an ICGx2 still gave a 158 ps edge and
left the SRAMs 24 to 32 ps late (T5). An ICGx8DC clocked ahead of the unit
gate gave a lead of 36 to 65 ps (T7), but its clock pin sees every edge of
the free-running clock. On the unit gate's output it gives 14 to 51 ps at
SS and 9 to 26 ps at FF, and 109 uW less than T11.

T9 was signed off once: ``SIGNOFF PASS`` at 53.504 mW, setup +28.1 ps and
hold +4.4 ps. Its floorplan check then failed 14 items, because setup and
design repair had taken 667 delay cells as buffers before the tree, on the
scan paths and the scan_en tree among others. The delay cells are freed
for hold repair alone since T11, and the check passes (101 checks).

What was not run
----------------

The trials were not signed off, except T9 as said. The stage estimate of
``make power-stage`` came after the trials, so they were judged on routed
power. On T12 it gives 12.062 mW after the tree and 9.933 mW after detailed
placement (no tree yet), against 11.771 mW routed.
