R16: the paths of release 1.1 at 813.8 ps
=========================================

Before planning the speed grade we timed the routed layout of release 1.1
(the ECO's database of the release run R15, with sign-off's SS parasitics
of it) under the speed grade's constraints, which are 1.1's with
``constraints/fast.patch`` on top: ``core_clk`` at 813.8 ps, the west and
east budgets at 324 and 405 ps. The same session at 904.2 ps is the
baseline. Command, at commit acc68bd:

.. code-block:: text

   make VARIANT=fast speed-grade-timing RELEASE_BUILD=<build folder of R15>

.. code-block:: text

   figure release_1.1_at_904.2 SS setup worst_ps 35.4 tns_ps 0.0 failing 0
   figure release_1.1_at_904.2 SS port rx_inputs_ps 161.2 rx_ready_ps 340.7 dec_inputs_ps 273.7 dec_outputs_ps 127.3
   figure release_1.1_at_813.8 SS setup worst_ps -55.0 tns_ps -4328.8 failing 220
   figure release_1.1_at_813.8 SS port rx_inputs_ps 106.8 rx_ready_ps 286.3 dec_inputs_ps 228.3 dec_outputs_ps 81.9
   figure release_1.1_at_813.8 SS cone cells 12197 registers 1399

   failing endpoints by unit
     u_combiner       144   -55.0
     u_demapper        75   -49.5
     u_softbuf          1    -8.3

   slack    cells   wires depth launch capture  skew  crpr  before  after
   -55.0    712.2    2.6    24  216.2   176.6  -39.6  17.3   113.0   -5.5  power_partial_1[30] -> denominator_2[24]
   -49.5    734.8    2.8    27  211.4   173.4  -38.0  15.8   685.1  587.1  llr_partial_5[135] -> out_llr[10]
   -48.3    701.9    2.7    22  210.7   173.3  -37.4  15.8   184.4  553.6  llr_partial_5[219] -> out_llr[17]
   -45.8    717.2    4.2    26  211.5   175.4  -36.0  15.8   464.0  649.7  real_partial_1[0] -> amplitude_2[4]

Our own timing reads 1.1 at +35.4 ps at 904.2 ps, where sign-off read
+40.1 ps (R11); the difference is in how each takes the clock arrivals. The
misses are all in the combiner and the demapper, all cell delay (wires are
2 to 4 ps of each path), and by register they spread over 17 groups, from
``denominator_2`` at -55.0 ps to ``scale_2`` at -0.8 ps. The one other
endpoint is the enable of bank pair 1's unit gate (-8.3 ps), launched from
the FIFO's head pointer three gates deeper in the tree. No port path,
crossing or ring path misses; the ports lose 45 to 55 ps each and keep
+81.9 ps at worst. The histogram of the 220 misses: 64 within 10 ps, 63
from 10 to 20 ps, 38 from 20 to 30, 31 from 30 to 40, 23 from 40 to 50
and one beyond 50 ps.

The specification's Speed grade section takes its plan from these figures
and from the full report, ``build/fast/speed_grade/release_1.1_at_813.8_SS.txt``.
Its first version read a column of mean clock arrivals that did not agree
with the derate; the review found it (design review row 26), and the
column now gives the reconvergence pessimism of each path instead.

What was not done: the report takes only the worst path of each endpoint
apart, and the demapper's paths only by their totals, not cell by cell.
The session reads the SS corner alone.
