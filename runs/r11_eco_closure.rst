R11: the scan_en ECO signed off
===============================

A fresh clone of commit cf89fd6, then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (1,885 s): the 1.0 flow to GDS, the ECO on its
routed database (``make eco``), sign-off of both configurations, and every
own script on the ECO's layout. The rebuilt 1.0 layout equalled the
released one: ``detail_route.odb``, ``final.def`` and ``final.v`` were
byte for byte those of ``make layout THREADS=8`` in a clean clone of the
tag ``v1.0``, and sign-off's
figures of ``tambour_pmd`` equalled the recorded ones of R8, so
``runs/signoff.csv`` kept its rows for 1.0 and gained 26 for
``tambour_pmd_eco``.

A first clean-checkout run of c0e4000, the commit before, failed for the
ECO alone, in crossings:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 143 s
           fail unlisted/shift: 230 crossings with no [[crossing]] entry:
           core_rst_n (asynchronous) to u_softbuf.u_write_gate.u_icg.ENA (core_clk),
           ring_rst_n (asynchronous) to u_ring_reset.release_stage[1] (ring_clk).

With ``scan_en`` timed in shift, the crossing search also follows the
functional paths behind the scan muxes, and in scan mode the reset selects
hand both resets to their ports: 181 paths from ``core_rst_n`` into
``core_clk`` registers and clock gate enables, 49 from ``ring_rst_n``. The
ECO's configuration now lists them in shift mode as scheme ``other``, with
the test protocol as the reason (the tester holds both resets high while
the chains shift and capture and changes them only with the clocks
stopped), which sign-off prints as listed and not verified. The protocol is
in the integration notes (Test). Nothing else of that run failed, and the
1.0 configuration, whose shift mode holds ``scan_en`` at 1, passed.

Sign-off
--------

.. code-block:: text

   signoff            PASS    737 s  SIGNOFF PASS tambour_pmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   eco-signoff        PASS    781 s  SIGNOFF PASS tambour_pmd_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

   tambour_pmd_eco:
   PASS  frozen       6 of 6 items passed  (logic, placement, clock_tree, pins, pin_order, outline: 0 changes)
   PASS  goals        8 of 8 items passed  (cells_added 5 <= 5, cells_moved 0 <= 0, cells_removed 0 <= 0,
                                            nets_rerouted 6 <= 6, die_area_um2 36725)
   PASS  crossings    10 of 10 items passed
           note: listed with a reason, and not verified: other/core_rst_n
   PASS  ir           2 of 2 items passed  (VDD 0.34%, VSS 0.327%)
   figures: cell_area_um2=4954.2 wire_length_um=2.9398e+05 power_mw=55.256
   setup_slack_ns=0.040114 hold_slack_ns=0.004518 timed_endpoints=30614

Sign-off times 30,614 endpoints on the ECO's layout against 25,030 on 1.0's:
the 5,476 scan enables and 108 test enables that ``scan_en`` now reaches in
shift, and no other change.

Before and after
----------------

``make eco-timing``: each layout under each set of constraints at each
corner, one session each, with sign-off's parasitics of that layout (R11's).
Worst slack in ps / failing endpoints.

.. code-block:: text

   constraints              check     SS before -> after    TT before -> after    FF before -> after
   functional               setup       35.4/0 -> 35.4/0    216.8/0 -> 216.8/0    267.8/0 -> 267.8/0
   functional               hold        16.9/0 -> 16.9/0        9.3/0 -> 9.3/0        4.5/0 -> 4.5/0
   shift as released        setup   5017.8/0 -> 5017.8/0  5074.0/0 -> 5074.0/0  5105.8/0 -> 5105.8/0
   shift as released        hold        12.6/0 -> 12.6/0        9.3/0 -> 9.3/0        4.5/0 -> 4.5/0
   shift, scan_en timed     setup   4337.9/0 -> 4343.5/0  4575.2/0 -> 4579.8/0  4681.7/0 -> 4686.4/0
   shift, scan_en timed     hold       -35.4/1 -> 12.6/0      -31.9/1 -> 9.3/0      -29.5/1 -> 4.5/0

   paths from scan_en in shift with scan_en timed
   scan enables of flops    setup   4376.2/0 -> 4381.8/0  4592.0/0 -> 4596.6/0  4696.4/0 -> 4701.0/0
   scan enables of flops    hold       -35.4/1 -> 35.5/0     -31.9/1 -> 24.5/0     -29.5/1 -> 16.9/0
   test enables of clock gates setup   4337.9/0 -> 4343.5/0  4575.2/0 -> 4579.8/0  4681.7/0 -> 4686.4/0
   test enables of clock gates hold      202.3/0 -> 197.7/0    149.1/0 -> 145.7/0    117.6/0 -> 114.2/0
   other pins               setup           none -> none          none -> none          none -> none
   endpoints of scan_en on the ECO's layout: 5476 scan enables of flops, 108 test enables of clock gates
   24 passed, 0 failed

