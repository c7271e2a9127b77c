R6: sign-off of the frozen RTL
==============================

Three RTL changes followed R5, each from a failing check: the ring's
``ring_out_write`` and ``ring_out_done`` left unknown after reset (the
four-state reset check), the descrambler's seed replaced by the next
subframe's announcement before the previous subframe's first data
subcarrier arrived (a bench case of short subframes in the ``errors`` run),
and, with it, the removal of that announcement. The RTL was then frozen at
02e0a5b with the outline of R5.

A fresh clone of commit 7e31e74, ``make layout``, then
``signoff run signoff/tambour_pmd.toml --record``, 12 cores, 14 minutes for
sign-off. The supply feed points written from the layout equalled the
committed ones, and the routed netlist was the same as in the working build
(sha256 ca2a7669...).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 181 s
   PASS  crossings    7 of 7 items passed, 213 s
   PASS  coverage     3 of 3 items passed, 308 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  faults       1 of 1 items passed, 2 s
   figures: synth_cells=27889 die_area_um2=36725 core_area_um2=35042 cell_area_um2=4891
   power_mw=83.009 setup_slack_ns=0.041306 hold_slack_ns=0.004556
   SIGNOFF PASS tambour_pmd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Our own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - R5 layout
     - R6 layout
   * - standard-cell power, full load, TT
     - 12.73 mW
     - 12.44 mW
   * - idle over full load (limit 15%)
     - 17.4%
     - 16.9%
   * - partial over full load (limit 40%)
     - 42.6%
     - 42.1%
   * - ``core_clk`` flops behind gates (at least 95%)
     - 96.80%
     - 96.79%
   * - SLVT share (at most 32%)
     - 2.27%
     - 2.86%
   * - scan shift, chains passing
     - 12 of 12
     - 12 of 12
   * - ``core_clk`` register skew, SS and FF
     - 32 and 19 ps
     - 27 and 16 ps

The power ratios miss. The idle power is mostly the ``core_clk`` tree
(1.17 mW of 2.1 mW), and the rest follows the bench's random data on the
data inputs between beats, which reaches the input registers' D pins and the
read address register. A trial on the R5 layout with those inputs held gave
12.0% and 38.3%, but the bench option that holds them is not written yet,
so the misses stand in ``signoff/pending``.

Mutants: 28 of 30 caught overall and 19 of 20 in control logic. The three
survivors are the demapper's 16-bit saturation of the equalized value, which
never changes an LLR; the write FIFO's path for closing a word just before a
subframe start, which no input reaches since the input stage closes that
word at the subframe start; and the core link's settling wait after a core
reset, which a zero-delay simulation cannot show. The second is logic that the input stage's
closing of the word at a subframe start left without use, and is for the
next RTL change to remove. Coverage was 99.6% of lines and 98.2% of branches.
