R33: where the power of 1.6 goes
================================

This run splits the standard-cell power of the layout handed off in 1.6
(``tambour_pmd_spare``) by group, as the plan of the low-power derivative
needs. It reads the three loads of ``make power`` on that layout,
sign-off's list of instances for it (55.270 mW, as in runs R25, R28 and
R32) and the layout itself, with ``make power-split CHECK_OUT=build/spare``
at commit a152698, in a build whose 1.6 layout is byte for byte R28's.
Nothing was laid out.

Groups
------

The four sources name the same 32,750 instances, and the groups add up
exactly to each source's total. Sign-off's 55.270 mW is 11.404 mW of
standard cells, 3.866 mW of the SRAMs' own Liberty power and ten SRAMs at
the stated 4 mW.

.. code-block:: text

   group, uW                            cells  workload      %  partial      %    idle      %  sign-off      %
   clock tree core_clk above the gates     51     316.2    2.6    316.2    7.3   316.2   60.5     317.2    2.8
   clock tree ring_clk above the gates     13       6.5    0.1      6.5    0.1     6.5    1.2       6.5    0.1
   SRAM clock buffers                      10      14.7    0.1     34.3    0.8     0.0    0.0      14.8    0.1
   clock gates                            108     259.9    2.2    155.5    3.6    24.2    4.6     251.5    2.2
   clock tree behind the gates            202    1310.0   11.0    454.3   10.4     0.9    0.2    1245.7   10.9
   registers SDFHx1_ASAP7_75t_L          4953    3564.9   29.8   1203.9   27.6   107.7   20.6    3407.1   29.9
   registers SDFHx2_ASAP7_75t_L           263     333.0    2.8    106.2    2.4     2.4    0.5     317.1    2.8
   registers SDFHx2_ASAP7_75t_SL           78     199.5    1.7     56.8    1.3     2.7    0.5     190.4    1.7
   registers SDFHx1_ASAP7_75t_SL          107     198.6    1.7     58.2    1.3     4.9    0.9     189.9    1.7
   registers SDFHx4_ASAP7_75t_SL           22      82.4    0.7     24.1    0.6     1.6    0.3      78.6    0.7
   registers SDFHx4_ASAP7_75t_L            35      72.5    0.6     18.7    0.4     0.2    0.0      69.1    0.6
   registers SDFHx3_ASAP7_75t_L            24      27.9    0.2     11.2    0.3     0.1    0.0      26.6    0.2
   registers SDFHx3_ASAP7_75t_SL            1       3.8    0.0      1.1    0.0     0.0    0.0       3.6    0.0
   registers DFFASRHQNx1_ASAP7_75t_L        4       3.1    0.0      3.1    0.1     3.1    0.6       3.1    0.0
   registers DFFHQNx1_ASAP7_75t_L           4       2.9    0.0      2.9    0.1     2.9    0.6       2.9    0.0
   hold buffers                          2287     300.0    2.5     89.7    2.1     9.7    1.9     285.1    2.5
   setup-repair buffers (rebuffer*)      1329     795.5    6.7    296.9    6.8     3.4    0.6     756.8    6.6
   design-repair buffers (load_slew*)      48      12.1    0.1     15.6    0.4     0.1    0.0      11.7    0.1
   scan_en delay of the 1.1 ECO             5       0.0    0.0      0.0    0.0     0.0    0.0       0.0    0.0
   logic u_combiner                      9900    2571.3   21.5    690.1   15.8    15.4    2.9    2439.9   21.4
   logic u_demapper                      8444    1454.9   12.2    401.3    9.2    14.8    2.8    1381.9   12.1
   logic u_softbuf                       3105     253.0    2.1    338.1    7.8     3.0    0.6     247.0    2.2
   logic u_input                          379     110.8    0.9     56.6    1.3     0.6    0.1     105.7    0.9
   logic u_descrambler                    226      50.6    0.4     14.3    0.3     0.3    0.1      48.0    0.4
   logic u_regring                        307       1.3    0.0      1.3    0.0     1.3    0.2       1.3    0.0
   logic u_core_reset                       8       0.0    0.0      0.0    0.0     0.0    0.0       0.0    0.0
   logic u_ring_reset                       6       0.0    0.0      0.0    0.0     0.0    0.0       0.0    0.0
   input port buffers                      17       0.0    0.0      1.7    0.0     0.0    0.0       0.0    0.0
   output port buffers                     12       2.0    0.0      0.6    0.0     0.0    0.0       1.9    0.0
   spare cells                            792       0.7    0.0      0.7    0.0     0.7    0.1       0.7    0.0
   standard cells                       32740   11948.0  100.0   4359.8  100.0   522.8  100.0   11404.3  100.0
   SRAMs by Liberty (left out)             10    3846.7          7261.2         1289.0           3866.1

Hold buffers
------------

The 2,287 hold buffers (1,464 BUFx2, 823 BUFx4) cost 285 uW at sign-off.
Their chains, by source and endpoint, the largest classes:

.. code-block:: text

   source              endpoint           buffers  sign-off uW  where
   register u_softbuf  SRAM wd_in             544          6.0  channels, y 45 to 77 um
   register u_softbuf  register SI            252          2.8  strip above the SRAMs
   register u_input    register SI            243         29.9  west end, x 4 to 41 um
   port rx_y_im        register D             172         88.0  west edge, x 4 to 10 um
   port rx_h_im        register D             164          0.2  west edge
   port rx_y_re        register D             161         92.2  west edge
   port rx_h_re        register D             158          0.2  west edge
   register u_softbuf  SRAM addr_in           144          1.5  SRAM tops
   register u_combiner register SI             75         10.3  strip

Most of the hold power is on the two sample buses, which the workload
drives every cycle. The channel estimates, which it holds, and the SRAM
inputs toggle little.

SRAM clock edges
----------------

.. code-block:: text

   SRAM clock edges in the workload window, and those with the SRAM enabled
   all SRAMs                 24672     8961     36.3 %

Each pair's unit gate clocks both of its SRAMs from the cycle in which an
access is decided until the read data reaches the pair register, about
2.8 edges for each access. The SRAM's Liberty charges 1.345 pJ on every
edge, so 63.7% of the SRAMs' 2.56 mW of dynamic power buys nothing. That is
the one cause in the table that the layout can't reach.

What was not run
----------------

The split covers the bench's workload, partial and idle runs and
sign-off's workload. Glitch power is left out everywhere, since the
activity comes from runs without cell delays.