The functional slacks and the shift mode as released are unchanged to the
0.1 ps. The setup figures of shift with ``scan_en`` timed are those of its
4.5 ns budget, far from binding. ``make eco-timing-case`` puts the layout
of 1.0 in the ECO's place, and the table failed it on the SS hold of
``scan_en`` (1 failing endpoint), as it must.

.. list-table:: Release 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (R8 layout, R11 parasitics)
     - 1.1, the ECO (R11)
   * - ``scan_en`` hold to the scan enables, SS / TT / FF
     - -35.4 / -31.9 / -29.5 ps, 1 failing endpoint
     - +35.5 / +24.5 / +16.9 ps
   * - ``scan_en`` setup, SS / TT / FF
     - +4,337.9 / +4,575.2 / +4,681.7 ps
     - +4,343.5 / +4,579.8 / +4,686.4 ps
   * - ``scan_en`` in the port timing table, hold margin SS / TT / FF
     - -34 ps at SS, -26 at FF (R8's models)
     - +35.6 / +28.0 / +22.0 ps
   * - Functional setup / hold, sign-off
     - +40.1 / +4.5 ps
     - +40.1 / +4.5 ps
   * - Cells added, removed, moved; nets rerouted
     - n/a
     - 5 (BUFx2), 0, 0; 6
   * - Placed cells, cell area
     - 31,917, 4,953.8 um2
     - 31,922, 4,954.2 um2
   * - Wire length
     - 293,974 um
     - 293,978 um
   * - IR drop, VDD / VSS
     - 0.34% / 0.33%
     - 0.34% / 0.33%
   * - Power at TT, sign-off (SRAMs at 4 mW each)
     - 55.256 mW
     - 55.256 mW
   * - Standard-cell power, full / partial / idle (``make power``)
     - 11.950 / 4.353 / 0.512 mW
     - 11.950 / 4.353 / 0.512 mW

The ECO's own report (``build/eco/flow/reports/eco.txt``) shows its rounds
on its own extraction: one endpoint, ``u_demapper.scale_partial_1[29]``,
from -35.2 ps at SS through -16.7, -7.8 and +1.7 to +11.3 ps before the
fifth buffer, each buffer placed next to the pin in free sites, with 57
fillers taken out in the way and filled again; no router violations. After
it the worst ``scan_en`` hold at SS is +34.0 ps at another flop, so the
five buffers took that pin past the rest of the tree.

Own scripts on the ECO's layout
-------------------------------

.. code-block:: text

   eco-timing         PASS     23 s  24 passed, 0 failed
   eco-timing-case    PASS      0 s  the table failed the layout of 1.0
   power              PASS     99 s  11 passed, 0 failed
   power-worst        PASS    107 s  9 passed, 0 failed
   check-floorplan    PASS     28 s  check_floorplan: 99 checks, 0 failed
   clock-report       PASS      3 s  8 passed, 0 failed
   gating-share       PASS      2 s  2 passed, 0 failed
   slvt-share         PASS      1 s  2 passed, 0 failed
   scan-shift         PASS      1 s  12 passed, 0 failed
   scan-shift-cases   PASS      3 s  2 passed, 0 failed
   reset-check        PASS      0 s  3 passed, 0 failed
   reset-check-fault  PASS      0 s  the check caught the planted fault
   views              PASS     21 s  84 passed, 0 failed

The figures: idle 4.3% and partial load 36.4% of full-load standard-cell
power (40.4% and 9.0% with random data between transfers); 98.80% of
``core_clk`` flops behind a gate; SLVT 2.56% of 31,922 cells; 12 of 12
chains shifted through the ECO's netlist; ``core_clk`` skew 17.9 / 15.7 ps
and insertion delay 205.0 / 123.5 ps at SS / FF, ``ring_clk`` 2.4 / 4.1 ps
and 84.7 / 48.6 ps. The floorplan check reads the ECO's placed database,
which keeps 1.0's placement.

The views (``make views``) are those of the ECO's layout, written from
sign-off's parasitics of this run. Their port timing table gives
``scan_en`` against ``core_clk``:

.. code-block:: text

   class      clock     corner  arrival      max    share   margin      min   margin
   scan_en    core_clk  SS        182.5    717.6   5500.0   4572.9    138.9     35.6
   scan_en    core_clk  TT        137.8    535.3   5500.0   4799.9    101.8     28.0
   scan_en    core_clk  FF        112.5    439.5   5500.0   4921.0     82.5     22.0

What was not done
-----------------

- The port timing table gives ``scan_en`` against ``core_clk`` only. Its
  arcs to the 145 scan flops of chain 11 on ``ring_clk`` are in the models
  and in sign-off's shift mode, which passed, but not tabled.
- The resets' crossing in shift mode is listed on the test protocol and not
  verified by sign-off; the bench does not run scan test.
- The 1.0 flow's report of the routed stage is not on the extracted wires
  (R10); the flow is frozen and keeps it.
