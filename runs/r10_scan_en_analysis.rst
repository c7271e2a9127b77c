R10: scan_en on the routed 1.0 layout
=====================================

Before changing anything we timed the released layout (the routed database
of R9, commit d362265) in shift mode with ``scan_en`` as a timed input, case
analysis on ``scan_mode`` only and the scan ports' budget of 0 to 4.5 ns
against ``core_clk`` and ``ring_clk`` (the constraints that
``eco/shift_scan_en.patch`` makes). Each corner ran in a session of its
own, with sign-off's parasitics of R9 (``scripts/scan_en_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Endpoints of ``scan_en``
     - Count
     - Setup SS / TT / FF, ps
     - Hold SS / TT / FF, ps
     - Failing
   * - Scan enables of the flops (SDFH ``SE``)
     - 5,476
     - +4,376.2 / +4,592.0 / +4,696.4
     - -35.4 / -31.9 / -29.5
     - 1 at each corner
   * - Test enables of the clock gates (ICG ``SE``)
     - 108
     - +4,337.9 / +4,575.2 / +4,681.7
     - +202.3 / +149.1 / +117.6
     - none
   * - Other pins
     - 0
     - n/a
     - n/a
     - n/a

Every other endpoint that the free ``scan_en`` exposes in shift mode (the
functional data through the scan muxes and the clock gate enables, now timed
at the shift period) passes: no setup or hold miss that does not start at
``scan_en``, at any corner.

The one miss is the same endpoint at every corner,
``u_demapper.scale_partial_1[29]`` in the north of the demapper, 3.5 um from
the ``scan_en`` pin. The tree that repair built for ``scan_en`` left that
flop's ``SE`` on the port net itself, so its data arrives 1.9 ps after the
pin while the clock reaches the flop 37 ps after the mean register arrival
from which the budget counts:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_demapper.scale_partial_1[29]$_DFF_P_
                           177.5  177.5   clock network delay (propagated)
                             0.0  177.5 v input external delay
        3   13.7   53.6   17.6  195.1 v scan_en (in)
                    53.7    1.9  196.9 v u_demapper.scale_partial_1[29]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                           214.8  214.8   clock network delay (propagated)
                             8.0  222.8   clock uncertainty
                             9.5  232.3   library hold time
                                 -35.4   slack (VIOLATED)

The next endpoint, behind two buffers of the tree, has +39.6 ps at SS and
+19.5 ps at FF. So the cause is one pin without the tree's delay, not the
tree as a whole, and the fix is delay in front of that pin alone. This is
also the -34 ps at SS that the models of 1.0 gave ``scan_en`` (R8's port
timing table).

Our own extraction in the layout tool first read these paths wrongly: the
routed stage's report of 1.0, and a first trial of the ECO script, timed
without the extracted wires, since the tool's extraction reaches timing only
with ``-for_timing`` (or through a SPEF). Without them 266 endpoints looked
short of the target; with them the ECO's own figures came within 2 ps of
sign-off's (-35.2 ps at SS, -29.7 ps at FF). The ECO script extracts with
``-for_timing``. The 1.0 flow's reports keep their figures, which are not
those of the extracted wires; sign-off's were always its own.
