R34: review of the low-power derivative's plan
==============================================

A reviewer with no part in the plan worked cases through the requirements,
the specification's section on ``tambour_pmd_lp`` and the derivative's
layouts, and recomputed its figures with the scripts in
``scripts/review_lp`` (``run.sh SCRIPT SS|FF func|shift`` sets up the timer
on the routed netlist with sign-off's parasitics). The plan changed while
the review ran, from SRAM gates clocked ahead of the unit gates (the layout
of trial T9 in run R35) to gates on the unit gates' outputs (T12). The
figures below are those of T12, the layout that run R36 signs off, except
where the first layout is named.

Findings
--------

Four findings went into the design review, rows 65 to 68:

.. code-block:: text

   65 medium  pair trees slowed by the SRAM gates: pair 1's registers +29.7 ps at SS,
              skew 35.5 / 26.0 ps (1.6: 18.5 / 15.7), mean insertion +8.4 / +5.3 ps on 1.1
   66 low     plan figures of a superseded trial (hold cells, gate power, random-data ratio)
   67 low     1.345 pJ is per edge, the 24,672 count is of cycles: 2.69 pJ a cycle
   68 medium  first layout: 726 delay cells taken as ordinary buffers by setup and design repair

Row 68 was fixed before the review ended (``hold_cells_free``, trial T11),
and rows 66 and 67 in the specification. Row 65 stays as a listed
weakness: the skew and insertion delay are within the clock report's
limits, and a buffer behind each unit gate would cost the SRAM lead.

Cases that held
---------------

.. code-block:: text

   least SS setup slack through a delay cell            261.3 ps  (hold3846, HB3xp67, dec_rd_addr[5])
   SRAM inputs, setup SS / hold SS / hold FF            534.3 / 68.4 / 9.5 ps
   SRAM outputs into the pair register, hold SS / FF    141.4 / 155.5 ps
   SRAM gate enables, setup SS / hold FF                568.8 / 71.9 ps
   hold cells in front of SRAM inputs                   552 (1.6: 724)
   ratios, data held: partial / idle                    36.62 / 4.55 %
   ratios, random data between transfers                38.48 / 6.81 %
   scan shift hold, SS / FF                             10.8 / 4.4 ps
   scan_en to the SRAM gates, hold FF                   146.9 ps
   spare islands: overlaps / farthest register          0 / 21.6 um

The RTL change was read against 1.5's: the SRAM gate's enable is the SRAM's
enable register, which keeps the pair busy and so the unit gate open, so
the SRAM acts at the same edges in both. A pair reset while a bank is
enabled, scan shift (where ``scan_en`` opens both gates) and an unknown
enable before reset give the same result in both. ``make lp-rtl-compare``
runs no scan shift.

What was not run
----------------

The review ran no sign-off. Early on two of its 4-thread timing jobs ran
side by side.
