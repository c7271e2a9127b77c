R43: the two function mends, and ``tambour_pmd_lp`` laid out again
==================================================================

Two faults of the function and one gap in CI, mended in one job, with the
hand-off laid out once with both RTL mends. The run is ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit 3acf5a4 with
an empty build folder. It rebuilt ``tambour_pmd_lp`` from the RTL and
release 1.1's layout from commit 2e4748e, signed off ``tambour_pmd_lp``
and ran our own scripts on it: 22 of 22 steps passed in 1,620 s.

Faults
------

``INDEX_RANGE`` was raised by an out-of-range first beat (``rx_symbol`` 12,
or ``rx_subframe`` 10 to 15) that the input stage was discarding after a
reset or an enable rise. The sequencer registered the event from ``pop &
head_first & !index_ok`` with no term for the discard, while the short and
long symbol events took its ``counting`` state. The event now takes the
``running`` state as well. The reference model already skipped the check.

The demapper's sign and middle terms were linear (``D0 = XI``, ``D2 = T4 -
A``), which equal max-log only in the inner regions. The point I = +7,
Q = +1 at a gain of 1024 and an SINR of 6 read ``0xFF2E14`` in slot 0
(b0 = 4) where max-log gives ``0xFF2E17`` (b0 = 9.1, saturated to 7). The
specification's Demapper section, the model and ``rtl/tambour_demapper.sv``
now use the max-log terms by region. Stage 4 forms them as magnitude and
sign, clamped to ``2^15``, which changes no LLR because a term of ``2^15``
or more saturates with ``SM >= 632`` and ``sh <= 21``.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the mends
     - RTL after
   * - Directed cases (``make cases-bench``), five runs
     - 0 of 5 pass: ``ERRORS`` 0x08 after discarded symbols, slot 0
       ``0xFF2E14`` and ``0xEE6622``, and 63 to 113 of 137 words differ
       from the mended model
     - 5 of 5 on ``rtl/`` and on ``build/lp/rtl``
   * - Planted faults (``make cases-bench-faults``)
     - n/a
     - 4 of 4 named cases fail on the two patches
   * - Model checks, with the linear terms in a scratch copy of the model
     - 22 of 26: ``maxlog_float`` (8,822 of 120,000 LLRs, 7.4%, more than
       one unit from the float max-log value, worst 5),
       ``full_scale_llrs``, ``llr_known_answers``,
       ``llr_outer_and_inner_points`` fail
     - 26 of 26: no LLR more than one unit off, 520 exactly one off
   * - Locked bench on ``rtl/`` (``workload``, ``extremes``, ``isolated``,
       ``errors``)
     - n/a
     - 4 of 4 pass against the mended model

The known answers were regenerated from the specification's formulas by
``model/tests/known_answers.py``, which first reproduced all 30 old rows
with the linear terms. 23 of the 30 packed LLR words changed, each LLR that
moved by 1 to 4 units and always up in magnitude.

Layout
------

