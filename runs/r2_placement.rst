R2: first placement of the full design
======================================

``make place`` on commit 6d065e9 (RTL of c6a1a0f), 8 threads, took about 25 s from the
netlist. The outline came from R1's area at 53% utilization and 1.6:1. The
ten SRAMs stand in five facing pairs on the south edge with channels of
14.2 um, pins are on their edges, and the twelve chains are stitched by
location (chains 0 to 10 of 487 to 488 flops, chain 11 of 145).

Timing at SS in functional mode, with scan flops, clock gates, 5% derates,
27 ps uncertainty and ideal clocks, before and after the placer's repair:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS ps
     - TNS ps
     - Worst path
   * - global placement
     - +22.3
     - 0
     - ``u_input.out_y_re[22]`` to ``u_combiner.imag_partial_1[13]``, 14 stages
   * - detailed placement
     - +40.8
     - 0
     - combiner partial products to ``z_im_2``, about 20 stages

The worst paths are the combiner's first two stages (Booth partial products,
then the carry-propagate sum of ``z``) and the demapper's threshold and
magnitude stages, all within about 30 ps of each other, as the stage budget
intended. No RTL change was needed: the placed design is inside the 5%
bound (WNS of -45 ps) with margin. Global routing estimated 8 gcell edges
over capacity, each with free tracks. Utilization was 53.5% for cells and
SRAMs, 53.8% with taps.
