Runs
====

One row for each run of the flow that decided something. Slacks are in ps at
SS in functional mode unless marked; hold after the clock tree is the worse
of SS and FF. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - R1
     - c6a1a0f
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,140
     - :doc:`r1_first_count`
   * - R2
     - 6d065e9
     - detailed placement, ideal clocks
     - +40.8
     - 0
     - -6.9 (ideal)
     - none (8 edges over)
     - n/a
     - 4,700
     - :doc:`r2_placement`
   * - R3
     - 6d065e9
     - detailed route, extracted
     - +39.6
     - 0
     - +5.2 (FF)
     - none
     - 0 router
     - 4,925
     - :doc:`r3_routed`
   * - R4
     - 6d065e9
     - full sign-off
     - +44.8
     - 0
     - -25.6 (shift, SS)
     - none
     - 0
     - 4,925
     - :doc:`r4_first_signoff`
   * - R5
     - 1f17c58
     - full sign-off, clean checkout
     - +48.3
     - 0
     - +4.5
     - none
     - 0
     - 4,940
     - :doc:`r5_signoff_pass`
   * - R6
     - 7e31e74
     - full sign-off, clean checkout, RTL frozen
     - +41.3
     - 0
     - +4.6
     - none
     - 0
     - 4,891
     - :doc:`r6_signoff_frozen`
   * - R7
     - 0e37df9
     - detailed route, sign-off timing only (power trials)
     - +40.1
     - 0
     - +4.5
     - none
     - 0 router
     - 4,954
     - :doc:`r7_power_fixes`
   * - R8
     - cc9c718
     - full sign-off and own scripts, clean checkout
     - +40.1
     - 0
     - +4.5
     - none
     - 0
     - 4,954
     - :doc:`r8_closure`
   * - R9
     - d362265
     - release 1.0: sign-off with the release bars and own scripts, clean checkout
     - +40.1
     - 0
     - +4.5
     - none
     - 0
     - 4,954
     - :doc:`r9_release`
   * - R10
     - 6cd13b4
     - timing of the 1.0 layout with ``scan_en`` timed in shift, SS, TT and
       FF, sign-off's parasitics of R9
     - +40.1
     - 0
     - -35.4 (shift, ``scan_en``, SS)
     - n/a
     - n/a
     - 4,954
     - :doc:`r10_scan_en_analysis`
   * - R11
     - cf89fd6
     - release 1.1 closure: 1.0 flow, the ``scan_en`` ECO, sign-off of both
       configurations and own scripts on the ECO's layout, clean checkout
     - +40.1
     - 0
     - +4.5
     - none
     - 0
     - 4,954
     - :doc:`r11_eco_closure`
   * - R12
     - 8d5ccfe
     - release 1.1: sign-off of both configurations with the release bars
       and own scripts, clean checkout
     - +40.1
     - 0
     - +4.5
     - none
     - 0
     - 4,954
     - :doc:`r12_release_1_1`
   * - R13
     - a4e32ba
     - compact derivative, attempts C1 to C4 to detailed route, sign-off's
       timing, drop and layout checks on C4
     - +65.4
     - 0
     - +4.7
     - none (28 edges over)
     - 0
     - 4,983
     - :doc:`r13_compact_attempts`
   * - R14
     - 078eb7b
     - full sign-off of 1.0, the ECO and the compact derivative, own scripts
       on the ECO's and the derivative's layouts, clean checkout (views of
       the derivative again at f7b54c6)
     - +65.4 (compact)
     - 0
     - +4.7 (compact)
     - none
     - 0
     - 4,983 (compact)
     - :doc:`r14_compact_signoff`
   * - R15
     - 0f33ba7
     - release 1.2: sign-off of all three configurations with the release
       bars and own scripts, clean checkout
     - +65.4 (compact)
     - 0
     - +4.7 (compact)
     - none
     - 0
     - 4,983 (compact)
     - :doc:`r15_release_1_2`
   * - R16
     - acc68bd
     - timing of 1.1's routed layout at 813.8 ps (the speed grade's
       constraints), SS, sign-off's parasitics
     - -55.0 (813.8 ps)
     - -4,328.8
     - n/a
     - n/a
     - n/a
     - 4,954
     - :doc:`r16_speed_grade_paths`
   * - R17
     - cd2d7a1
     - speed grade: first layout F1 judged at global route and on a
       sign-off trial, then full sign-off of all four configurations
       (``--record``) and own scripts on the ECO's, the derivative's and the
       speed grade's layouts, clean checkout
     - +22.5 (fast, 813.8 ps)
     - 0
     - +4.9 (fast)
     - none (12 edges over)
     - 0
     - 4,952 (fast)
     - :doc:`r17_speed_grade`
   * - R18
     - da7756a
     - release 1.3: sign-off of all four configurations with the release
       bars and own scripts, clean checkout; the speed grade fails on its
       six open bench items
     - +22.5 (fast, 813.8 ps)
     - 0
     - +4.9 (fast)
     - none
     - 0
     - 4,952 (fast)
     - :doc:`r18_release_1_3`
   * - R19
     - 4cd8154
     - rehearsal of the proposed bench change in a scratch clone with a
       scratch lock: function checks of ``tambour_pmd`` and the speed grade,
       the speed grade's gate-level runs, the period sweep and planted
       faults; no sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r19_bench_change`
   * - R20
     - be9b0ec
     - speed grade signed off with the bench that takes any period: full
       sign-off of all four configurations (``--record``) and own scripts,
       clean checkout; drop map of the speed grade against 1.1
     - +22.5 (fast, 813.8 ps)
     - 0
     - +4.9 (fast)
     - none
     - 0
     - 4,952 (fast)
     - :doc:`r20_speed_grade_signoff`
   * - R21
     - 5f0edf9
     - release 1.4: sign-off of all four configurations with the release
       bars, own scripts and the drop map, clean checkout; all four pass
     - +22.5 (fast, 813.8 ps)
     - 0
     - +4.9 (fast)
     - none
     - 0
     - 4,952 (fast)
     - :doc:`r21_release_1_4`
   * - R22
     - 5141d86
     - status bench on the RTL of 1.1 at ring periods of 10 to 100 ns and
       both core clocks: passes to 30 ns, fails from 40 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r22_status_handshake_case`
   * - R23
     - 738beaf
     - status ECO on the routed layout of 1.1; full sign-off of all five
       configurations (``--record``) and own scripts, clean checkout
     - +40.1 (status ECO)
     - 0
     - +4.5 (status ECO)
     - none
     - 0
     - 4,958 (status ECO)
     - :doc:`r23_status_eco`
   * - R24
     - 6a3e5c5
     - release 1.5: sign-off of all five configurations with the release
       bars, own scripts and the drop map, clean checkout; all five pass
     - +40.1 (status ECO)
     - 0
     - +4.5 (status ECO)
     - none
     - 0
     - 4,958 (status ECO)
     - :doc:`r24_release_1_5`
   * - R25
     - c56ed87, working tree
     - spare cells in the routed layouts of 1.5 and of the speed grade;
       sign-off of both (``--record``) and own scripts
     - +40.1 (1.5 spare), +22.5 (speed grade spare)
     - 0
     - +4.1, +4.6
     - none
     - 0
     - 5,046 (1.5 spare)
     - :doc:`r25_spare_cells`
   * - R26
     - c56ed87, working tree
     - metal-only status ECO on the speed grade's spare layout: mapping,
       layer trials, hold pad, equivalence and a first sign-off try
       (4 checks failed)
     - +22.4
     - 0
     - +4.3
     - none
     - 0
     - 5,039
     - :doc:`r26_metal_eco`
   * - R27
     - dc5b382, working tree
     - full sign-off of the metal-only ECO (``--record``), ``SIGNOFF PASS``;
       own scripts on the three layouts of 1.6
     - +22.4 (metal-only ECO)
     - 0
     - +4.3 (metal-only ECO)
     - none
     - 0
     - 5,039
     - :doc:`r27_metal_eco_signoff`
   * - R28
     - 93867fa
     - release 1.6: sign-off of all eight configurations with the release
       bars, own scripts and the drop map, clean checkout; all eight pass
     - +40.1 (1.6 spare)
     - 0
     - +4.1 (1.6 spare)
     - none
     - 0
     - 5,046 (1.6 spare)
     - :doc:`r28_release_1_6`
   * - R29
     - d0c45c3 to 05dd147
     - ``tambour_pmd_sram64``: first synthesis, four layout trials (seam,
       pins copied from 1.1, SRAM clock buffer), detailed route
     - +41.7 (own extraction)
     - 0
     - +5.3
     - none (0 edges over)
     - 0
     - 5,090
     - :doc:`r29_sram64_layout`
   * - R30
     - 975e17e
     - review of the derivative's plan against R29's second layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r30_sram64_review`
   * - R31
     - 05dd147, working tree
     - full sign-off of ``tambour_pmd_sram64`` (``--record``),
       ``SIGNOFF PASS``; own scripts on its layout
     - +46.5
     - 0
     - +4.9
     - none
     - 0
     - 5,090
     - :doc:`r31_sram64_signoff`
   * - R32
     - 4a91d2e
     - release 1.7: sign-off of all nine configurations with the release
       bars, own scripts and the drop maps, clean checkout; all nine pass
     - +40.1 (1.6 spare)
     - 0
     - +4.1 (1.6 spare)
     - none
     - 0
     - 5,046 (1.6 spare)
     - :doc:`r32_release_1_7`
   * - R33
     - a152698
     - power of 1.6 split by group, hold chains and SRAM clock edges; no
       layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,046 (1.6 spare)
     - :doc:`r33_power_breakdown`
   * - R34
     - 5a44c8a
     - review of the low-power derivative's plan against its layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r34_lp_review`
   * - R35
     - 5a44c8a, working trees
     - thirteen layout trials of ``tambour_pmd_lp``, routed, with power;
       T12 kept
     - +33.2 (flow, T12)
     - 0
     - +5.0 (flow, FF)
     - none
     - 0
     - 4,997 (T12)
     - :doc:`r35_lp_trials`
   * - R36
     - 5a44c8a
     - full sign-off of ``tambour_pmd_lp`` (``--record``), ``SIGNOFF PASS``
       at 53.432 mW; own scripts on its layout
     - +40.0
     - 0
     - +4.4
     - none
     - 0
     - 4,997
     - :doc:`r36_lp_signoff`
   * - R37
     - d2d7626
     - release 1.8: sign-off of all ten configurations with the release
       bars, own scripts and the drop maps, clean checkout; all ten pass
     - +40.0 (lp)
     - 0
     - +4.4 (lp)
     - none
     - 0
     - 4,997 (lp)
     - :doc:`r37_release_1_8`
   * - R38
     - 96acd88
     - status bench at every ring period on the compact's final netlist
       of 1.2; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,983 (compact)
     - :doc:`r38_compact_status_case`
   * - R39
     - 96acd88, 6ff80de
     - first status ECO on the compact's routed layout, to GDS, and its
       sign-off (``--record``); replaced by R41
     - +65.4
     - 0
     - +3.1
     - none
     - 0
     - 4,987
     - :doc:`r39_compact_status_eco`
   * - R40
     - 6ff80de
     - review of the compact's status ECO against its first run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r40_compact_status_review`
   * - R41
     - f23cb0d, ecb3793
     - second status ECO on the compact's layout, full sign-off of
       ``tambour_pmd_compact_status_eco`` (``--record``), ``SIGNOFF PASS``;
       own scripts on its layout
     - +65.4
     - 0
     - +2.7
     - none
     - 0
     - 4,987
     - :doc:`r41_compact_status_signoff`
   * - R42
     - 2e4748e
     - release 1.9: sign-off of all eleven configurations with the
       release bars, own scripts and the drop maps, clean checkout; all
       eleven pass
     - +65.4 (compact status ECO)
     - 0
     - +2.7 (compact status ECO)
     - none
     - 0
     - 4,987 (compact status ECO)
     - :doc:`r42_release_1_9`
   * - R43
     - 3acf5a4
     - ``tambour_pmd_lp`` laid out again with the input stage and
       demapper mends, clean checkout, sign-off (``--record``),
       ``SIGNOFF PASS``; own scripts on its layout, 22 of 22
     - +51.1
     - 0
     - +4.6
     - none
     - 0
     - 5,069
     - :doc:`r43_lp_mends`
   * - R44
     - 5c98071
     - release 1.10: ``tambour_pmd_lp`` from a clean checkout, sign-off
       with the release bars and own scripts; ``SIGNOFF PASS``, the same
       DEF as R43
     - +51.1
     - 0
     - +4.6
     - none
     - 0
     - 5,069
     - :doc:`r44_release_1_10`
