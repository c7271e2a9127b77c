R29: first layouts of the derivative with 256x64 SRAMs
======================================================

This run builds ``tambour_pmd_sram64`` from a clean build folder with
``make VARIANT=sram64`` at 8 threads, in four trials that each changed one
thing, and judges each at placement, global route and detailed route. The
last trial is the layout that run R31 signs off.

Synthesis
---------

The first synthesis of the derivative's RTL (the released files, the status
patch and ``rtl/sram64/tambour_sram.sv``) with the block's settings, against
the block's own netlists synthesized again in the same build tree:

.. code-block:: text

                            derivative   1.1 RTL   1.5 patched RTL
   standard cells               28,021    28,020            27,933
   flops                         5,491     5,484             5,491
   clock gates                     108       108               108
   standard cell area um2       4128.0    4125.8            4122.0
   macros                           20        10                10

The cell count is within 0.3% of the block's, as expected for a change that
adds only macros.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - halves abutting (the placer set the high half 0.024 um above the low)
     - 26 router violations, all on M4 at y = 44.160 to 44.184 um along the
       seams: 18 metal spacing and 8 corner spacing between the halves'
       solid M4 obstructions, where wide M4 needs 72 nm
   * - 2
     - ``sram_seam`` 0.144 um (placed at 0.168 um); pins placed by the flow
       (commit d0c45c3)
     - 0 router violations; sign-off without ``--record`` passed every check
       but the record (setup +35.2 ps, hold +4.7 ps, 99.303 mW, drop 0.57%
       and 0.67%), but 501 of the 517 signal pins stood elsewhere than in 1.1
       (design review row 55)
   * - 3
     - pins copied from 1.1's layout, seam set to 0.168 um (commit 975e17e)
     - 517 of 517 pins equal to 1.1's; the SRAM clocks arrive 12.6 ps
       before to 0.8 ps after their bank registers at SS (1.1: 7.7 to
       20.6 ps ahead), and the tree's hold repair adds 3,027 buffers, 105 of
       them ahead of SRAM inputs
   * - 4
     - one BUFx12f a bank on the two clock pins, in place of the BUFx6f
       (commit 05dd147)
     - the SRAM clocks lead their bank registers by 7.8 to 21.2 ps at SS
       again; 2,646 hold buffers at the tree, 58 ahead of SRAM inputs

Trial 4 was first judged at the clock tree in a scratch build at 4 threads,
which gave the same SRAM leads, and then built at 8.

The layout of trial 4
---------------------

From the stage reports (our own extraction):

.. code-block:: text

                                       derivative    1.0 layout
   placement, ideal clocks
     setup worst slack ps                    45.5
     utilization, cells and SRAMs %          53.8
   global route
     overflow                                none          none
     gcell edges over adjusted capacity         0            16
     SS setup worst slack ps                 38.6          32.3
   detailed route
     router violations                          0             0
     SS setup worst slack ps                 41.7          29.5
     SS / FF hold worst slack ps       11.4 / 5.3    17.9 / 5.1
     standard cells                        33,229        31,917
     standard cell area um2                5090.1        4953.8

The 1.0 column is the released flow's own reports in the same build tree
(the layout that the ECO of 1.1 starts from).
The global route wrote no congestion report, and its log has no line on
edges over the adjusted capacity, where 1.0's names 16. The standard cells
include the 1,012 spares (111.3 um2), so without them the derivative has
32,217 cells and 4,978.8 um2.

Spare islands
-------------

``reports/spare_islands.txt``: 46 islands, 10 of them in the channels,
1,012 cells, 111.33 um2 and 138 tie nets, none driving more than 16 inputs.
``make VARIANT=sram64 spare-distance`` against the same report on 1.6's
spare layout:

.. code-block:: text

                                  derivative        1.6
   registers in the strip              3,530      4,264
     farthest from an island um         20.2       20.0
   registers beside the SRAMs          1,957      1,223
     more than 60 um away                  0        775
     farthest from an island um         26.8      105.6

More registers stand beside the SRAMs in the derivative, because the
address, enable and write registers follow their pins down to the seam and
the write-FIFO's registers follow the write data.

Checks that failed on purpose
-----------------------------

The floorplan check's seam items were run once with
``tests/cases/check_floorplan_sram64_seam.tcl``, settings with the halves
abutting, and refused all ten banks (``make check-floorplan-seam-case``,
"10", then the PASS line). ``scripts/spare_distance.py`` stops on a spare
list with no spares. ``make sram64-bank-fault`` fails the bank bench on
the planted swap of the halves (6,737 mismatches in 8,020 cycles).

Not done here: the sign-off of the final layout and the own scripts that
need sign-off's parasitics, which are run R31.
