R31: sign-off of the derivative with 256x64 SRAMs
=================================================

The layout of run R29's trial 4 (commit 05dd147, with the sign-off
configuration's frozen table and second macro view in the working tree)
signed off with ``--record`` at 8 threads, and our own scripts ran on it
with sign-off's parasitics through ``scripts/signoff_all.sh``'s steps of
the derivative. ``make read-path`` also ran on 1.6's spare layout for the
comparison.

Sign-off
--------

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 154 points of power.sources; VSS at the 132 points of power.sources
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   N/A   record       26 figures were written
   SIGNOFF PASS tambour_pmd_sram64: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures, now in ``runs/signoff.csv``: setup +46.5 ps, hold +4.9 ps,
99.254 mW at TT with the twenty SRAMs at 4 mW each, 5,090.1 um2 of standard
cells, 284,740 um of wire and 28,021 cells at synthesis. The one mutant
survivor is the demapper's, as in every release.

The first try of this configuration failed ``frozen``: its start, 1.1's
layout, holds ``fakeram_256x128``, which the configuration did not name, so
the start DEF could not be read. Naming that macro's view as well, with a
comment, let ``frozen`` read it (``--only frozen,macros,design`` in a
scratch copy of the configuration passed, and ``macros`` notes that the
256x128 is not placed at this level). The first full try of the earlier
layout with pins placed by the flow failed only ``record`` (run R29, trial
2).

Own scripts
-----------

.. code-block:: text

   sram64-power-sources         PASS  signoff/power_sources.toml matches build/sram64/flow/final.def
   sram64-bank-bench            PASS  sram64 bank: PASS 8020 cycles
   sram64-bank-fault            PASS  the bench caught the planted fault
   sram64-bench-netlist         PASS  status bench on the final netlist, 904.2 ps and 2 ns, ring 10, 40, 100 ns
   sram64-power                 PASS  11 passed, 0 failed
   sram64-power-worst           PASS  9 passed, 0 failed
   sram64-check-floorplan       PASS  142 checks, 0 failed
   sram64-check-floorplan-case  PASS  the check refused abutting halves
   sram64-clock-report          PASS  8 passed, 0 failed
   sram64-read-path             PASS
   spare-read-path              PASS
   sram64-gating-share          PASS  2 passed, 0 failed
   sram64-slvt-share            PASS  2 passed, 0 failed
   sram64-scan-shift            PASS  12 passed, 0 failed
   sram64-scan-shift-cases      PASS  2 passed, 0 failed
   sram64-reset-check           PASS  3 passed, 0 failed
   sram64-spare-distance        PASS
   sram64-ir-map                PASS
   sram64-views                 PASS  87 passed, 0 failed

.. code-block:: text

                                        derivative     1.6 spare layout
   standard cells, full load mW             12.096            11.96 (1.5)
   partial / full load %                      36.6             36.5
   idle / full load %                          4.8              4.4
   worst case, random data, partial / idle   40.3 / 9.3       40.5 / 9.1
   SRAMs by Liberty, full / partial / idle  7.69 / 14.52 / 2.58
   core_clk flops behind a gate %            98.69            98.69
   SLVT share of cells %                      2.22             2.50
   core_clk SS skew / latest ps          29.7 / 212.6     18.5 / 205.6
   core_clk FF skew / latest ps          28.0 / 136.2     15.7 / 123.5
   drop VDD / VSS %                     0.56 / 0.67      0.34 / 0.33
   read path, 5:1 select ps                 +144.4           +149.0
   read path, output port ps                 +89.1           +131.5
   SRAM inputs, hold ps                      +11.2             +7.0
   SRAM inputs behind a hold buffer    78 of 1,480      18 of 1,380

The 1.6 column is that layout's own records (runs R23 and R25) and, for
the read path, ``make read-path`` in this run with its sign-off
parasitics. The drop map (``build/reports/ir_map_tambour_pmd_sram64.txt``)
puts the worst node of each rail at a low half's supply pins: VDD at bank
0's, 3.954 mV, and VSS at bank 9's, 4.680 mV. Scan shift passed all 12
chains (485 and 486 flops on ``core_clk``, 146 on ``ring_clk``), and the
92 spare flops stay outside them. The views passed 87 checks, and their
port timing is in the integration notes.

Besides sign-off's own equivalence check, the equivalence checker of the
flow proved the routed netlist equal to the derivative's RTL
(``make VARIANT=sram64 equivalence EQUIV_STAGE=detail_route``, run by hand
after the steps above and not a step of ``make signoff``): "EQUIVALENT
(exit 0) ... boxes, compared at their pins alone: 20", with scan_en and
scan_mode held at 0. The detailed-placement netlist gave the same.

Read from the routed DEFs, pair 0's 18 address, enable and write
registers stand at x = 69.8 to 73.6 um, in pair 1's channel, as they do in
1.6 (67.7 to 69.9 um), about 40 um east of their own pins.

Nothing failed or was left out.
