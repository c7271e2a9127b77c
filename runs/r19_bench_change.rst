R19: rehearsal of the proposed bench change
===========================================

The speed grade fails two runs of the bench in ``tb/`` at 813.8 ps for
reasons of the bench (R17, R18). The partial-load window is 24,000 cycles
long whatever the period, and the errors run clears ``RELEASE_RANGE`` while
the last copy of that event can still be on its way. We wrote a change of
the bench against ``tb/`` in ``changes/bench_any_period.patch`` and tried it
in a scratch clone whose copy of the lock held the changed bench. This is a
rehearsal, not a sign-off, and none of its figures go into
``runs/signoff.csv``. ``tb/`` is unchanged and its six open rows for the
speed grade stay.

The patch of this run has the SHA-256
``a2c480e40b182956f7f3af27d2a888ad67f7a58e745ad25b14f2c60ae1014d0a``
(commit 4cd8154). It changes ``tb/tambour_pmd_tb.sv`` only.

What the change does
--------------------

- The partial-load window starts at the first beat of symbol 2. Where five
  symbols at one beat in four last 20 us (core periods of 833.5 ps and
  more) it ends with symbol 6 as before. Below that it runs over twelve
  symbols, or a multiple of twelve, into the next subframe, which holds the
  workload's mix (79% data beats), and the stream gets that subframe too.
  The 20 us rule, the one-in-four bounds and every FIGURE line stay. Below
  833.5 ps the window's share of symbols with reference signals is the
  workload's 3 of 12 (with the non-MBSFN symbol), not the 2 of 5 of the
  five-symbol window, because no longer run of whole symbols holds 2 in 5;
  its data share moves from 80% to 79%.
- Each core event bit gets the latest time at which a copy carrying it can
  land, from the status latency that the specification derives
  (``9 Tr + 8 Tc`` after the edge that samples the cause). The causes are
  read and release addresses of 2560 or more, beats that may still wait in
  the input buffer, core and ring resets, and for ``CORE_RESET`` the bench's
  existing bound on the first copy after a reset. A clear is sent so that
  the node takes it at the first ring edge after the last copy of the bits
  it clears, and one latency after the clear the bits must still read 0,
  which is a new check. The three power runs skip that read, because it
  would move their windows; the wait before their clear is zero at 904.2 ps.

Commands
--------

.. code-block:: text

   # scratch clone beside a scratch copy of the lock, where signoff lock looks for it
   make VARIANT=fast THREADS=8 layout          # speed grade netlists; DEF equal to R17's
   signoff run signoff/tambour_pmd_fast.toml --only design,bench -j 4 --out build/rehearsal/locked_fast_bench
   signoff run signoff/tambour_pmd.toml --only design,bench,coverage,mutants -j 6 --out build/rehearsal/locked_904
   git pull                                     # 4cd8154
   patch -p1 < changes/bench_any_period.patch
   # the scratch copy of the lock takes the changed tb/tambour_pmd_tb.sv
   # tb/pending: the six tambour_pmd_fast rows removed, since nothing fails under them
   signoff lock                                 # LOCK PASS
   signoff run signoff/tambour_pmd.toml --only design,bench,coverage,mutants -j 4 --out build/rehearsal/patched_904
   signoff run signoff/tambour_pmd_fast.toml --only design,bench,coverage,mutants -j 4 --out build/rehearsal/patched_814
   signoff run signoff/tambour_pmd_fast.toml --only gatesim -j 3 --out build/rehearsal/patched_814_gatesim

   make THREADS=6 layout                        # 1.0's netlists, for its gate-level runs; DEF equal to R17's
   signoff run signoff/tambour_pmd.toml --only gatesim -j 8 --out build/rehearsal/patched_904_gatesim

   # another clean clone, of 005ae4f, with tb/ as committed (simulator of tools/)
   make bench-change                            # 33 s
   make bench-change-faults                     # 13 s
   make bench-change BENCH_CHANGE=none BENCH_CHANGE_DIR=build/bench_locked BENCH_CHANGE_SWEEP=0.9042
   make bench-change BENCH_CHANGE=changes/FAULT.patch BENCH_CHANGE_DIR=build/tb_fault_FAULT \
     BENCH_CHANGE_PERIODS= BENCH_CHANGE_SWEEP_RUNS=RUN BENCH_CHANGE_SWEEP="0.9042 0.8138"

The bench in ``tb/`` on the same clone
--------------------------------------

Before the patch, the speed grade's bench fails as in R18 (sign-off, and
the same two runs with ``BENCH_CHANGE=none`` in the simulator of ``tools/``):

.. code-block:: text

   OPEN  bench        14 of 16 items passed, 76 s
           fail run/test=partial: BENCH FAIL at 47457.014 ns: partial-load window of 19532.7 ns, expected at least 20 us
           fail run/test=errors: BENCH FAIL at 7891.303 ns: ERRORS reads 00000050, expected 00000040

At 904.2 ps it gives coverage of 512 of 512 lines and 163 of 163 branches,
and catches 29 of 30 mutants and 20 of 20 in control logic
(``locked_904``).

Results with the change
-----------------------

