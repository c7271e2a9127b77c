R36: sign-off of the low-power derivative
=========================================

Sign-off of ``tambour_pmd_lp`` with ``--record`` on the layout of trial T12
(run R35), built by ``make VARIANT=lp THREADS=8`` at commit 5a44c8a, and our
own scripts on it through ``scripts/signoff_all.sh``. A clean clone of
commit 5be86ee built the same layout (DEF ``d7438065``) and the nine
released layouts byte for byte as run R32 had them.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tambour_pmd_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   power_mw=53.432 setup_slack_ns=0.039997 hold_slack_ns=0.004387 synth_cells=28026
   cell_area_um2=4997.1 die_area_um2=36725 throughput_per_planned_rate=1
   ir: 0.38357 % on VDD, 0.34543 % on VSS (at most 2.5)

The power goal of at most 54.5 mW is met by 1.07 mW: 55.270 mW for 1.6
against 53.432 mW, of which 1.668 mW is the SRAMs' Liberty power and
0.171 mW the standard cells. ``frozen`` held the pins, their order and the
outline to 1.1's layout. The record check wrote the derivative's row of
``runs/signoff.csv``.

The first sign-off of the derivative, on trial T9, also passed (53.504 mW,
setup +28.1 ps, hold +4.4 ps). Its layout then failed the floorplan check,
so it was not kept (run R35).

Power against 1.6
-----------------

``make power-split`` of the derivative against 1.6, sign-off's workload:

.. code-block:: text

   sign-off, uW
   group                                cells ref  cells new  change   uW ref   uW new   change
   clock tree core_clk above the gates         51         48      -3    317.2    335.0    +17.9
   clock tree ring_clk above the gates         13         12      -1      6.5      6.3     -0.2
   SRAM clock buffers                          10          0     -10     14.8      0.0    -14.8
   clock gates                                108        118     +10    251.5    271.5    +20.0
   clock tree behind the gates                202        261     +59   1245.7   1298.2    +52.5
   registers SDFHx1_ASAP7_75t_L              4953       5025     +72   3407.1   3438.5    +31.5
   registers SDFHx2_ASAP7_75t_L               263        223     -40    317.1    325.0     +7.9
   registers SDFHx2_ASAP7_75t_SL               78         84      +6    190.4    197.8     +7.4
   registers SDFHx1_ASAP7_75t_SL              107         88     -19    189.9    152.3    -37.5
   registers SDFHx4_ASAP7_75t_SL               22         43     +21     78.6    129.1    +50.5
   registers SDFHx4_ASAP7_75t_L                35          7     -28     69.1      6.9    -62.3
   registers SDFHx3_ASAP7_75t_L                24         13     -11     26.6      3.6    -23.0
   registers SDFHx3_ASAP7_75t_SL                1          0      -1      3.6      0.0     -3.6
   registers DFFASRHQNx1_ASAP7_75t_L            4          4      +0      3.1      3.1     +0.0
   registers DFFHQNx1_ASAP7_75t_L               4          4      +0      2.9      2.9     +0.0
   hold buffers                              2287       1658    -629    285.1     94.8   -190.2
   setup-repair buffers (rebuffer*)          1329       1356     +27    756.8    671.6    -85.2
   design-repair buffers (load_slew*)          48         46      -2     11.7     13.8     +2.1
   scan_en delay of the 1.1 ECO                 5          0      -5      0.0      0.0     +0.0
   logic u_combiner                          9900       9953     +53   2439.9   2490.5    +50.6
   logic u_demapper                          8444       8431     -13   1381.9   1399.4    +17.5
   logic u_softbuf                           3105       3073     -32    247.0    224.7    -22.3
   logic u_input                              379        374      -5    105.7    117.3    +11.6
   logic u_descrambler                        226        221      -5     48.0     47.5     -0.5
   logic u_regring                            307        307      +0      1.3      1.2     -0.1
   logic u_core_reset                           8          8      +0      0.0      0.0     +0.0
   logic u_ring_reset                           6          6      +0      0.0      0.0     +0.0
   input port buffers                          17         17      +0      0.0      0.0     +0.0
   output port buffers                         12         12      +0      1.9      1.5     -0.4
   spare cells                                792       1012    +220      0.7      0.9     +0.2
   standard cells                           32740      32404    -336  11404.3  11233.8   -170.5
   SRAMs by Liberty (left out)                 10         10      +0   3866.1   2197.9  -1668.2
   