The derivative was laid out from its RTL with the settings of 1.8, its
pins copied from ``flow/release_1_1_frame.def``. The flow's own figures
after routing: setup +47.0 ps at SS (1.9's layout: +33.2), hold +5.0 ps at
FF, no router violation. Before timing repair the combiner's first stage
from the input registers stood at -13.7 ps (1.9's: +0.5 ps), and repair
swapped 2,062 cells to SLVT, 1,635 of them in the combiner's fan-in, so the
SLVT share rose from 2.61% to 9.12% against the limit of 32%.

.. code-block:: text

   lp-signoff    PASS  879 s  SIGNOFF PASS tambour_pmd_lp: 31 passed; not applicable: antenna, levels, record
   rebuilt       flow/release_1_1_frame.def equals build/release_1_1/frame.def
   frozen        pins, pin_order, outline: 0 changes against release 1.1's layout (DEF 16b48419)
   ir            VDD 0.371%, VSS 0.314% (at most 2.5)
   mutants       28 of 30 (93.3%) and 19 of 20 in control logic (95.0%) by the bench in tb/ alone

.. list-table:: ``tambour_pmd_lp`` before and after (sign-off and own scripts, runs R42 and R43)
   :header-rows: 1

   * - Figure
     - 1.9 (R42)
     - 1.10 (R43)
   * - Setup, func SS; hold, FF
     - +40.0 ps; +4.4 ps
     - +51.1 ps; +4.6 ps
   * - Power, sign-off
     - 53.432 mW
     - 53.772 mW (goal 54.5)
   * - Synthesized; placed cells
     - 28,026; 32,404
     - 28,572; 33,231
   * - Cell area; wire
     - 4,997.2 um2; 294,303 um
     - 5,068.9 um2; 295,879 um
   * - Standard cells at full, partial, idle load
     - 11.79, 4.32, 0.54 mW (36.6%, 4.5%)
     - 12.15, 4.40, 0.52 mW (36.3%, 4.3%)
   * - Same, random data between transfers
     - 38.5%, 6.8%
     - 38.1%, 6.5%
   * - Gated ``core_clk`` flops; SLVT share
     - 98.69%; 2.61%
     - 98.69%; 9.12%
   * - Register skew SS / FF; latest arrival
     - 35.5 / 26.1 ps; 229.8 / 136.0 ps
     - 27.3 / 23.9 ps; 218.0 / 130.9 ps
   * - Static drop VDD / VSS
     - 0.38% / 0.35%
     - 0.37% / 0.31%
   * - Farthest register from a spare island
     - 26.9 um
     - 26.9 um

Our own scripts on the layout, all passing: equivalence of the routed
netlist with ``build/lp/rtl``, the status bench on the final netlist, both
power runs (11 and 9 checks), the power split and its damaged inputs,
the floorplan check (101 checks), the clock report (8), the read path
(+95.6 ps), the gating and SLVT shares, scan shift through all 12 chains
and its damaged chain files, the reset check (three seeds), the spare
distance, the RTL compare against 1.5's RTL with its planted fault, the
directed cases with their faults, and the views (87 checks) with their 20
damaged copies. The routed DEF is ``de5b390f``, the same as a build at 8
threads in the working folder.

Mutants
-------

Both survivors are in the demapper. Survivor 3 removes the 16-bit
saturation of ``|XI|`` and ``|XQ|``. It has been listed since release 1.0
as changing no LLR, but that holds only while the unsaturated value stays
below 65,536: four antennas with a weak channel, full-scale samples and a
small noise variance reach more, and the wrapped amplitude then gives
other LLRs. No run of the bench in ``tb/`` reaches it. The directed case
``demapper_large_amplitude``, added after this run (commit 4746003),
drives ``XI`` and ``XQ`` to 65,540 to 104,813 and fails on the mutant
(``tests/faults/cases_demapper_no_saturation.patch``). Sign-off's mutants
alone on that commit (``--only mutants``), where the lp configuration names
the directed cases as an extra bench, then listed survivor 31 only. Survivor 31 holds
the ``x2`` select of Booth digit 5 of ``SM`` (its bits 11 to 9) at 1 for
bit 15 of that row of the product of LLR b3. It adds ``2^25`` to a product only when that
digit is +1 (``SM`` below 1536) and bit 14 of ``|D3|`` is set, so ``|D3|
>= 16384``. Such a term saturates in any case. An unsaturated LLR needs
``|D| * SM < 6.5 * 2^sh``: with ``sh`` at most 20 and ``SM`` at least 632
that is ``|D| < 10,800``, and ``sh = 21`` comes only with ``d`` below
``512 * noise_var``, where ``SM`` is about 1264, which gives the same bound.
It changes no output, and sign-off's proof did not settle it within its
time.

CI
--

``scripts/ci.sh`` now runs on ``tambour_pmd_lp``: function sign-off of its
RTL copy, its flow through global placement with its constraints (every
name matched and every endpoint constrained in both modes, macros legal,
supplies connected), equivalence of that netlist, its early sign-off, its
floorplan check, the reset check of its RTL and the directed cases, beside
the bench sweep, bench faults, status bench and RTL compare.

Not run
-------

The ten earlier configurations were not rebuilt or signed off; they carry
both faults. No layout was judged before routing, since the first route
met every target.
