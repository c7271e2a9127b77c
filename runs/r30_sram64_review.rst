R30: review of the plan for the derivative with 256x64 SRAMs
============================================================

The plan (specification, Derivative with 256x64 SRAMs, as first written)
was reviewed by working cases through it with the requirements, the layout
scripts it names, the kit's views of both SRAMs, and the second layout of
run R29 (pins placed by the flow, BUFx6f on the SRAM clocks), read with
sign-off's parasitics of that layout and with timing and geometry scripts
of the review's own, which are not part of the project. Its rows are 55 to
64 of the design review.

What the cases gave
-------------------

.. code-block:: text

   case                               figure on R29's second layout        row
   pins against 1.1                   501 of 517 moved, 177 on another     55
                                      layer, up to 26.1 um
   read path at SS, worst stage       5:1 select +121.1 ps (1.6 +149.1)    56
   pair registers from their pins     446 of 640 over 20 um, up to 122 um  56
   channel 2 rows filled              59% (1.1 23%), 757 FIFO flops        57
   core_clk mean arrival SS / FF      223.6 / 132.6 ps (1.6 195.3 / 115.6) 58
   SRAM inputs behind hold buffers    100 buffers (1.1 17)                 59
   worst hold at an SRAM input, FF    +8.2 ps                              59
   channel registers from an island   26.9 um at most                      60
   power at TT, drop VDD / VSS        99.3 mW, 0.57% / 0.67%               61
   M4 tracks for SRAM pins            278 of 1,753 a stack                 held
   tie nets                           138, fanout 13 to 16, 3.5 um at most held

What changed
------------

The pins are now copied from 1.1's layout and frozen in sign-off (row 55),
the SRAM clock buffer is a BUFx12f (row 59), the seam setting is the
0.168 um of the layout (row 63) and the spare list has 1.6's columns
(row 64), all in trials 3 and 4 of run R29. The specification was
rewritten for rows 56 to 63, and the integration notes gained a section on
the derivative (row 61). Row 57 leaves the placement to the placer, and
row 60 stays a limit.

The review's timing and geometry scripts ran outside the project, so
those figures are not rebuilt by make. The figures that the documents now
give for the final layout come from ``make read-path``, ``make
clock-report``, ``make spare-distance`` and sign-off in runs R29 and R31.