The bench's three loads, standard cells and SRAMs by Liberty (uW):

.. code-block:: text

   load        standard cells 1.6 / lp / change     SRAMs 1.6 / lp / change
   full        11,948.0 / 11,785.3 /  -162.7       3,846.7 / 2,223.5 / -1,623.3
   partial      4,359.8 /  4,315.5 /   -44.3       7,261.2 / 2,160.9 / -5,100.3
   idle           522.8 /    535.7 /   +12.8       1,289.0 / 1,289.0 /      0.0

   SRAM clock edges in the workload window: 1.6 24,672 with 8,961 enabled (36.3%),
   lp 8,962 with 8,961 enabled (100.0%)

The hold cells (-190 uW at sign-off) and the setup-repair buffers (-85 uW)
give back most of the standard cells' share. The ten SRAM gates (+20 uW
in the gates' group), the heavier unit gate nets (+53 uW behind the gates,
+18 uW above them) and the combiner's logic (+51 uW, from its own
synthesis and repair, since the combiner's RTL is unchanged) take part of
it again. Idle rises
13 uW, by the gates on the free-running tree above the unit gates.

Our own scripts
---------------

.. code-block:: text

   spare-power-split         PASS      6 s  3 passed, 0 failed
   lp-power-sources          PASS      1 s  signoff/power_sources.toml matches build/lp/flow/final.def
   lp-rtl-compare            PASS     14 s  rtl compare: PASS, 12 of 12 runs equal at all 10 output ports
   lp-rtl-compare-fault      PASS     14 s  lp-rtl-compare-fault: PASS, the compare caught the planted fault
   lp-equivalence            PASS      8 s  eqcheck: the detail_route netlist equals the RTL
   lp-bench-netlist          PASS      8 s  lp-bench-netlist: PASS
   lp-power                  PASS     76 s  11 passed, 0 failed
   lp-power-worst            PASS     79 s  9 passed, 0 failed
   lp-power-split            FAIL      6 s  0 passed, 1 failed
   lp-power-split-case       PASS     10 s  4 passed, 0 failed
   lp-check-floorplan        PASS      4 s  check_floorplan: 101 checks, 0 failed
   lp-clock-report           PASS      3 s  8 passed, 0 failed
   lp-read-path              PASS      2 s           89.5   slack (MET)
   lp-gating-share           PASS      2 s  2 passed, 0 failed
   lp-slvt-share             PASS      3 s  2 passed, 0 failed
   lp-scan-shift             PASS      1 s  12 passed, 0 failed
   lp-scan-shift-cases       PASS      3 s  2 passed, 0 failed
   lp-reset-check            PASS      0 s  3 passed, 0 failed
   lp-spare-distance         PASS      1 s  beside the SRAMs        1222       305         0         0         0 
   lp-ir-map                 PASS     43 s  ir_drop_map: wrote build/reports/ir_map_tambour_pmd_lp.txt
   lp-views                  FAIL     13 s  cp: error copying 'build/lp/flow/final.gds' to 'build/lp/views/tambou
   lp-power-split            PASS     11 s  6 passed, 0 failed
   lp-views                  PASS     23 s  87 passed, 0 failed

``lp-power-split`` failed first, since the split refused the derivative's
spare list, which has the island's place as a last column, and passed once
the split took that column (commit d2d7626). ``lp-views`` stopped when the
machine's disk filled, and passed when run again. The other figures: gating
98.69%, SLVT 2.61%, scan shift 12 of 12, the reset check on the derivative's
RTL three seeds, the floorplan check 101 checks, the clock report (register
skew 35.5 and 26.1 ps at SS and FF, against 45 ps; insertion 203.6 and
120.9 ps mean), the SRAM inputs 534.3 ps of setup and 9.5 ps of hold at FF,
the farthest register 26.9 um from an island, and the status bench on the
final netlist at 0.9042 and 2.0 ns.

What was not run
----------------

Sign-off ran without ``--release`` here; run R37 is the release run.