.. list-table:: Sign-off's function checks, bench in ``tb/`` and changed bench
   :header-rows: 1

   * - Check
     - ``tb/``, 904.2 ps
     - Change, 904.2 ps
     - ``tb/``, 813.8 ps
     - Change, 813.8 ps
   * - Bench runs passing
     - 12 of 12
     - 12 of 12
     - 10 of 12
     - 12 of 12
   * - Lines; branches
     - 100%; 100%
     - 100%; 100%
     - no figure
     - 100%; 100%
   * - Mutants; in control logic
     - 29 of 30; 20 of 20
     - 29 of 30; 20 of 20
     - no figure
     - 29 of 30; 20 of 20
   * - Gate-level runs, synthesized and routed, four starts each
     - 24 of 24 (R18)
     - 24 of 24 (1.0's netlists)
     - partial and errors fail (R18)
     - 24 of 24
   * - Partial window
     - 9,322.5 to 31,014.9 ns
     - 9,322.5 to 31,014.9 ns
     - 19,532.7 ns long
     - 8,387.9 to 55,271.0 ns (46.9 us)

The draw of mutants is the same in all three runs (``mutants.csv`` equal
but for the run that caught each one), with the same survivor: the
demapper's 16-bit saturation (``rtl/tambour_demapper.sv:252``), which never
changes an LLR. Beats and reads stay at 0.2500 a cycle in both windows. At
904.2 ps the logs of the workload, partial and idle runs equal those of the
bench in ``tb/`` line for line, their FIGURE lines included, so the released
configurations' power figures and records stand. The twelve runs took
7.2 s (904.2 ps) and 6.2 s (813.8 ps) of simulation together on a loaded
machine, under sign-off's 40 s; the partial run at 813.8 ps simulates
101 us in place of 54 us.

``make bench-change`` (clean clone of 005ae4f, same patch): the twelve runs
at 904.2 ps through ``tb/run.sh``, the twelve at 813.8 ps, and the partial
and errors runs at every period from 800 to 1000 ps in 5 ps steps, all in
the simulator of ``tools/``, which gives the same partial window at
813.8 ps as sign-off's simulator.

.. code-block:: text

   12 passed, 0 failed                  (tb/run.sh, 904.2 ps)
   0.8138 workload PASS ... 0.8138 enable PASS
   0.800 partial PASS
   0.800 errors PASS
   ...
   1.000 errors PASS
   94 runs passed, 0 failed

Planted faults
--------------

Each fault is a patch of the RTL in ``changes/``, applied in the scratch
copy, with and without the change. With the change the new check is the
first failure (for example ``ERRORS reads 00000010 100.0 ns after a clear
of 00000010``), and ``make bench-change-faults``, which CI runs, needs it to
be. The bench in ``tb/`` fails the first two at 813.8 ps for its own
reason as well, and catches a reset reported twice only at 904.2 ps, as the
changed bench does.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - ``tb/``
     - Change, 904.2 ps
     - Change, 813.8 ps
   * - ``errors_clear_lost``: a write of 1 no longer clears
       ``RELEASE_RANGE``
     - errors
     - fails, both periods
     - fails, new check
     - fails, new check
   * - ``release_range_late``: copies of ``RELEASE_RANGE`` up to three times
       later than the latency
     - errors
     - fails, both periods
     - fails, new check
     - fails, new check
   * - ``core_reset_twice``: a core reset reported in two words
     - ring_reset
     - fails at 904.2 ps only
     - fails, new check
     - passes, as ``tb/``

Handshake latency against the bound
-----------------------------------

A scratch copy of the bench in ``tb/`` with a monitor on the handshake (not
committed) ran all twelve runs at 813.8, 850, 880, 904.2, 950 and 1000 ps.
The longest time between two transfers was 61.9 to 62.7 ns against
``6 Tr + 6 Tc`` (64.9 to 66.0 ns), the longest from a latch to its copy
29.7 to 30.0 ns against ``3 Tr``, and the longest from the edge at which the
core collects an event to its copy 87.8 to 88.4 ns against ``9 Tr + 6 Tc``
(94.9 to 96.0 ns). The ring reset run was left out of these maxima, since
the monitor counted transfers that the reset held.

Review
------

The diff was reviewed against the bench in ``tb/`` with the
specification's status section and the interface's latency. The first
version kept one cause time for every bit, so a clear waited for unrelated
traffic (the errors run's ``RELEASE_RANGE`` clear went out about 800 ns
after the pointer came back) and a late or doubled copy could pass. That
and the other findings are rows 34 to 43 of ``doc/design_review.rst``; the
version of this run has them fixed, apart from row 43, which waits for the
bench to take the change. A first pass of the review had a brief without the
requirements' paragraphs on style and tools; its findings are among the
rows and were fixed in the same way.

Not done, and what follows
--------------------------

- No sign-off: ``tb/`` still holds the bench that fails at 813.8 ps, and
  the speed grade stays open until the lock takes the change.
- The sweep ran in the simulator of ``tools/`` only; sign-off's simulator
  ran the two periods of the table.
- Once the bench takes the change, the speed grade's partial power figure
  (36.1%, R17) is measured over the new 46.9 us window and will move, and
  the power report's acceptance of the 20 us failure for the speed grade
  (``BENCH_ACCEPTED`` in the Makefile) is to be removed.
- The bench's seed is fixed at 1, as sign-off runs it; seeds 2 to 4 were
  tried on the first version during the review only.

Where the change went
---------------------

The lock's bench took the change whole: its ``tb/tambour_pmd_tb.sv`` is
the bench of ``tb/`` with this run's patch applied (SHA-256
``6820300fd7a23d1f3b6a187e975a912b79158f914ac8c99411f8a61bbade1650``).
Commit 105cd0f copied it into ``tb/`` and dropped the speed grade's six
rows of ``tb/pending``. Commit 1779331 retired the patch and the make
target that applied it. The sweep and the planted faults stay as checks of
the bench in ``tb/``: ``make bench-sweep`` runs the twelve runs at 904.2 and
813.8 ps and the partial and errors runs from 800 to 1000 ps, and ``make
bench-faults`` plants the three faults, now ``tests/faults/bench_*.patch``,
each of which must still be caught first by the stay-clear check after a
clear. Both are in CI. The speed grade's sign-off, its power figures over
the new window and the removal of ``BENCH_ACCEPTED`` are in run R20.
