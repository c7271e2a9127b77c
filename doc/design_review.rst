Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row is a fault that a case showed, with the fix that went
into the specification and the test or run that covers it. Bench runs are
named by their ``+test=`` argument. Rows 18 to 23 come from the review of
the compact derivative's plan, which worked the channel, pin, read-path,
drop and SRAM-hold cases through the specification alone. Rows 24 to 33 come
from the review of the speed grade's plan, which worked the worst path
stage by stage, hold at FF with SLVT cells, the SLVT share and idle ratio,
the port paths and the drop through the specification and the timing
report of run R16. Rows 34 to 41 come from the review of the bench change
that run R19 rehearsed and that the bench in ``tb/`` now holds. That review
read the diff against the earlier bench with the specification's status
section and the interface's latency, and ran the changed bench with faults
planted in copies of the RTL. Rows 42 and 43 come from a first pass of that
review whose brief lacked the requirements' paragraphs on style and tools;
its other findings are among rows 34 to 41. Rows 44 to 48 come from the status ECO of release 1.5.
Row 44 is the case that started it (run R22). Rows 45 to 47 come from the
review of the change, which worked a core reset at each phase of the
handshake, ring resets during the wait, both resets together, scan shift,
the slowest and fastest ring clocks and the crossing's qualifying condition
through the requirements, the specification and the patch, and ran a model
of both clock domains, outside the project, in which every first
synchronizer stage may resolve either way: 4,000 runs of the patched RTL
found nothing, and the same checks failed the RTL of 1.1 in about 8% of
runs. Row 48 comes from sign-off's mutants on the patched RTL. Rows 49 to
54 come from the review of the spare-cell plan and the metal-only ECO of
release 1.6, which worked through the requirements, the specification's
Spare cells and Metal-only ECO sections and the stage reports of runs R25
and R26: a cone that the nearest island cannot map, spares too far for
setup at SS or too near for hold at FF, a spare flop joining a clock leaf
and a scan chain in metal, dead gates, tie fanout, spares over the SRAMs
and in the channels, and the layers that the ECO changes. It recomputed
the reach with its own timing of the stage's DEFs. Rows 55 to 64 come from
the review of the plan for ``tambour_pmd_sram64`` (run R30), which worked
pin access on the 42 um edges, the read path from the farthest bank, hold
at the SRAM inputs at FF, congestion in the channels, tie fanout, and a
spare flop taken by scan or the clock tree through the requirements, the
specification's section on the derivative, its layout scripts, the kit's
views of both SRAMs and the second layout of run R29, read with its own
timing and geometry scripts. Pin access (556 pins a channel on 278 of
1,753 M4 tracks), channel routing, tie fanout (13 to 16), the spare flops
against scan, the tree, hold repair and port buffers, the grid over both
halves, and the SRAM view and leakage figures held. Rows 65 to 68 come from
the review of the plan for ``tambour_pmd_lp`` (run R34), which worked a
hold fix at FF against setup at SS, the SRAM clock lead, the two power
ratios and the worst case with random data, hold in scan shift, the spare
islands against the new placement and the RTL change's equality through the
requirements, the specification's section on the derivative and its
layouts, with the timing, netlist and power scripts of
``scripts/review_lp``. These held: the least SS setup slack through a delay
cell is 261.3 ps; the SRAM inputs keep 534.3 ps of setup and 68.4 and
9.5 ps of hold at SS and FF, the SRAM outputs 141.4 ps of hold into the pair
register, and the SRAM gates' enables 568.8 ps of setup and 71.9 ps of
hold; the ratios are 36.6% and 4.5% (38.5% and 6.8% with random data);
shift hold is 10.8 and 4.4 ps at SS and FF; the 46 islands overlap nothing
and every register is within 21.6 um of one; and the SRAM sees the same
edges at which its enable is 1 in both RTLs, through resets and scan. Rows 69 to 73 come
from the review of the status ECO on the compact derivative (run R40),
which worked a new cell far from its loads, a new flop on a clock leaf,
the chains after the joins, a rerouted net across an SRAM channel and the
status bench at 10 and 100 ns through the requirements, the
specification's section and the first ECO run's layout, with the timer
scripts of ``scripts/review_compact_status`` on sign-off's parasitics. The
leaves' slew (48.6 ps at SS against 320 ps), the chains, the shift timing
of every new link and the bench held.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reference-signal positions inverted: symbol 2 kept ``k = 0`` (a
       reference signal) and dropped ``k = 1`` (data). At 100 RB, 1,800 of
       11,400 subcarriers per subframe were reference signals demapped as
       data, and the counts still matched.
     - high
     - Reference signals on even ``k`` of symbols 2 and 10 and odd ``k`` of
       symbol 6, cited from 3GPP TS 36.211, section 6.10.2.2.
     - Model check of the pattern against positions typed in from the
       standard; ``rs_patterns`` with a marker on every dropped position, at
       6 and 100 RB, with 1 and 2 non-MBSFN symbols.
   * - 2
     - Decoder bursts starve the writer: with whole banks of consecutive
       words, a decoder reading a code block of about 175 words one per cycle
       right behind the writer holds the writer's bank, and throughput falls
       to about 0.9.
     - high
     - Consecutive words alternate between the two banks of a pair: bank
       ``2*a[11:9] + a[0]``, row ``a[8:1]``.
     - ``workload``, whose decoder reads each code block in a burst as soon as
       it is published; ``subcarriers_per_cycle`` must be 1.0.
   * - 3
     - ``1 - mu`` reaches zero or turns negative: zero noise gives
       ``mu = 1`` exactly, a rounded reciprocal gives ``mu`` just above 1 at
       high SINR, and neighbouring inputs get LLRs of opposite sign above
       about 36 dB.
     - high
     - LLR scale ``s = d*q`` from a second reciprocal of the noise once per
       symbol, never ``1/(1 - mu)``; zero noise saturates to +-7 by sign.
     - ``extremes`` (zero noise, SINR stepped past 40 dB, full scale)
       bit-exact to the model; model check that every LLR's sign matches its
       distance term and the noiseless hard decision.
   * - 4
     - Clock gates block valid bits and resets: an isolated subcarrier sets
       a stage valid whose gate never opens again, so the last subcarrier
       repeats into the packer; during a core reset the gated write pointer,
       credits and FIFO pointers never see their synchronous reset.
     - high
     - Valid bits run on the free clock; every register with a reset has an
       enable that includes the reset; a data stage's gate enable is the
       previous stage's valid bit.
     - ``isolated`` (exactly one LLR set written); ``core_reset``; the
       four-state reset simulation; the gating-share script.
   * - 5
     - ``z`` overflows at full scale: ``-2048-2048j`` on all four antennas
       gives ``Re(z) = 2^25``, which wraps a 26-bit signed ``z``.
     - high
     - Per-antenna sums of 25 bits, ``z`` of 27 bits signed.
     - ``extremes`` at full scale bit-exact to the model; range assertions
       in the model.
   * - 6
     - A core reset alone lets unreleased words be overwritten: with release
       1000 and write 2000, a write pointer that retreats to 1000 rewrites
       word 1000 soon after the reset, while the decoder may still use it.
     - high
     - Superseded by row 9: the pointer start-up after a core reset, which
       voids every unreleased word with the decoder's agreement before any
       word is written. A sticky ``CORE_RESET`` bit records the reset.
     - ``core_reset`` with a decoder that holds unreleased words, and the
       bench's assertion that no unreleased word is written; the pointer
       protocol model.
   * - 7
     - One address register per pair with arbitration per bank: a read of
       bank 0 row 10 and a write of bank 1 row 44 in one cycle share pair
       0's register, and the write lands on row 10.
     - high
     - Each bank has its own address and enable registers; only the write
       data register is shared in a pair.
     - ``bank_conflict`` with reads and writes in the two banks of one pair
       in the same cycle; the write-pipeline model with two banks in one
       pair.
   * - 8
     - Two combiner lanes miss the partial-load ratio: partial load is one
       subcarrier in four cycles whatever the lane count, so with two lanes
       it costs at least 50% of full load, against the 40% limit.
     - medium
     - Four lanes, with the combiner's depth met by pipeline stages.
     - The power-ratio script on the routed netlist, with the lane count
       read from the capability register in ``workload``.
   * - 9
     - After a core reset alone the decoder's next release passes the write
       pointer: with write 200 and release 100, a reset moves the write
       pointer to 100, the decoder then releases up to 110, and
       ``(100 - 110) mod 2560 = 2550`` words look unread and valid while the
       block sees 9 free words.
     - high
     - Pointer start-up: ``dec_wr_ptr`` shows 4095 from the reset until the
       decoder answers 4095 on ``dec_release_ptr``, then 0 until it answers
       0; no sample is accepted before then.
     - ``core_reset`` with a release in flight at the reset and a short
       reset; the pointer protocol model.
   * - 10
     - Asynchronously asserted resets reach synchronous logic and gate
       enables: a reset that falls just before a clock edge is seen by some
       flops and not others, so ``dec_wr_ptr`` can show a mix of two values
       (0x7FF between 0x400 and 0x3FF) and a clock gate can emit a runt
       pulse.
     - high
     - Two flops without a reset follow each reset synchronizer, so the
       internal reset asserts and releases only on clock edges.
     - Crossing check in sign-off (reset scheme); ``core_reset`` and
       ``ring_reset``.
   * - 11
     - Nothing said where processing resumes after a core reset or an enable
       rise in mid-subframe: resuming at the next symbol descrambles the
       rest of the subframe with the wrong sequence, and waiting with
       ``rx_ready`` low for a subframe start hangs the upstream buffer.
     - medium
     - After a core reset or an enable rise, beats are accepted and
       discarded until a first beat with ``rx_symbol = 0``.
     - ``core_reset`` and ``enable``, both restarting in mid-subframe.
   * - 12
     - A late answer ends a new pointer start-up: the block has just shown 0
       after the decoder's 4095 when a second short core reset comes; the
       block still holds 4095 in its release register, moves on, and then
       takes the decoder's late 0 as the answer to the new start-up, while
       the decoder has not seen the new reset. With two such resets a word
       that the decoder holds is overwritten.
     - high
     - ``core_rst_n`` is held low for at least 16 edges and the decoder
       answers within 8, so its last answer before a reset ends is always
       4095. Found by the pointer protocol model.
     - ``core_reset`` with a second reset of 16 edges right after the first
       step; the pointer protocol model with a slow decoder.
   * - 13
     - A subframe start with a word open, once the packer's own path for it
       was removed: the plan gave no unit that job. At 100 RB with one
       non-MBSFN symbol, a symbol 11 two beats short would leave three
       subcarriers open and shift every word of the next subframe by three
       slots; ``N_RB = 7`` over 6-RB symbols would lose a credit a subframe
       until ``rx_ready`` stayed 0.
     - high
     - The specification states the sequencer's own count of the open word's
       slots and the flush token that the next subframe's first beat
       carries; a flush takes no credit and writes nothing with no word
       open. The packer asserts that no subframe start finds a word open.
     - The packer's assertion on every bench run; ``errors`` (short
       symbol 11, ``N_RB = 7`` over 6-RB symbols for 12 subframes, a
       subframe start after symbol 5, a dropped symbol 11, a lone last
       subcarrier, enable falling with a word open).
   * - 14
     - A status transfer in flight at a core reset: a request raised just
       before ``core_rst_n`` falls is copied about two core cycles after the
       reset ends, against the plan's "no copy before 64 cycles" and
       "``STATUS`` keeps the last word".
     - medium
     - The specification allows that one transfer, with the word from before
       the reset, up to three ring cycles after the reset takes effect, and
       bounds the first copy of a new word to 64 ``core_clk`` cycles after
       the reset ends and four ring cycles more. From release 1.5 the wait
       also counts four ring edges (row 44), and the latest first copy is
       four ring cycles after the later of the 64 cycles and five ring
       cycles.
     - ``core_reset``: 40 resets swept over the handshake with back-to-back
       reads of ``STATUS`` and ``ERRORS``; an RTL copy without the 64-cycle
       wait fails it. The status bench at ring periods of 10 to 100 ns
       (row 44).
   * - 15
     - SRAM hold at FF with the bank registers behind two gates and the SRAMs
       on the free tree: about -1 ps by the plan's own figures, and the free
       SRAM clock branch (about 0.29 pF) runs at idle.
     - medium
     - The SRAMs take their pair gate's clock, hung on the gate's output
       after tree building; the specification derives the lead that hold
       needs (about 25 ps at FF) and lets the flow's hold repair cover a
       shortfall.
     - The clock report's SRAM input hold at SS and FF and sign-off's hold
       (run R8); the tree step's report of each SRAM's lead.
   * - 16
     - The idle and partial limits depend on the FFT buffer holding its data
       between beats, which a valid/ready stream leaves free.
     - medium
     - None in the design beyond what it had: the stream's port registers
       load only on accepted beats and the read address only on reads (now
       stated). The condition is stated in the interface as one of the power
       figures, and the worst case with random data between transfers is
       reported beside them.
     - ``make power`` and ``make power-worst`` (run R8).
   * - 17
     - The write side's unit gate row has no term for a word between the
       packer and the FIFO: a closing word pushed a cycle later would wait
       with the gate closed.
     - low
     - No register stands between them: a subcarrier is written into its
       FIFO slot, and a closing word joins the queue, at the edge at which
       it enters (now stated).
     - ``isolated``; ``errors`` (a lone last subcarrier and an enable fall
       with a word open, each written with no further input).

   * - 18
     - Compact derivative: the ``core_clk`` trunk from the west edge to the
       middle of the die is 159 um of wire, not 113 um, and a clock buffer
       stage at SS takes 37 to 57 ps, so one or two more stages give an
       insertion delay of 265 to 305 ps against our 300 ps, not 225 to
       235 ps.
     - medium
     - The estimate is restated in the plan and the pins stay on the west
       and east edges, as the derivative asks; the clock report of the
       derivative's layout decides.
     - ``make clock-report`` on the derivative (runs R13 and R14).
   * - 19
     - Compact derivative: the channels hold only about 625 um2 of pair
       logic, so the strip of 127 rows (34.29 um, not 34.53) carries about
       4,330 um2, 56% on average, and with 1.0's unit order 71 to 74% over
       the west and middle, above the placement density of 0.62. The 41%
       average over strip and channels hid it.
     - medium
     - The plan states the strip's density and that the placer spreads the
       west and middle east and into the channel tops; the first placement
       is judged on overflow, the congestion map and the combiner and
       demapper paths before routing.
     - The derivative's global route (no overflow, run R13), its picture and
       the floorplan check's unit order; sign-off timing (run R14).
   * - 20
     - Compact derivative: 4208 sites leave 0.032 um over the 12 um channel
       minimum, and 16.72 um is no multiple of the site or track pitch, so a
       placement snapped to a grid would leave channels of 11.96 um and stop
       the flow.
     - low
     - The macro script places on the database grid without snapping
       (stated); the floorplan check measures each channel.
     - ``make check-floorplan`` on the derivative: every channel 12.006 um
       (runs R13 and R14).
   * - 21
     - Compact derivative: ``target_utilization`` 0.70 and ``aspect_ratio``
       1.868 do not give the frozen outline; derived from them the core
       would be 224.5 um wide, with channels of 11.5 um.
     - low
     - The plan states that the outline is frozen from the SRAM row and the
       cell area, that the aspect is its result, and that the floorplan
       script's derivation is only reported.
     - The derivative's floorplan report (run R13).
   * - 22
     - Compact derivative: the drop estimate scaled with the current per
       strap and the straps' length, which by the plan's own figures would
       lower the drop, while sign-off feeds the rails at the M8 crossings.
     - low
     - The estimate follows the current density instead: about 0.44% over
       the core and under about 0.6% at worst, with the SRAMs' density and
       straps unchanged.
     - Sign-off's drop on the derivative (runs R13 and R14).
   * - 23
     - Compact derivative: the SRAM pins stand 0.288 um apart, not 0.31,
       and the mirrored SRAM puts its pins on the same M4 tracks, so address
       and enable stubs of the two banks meet on a track.
     - low
     - The text is corrected: the two stubs of a track end short of each
       other by the M4 end-of-line spacing, and 268 of the 1,750 tracks
       carry pins.
     - Sign-off's routing and DRC on the derivative (run R14).
   * - 24
     - Speed grade: the worst path already has 10 of its 23 cells in SLVT
       (247 of 715 ps), so the 55 ps must come from the 468 ps still in
       LVT, 12% and not 8%; at its slews and loads SLVT is 17 to 30% faster,
       not 15%, and the cheapest swap (four full adders and an OA331) needs
       15 of 23 cells in SLVT. The plan also kept the flops LVT, where an
       SLVT scan flop saves about 22 ps.
     - medium
     - The need is stated against the LVT part with the path's own ratios,
       and any cell, flops included, may be SLVT.
     - Sign-off timing of the speed grade at 813.8 ps and its SLVT share
       (run R17).
   * - 25
     - Speed grade: a clock leaf delayed by one buffer (37 to 57 ps at SS)
       for useful skew widens the register skew of our clock report from
       17.9 ps to 55 to 75 ps, over its 45 ps limit, and still falls short of
       the -49.5 ps of ``out_llr``.
     - high
     - Useful skew is not used; faster cells close the stages.
     - ``make VARIANT=fast clock-report`` (run R17).
   * - 26
     - Speed grade: the tree's cost to a path is not 36 ps of derate; the
       path gets 17.3 ps back as reconvergence pessimism, so it is about
       22 ps, and it lies in the branches that launch and capture do not
       share, not in the whole insertion delay.
     - medium
     - The report gives the pessimism of each path, and the plan bounds the
       unshared branches, not the insertion delay.
     - The timing report of run R16 (column ``crpr``).
   * - 27
     - Speed grade: the 600 ps logic rule of 1.1 was not derived again for
       813.8 ps, where the same method leaves about 70 ps for wires and
       skew, and 1.1 already carries 700 to 735 ps of logic in a stage.
     - medium
     - The plan derives about 655 ps of logic a stage from the 156.6 ps that
       R16 measures beside the logic, and synthesis works to the clock with
       its own layout estimate.
     - Run R16; the speed grade's synthesis and sign-off timing (run R17).
   * - 28
     - Speed grade: the fan-in cones' 10,798 logic cells are 34% of the
       placed cells, so SLVT on all of them would exceed the 32% cap, not
       come near it, and the expected 10 to 15% had no derivation.
     - low
     - Restated; the share is left to the repairs, which swap by slack, and
       is measured.
     - ``make VARIANT=fast slvt-share`` (run R17).
   * - 29
     - Speed grade: a utilization range of 50 to 62% contradicts a
       floorplan check held to about 53%, and would admit 70% more cell
       area than 1.1.
     - low
     - The speed grade keeps 1.1's range of 50 to 56%.
     - ``make VARIANT=fast check-floorplan`` (run R17).
   * - 30
     - Speed grade: SLVT cells are 12 to 16% faster at FF on short paths,
       not 10%, and hold holds only if no swap follows the last hold
       repair.
     - low
     - Restated, with the order of the repairs: setup then hold after the
       tree, and hold alone after routing.
     - Sign-off hold at FF (run R17).
   * - 31
     - Speed grade: the bench's partial-load run ends after 24,000 cycles,
       19.53 us at 813.8 ps, under the bench's own 20 us minimum.
     - low
     - Listed as open against the locked bench; the power report measures
       the window and says so.
     - ``make VARIANT=fast power`` (run R17) and ``tb/pending``.
   * - 32
     - Speed grade: the plan put the combiner in the middle; the floorplan
       puts it in the west half.
     - low
     - Corrected.
     - The speed grade's placed picture (run R17); the floorplan check holds
       no unit order for 1.1's plan.
   * - 33
     - Speed grade: the enable of bank pair 1's unit gate misses by 8.3 ps
       and the plan gave it no fix. The gate hangs near the root (91 ps)
       while its launching FIFO pointer sits three gates deeper (213 ps),
       and the gate's setup is 79 ps.
     - low
     - Named in the plan; faster cells on its 517 ps of logic are the fix,
       since the gate structure sets the skew.
     - Sign-off timing of the speed grade (run R17).
   * - 34
     - Bench change: one cause time served every ``ERRORS`` bit, so each
       clear waited for unrelated traffic. The errors run's
       ``RELEASE_RANGE`` clear went out about 800 ns after the pointer came
       back and ``CORE_RESET`` clears up to 5 us after their reset, and a
       design whose ``RELEASE_RANGE`` copies land three times later than the
       bound passed where the bench in ``tb/`` fails at 904.2 ps.
     - high
     - A latest copy time for each bit, from the causes of that bit alone.
     - The errors run on that fault fails at 904.2 and 813.8 ps on the
       changed bench (run R19).
   * - 35
     - Bench change: ``CORE_RESET`` took the event bound from core edge 70,
       so its clear always came after a second report of the same reset,
       and a design that reports a reset twice passed every run.
     - medium
     - ``CORE_RESET`` waits for the bench's bound on the first copy after a
       reset (64 core plus 4 ring cycles after it ends). A core reset holds
       the other bits only while ``core_rst_n`` is low.
     - ``ring_reset`` on that fault fails at 904.2 ps, as with the bench in
       ``tb/`` (run R19).
   * - 36
     - Bench change: the input-buffer rule restarted whenever the bench saw
       no room, also after a core reset had emptied the buffer, so a clear
       could stall until the watchdog without saying why.
     - low
     - A core reset counts the buffer as drained, the comment gives the
       room argument, and a clear whose causes go on for two latencies
       fails with its own message.
     - All runs at both periods and the sweep from 800 to 1000 ps (run
       R19).
   * - 37
     - Bench change: the stay-clear check fails a correct design if a clear
       is made while stimulus that causes the same event is still queued.
     - low
     - The comment states that clears are made once the stimulus behind the
       events has ended, as every caller does.
     - The errors run with the planted fault
       ``tests/faults/bench_errors_clear_lost.patch`` fails first on the new
       check (``make bench-faults``); no run of R19 fails it on the released
       RTL.
   * - 38
     - Bench change: the bring-up clear without a settling read applied to
       every run, and its comment missed that the power runs keep their
       timing only because the wait is zero there.
     - low
     - Only the workload, partial and idle runs skip the read; the comment
       says why the wait is zero at 904.2 ps, and the run notes any wait.
     - The three power runs' logs at 904.2 ps equal those of the bench in
       ``tb/`` (run R19).
   * - 39
     - Bench change: a comment pointed to the specification, 13 and 70 stood
       as bare numbers, and "64 edges" was one edge off the RTL.
     - low
     - Named constants; the edge-70 rule is gone with row 35.
     - Patch of run R19.
   * - 40
     - Bench change: the partial window at short periods crosses into the
       next subframe and holds its non-MBSFN symbol, which the comment did
       not say; at 813.8 ps the run grows from 54 to 101 us.
     - low
     - The comment says how the window is chosen at every period and what
       its twelve symbols hold.
     - The partial run at 904.2 ps equals that of the bench in ``tb/``; at
       813.8 ps its window is 46.9 us at 0.25 beats and reads a cycle (run
       R19).
   * - 41
     - Interface: the latency paragraph repeated the specification's values,
       and told software to count from the end of a cause that it cannot
       see for the beat events.
     - low
     - The interface keeps the bounds, says that ``CORE_RESET`` goes out in
       one word, and that beat events count from a time with room and the
       stream stopped.
     - The handshake measured in the bench's runs at six periods (run R19).
   * - 42
     - Bench change: the wait ended when the bench queued the clear, which
       the node took one or two ring edges later depending on process
       order, and it used the nominal core period, 1.6 ps short over eight
       cycles at 813.8 ps.
     - medium
     - The clear is sent so that the node takes it at the first ring edge
       after the deadline, checked from the packet's sampling edge, and the
       period comes from the clock's edges, with 5 ps for the
       synchronizers.
     - All runs at both periods and the sweep (run R19).
   * - 43
     - Bench change: the speed grade's partial power figure and the power
       report's acceptance of the 20 us failure belong to the bench in
       ``tb/``, and both change when the bench takes the change.
     - low
     - The power report lost its accepted failure when the bench took the
       change, and the partial figure was measured again over the new
       window (35.3%, from 36.1%).
     - Run R20: the speed grade's power runs pass with no accepted failure.
   * - 44
     - A short core reset at a ring period of 40 ns or more: a transfer from
       before the reset is copied just before the 64 cycles end, the core
       latches its first word while that acknowledge is on its way, and
       ``CORE_RESET`` is lost; from 60 ns a reset that the ring side sees
       as a short low pulse leaves the handshake copying one to two ring
       cycles apart. The 64-cycle wait holds only while two ring periods and
       three core cycles fit into 81 core cycles.
     - high
     - The ring node toggles ``ring_tick`` at every ring edge, and the core
       link counts four changes through a two-flop synchronizer after the
       reset before its first transfer (``eco/status_wait.patch``, release
       1.5). The crossing entry lists ``ring_tick`` as a synchronized level.
       The compact derivative and the speed grade keep the RTL of 1.1 and
       state a 30 ns bound on the ring period.
     - Status bench: fails on the RTL of 1.1 from 40 ns (run R22), passes on
       the patched RTL and the ECO's netlists from 10 to 100 ns at 904.2
       ps, 813.8 ps and 2 ns (runs R23 and R24, and CI).
   * - 45
     - Four-state simulation of the netlist of 1.5 with ``core_rst_n``
       released before the ring reset takes effect: ``ring_tick`` is unknown
       while the core counts, ``ring_edges`` and then the request turn
       unknown, and every read of ``STATUS`` and ``ERRORS`` returns unknown
       bits until the next core reset. The RTL stays known.
     - low
     - None in the design, since hardware has no unknown state. The
       integration notes tell a four-state netlist simulation to release
       the ring reset first or start from random values.
     - The review's netlist run; the bench, the status bench and the reset
       check release the ring reset first.
   * - 46
     - The specification derived 1.1's limit from 82 core cycles and a
       late-resolving first stage at the third ring edge, which gave 23.8
       and 21.4 ns. The RTL latches after 81 cycles, and that edge lies
       within a few hundred ps of the reset's effect, so the limit is about
       35 ns at 904.2 ps and 31 ns at 813.8 ps.
     - low
     - The derivation is corrected, and the layouts with the 64-cycle wait
       are supported to a 30 ns ring period, the slowest at which the
       status bench passes on their RTL.
     - Run R22 (30 ns passes, 40 ns fails); the review's model passes 1.1 at
       35.2 ns and loses ``CORE_RESET`` from 36.0 ns at 904.2 ps.
   * - 47
     - The specification ordered the acknowledge's fall before the fourth
       counted change because both cross two flops from the same ring
       edge, but two synchronizers can resolve a core edge apart.
     - low
     - The reason is stated from the reset's length: the first counted edge
       is at least a ring period after the last edge that can sample the
       request high, so the stale acknowledge rises by the second counted
       edge and falls by the third, a ring period before the fourth.
     - The review's model with random resolution (4,000 runs); the status
       bench.
   * - 48
     - Mutant: the core reset no longer clears the 64-cycle count. At a
       10 ns ring clock and 904.2 ps the four ring edges and the copy's own
       synchronizer alone bring the first copy to within 0.6 ns of the 64
       cycles, so neither the bench in ``tb/`` nor the status bench at that
       core clock saw it.
     - low
     - None in the design. The status bench runs at a 2 ns core clock too,
       where the 64-cycle count ends the wait, and catches the mutant there
       (first new word 100 ns after the reset ends, against 128 ns).
     - Sign-off's mutants with the status bench as an extra bench (run
       R23); at a release the bench in ``tb/`` alone counts, and the mutant
       is listed as a survivor there.
   * - 49
     - The metal-only ECO's DEF differs from its start in 111 nets. Two of
       them, ``net1861`` and ``_15384_``, are not the fix's: the router
       moved them aside beside ``spare_29`` through three M6 segments and
       five V5 vias, where the plan said that only M1 to M5 change. The
       goal of 110 nets allowed 4 such moves and the run made 5.
     - high
     - The fix's own nets stay on M1 to M5, and the specification and the
       configuration now keep only V6 and up, M7 and the top's grid among
       them. A detailed route with M5 as its top layer routes again every
       net with wire above M5 and ended with over 3,900 violations (run
       R26), so it is not used. The goal is 111, with the run that gave it.
     - Sign-off's ``frozen`` with ``layers`` V6 to M9 and ``nets_rerouted``
       (run R27).
   * - 50
     - The plan's reach table left out wire resistance and took the 5%
       derate as a flat 29 ps. Timed again, a chain of NAND2 and NOR2 in
       turn barely meets at 40 um. The status fix takes all 12 NAND2 of the
       four islands nearest the core link, so a second fix there finds its
       NAND2 about 40 um away. The fix's deepest path hops between islands
       over six spare levels and keeps 87.5 ps at SS, not the 280 ps that a
       24 um reach suggests.
     - medium
     - ``make spare-reach`` times the chains with the wire's resistance,
       the derate and one input of each gate on the path, and the
       specification takes its table and states the second fix and the
       deepest path. A mapping that fills one island before the next is
       not built and stays listed.
     - ``make spare-reach`` (run R25); the ECO's timing at every used
       spare (run R26).
   * - 51
     - 1,274 of the speed grade's 5,484 registers lie in the channels, 759
       of them more than 60 um from every island and the farthest 105 um,
       where the reach table fails. No fix of the bank pairs' registers can
       be made with spares.
     - medium
     - The limit is stated in the specification. Islands in the channels
       would crowd the rows that carry the pair logic and the SRAM pin
       access, so none are placed.
     - None; listed as a limit.
   * - 52
     - The ECO script joins a new register only to a leaf of a clock port,
       so a new register behind a unit gate stops it, although 95% of the
       core flops are gated. A mapped constant output stops it too, and an
       asynchronous-reset or falling-edge register has no spare.
     - medium
     - The limits are stated in the specification. The status fix needs
       none of these, and the script is not extended for fixes that have
       not been seen.
     - None; listed as a limit.
   * - 53
     - ``tick_seen`` joins chain 0, the last chain at 484 flops, after a flop
       130.6 um away in a channel. The link's slew rises from 52 to 212 ps
       against the 320 ps limit, and the read-data register before it loses
       80 ps of setup at SS, which it can spare.
     - low
     - None. Chains are kept within one flop of each other, which the
       floorplan check holds, and the link is timed like any other.
     - Sign-off's ``electrical`` and ``slack``, and ``make scan-shift``
       (run R27).
   * - 54
     - The plan cited runs that had no record, gave the islands' spread as
       3.7 um where one of the speed grade's spreads 3.79 um, gave the
       AOI21's leakage as 0.15 uW for 0.12 uW, and the ECO reported 7 dead
       gates where 14 cells are dead, since inverters that feed only dead
       gates were counted as loaded.
     - low
     - Records R25 to R27 are written, the figures are corrected, and the
       ECO's search counts a cell as dead when every load is a dead cell.
     - Runs R25 and R26.
   * - 55
     - The derivative's pins were not 1.1's: 501 of 517 signal pins stood
       elsewhere and 177 on another layer (north pins up to 26.1 um away),
       because the pin step derives its span from the SRAM top, 0.168 um
       higher, and orders the pins again. A top routed for 1.1 would not
       connect, and no check compared the pins.
     - high
     - The pin step copies every signal pin from 1.1's layout
       (``flow/pins_copied.tcl``), and the derivative's sign-off freezes
       pins, pin order and outline against 1.1's layout.
     - Sign-off's ``frozen`` (run R31); 517 of 517 pins equal (run R29).
   * - 56
     - The plan estimated only the SRAM-to-pair stage of the read path and
       said the 5:1 stage does not change. Every stage lost margin against
       1.6, and the select fan-outs bind: the 5:1 select at +121.1 ps and
       the output port at +128.6 ps on the second layout of R29, with the
       pair registers up to 122 um from their SRAM pins.
     - medium
     - The specification gives each stage's slack from ``make read-path``
       on the signed-off layout beside 1.6's, and says the derivative is
       timed at 904.2 ps only.
     - ``make read-path`` and sign-off's ``slack`` (run R31).
   * - 57
     - The plan said each bank's registers sit by their pins and that 22
       pins and two islands are the only new load in a channel. Pair 0's
       bank registers stand in pair 1's channel (as in 1.1), pair 4's
       write data in pair 3's, and channel 2 took 757 write-FIFO flops
       (59% of its rows, 23% in 1.1). Nothing in the scripts holds a pair's
       registers to its channel.
     - medium
     - The specification states what the placer does. No region per pair
       is made, since the channels route without overflow and timing
       closes, so the placement stays the placer's.
     - Sign-off's ``routing`` and ``slack`` (run R31); the register counts
       beside the SRAMs (run R29).
   * - 58
     - The clock tree is a level deeper than 1.1's and later: mean arrival
       223.6 ps at SS against 195.3 ps, skew 28.0 against 18.5 ps, and the
       SRAMs' lead over their bank registers ranged from -4.8 to +33.9 ps,
       not the plan's "within about 10 ps". A top balanced for 1.1 would
       see every port path later.
     - medium
     - The integration notes give the derivative's arrivals from ``make
       clock-report`` and the change a top must make; the specification
       gives the SRAM leads of the final layout.
     - ``make clock-report`` with sign-off's parasitics (run R31).
   * - 59
     - The hold repair put 100 buffers ahead of SRAM inputs (17 in 1.1),
       96 on write data between 20 and 70 um up the channel, because the
       SRAM clock no longer led its bank registers; the plan gave no count.
     - low
     - One BUFx12f a bank on the two clock pins gives the SRAMs back a lead
       of 7.8 to 21.2 ps at SS, and 58 buffers stand ahead of SRAM inputs
       (run R29, trial 4). The specification gives the count and the worst
       hold at the SRAM inputs.
     - ``make read-path`` (run R31).
   * - 60
     - The plan said a fix of a bank's registers can be made in metal as for
       the strip. The islands are near enough (26.8 um at most), but every
       bank-pair register is behind a clock gate, and the metal-only ECO
       script hangs a new register only on a leaf of a clock port (row 52);
       no make target runs the ECO on the derivative.
     - medium
     - The specification says the channel islands bring a fix's gates within
       reach, and that a new register behind a gate needs the ECO script
       extended, which stays a limit.
     - None; listed as a limit.
   * - 61
     - Nothing said what a top must change: twenty 256x64 layouts to merge,
       power and drop with 80 mW of SRAMs, the later clock arrival and the
       port margins.
     - medium
     - The integration notes have a section on the derivative, and its
       views come from ``make VARIANT=sram64 views``.
     - Sign-off's ``ir`` and ``power``, ``make views`` (run R31).
   * - 62
     - The drop of 1.35% and 1.33% came from a layout with other settings
       and fed M7 over its length, and run R29 had no record or row.
     - low
     - The specification quotes sign-off's drop with its run, and records
       R29 to R31 are written with their rows.
     - Runs R29 and R31.
   * - 63
     - Figures that did not follow: twenty halves, not ten, would need 334
       um side by side; a half has eleven address and control pins, not
       ten; the shared address pins stand up to 7.8 um apart, not 6; the
       0.168 um seam came from the placer while the settings said 0.144.
     - low
     - The text is corrected, and ``sram_seam`` is 0.168 um, the offset that
       puts the flipped half's pins on M4 tracks.
     - The floorplan check's seam items (run R29).
   * - 64
     - The derivative's spare list had other columns than 1.6's, and the
       metal-only ECO script reads the list by position.
     - low
     - The list has 1.6's columns, with the island's place last.
     - The stage's list (run R29).
   * - 65
     - The ten SRAM gates on the unit gates' outputs, 34 to 77 um of wire
       each, slow the pairs' trees: the bank registers of pair 1 arrive
       29.7 ps later than in 1.6 at SS, register skew is 35.5 and 26.0 ps
       at SS and FF (1.6: 18.5 and 15.7), and the mean insertion delay
       8.4 and 5.3 ps later than 1.1's. The plan did not say so.
     - medium
     - None in this release: skew and insertion stay within the clock
       report's 45 and 300 ps, and the port budgets count from the mean
       arrival. The specification and the integration notes state the
       arrivals. A buffer between each unit gate and its SRAM gates was not
       tried, since it would cost the lead.
     - ``make clock-report`` (run R36), ``scripts/review_lp/register_skew.tcl``
       (run R34).
   * - 66
     - The plan quoted figures of a superseded trial (1,976 hold cells and
       165 uW, 17 uW for the gates, about 40.5% with random data) and 1.1's
       SRAM lead as 1.6's.
     - low
     - The specification gives the signed-off layout's figures: 1,658 hold
       cells, 190 uW less, 7 uW for the gates, 38.5%, and 1.6's lead of -1.1
       to +17.0 ps over the registers' mean.
     - Run R36.
   * - 67
     - 1.345 pJ on each of 24,672 counted edges gives 0.81 mW, not 1.6 mW:
       the count is of clock cycles, and the Liberty charges 1.345 pJ on
       each rising and each falling edge.
     - low
     - The specification says 2.69 pJ a cycle.
     - Run R33.
   * - 68
     - On the first signed-off layout, setup and design repair had taken
       726 delay cells as ordinary buffers, one of them 77 ps on a combiner
       path with 59.5 ps of slack, and the floorplan check failed on the
       scan paths.
     - medium
     - The delay cells are freed for hold repair alone
       (``hold_cells_free``).
     - ``make check-floorplan`` (runs R35 and R36).
   * - 69
     - In the first ECO run on the compact, ``u_tick_sync.stage1`` joined
       chain 2 and drove a 92.7 um scan link through an SRAM channel: 11.7 fF,
       122 ps slew and 120.5 ps clock-to-output at SS against 71.4 ps for
       the other first stages, so about 60 ps less settling time.
     - medium
     - The compact's ECO stitches the synchronizer's two stages together
       and hangs no link on a synchronizer's first stage
       (``eco/status_compact.tcl``): 1.5 fF, 32.7 ps, 72.4 ps.
     - Run R41, ``scripts/review_compact_status/sync.tcl``.
   * - 70
     - The core reset's 16 new pins hung on the reset tree's root inverter
       (``_07658_``), whose slew rose from 82 to 155 ps at SS, and a path
       through it to a unit gate enable lost 29.9 ps. 1.5's rule takes the
       nearest driver, and the root stood 0.7 um nearer than its buffer.
     - medium
     - A deeper net whose driver stands within 3 um of the nearest wins
       (``eco_start_tie``): the new pins hang on ``net764``, and the path
       keeps 170.0 ps against 175.6 ps on 1.2.
     - Run R41, ``reports/eco_plan.txt`` (starts),
       ``reports/eco_nets.tsv``.
   * - 71
     - The plan counted three long scan links where there were six (in and
       out of each far insertion), and the link into ``tick_seen`` loaded
       the decoder port register ``dec_rd_data[23]``, whose output path fell
       from 210.6 to 139.4 ps at SS.
     - medium
     - No link follows a register whose output reaches a port, and the
       insertion is chosen by the link in and out together. The
       specification counts the links in and out. The output path is back
       at 210.6 ps.
     - Run R41, ``scripts/review_compact_status/nets.tcl``.
   * - 72
     - The six new sinks on ``clknet_leaf_23_core_clk`` delay its old sinks
       by 6.6 to 7.0 ps at SS and 2.6 to 3.8 ps at FF, which takes hold on
       ``pointers_ready/SI`` at FF from 7.2 to 2.7 ps, the block's worst.
       The plan's "most sinks on a leaf" named no limit, since none is set.
     - low
     - None: hold is met, and a hold cell would be one more change. The
       specification says the leaf's slew and arrival count, not fan-out.
     - Sign-off (run R41), ``scripts/review_compact_status/leaf_hold.tcl``.
   * - 73
     - The ECO's report kept the last path group's slack (``ring_tick``'s
       crossing path, 781.6 ps, shown as 9,562.6), left scan-in paths out of
       the new registers' hold (``u_tick_sync.q`` 53.3 against 18.6 ps at
       FF) and counted 70 rerouted nets where the router moved 73.
     - low
     - The report takes the worst group and both the D and SI pins of a
       new register. Sign-off's ``nets_rerouted`` counts the nets that the
       router moves aside.
     - ``reports/eco.txt`` of run R41.
