TAMBOUR-PMD specification
=========================

TAMBOUR-PMD demodulates the PMCH of extended-CP MBSFN subframes in the LTE
broadcast path of the modem. It takes one subcarrier per cycle from the FFT
and channel-estimate buffer on the west edge, combines four receive antennas
with an MMSE weight, demaps 64QAM into six 4-bit LLRs, descrambles them and
writes them into a ring of ten 256x128 SRAMs that the turbo decoder reads
from the east edge. Configuration and status travel on the register ring
along the north edge. The block is hardened as one flat ASAP7 macro,
``tambour_pmd``, at 1105.92 MHz.

What is seen at the ports and registers, cycle by cycle, is in
:doc:`interface`. This document says how the block works and why its sizes
are what they are.

Data flow
---------

.. code-block:: text

   rx_* --> u_input --> u_combiner --> u_demapper --> u_descrambler --> u_softbuf --> dec_*
   (west)   skid,       conj(h)*y,     xhat, mu,      Gold sequence      packer, FIFO,  (east)
            sequencer   |h|^2, 1/d,    LLRs           6 bits/subcarrier  10 SRAMs,
                        1/noise                                          read path
   ring_in_* --> u_regring --> ring_out_*     (north, ring_clk)

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - Input stage and subframe sequencer
     - ``u_input``
     - Two-entry skid buffer, symbol and subcarrier counting, dropping of
       non-MBSFN symbols and MBSFN reference-signal positions, noise variance
       per symbol, length and index checks, subframe start and flush,
       credits toward the soft buffer.
   * - MMSE combiner
     - ``u_combiner``
     - Four lanes of ``conj(h)*y`` and ``|h|^2``, their sums, ``d = p + n``,
       the reciprocal ``r = 1/d``, and a second reciprocal ``q = 1/n`` once
       per symbol.
   * - Soft demapper
     - ``u_demapper``
     - ``xhat = z*r``, ``mu = p*r``, max-log distance terms, LLR scale
       ``s = d*q``, rounding and saturation.
   * - Descrambler
     - ``u_descrambler``
     - LTE Gold sequence, six bits per subcarrier.
   * - Soft buffer
     - ``u_softbuf``
     - Packer, 8-word write FIFO with credits, bank arbitration, five
       bank-pair slices, read pipeline, write and release pointers.
   * - Register ring
     - ``u_regring``
     - Ring node, registers, clock-domain crossings.

The datapath never stalls. Back-pressure acts only at ``rx_ready``: a data
subcarrier that opens a new ring word enters the datapath only when a FIFO
slot and a ring word are reserved for that word, counting every word still in
the pipeline. Each pipeline stage's data registers sit behind a clock gate
whose enable is the valid bit of the stage before it, and the valid bits run
on the free clock or behind their unit's gate (see Power and clock gating).

Frame structure
---------------

An extended-CP MBSFN subframe at 15 kHz has 12 OFDM symbols, ``l`` = 0 to 11.
The first one or two symbols (``NON_MBSFN_SYMBOLS``) form the non-MBSFN region
and carry no PMCH, so they are dropped whole. A symbol carries
``12 * N_RB`` subcarriers, ``k`` = 0 to ``12 * N_RB - 1``, with ``N_RB``
from 6 to 100.

MBSFN reference signals are placed as 3GPP TS 36.211 gives them (Physical
channels and modulation, section 6.10.2.2, MBSFN reference signals, mapping
to resource elements) for 15 kHz spacing: in slot 0 at ``l = 2``, in slot 1
at ``l = 0`` and ``l = 4``, with ``k = 2m`` for ``l != 0`` and
``k = 2m + 1`` for ``l = 0``. Counted in the subframe this is:

.. list-table:: Reference-signal positions
   :header-rows: 1

   * - Symbol in subframe
     - Reference signals on
   * - 2
     - even ``k``
   * - 6
     - odd ``k``
   * - 10
     - even ``k``

Every other subcarrier of symbols ``NON_MBSFN_SYMBOLS`` to 11 is a data
subcarrier. At 100 RB with one non-MBSFN symbol a subframe has
``11 * 1200 - 3 * 600 = 11,400`` data subcarriers, and with two, 10,200. At
6 RB the counts are 684 and 612.

Data subcarriers are numbered ``j`` = 0, 1, ... in the order in which they
arrive within the subframe, which is the standard's order of mapping (first
``k``, then ``l``, section 6.3.5).

Input stage
-----------

A beat is accepted when ``rx_valid`` and ``rx_ready`` are both 1 at a rising
edge of ``core_clk``. ``rx_first`` marks ``k = 0`` of a symbol, and
``rx_symbol``, ``rx_subframe`` and ``rx_noise_var`` are taken on that beat
only. A subframe starts with a first beat whose ``rx_symbol`` is 0 and
``rx_subframe`` is 0 to 9.

The sequencer counts beats within the symbol and classifies each one:

- a beat of a symbol below ``NON_MBSFN_SYMBOLS``, or at a reference-signal
  position, is dropped;
- the beat ``k = 12 * N_RB - 1`` of symbol 11 is the last data subcarrier of
  the subframe, after which the packer closes its word;
- every other beat of symbols ``NON_MBSFN_SYMBOLS`` to 11 is a data
  subcarrier.

After a core reset, and whenever enable rises, the input stage accepts and
discards beats until a subframe starts, and writes nothing to the ring before
then. An upstream buffer that was stopped in the middle of a subframe can
therefore always drain. While discarding, nothing is checked or counted.

Errors do not stop the stream. Each sets an event bit (see
:doc:`interface`) and is handled as follows.

.. list-table:: Stream errors
   :header-rows: 1

   * - Case
     - Handling
   * - First beat with ``rx_symbol`` above 11 or ``rx_subframe`` above 9
     - The whole symbol is accepted and dropped (index range).
   * - First beat before ``12 * N_RB`` beats of the symbol have arrived
     - The short symbol ends there; what arrived of it stands, and the new
       symbol starts normally (short symbol).
   * - Beat without ``rx_first`` after ``12 * N_RB`` beats
     - Accepted and dropped (long symbol).
   * - Subframe start while the previous subframe has an open word
     - The input stage sends a flush token with the subframe's first beat,
       so the open word is closed and written first, then the new subframe
       starts a new word.

Symbols are taken in the order they come. The sequencer does not check that
``rx_symbol`` increases, and it applies the reference-signal pattern of the
symbol index given. Only the first beat of symbol 0 starts a subframe and
gives its number to the word tags and to ``c_init``; the subframe field of
later symbols is only range-checked. Data that follows the last subcarrier of
symbol 11 without a new subframe start continues the subframe's numbering and
scrambling, and opens a word at slot 0 without the subframe-start flag. An error in a
dropped, out-of-range symbol is still counted, and a long symbol is counted at
every extra beat (the event bit is sticky either way).

The sequencer keeps its own count of the slots of the open word. A word is
left open by a short or dropped symbol 11, by a symbol after 11, or by a
first beat with ``rx_symbol = 0`` in mid-subframe. In each case the first
beat of the next subframe, which is always dropped because symbol 0 is a
non-MBSFN symbol, carries a flush token down the datapath ahead of the new
subframe's first data subcarrier. The packer therefore never sees a subframe
start with a word open, and the rest of a short last symbol waits in the open
word until the next subframe starts or enable falls. A flush token takes no
credit, and a flush with no word open writes nothing.

The noise variance of a symbol travels with the symbol's first data
subcarrier into the combiner, where its reciprocal is formed once.

Arithmetic
----------

The reference model (``model/tambour_pmd_model_pkg.sv``) fixes every width
and rounding below, and the RTL matches it bit for bit. Two helpers recur:

- ``rha(v, s)``, rounding half away from zero of ``v / 2^s`` for ``s >= 1``:
  ``sign(v) * ((|v| + 2^(s-1)) >> s)``.
- ``sat(v, lo, hi)``, clamping to ``[lo, hi]``.

Combiner
~~~~~~~~

For antenna ``a`` (bits ``12a+11`` to ``12a`` of each 48-bit port), with
12-bit two's-complement ``hr, hi, yr, yi``:

.. code-block:: text

   zr_a = hr*yr + hi*yi          25 bits signed
   zi_a = hr*yi - hi*yr          25 bits signed
   p_a  = hr*hr + hi*hi          24 bits unsigned
   z    = sum over a of (zr_a, zi_a)   27 bits signed each
   p    = sum over a of p_a      26 bits unsigned
   n    = noise_var * 2^8        noise aligned to p
   d    = p + n                  26 bits unsigned

Every product is 24 bits signed. Full-scale inputs of ``-2048-2048j`` on all
four antennas give ``Re(z) = 2^25`` and ``p = 2^25``, which is why ``z`` has
27 bits and ``p`` 26. The largest ``d`` is ``2^25 + 65535 * 2^8``, below
``2^26``.

Reciprocal
~~~~~~~~~~

``recip(x)`` takes an unsigned ``x > 0`` of up to 26 bits and returns a
12-bit mantissa ``R`` in 2048 to 4095 and an exponent ``e`` such that
``1/x`` is close to ``R * 2^-(12+e)``:

.. code-block:: text

   e    = floor(log2 x)                         0 to 25
   m    = x << (25 - e)                         26 bits, bit 25 set
   i    = m[24:17]                              table index
   t    = m[16:9]                               interpolation fraction
   T[k] = min(65535, floor((2^25 + 256 + k) / (2 * (256 + k))))   k = 0 to 256
   Ri   = T[i] - (((T[i] - T[i+1]) * t + 128) >> 8)
   R    = min(4095, (Ri + 8) >> 4)

``T`` is ``2^24 / (256 + k)`` rounded to the nearest integer, with its first
entry clipped to 16 bits. The RTL builds the 257 entries with a constant
function of this formula, so there is no table file to keep in step.

Per subcarrier the combiner forms ``recip(d)`` (mantissa ``R``, exponent
``e``) and keeps the top 12 bits of the normalized value, ``dm = m[25:14]``.
Per symbol it forms ``recip(noise_var)`` (mantissa ``Rq``, exponent ``eq``,
0 to 15) and the gain

.. code-block:: text

   G = (Rq * 2528 + 2048) >> 12                  1264 to 2527

where 2528 is ``4/sqrt(42)`` in 12 fractional bits. ``G / 2^(12+eq)`` is
close to ``(4/sqrt(42)) / noise_var``.

Demapper
~~~~~~~~

The equalized symbol and the MMSE gain carry 10 fractional bits:

.. code-block:: text

   XI = sat(rha(Re(z) * R, e + 2), -32768, 32767)
   XQ = sat(rha(Im(z) * R, e + 2), -32768, 32767)
   MU = min(2047, (p * R + 2^(e+1)) >> (e + 2))
   T2 = (MU * 1264 + 2048) >> 12                 2/sqrt(42) times mu
   T4 = 2 * T2

1264 is ``2/sqrt(42)`` in 12 fractional bits. The standard's 64QAM mapping
(3GPP TS 36.211, section 7.1.4) puts bits ``b0, b2, b4`` on the I axis and
``b1, b3, b5`` on the Q axis, and the points of one axis lie at odd
multiples of ``u = T2 / 2``. A max-log term is the squared distance from
``XI`` to the nearest point whose bit is 1, less that to the nearest point
whose bit is 0, divided by ``4u``. With ``A = |XI|`` and ``S = sign(XI)``
the I axis gives:

.. code-block:: text

   A in              D0                  D2            D4
   0 to T2           XI                  3*T2 - 2*A    T2 - |T4 - A|
   T2 to T4          2*XI - T2*S         T4 - A        T2 - |T4 - A|
   T4 to 3*T2        3*XI - 3*T2*S       T4 - A        T2 - |T4 - A|
   above 3*T2        4*XI - 6*T2*S       5*T2 - 2*A    T2 - |T4 - A|

``D1, D3, D5`` come from ``XQ`` in the same way. A positive term favours a
0 bit. The pieces meet at the thresholds, so a value on a threshold takes
either row. Every term is exact in integers: ``D0`` lies within ``+-2^17``
(19 bits signed), ``D2`` within ``+-2^16`` and ``D4`` within ``+-2^15``. For
example, ``XI = 948`` with ``T2 = 271`` gives ``D0 = 2166``, ``D2 = -541``
and ``D4 = -135``.

The LLR scale is ``s = d * q = 1 + SINR`` times the constant ``4/sqrt(42)``
held in ``G``. It is never formed as ``1 - mu``, because a rounded ``R`` can
push ``mu`` to or past 1 at high SINR, and ``1 - mu`` would then vanish or
change sign. With ``SM = (dm * G) >> 12`` (632 to 2526) and
``sh = 29 + eq - e``:

.. code-block:: text

   LLRb = sat(rha(Db * SM, sh), -7, 7)           b = 0 to 5

``sh`` lies between 4 and 21 when ``noise_var > 0``, since ``d >= 256 *
noise_var``. A term of ``2^15`` or more gives +7 or -7, because ``SM`` is at
least 632, so the RTL carries each term's magnitude clamped to ``2^15``.
Two special cases come first:

- ``d = 0`` gives all six LLRs 0;
- ``noise_var = 0`` (with ``d > 0``) gives +7 or -7 by the sign of ``Db``,
  and 0 where ``Db = 0``.

An LLR is 4-bit two's complement in -7 to +7; -8 is never produced. It is the
log-likelihood ratio of a 0 over a 1 in natural-log units, so at an SINR of
20 dB the inner points already saturate.

Descrambler
~~~~~~~~~~~

The scrambling sequence is the length-31 Gold sequence of 3GPP TS 36.211,
section 7.2, ``c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2``, initialized at the
start of each subframe with ``c_init = floor(ns/2) * 2^9 + N_ID_MBSFN``
(section 6.3.1), where ``ns/2`` is the subframe number (``rx_subframe``) and
``N_ID_MBSFN`` the configured MBSFN area ID. Bit ``6j + b`` of the sequence
belongs to LLR ``b`` of data subcarrier ``j``. Where that bit is 1 the LLR is
negated, which is exact because LLRs lie in -7 to +7.

Because ``x1`` starts from a fixed state, its state 1600 steps on is a
constant. The state of ``x2`` 1600 steps on is a fixed GF(2) matrix times
``c_init``, so the descrambler loads both at each subframe start and then
steps six positions per subcarrier.

Soft buffer
-----------

The ring holds 2,560 words of 128 bits, 12,800 subcarriers.

.. list-table:: Word format
   :header-rows: 1

   * - Bits
     - Field
   * - ``24s+23`` to ``24s`` (``s`` = 0 to 4)
     - Subcarrier ``s`` of the word, LLR ``b`` in bits ``4b+3`` to ``4b``
       of the field
   * - 122 to 120
     - Number of valid subcarriers, 1 to 5
   * - 123
     - Subframe start: the word holds data subcarrier 0 of a subframe
   * - 127 to 124
     - Subframe number, 0 to 9

Packing is continuous within a subframe: up to the last subcarrier of
symbol 11, data subcarrier ``j`` goes to slot ``j mod 5`` of the subframe's
word ``floor(j / 5)``. The last word of a
subframe is padded with zeros, tagged and written as soon as the subframe's
last data subcarrier is packed, and the next subframe starts a new word. When
enable falls the open word is closed the same way.

Word address ``a`` (0 to 2559) lives in pair ``a[11:9]``, bank
``2 * a[11:9] + a[0]``, row ``a[8:1]``. Consecutive words alternate between
the two banks of a pair, so a decoder reading a code block one word per
cycle right behind the writer leaves the writer's bank free every other
cycle.

Pointers
~~~~~~~~

``dec_wr_ptr`` is the address of the next word to be written, and moves only
after that word's SRAM write has completed. Every word from
``dec_release_ptr`` up to but not including ``dec_wr_ptr``, in ring order,
holds its final data. ``dec_release_ptr`` is the first word that the decoder
has not released. The ring is full when one more word would make the write
pointer equal to the release pointer, so one word always stays unused and
equal pointers mean an empty ring.

After a core reset the block and the decoder agree on an empty ring before
anything is written. Moving the write pointer back to the release pointer
would not do, because a release that the decoder sends after the reset would
then pass the write pointer, and the decoder would take stale words as new.

.. list-table:: Pointer start-up after a core reset
   :header-rows: 1

   * - Step
     - ``dec_wr_ptr``
     - Block waits for
     - Decoder does
   * - 1
     - 4095
     - ``dec_release_ptr = 4095``
     - discards every word it holds, then drives 4095
   * - 2
     - 0
     - ``dec_release_ptr = 0``
     - drives 0
   * - 3
     - 0 and counting
     - nothing: the ring is empty and input may start
     - normal operation

The block accepts no sample beat before step 3. A late answer to an earlier
start-up must not be taken for an answer to a new one: a short second reset
just after step 1 would otherwise let the block see the decoder's old 4095,
move on, and then accept the decoder's late 0 while the decoder has not yet
seen the new reset. The pointer protocol model found this case. The
interface therefore holds ``core_rst_n`` low for at least 16 edges and the
decoder to answer within 8, so the decoder's last answer before the reset
ends is always 4095. A ``dec_release_ptr`` of 2560
or more during normal operation sets the release-range event and is taken as
a full ring, so nothing is written until it returns to a valid address.

Write path and credits
~~~~~~~~~~~~~~~~~~~~~~

The packer hands each finished word to an 8-word flop FIFO. Words leave the
FIFO in order, one per cycle at most, and the head waits while a read is
using its bank. The input stage opens a word (takes one credit) when it issues
the first data subcarrier of a word; a credit stands for one FIFO slot and one
free ring word, and returns when the word's write completes and the pointer
moves. With ``W`` words opened and not yet written, a new word may be opened
only while ``free - W >= 1`` and ``FIFO_WORDS - W >= 1``, where
``free = (release - wr_ptr - 1) mod 2560``. The first data subcarrier of a
word waits at the head of the input stage until then, and ``rx_ready`` falls
once the skid buffer fills.

A closed word is written, and ``dec_wr_ptr`` passes it, at most 17
``core_clk`` cycles after the beat that closes it is accepted (its last
data subcarrier, or the first beat of the next subframe) or the core sees
enable fall, or 18 cycles after the block samples a ``dec_release_ptr``
that gives it room in the ring, whichever is later. One more cycle is
added for each word ahead of it in the FIFO and for each read of its bank
or of the bank of a word ahead of it. A word closed by a beat takes 15
cycles, and the word that an enable fall closes takes 17 after the core
sees the fall.

Read path
~~~~~~~~~

A read accepted at edge ``t`` returns at edge ``t + 5``. Its stages are the
east input flop (edge ``t``), the bank's own address register (``t + 1``), the
SRAM (``t + 2``), the bank-pair data register with its 2:1 mux (``t + 3``),
and the east output flop behind a 5:1 mux (``t + 4``), which the decoder
samples at ``t + 5``. A read has priority at its bank. A read of an address
of 2560 or more returns zeros and sets the read-range event.

Each bank has its own address, enable and write-enable register, so a read of
one bank and a write of the other bank of the same pair can share a cycle.
Only the write-data register is shared in a pair.

Register ring and crossings
---------------------------

The ring node in the ``ring_clk`` domain registers each packet at its input
and again at its output. A packet whose address falls in the block's window
(``addr[15:4] = 0x500``) and whose ``done`` is 0 is served in passing: a
write updates the register, a read replaces the data, and ``done`` is set.
Other packets pass unchanged. The registers are listed in :doc:`interface`.

Configuration (MBSFN area ID, ``N_RB``, ``NON_MBSFN_SYMBOLS``) crosses to the
core as held data, with ``ENABLE`` through a two-flop synchronizer. The core
copies the configuration on the rising edge of its synchronized enable. The
ring side refuses configuration writes while ``ENABLE`` is 1, so the held data
is stable whenever the core samples it.

Status goes the other way through a free-running four-phase request and
acknowledge, both through two-flop synchronizers. The core latches a status
word (write pointer, state bits and the events collected since the last
transfer) and raises the request; the ring side copies it, ORs the events
into ``ERRORS`` and acknowledges. The core hands the events it has collected
to the status word at the edge at which it latches it and collects the later
ones for the next transfer, so no event is lost or counted twice, and the
ring side never has to reach into the core domain to clear them. Both
handshakes return to idle when either side is reset.

After a core reset the core waits before it latches its first status word.
A core reset can drop the request while the ring side is still
synchronizing it, and an acknowledge of the dropped transfer can still be on
its way. Such a transfer, started before the reset, can still be copied up
to three ring cycles after the reset takes effect. It carries the word and
events from before the reset, and an acknowledge that reaches the core while
its request is 0 clears nothing. The wait has to outlast all of that, so
that the held word never changes at a ring edge that copies it and the ring
side sees the request low before it rises again.

From release 1.5 the wait ends on evidence from the ring side. The ring
node toggles a flop (``ring_tick``) at every ``ring_clk`` edge while it is
out of reset, and the core link counts the toggle's changes through a
two-flop synchronizer from the end of the core reset. The first new word is
latched once the core has counted 64 ``core_clk`` cycles and four
``ring_clk`` edges. Every counted change comes from a ring edge after the
request fell, since the reset lasts at least 17 core cycles. So the first
counted edge comes at least one ring period after the last ring edge that
can sample the request high. A stale transfer is then copied by the second
counted edge, and its acknowledge rises by then and falls by the third,
a full ring period before the fourth. The core also needs its synchronized
acknowledge at 0 to start, so it never takes that acknowledge for its own,
and the held word changes at least two ring periods after the last stale
copy. This holds for any ``ring_clk`` period of 10 ns or
longer. At 100 MHz the four ring edges come before the 64 cycles at both
core clocks, so the wait ends exactly as it did.

The first copy of a word latched after the reset, which sets the core-reset
event in ``ERRORS``, comes no earlier than 64 ``core_clk`` cycles after the
core reset ends (the fifth rising edge after ``core_rst_n`` rises), and no
later than four ring cycles after the later of those 64 cycles and five
ring cycles. Apart from the one earlier transfer, ``STATUS`` keeps the last
word copied before the reset until then. A ring clock that stops, or a ring
reset that lasts, holds the core's first transfer until the ring runs
again. The toggle costs one ``ring_clk`` flop and six ``core_clk`` flops on
the free clock.

Release 1.1 and the two layouts built from its RTL, the compact derivative
and the speed grade, wait for the 64 cycles alone, as released; their
status ECOs (Status ECO) add the four ring edges. From the core edge at
which the shortest reset takes effect to the edge that latches the first
new word there are 81 core cycles (17 of reset, 64 of wait). The last stale
copy lands up to two ring periods after the request falls, and its
acknowledge needs up to three core cycles more to be seen, so the wait
holds only while two ring periods and three core cycles fit into those 81:
a ring period up to about 35 ns at 904.2 ps and 31 ns at 813.8 ps. The
status bench (``tests/tambour_pmd_status_tb.sv``) passes on that RTL at
ring periods of 10, 20 and 30 ns and fails from 40 ns on at both core
clocks (run R22), so we support those layouts down to a 30 ns ring period
(33.3 MHz). Past the limit a ``CORE_RESET`` event can be lost, and a reset
that the ring side sees as a short low pulse on the request leaves three
handshake edges in flight, so that copies follow one to two ring cycles
apart and the held word can change at a copy edge.

Status latency
~~~~~~~~~~~~~~

Software waits on ``STATUS`` and ``ERRORS``, so we bound how late a copy can
be. We write ``Tr`` for the ``ring_clk`` period and ``Tc`` for the
``core_clk`` period. A two-flop synchronizer shows a change of its input
within two periods of its own clock: the first flop takes the change at the
first rising edge after it, or one edge later when that edge falls inside
its setup window, and the second flop follows one edge after the first. A
register that acts on the synchronized level does so at the next edge, so
each crossing of the handshake costs at most three periods of the
receiving clock.

One transfer goes through four crossings. Counting from the core edge at
which the core raises the request and latches the word:

.. list-table:: Worst case of one status transfer
   :header-rows: 1

   * - Step
     - Edge that ends it
     - Time, at most
   * - The ring side copies the word into ``STATUS`` and ``ERRORS`` and raises the acknowledge
     - ``ring_clk``
     - ``3 Tr``
   * - The core drops the request
     - ``core_clk``
     - ``3 Tc``
   * - The ring side drops the acknowledge
     - ``ring_clk``
     - ``3 Tr``
   * - The core latches the next word and raises the request again
     - ``core_clk``
     - ``3 Tc``

Transfers therefore start at most ``6 Tr + 6 Tc`` apart, and each word is
copied at most ``3 Tr`` after it is latched. A core state bit of ``STATUS``
that changes at a core edge is missed by a word latched at that same edge
at worst, so it is copied at most ``9 Tr + 6 Tc`` later. An event takes one
more core edge, because the core first registers it in its event flag and
then collects the flag into the pending set. The flag is set one edge after
the block samples the read request (``READ_RANGE``) or the release pointer
(``RELEASE_RANGE``), and at the edge at which the input stage takes the
beat from its buffer (``SHORT_SYMBOL``, ``LONG_SYMBOL``, ``INDEX_RANGE``).
From the core edge at which the block samples the input that causes an
event, the event is in ``ERRORS`` at most ``9 Tr + 8 Tc`` later, at the
rising edge of ``ring_clk`` at which the ring side copies it. A read packet
that enters the node at that edge or later returns it.

.. list-table:: Latest copy into the registers
   :header-rows: 1

   * - From
     - To
     - Bound
     - 904.2 ps
     - 813.8 ps
   * - A ``STATUS`` bit changes in the core
     - ``STATUS``
     - ``9 Tr + 6 Tc``
     - 95.4 ns
     - 94.9 ns
   * - The input behind a core event is sampled
     - ``ERRORS``
     - ``9 Tr + 8 Tc``
     - 97.2 ns
     - 96.5 ns
   * - The core latches a word
     - ``STATUS`` and ``ERRORS``
     - ``3 Tr``
     - 30.0 ns
     - 30.0 ns

The times are at the 10 ns ring clock. To each bound add the
synchronizers' setup windows and clock-to-output delays, a few ps each. The
bounds hold while both
domains run out of reset. After a core reset the first word is latched as
described above. Two copies are at least four ring cycles apart, because
between them the ring side has to see the request fall and rise again
through its synchronizer. An event
that happens during a ring reset lands within the same bound, counted from
the ``ring_clk`` edge at which that reset ends. ``CONFIG_REFUSED``
does not cross, and is set at the ``ring_clk`` edge that ends the refused
write.

Resets, enable and modes
------------------------

Each domain has its own active-low reset port, ``core_rst_n`` and
``ring_rst_n``. Each goes through a reset synchronizer of two flops with an
asynchronous clear, followed by two flops without a reset, so that the
internal reset asserts and releases only on clock edges. Every other register
resets synchronously or not at all, because no ASAP7 scan flop has an
asynchronous reset. The clock must run while a reset is held. A reset takes
effect at the third rising edge after the port falls, and the logic runs
normally from the fifth rising edge after it rises (one more when the
synchronizer resolves late).

.. list-table:: Resets and enable
   :header-rows: 1

   * - Event
     - Effect
   * - Core reset alone
     - Clears the datapath, FIFO and packer; ``rx_ready`` is 0 and reads are
       ignored. ``dec_wr_ptr`` shows 4095 and the pointer start-up follows.
       Every unreleased word is void. The core-reset event is reported.
       With ``ENABLE`` still 1, the core takes the configuration again.
   * - Ring reset alone
     - Clears the registers, so ``ENABLE`` falls. ``ring_out_valid`` is 0 and
       arriving packets are dropped. The core sees enable fall.
   * - Enable falls
     - Acceptance stops at once. The datapath drains, the open word is
       closed and written, and ``rx_ready`` stays 0. The read port goes on
       serving. Beats accepted before the core sees enable fall are still
       processed, also when enable rises again before they have left.
   * - Enable rises
     - The core copies the configuration and accepts and discards beats
       until a subframe starts.

There are two modes, ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz from the tester, ``scan_en`` and ``scan_mode`` are 1, every clock gate
is open through its test enable, and ``scan_mode`` hands both resets to their
ports. Twelve chains: chains 0 to 10 hold only ``core_clk`` registers and
chain 11 the ``ring_clk`` registers, so that no shift path crosses domains.
SRAMs and the reset synchronizers are not scanned.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty (setup / hold)
   * - ``core_clk``
     - 1105.92 MHz, 36 times 30.72 MHz, period 904.2 ps
     - 27 / 8 ps
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - 300 / 8 ps

Timing is signed off at SS (0.63 V, 100 C) and FF with 5% on-chip variation.
Synthesis at SS should leave no stage with more than 600 ps of logic, so that
wires, scan muxes, clock gates and the derate still fit in 904.2 ps. Each
12x12 product takes two stages (partial products and compression, then the
final adder).

Our clock report (``make clock-report``, with sign-off's parasitics) holds
each clock's register skew to 45 ps and its insertion delay to 300 ps at SS
and FF. A stage of 600 ps of logic leaves about 160 ps of the period for
wires and skew once the uncertainty, the derate, the clock-to-output and the
setup time are taken, and 45 ps of skew, 5% of the period and the bound that
sign-off puts on port registers, takes under a third of it. The top has to
bring its clock to the block that much earlier than to its own flops, and
300 ps, a third of the period, is what an ordinary top-level tree can
balance.

Each SRAM takes its clock from its bank pair's unit gate, while the bank
registers that drive its inputs sit one gate further down, so the SRAM's
clock leads them by a gate and its branch of the tree. The SRAM view asks
50 ps of hold at every corner. At FF a bank register's clock-to-output is
about 30 to 37 ps, so with the 8 ps hold uncertainty and 5% derate on both
sides an SRAM input meets hold without a delay buffer when the SRAM clock
leads its register by about 25 ps. At SS, where the clock-to-output is about
70 ps, no lead is needed. The plan had asked for a lead of 50 ps from a tap
of the free tree, which the layout did not reach at the east pairs, and 25 ps
is what hold needs. Where the lead falls short, the flow's hold repair adds
delay buffers. In run R8 the lead was 5.5 to 11.1 ps at FF and 7.7 to
20.6 ps at SS, 13 of the SRAM input nets carried a hold buffer, and hold at
the SRAM inputs was +54.0 ps at SS and +7.0 ps at FF.

Throughput and lanes
--------------------

With ``COMBINER_LANES = M`` complex multipliers per term the combiner accepts
one subcarrier every ``4/M`` cycles. The block uses ``M = 4``, one lane per
antenna, and so accepts one subcarrier per cycle. Partial load is one
subcarrier in four cycles whatever ``M`` is, so with ``M = 2`` the datapath
would run at half its full-load rate at partial load and the partial-load
power ratio could not be met. The lane count, the read latency and the bank
count are readable in the capability register.

A 1,200-subcarrier symbol takes 1,200 cycles, about 1.1 us of each 83 us
symbol period, so the block is idle about 99% of the time and idle power
dominates.

RTL freeze
----------

The RTL is frozen at commit 02e0a5b, together with the outline: a core of
238.140 by 147.150 um (545 rows of 4410 sites) inside a die of 242.460 by
151.470 um, 36,725 um2, at 53% utilization. From here on an RTL change needs
a reason from a report, a review or a failing test.

Floorplan
---------

The outline is a rectangle of aspect 1.6:1, long side east-west, sized for
53% utilization, counted as standard cells (with scan flops) and SRAMs over
the core area after synthesis. The derivation below is that of run R5 (the
synthesis of commit 1f17c58), and the outline it gave is frozen in
``flow/settings.tcl``. The floorplan script still derives it from each new
netlist and stops when the frozen outline would leave the utilization
outside 50 to 56%.

.. code-block:: text

   standard cells, flops counted as scan flops     4,528 um2
   SRAMs, 10 x 16.72 x 84.0 um                    14,045 um2
   core area at 53%                               35,043 um2
   core, 545 rows of 0.270 um, 4410 sites          238.140 x 147.150 um
   die, with a 2.16 um margin                      242.460 x 151.470 um, aspect 1.60
   die area                                        36,725 um2

The plan had estimated about 7,000 um2 of cells (about 50,000 placed cells)
and a core of 252 by 157 um. The first synthesis gave 28,099 cells and
4,140 um2, which is 44% below the estimate but not off by more than half, so
the plan stands with the corrected size and four combiner lanes.

Only one SRAM height (84 um) fits in the core height, so the ten SRAMs stand
in one row along the south edge, unrotated, in five pairs. All SRAM pins are
on the macro's left edge (M4), so the left SRAM of each pair is mirrored and
both pin edges face a shared channel. The backs of neighbouring pairs abut.
Pair 0 (banks 0 and 1) is at the west end and pair 4 (banks 8 and 9) at the
east. Ten macros of 16.72 um leave ``238.1 - 167.2 = 70.9 um`` for five
channels, so each channel is about 14.2 um wide, inside the 12 to 16 um that
the channel registers need. The channel holds each bank's own address and
enable registers and the pair's write-data register next to the pins
(address and control in the top 8 um of the macro, write data in the middle,
read data in the bottom 37 um), and the pair's read-data register beside the
read pins. Taps in the channel rows are placed by our own script, because
rows under 14 um get none from the stock step.

The logic strip of about 63 um above the SRAM row follows the data flow from
west to east: the input stage at the west pins, the combiner in the west
half, the reciprocal and demapper in the middle, the descrambler, packer and
FIFO above the middle of the row, and the read address and output registers
at the east pins. The register ring sits under the north ring pins.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West
     - ``rx_*``
     - 219
   * - East
     - ``dec_*``
     - 166
   * - North
     - ``ring_in_*``, ``ring_out_*``, ``scan_*``, clocks and resets
     - 132

No pin lies on the south edge, and the west and east pins lie above the SRAM
row. Signals route on M2 to M7; M8 and M9 are left to the top's grid.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps, which are the
block's supply pins. The top's M8 and M9 straps land on the M7 straps, and
sign-off feeds each rail at those crossings. Over the SRAMs, M5 straps reach
their M4 supply pins. The strap pitches are in ``flow/pdn.tcl``, with the
static drop they gave. Each SRAM is counted at 4 mW for the drop. The static
drop limit is 2.5% per rail, the whole share, because the block is flat.

Design for test
---------------

Every flop except those of the two reset synchronizers is swapped for a scan
flop after the floorplan and stitched into one of twelve chains by location
after a first global placement. Chains 0 to 10 hold only ``core_clk`` flops
and have equal lengths to within one flop. Chain 11 holds the ``ring_clk``
flops. No chain ends on a synchronizer's first stage. The ASAP7 scan flop has
only an inverted output, so the chains invert at every flop; the chain file
written by the stitch step records the order and the polarity. In shift mode
``scan_en`` opens every clock gate through its test enable and ``scan_mode``
hands both resets to their ports.

``scan_en`` changes between shift and capture on a shift clock edge, made by
the tester or the chip's test controller, so it is a timed input of shift
mode with the scan ports' budget of 0 to 4.5 ns, against ``core_clk`` and,
for chain 11, ``ring_clk``: setup and hold at the scan enable of every flop
and at the test enable of every clock gate. ``scan_mode`` is held at 1
through shift and capture alike. Release 1.0 held ``scan_en`` by case
analysis in both modes, and on its layout one scan enable, which the repair
had left on the port net itself, missed hold by 35.4 ps at SS and 29.5 ps at
FF (run R10). Release 1.1 mends it by an ECO on the routed 1.0 database
(``eco/``): five buffers in front of that pin, no other cell moved, the
clock trees untouched, and the shift constraints of 1.0 patched in a copy
to time ``scan_en``. The functional mode does not change.

Power and clock gating
----------------------

The block is idle about 99% of the time, so idle power rules. Every data
register group sits behind a clock gate whose enable is the valid bit of the
stage before it, so that no gating logic lies on a datapath. Valid bits stay
on the free-running clock, and every register with a reset has an enable that
includes the reset, or a gated register would keep its value through a reset
and a valid bit would never clear. The SRAMs are enabled only on an access.

The gates sit in two levels. The combiner, the demapper, the soft buffer's
write side (packer and FIFO) and each bank pair have a unit gate on the
root clock, and that unit's own gates hang below it. A unit gate is open
while anything is inside the unit or entering it:

.. list-table:: Unit gates
   :header-rows: 1

   * - Unit
     - Open while
   * - Combiner
     - a subcarrier, subframe mark, flush token or noise marker enters or is
       in one of its four stages, or reset
   * - Demapper
     - a subcarrier, subframe mark or flush token enters or is in one of its
       six stages, or reset
   * - Write side
     - a subcarrier or flush token enters from the descrambler, the FIFO
       holds a word, or reset. A subcarrier is written into its FIFO slot,
       and a closing word joins the queue, at the edge at which it enters,
       so nothing waits between the packer and the FIFO
   * - Bank pair
     - an access to either bank is decided, a bank is enabled, read data is
       on its way to the pair register, or reset

While a unit gate is closed every valid, mark and hit register of the unit
holds 0 and would load 0 again, so these registers run behind the unit gate
as well. The two SRAMs of a pair take their clock from the pair's unit gate
too, since an SRAM acts only at an edge at which its enable register is 1.
At idle only the tree to the unit gates, the read port's valid pipeline, the
pointers, the input stage and the status handshake see the clock. The read
address register loads only with a read, so that the bank decode stays still
between reads.

Our own scripts report the share of ``core_clk`` flops behind a gate (at
least 95%), the SLVT share of cells (at most 32%), and standard-cell power at
full load, partial load and idle, with idle at most 15% and partial at most
40% of full load.

The sample stream's port registers (the skid buffer's entries) load only on
an accepted beat, and the read address register only on a read, so data that
changes between transfers reaches only the input wires, the port buffers and
the hold buffers in front of those registers. The power figures assume what
the neighbours do between transfers, as
:doc:`interface` states for each port: the FFT buffer holds the sample
stream's data inputs while ``rx_valid`` is 0, and the decoder holds
``dec_rd_addr`` while ``dec_rd_valid`` is 0, as registers with an enable do.
The testbench's power runs (``workload``, ``partial`` and ``idle``) drive the
inputs that way and mark their own measurement windows. The same runs with
random data between transfers give the worst case, which the README also
lists.

Compact derivative
------------------

``tambour_pmd_compact`` is the same design in a smaller outline: the same
frozen RTL, bench, clocks, modes, ports, register map and targets, signed
off against its own locked limits, whose die area goal is 28,700 um2. On the
layout of run R8 the standard cells fill only about a quarter of the core
area that the SRAMs leave free, and the north-east of the logic strip is
nearly empty. The derivative builds from the same RTL through make with its
own settings (``flow/compact.tcl``, which reads ``flow/settings.tcl`` and
changes only what this section derives) and its own build folder
(``make VARIANT=compact``), beside release 1.1, which stays byte for byte as
released. It carries the ``scan_en`` timing of 1.1 in its shift constraints
from its first run, since its layout is new.

Outline
~~~~~~~

The long side stays east-west and the SRAMs stay in one row along the south
edge, in five facing pairs with their backs abutting, since only one SRAM
height fits. The row at its narrowest sets the width: ten SRAMs of 16.72 um
and five channels of at least 12 um (see Channels). The height then holds the
SRAMs and the cells at 70% utilization, with the cell area of the routed
layout of R8, which includes the tree, the repair buffers and the taps'
neighbours, so that the utilization stays near 70% to the end.

.. code-block:: text

   core width, 10 x 16.72 + 5 x 12.0 um          227.2 um, 4208 sites of 0.054 = 227.232 um
   channels, (227.232 - 167.2) / 5               12.006 um
   SRAMs and cells of R8, 14,044.8 + 4,953.8     18,998.6 um2
   core height at 70%, 18,998.6 / 0.70 / 227.232 119.44 um, 443 rows of 0.270 = 119.610 um
   core                                          227.232 x 119.610 um, 27,179.2 um2
   die, with the 2.16 um margin of 1.0           231.552 x 123.930 um, aspect 1.868
   die area                                      28,696.2 um2, under the goal of 28,700
   utilization at the floorplan, synthesis's     (4,525.0 + 14,044.8) / 27,179.2 = 68.3%
     cells with scan flops
   utilization with the cells of R8              69.9%

The outline is frozen at 443 rows of 4208 sites. A row more would take the
die to 28,758 um2, over the goal, so the margin stays as in 1.0 and the die
meets the goal by 3.8 um2. The macro script places the SRAMs on the
database grid with no snapping to sites or tracks, so the channels keep the
0.032 um over 12 um that the width leaves; the floorplan check measures
each. The floorplan script's own derivation, from the synthesized area at
the target utilization and the aspect, is only reported here, since the
outline is frozen: it would give a core of 224.5 um and channels of
11.5 um, which is why the width comes from the SRAM row and the aspect
(1.868) is a result. The floorplan stops if the netlist fills the core
outside 66 to 72%, three points either side of the 69% between the two
figures above, as 1.0 allows three points around its 53%.

Channels
~~~~~~~~

A channel lies between the pin edges of a pair's two SRAMs, whose 268 signal
pins stand on M4 along the 84 um edge (read data in the bottom 37 um, write
data in the middle, address and enables in the top 8 um, the clock at the
top). Three needs set its width:

- Pin access: each pin is reached by an M4 stub from the channel. M4 runs
  east-west with a pitch of 0.048 um, and the pins stand 0.288 um apart
  (six tracks) along the edge. The mirrored SRAM keeps its pins' heights, so
  each pin track carries a stub from both sides: for the write data these
  are one net, and for the address and enables two, whose stubs must end
  short of each other by the M4 end-of-line spacing. The 268 pin tracks are
  few of the 1,750 in the 84 um. The halo of 1.08 um on each side leaves
  9.85 um of rows between the SRAMs.
- The pair logic: each bank's address and enable registers (2 x 10 flops),
  the pair's write-data register (128) and its read-data register (128),
  about 276 scan flops of 0.36 um2, or 101 um2, with the read-data hit logic
  and the three or four clock gates of the pair, against 9.85 x 84 = 827 um2
  of rows: about 15% full, against 12% at 1.0's 14.19 um.
- Hold buffers into the SRAMs: the SRAM asks 50 ps of hold at every corner,
  and where its clock's lead falls short the flow adds a delay buffer on the
  input (13 in R8, BUFx2 of 0.07 um2 each); room for five on each of the
  ~20 address, enable and clock-near inputs of a pair is under 8 um2.

The channel's vertical traffic is what binds: about 128 write-data wires and
24 address and enable wires come down from the strip, and the 128 bits of the
pair's read-data register leave it for the east. The write data and the
addresses enter from the top on M3, M5 and M7, which run north-south: 12 um
give 333 M3 tracks, 250 M5 tracks, less the 0.12 um supply straps every
1.8 um (about 7%), and 187 M7 tracks, less the 0.544 um straps every 10.8 um,
well over the 152 wires and the cells' own M3 use. The read data need not
climb the channel: the SRAMs block only M1 to M4, so these buses run east on
M6 over the SRAM row, which offers 84 / 0.064 = 1,312 tracks less the 5.4 um
strap pitch. 12 um is the lower end of the 12 to 16 um that the channel
registers need in the 1.0 plan, so no channel narrower than that is
considered.

Logic strip and units
~~~~~~~~~~~~~~~~~~~~~

Above the SRAM row and its halo, from the first full row at y = 87.48 um
to the core's top at 121.77 um, the strip is 127 rows or 34.29 um high
(1.0: 62.07 um), 7,790 um2, and the channels add about 4,190 um2. The pair
logic takes about 625 um2 of the channels, so the strip carries about
4,330 um2 of cells, 56% on average (1.0: 29%). The units keep the order of
1.0, in which the north-east was nearly empty, so scaled to the lower strip
the west and middle would reach about 71 to 74%, over the density target
of 0.62 that the global placement keeps from 1.0. The placer then spreads
those units east and into the tops of the channels, where the address and
write-data registers already sit. This is what the first placement is
judged on: overflow and the congestion map at global route, and the worst
paths of the combiner and demapper, whose 600 ps of logic assume short
nets. The units follow the data
flow from west to east as in 1.0: the input stage at the west pins, the
combiner in the west third, the reciprocal and demapper in the middle, the
descrambler, packer and FIFO above pairs 2 and 3, the read address and output
registers at the east pins, and the register ring by its pins, which move to
the east edge. The floorplan check holds the centres of the input stage,
combiner, demapper and read path in that order from west to east, and the
register ring in the east half.

The strip carries the east-west traffic. The widest buses are the write
data (128 bits from the FIFO to all five pairs) and the inputs (219 bits at
the west pins into the input stage, then the combiner's wide datapath).
Across 34.53 um, M4 gives 719 tracks and M6 539, less its straps, and M2 the
rest between the rails; the read data's 640 bits do not cross the strip but
run over the SRAMs (see Channels).

Pins
~~~~

All pins stand on the shorter west and east edges, above the SRAM row and
its halo, from 89.40 to 121.77 um (the margin kept clear at both ends as in
1.0): 32.37 um of edge, on M4 and M6 at the 0.192 um spacing of 1.0
(4 M4 tracks, 3 M6 tracks), or 168 pins per layer and 336 per edge.

.. list-table:: Pins of the compact derivative
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Share of the edge
   * - West
     - ``rx_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``core_clk``,
       ``core_rst_n``
     - 246
     - 73%
   * - East
     - ``dec_*``, ``ring_in_*``, ``ring_out_*``, ``scan_mode``,
       ``ring_clk``, ``ring_rst_n``
     - 271
     - 81%

The chain ports and ``scan_en`` go west, by the input stage; the register
ring and its clock and reset go east, by the read path, which leaves the
west edge to the 219 sample pins. ``scan_mode`` goes east too, since its
only loads are the two reset selects, which the placement puts beside the
reset synchronizers at the east end: from the west edge its port buffer
drove 200 um of wire to them, with a slew of 320.5 ps at SS against the
320 ps limit (run R13). ``core_clk`` enters on M4
at the south end of the west edge's pin span (89.40 um), the point of the
span nearest the middle of the die, and the tree builder takes it there.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths and pitches of 1.0: M1 and M2 rails, M5
straps every 1.8 um, M6 every 5.4 um and M7 every 10.8 um as the supply pins,
and the M5 straps over the SRAMs on their M4 supply pins. Sign-off feeds
each rail at the crossings of the top's M8 straps with the M7 straps, so the
drop follows the current density under a strap, not the straps' length. The
block's power is the same (55.3 mW in R8's sign-off, at TT, with the SRAMs
counted at 4 mW each), in a core 22% smaller: over the whole core that is
1.29 times R8's density, or about 0.44% against R8's 0.34%. In the strip the
logic's density is 1.8 times R8's, but still under the SRAMs' own
(2.85 against about 2 uW/um2), and the SRAMs, their supply pins and the
straps over them are unchanged, so the worst drop stays under about 0.6%,
against 2.5% per rail. The SRAMs, which draw 40 of the 55 mW, keep the same
M5 straps over their supply pins, so the drop at their pins scales the same
way.

Clock tree
~~~~~~~~~~

The trees are built as in 1.0: both clocks with the same skew bound, the
SRAM clock pins taken off before the tree and hung on their pair gate after
it through a BUFx6f each. ``core_clk`` enters at the west edge, at the
south end of the pin span, about 116 um west and 27 um north of the middle
of the die (143 um of wire), where 1.0's entered at the middle of the north
edge, 76 um from it. The tree from the middle spans about 19 um less, so the
trunk is about 48 um longer on balance. A clock buffer stage at SS takes 37
to 57 ps, and that wire about 19 ps more, so one more stage adds about 55 to
75 ps to R8's 205 ps: 260 to 280 ps against the 300 ps of our clock report.
The pins stay on the west and east edges, as the derivative asks, and the
clock report decides. The plan first put the pin at the middle of the span
(105.6 um, 44 um north, 160 um of wire), for 265 to 305 ps; the first
layouts read 295.2 ps at SS there, too close to the limit, and 250.1 ps
with the pin at the span's south end (run R13). ``ring_clk`` enters at the east edge beside
the ring's registers. The SRAM clock lead and the hold buffers into the SRAMs
follow from the same gate structure, so about 13 hold buffers are expected
again, in the channels.

Settings that differ from 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.0
     - Compact
     - From
   * - ``core_rows``, ``core_sites``
     - 545, 4410
     - 443, 4208
     - Outline
   * - ``target_utilization``, ``aspect_ratio``
     - 0.53, 1.6
     - 0.70, 1.868
     - Outline (the aspect is that of the frozen die)
   * - ``utilization_range``
     - 0.50 to 0.56
     - 0.66 to 0.72
     - Outline
   * - ``west_ports``, ``east_ports``, ``north_ports``
     - north: ring, scan, clocks, resets
     - west: samples, chains, ``scan_en``, ``core_clk``, ``core_rst_n``;
       east: decoder, ring, ``scan_mode``, ``ring_clk``, ``ring_rst_n``;
       none north
     - Pins
   * - ``clock_pin_side``
     - north (middle)
     - west (south end of the pin span)
     - Pins
   * - ``shift_sdc``
     - ``constraints/shift.sdc``
     - the patched copy with ``scan_en`` timed
     - ``scan_en`` timing of 1.1
   * - ``port_logic_pins``
     - ``SI`` (the default)
     - ``SI``, ``SE``
     - ``scan_en`` is timed, so the scan enables count as logic and the
       port gets a buffer of its own (run R13)
   * - floorplan check's plan
     - 53%, 1.6, pins north
     - 68.3%, 1.868, die area goal, no pin north, unit order
     - This section

Every other setting is that of 1.0: the channel range (12 to 16 um; the
macro script takes 12.006), halo, grid, taps, density target, layers, tree
and hold margin.

Speed grade
-----------

``tambour_pmd_fast`` runs ``core_clk`` at 1228.8 MHz (40 times 30.72 MHz,
period 813.8 ps) with the same 27 ps setup and 8 ps hold uncertainty. It is
the released RTL, bench, ring clock, modes, ports and register map in the
outline, pins and abstract of release 1.1, so that a top can take either
grade in the same place, and it is signed off against its own locked limits.
It builds through make with its own settings (``flow/fast.tcl``) and build
folder (``make VARIANT=fast``). Its constraints are 1.1's (the shift
constraints that time ``scan_en``) with ``constraints/fast.patch`` on top,
which sets the period and keeps the west and east port budgets at their
share of it: 324 ps (360 of 904.2) and 405 ps (450 of 904.2). Everything
else that depends on the period, such as the crossing and reset bounds,
reads it from the clock. Sign-off reads a design file that make writes from
``design.json`` with the new period (``scripts/variant_design.py``), so the
bench also runs at 813.8 ps.

Paths of 1.1 at the new clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed the routed layout of 1.1 at SS with sign-off's parasitics under
the speed grade's constraints (run R16, ``make VARIANT=fast
speed-grade-timing``). 220 endpoints miss, by 55.0 ps at worst and
4,328.8 ps in all. All of them are datapath registers of the combiner
(144) and the demapper (75), and one is the unit gate enable of a bank pair
(-8.3 ps). No port path, crossing or ring path misses.

.. list-table:: Failing endpoints of 1.1 at 813.8 ps, SS (run R16)
   :header-rows: 1

   * - Stage (capturing register)
     - Endpoints
     - Worst ps
   * - ``u_combiner.denominator_2`` (power plus noise)
     - 9
     - -55.0
   * - ``u_demapper.out_llr``
     - 19
     - -49.5
   * - ``u_demapper.amplitude_2``
     - 31
     - -45.8
   * - ``u_combiner.noise_mantissa_3``
     - 7
     - -45.3
   * - ``u_combiner.noise_base_2``, ``d_base_3``, ``d_slope_3``,
       ``noise_slope_2``
     - 28
     - -38.6 to -33.5
   * - ``u_combiner.imag_partial_1``, ``power_partial_1``,
       ``real_partial_1``, ``out_r_mant``
     - 98
     - -29.5 to -22.9
   * - ``u_demapper.magnitude_4``, ``mu_2``, ``scale_2``;
       ``u_combiner.z_im_2``; a pair's unit gate
     - 28
     - -25.3 to -0.8

The worst paths are all cell delay. The path into ``denominator_2`` has
712 ps of cells in 24 stages after the launching flop's clock-to-output and
2.6 ps of wire. The demapper's worst paths have 702 to 735 ps of cells in
22 to 27 stages and 2.5 to 4.2 ps of wire. The late launch clock and the
early capture clock differ by 36 to 40 ps, of which the common part of the
tree gives back 16 to 17 ps as reconvergence pessimism, so the tree costs
each path about 22 ps, most of it the 5% derate on the branches that launch
and capture do not share. Full adders (FAx1, 25 to 70 ps each at SS) make
up a third of the worst path, and 10 of its 23 cells after the flop are
already SLVT (247 of its 715 ps).

A stage at 904.2 ps was planned for at most 600 ps of logic at SS (see
Clocking). R16 shows what a stage needs beside its logic on this layout:
the worst path takes 813.8 + 55.0 - 712.2 = 156.6 ps for clock-to-output,
setup, uncertainty, the tree and wires, so at 813.8 ps a stage can hold
about 655 ps of logic at SS. Synthesis gets the clock, not that figure, and
its own estimate of the layout decides.

Slack next door decides whether useful skew could help. Into the combiner's
``power_partial_1`` registers the worst path has +113 ps, but out of
``denominator_2`` it has -5.5 ps, so at the combiner's worst stage a later
capture clock has no room. The demapper's ``out_llr`` and ``amplitude_2``
have 550 to 690 ps after them, and ``noise_mantissa_3`` has 214 ps. One
clock buffer at SS (37 to 57 ps) would cover most of those misses, but it
would also widen the register skew that our clock report holds to 45 ps
(17.9 ps in 1.1) to 55 to 75 ps, so useful skew is not used.

The one gate enable that misses is that of bank pair 1's unit gate, from
the FIFO's head pointer. Its gate hangs near the root of the tree (91 ps)
while the pointer register sits three gates deeper (213 ps), by the gate
structure of Power and clock gating, and the gate's setup is 79 ps, so
517 ps of logic miss by 8.3 ps. Faster cells on that path are the fix.

Plan
~~~~

The worst stage needs 55 ps back. Its 13 LVT cells after the flop carry
468 of its 715 ps, so the 55 ps are 12% of that LVT part, and SLVT cells at
this path's slews and loads are 17 to 30% faster at SS. Swapping its four
full adders and its OA331 gives 59 ps, and all 13 give about 95 ps. Faster
cells and synthesis at the new clock are enough, and no retiming is
planned.

*Synthesis.* Synthesis runs at 813.8 ps under the patched constraints, with
more effort (``synth_effort high`` in ``flow/fast.tcl``), and may take SLVT
cells, as in 1.1. The netlist of 1.1 was synthesized at 904.2 ps and met it
with 3.6% SLVT cells. At the new clock, synthesis is expected to deepen no
stage and to use SLVT and larger cells on the 17 failing register groups
above.

*Threshold voltages.* Any cell may be SLVT, flops included, as in 1.1,
whose layout holds 253 SLVT flops; an SLVT SDFHx1 saves about 22 ps of
clock-to-output and setup on a path. The clock tree is built as in 1.1. At
SS an SLVT cell is 17 to 30% faster than its LVT twin at the worst path's
slews and loads (a NAND2x1 there: 19.8 against 23.4 ps), and 12 to 16%
faster at FF on short paths. At TT it leaks about 10 times as much (a
NAND2x1: 10.1 against 0.98 nW). The fan-in cones of the 220 failing
endpoints hold 12,197 cells (1,399 of them registers), 38% of the block's
cells (run R16), and their 10,798 logic cells alone are 34% of the placed
cells, so SLVT on all of them would exceed the 32% cap. The repairs swap
cells by slack, only where paths miss, so the share follows from how far
the paths miss at placement (see the record of R14 on the compact
derivative, whose 6.40% came that way). We have no closer estimate than
that it stays well under the cap. Leakage is a small part of idle power: in 1.1 it is
0.069 of 0.512 mW at idle (run R11). At a 10% SLVT share the leakage grows
to about 0.11 mW and at the 32% cap to about 0.22 mW.

*Sizing and placement.* Sizing is left to the repairs of 1.1 (load and
slew repair, then setup repair at placement and after the tree). The units
keep 1.1's order along the data flow (see Floorplan): the input stage at
the west pins, the combiner in the west half, the reciprocal and demapper
in the middle, and the descrambler, soft buffer and decoder port in the
east. Wire is 2 to 4 ps of the worst paths, so
placement is not what limits them.

*Clock tree.* The tree is built as in 1.1, with the same 30 ps skew target.
Its cost to a path is the derate on the branches that launch and capture do
not share (about 22 ps on the worst paths), so those branches must not get
deeper. Our clock report holds skew to 45 ps and insertion to 300 ps at SS
and FF.

*Hold.* SLVT cells shorten hold paths by 12 to 16% at FF. Hold is repaired
at FF with the 5 ps margin of 1.1 after the setup repair of the tree stage,
and the routed stage repairs hold alone, so no cell swap comes after the
last hold repair. The SRAM inputs keep their hold buffers (13 in 1.1),
since their hold rests on the SRAM clock lead, which SLVT swaps on data
paths do not change.

*Ports.* The port registers stand at the west and east edges. At 813.8 ps
the capture edge comes 90.4 ps earlier and the external budgets are 36 and
45 ps shorter, so a port path loses 45 to 55 ps. On the layout of 1.1
(run R16) the worst slacks go from +161.2 to +106.8 ps on the sample
stream's inputs, +340.7 to +286.3 ps on ``rx_ready``, +273.7 to +228.3 ps on
the decoder's inputs and +127.3 to +81.9 ps on its outputs, so the ports
need nothing new.

*Power and drop.* Dynamic power grows with the clock by 11% at every load,
so the idle and partial ratios move only by the leakage. With 1.1's figures
(run R11) scaled, full load is about 13.3 mW, partial about 4.9 mW (36.5%)
and idle about 0.60 mW (4.5%) at a 10% SLVT share, and idle about 5.3% at
the cap, all within the limits. The SRAMs are counted at the stated 4 mW
each whatever the clock, so total power rises from 55.3 mW to about
57 mW, and the static drop from 0.34% to about 0.35% on each rail.

Run R20 measured partial load at 35.3% and idle at 4.1% of full load
(13.70 mW), and a drop of 0.430% on VDD and 0.390% on VSS, which is above
the estimate and about a sixth of the specification's 2.5% limit. The
estimate scaled the drop with total power, which the SRAMs set and which
rose only 3.5%, but the drop follows the local density. Both worst nodes
sit in the north-west corner, where they also sit in 1.1's layout: the
sample input's output registers, its clock gate (VSS, at 15.4 by 118.8 um)
and the clock leaf buffers that drive them (VDD, at 12.7 by 107.7 um),
halfway between two rows of the top's M8 straps. The layout's repairs put
much of that stage in SLVT, so within 10 um of the worst node the
standard cells draw 46% (VDD) and 59% (VSS) more than in 1.1. The
combiner's SLVT cells are not the cause (its tiles reach 2.5 mV against
3.0 mV), nor is the SRAM row (2.1 mV at most) or the straps, since the grid
is 1.1's and no feed point carries more than 1.14 mA. ``make ir-map``
gives this reading by unit and 20 um tile.

*Floorplan.* The outline (545 rows of 4410 sites), pins, SRAM row, grid and
taps are 1.1's, and so is the utilization range (50 to 56%). The floorplan
check holds the layout to about 53% at the floorplan, 1.6:1, the die area
of 1.1 and 1.1's pins.

*Bench at the new clock.* The bench runs at the period of the design
file. Its partial-load window must last at least 20 us. Five symbols at one
beat in four give that at 833.5 ps and more (21.7 us at 904.2 ps), so there
the window is symbol 2 to symbol 6, as at release 1.0. At a shorter period
the window runs over twelve symbols into the next subframe, which hold the
workload's mix, and at 813.8 ps it lasts 46.9 us (8,387.9 to 55,271.0 ns).
Every clear of ``ERRORS`` waits for the last copy that can carry the events
it clears, from the status latency of Register ring and crossings, and the
cleared bits must still read 0 one latency later. The bench in the first
releases used the five-symbol window and fixed clear times at every period,
which failed the partial and errors runs at 813.8 ps; run R19 rehearsed the
change and run R20 signed the speed grade off with it.

Settings that differ from 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.1
     - Speed grade
     - From
   * - ``core_clk`` period, west and east budgets
     - 904.2, 360, 450 ps
     - 813.8, 324, 405 ps
     - ``constraints/fast.patch``
   * - ``synth_effort``
     - medium
     - high
     - Synthesis
   * - ``shift_sdc``
     - ``constraints/shift.sdc`` (1.0's layout, then the ECO)
     - the patched copy with ``scan_en`` timed
     - ``scan_en`` timing of 1.1
   * - ``port_logic_pins``
     - ``SI``
     - ``SI``, ``SE``
     - ``scan_en`` is timed from the first run, so its port gets a buffer
       of its own, as in the compact derivative
   * - floorplan check's plan
     - 53%, 1.6, pins of 1.1
     - the same, with the die area of 1.1 as a bound
     - Floorplan

Every other setting is that of 1.1.

Status ECO
----------

Release 1.5 carries the wait of Register ring and crossings into the routed
layout of 1.1 as a functional ECO (``make status-eco``). The RTL of 1.0 and
1.1 and their scripts stay as they are, so ``make layout`` and ``make eco``
still rebuild both layouts byte for byte. ``make`` copies ``rtl/`` to
``build/status_eco/rtl``, applies ``eco/status_wait.patch`` to the copy and
synthesizes it with the project's own synthesis script.

``eco/status_cones.tcl`` reads the patched netlist. The registers that the
layout of 1.1 lacks are the new ones (``ring_tick``, the toggle's two
synchronizer flops, ``tick_seen`` and the three bits of ``ring_edges``).
The registers and clock gates whose fan-in cone reaches a new register are
the changed ones: the six ``pending`` bits, ``status_request`` and the
enable of the held word's clock gate. Each cone is traced back to
registers, ports and the reset selects, and a net that reaches such a start
through buffers and inverters alone counts as that start with its parity.
The cones hold 22 gates.

``eco/status_wait.tcl`` builds them into the routed database of 1.1. A start
takes the nearest net of the same polarity in the layout's buffer and
inverter tree behind it, so the core reset comes from the nearest leaf of
the reset tree, and a new register's inverted output gets an inverter (six
in all). Each new register is the scan twin of its synthesized flop, placed
at the centre of the registers of its module on the same clock and hung on
the clock leaf and scan enable of the nearest one. It is stitched after the
nearest flop of the shortest chain of its clock, so chains 0 to 10 stay
within one flop of each other and ``ring_tick`` joins chain 11, and the
chain file is written again. The changed registers take their new cones, and
the nine gates of the old cones that no longer drive anything are removed.
Every start cell is locked while the 35 new cells are legalized into the
sites of the fillers around them. The nets whose pins changed are routed
again, and the gaps are filled.

The ECO's own targets come from the cones before it runs: 35 cells added
(22 gates, 7 registers, 6 inverters), none moved, 9 removed, and at most 80
nets routed again (35 new, 9 removed, 34 whose pins change, 2 that the
router may move aside). Sign-off's ``[frozen]`` table holds placement, the
clock trees, pins, pin order and outline to the routed layout of 1.1, with
the nine removed gates and the seven new flops as the exceptions. The
ECO's netlist is proven equal to the patched RTL by the equivalence checker
(``make status-equivalence``) and by sign-off.

On the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.9 makes the same fix on the routed layout of the compact
derivative of 1.2 (``tambour_pmd_compact_status_eco``), which kept 1.1's
64-cycle wait. The status bench on its final netlist of 1.2 fails from a
40 ns ring period at the 904.2 ps core clock and from 80 ns in the 2 ns
core run, as on 1.1's RTL (run R38, ``make VARIANT=compact
status-case-released``). ``make VARIANT=compact status-eco`` takes the same
patch and the same two scripts. What differs from the ECO of 1.5:

- The start is the compact's routed database
  (``build/compact/flow/detail_route.odb``) and its chain file, and the
  patched RTL is synthesized again with the compact's settings in
  ``build/compact/status_eco``. Its limits are the compact's, with the die
  at most 28,700 um2; the outline and pins stay those of 1.2.
- ``make VARIANT=compact status-plan`` runs ``eco/status_wait.tcl`` up to
  its decisions and writes them, with the free sites around each new cell,
  to ``reports/eco_plan.txt`` before anything is placed or routed (runs
  R39 and R41). The same plan on 1.1's layout gives the decisions that the ECO of
  1.5 made, link for link.
- Cones: ``eco/status_cones.tcl`` on the compact's netlist finds the same
  seven new registers, the same 15 pins to trace and the same 22 gates
  from 36 starts. Six starts need an inverter, so 35 cells are added, and
  the nine gates of 1.5's old cones go.
- Free sites: the fill window of ``eco/status_settings.tcl`` (3 um either
  side, two rows below and three above, 555 sites) around each new cell's
  first place holds 271 to 540 free sites on the compact, against 174 to
  410 on 1.1, and the nearest free site is at most 0.6 um away. The
  compact's rows are denser on the whole (68.3% against 54.6%), but its
  register ring stands at the east end of the strip, where the rows are
  thin, so the new cells are expected to land within a few um of their
  first places.
- Clock leaves: the six new ``core_clk`` flops join
  ``clknet_leaf_23_core_clk`` (a BUFx3, 12 sinks before and 18 after), and
  ``ring_tick`` joins ``clknet_leaf_3_ring_clk`` (a BUFx4, 7 sinks before
  and 8 after). Neither the kit nor our constraints set a fan-out limit,
  and the gated leaves of ``core_clk`` carry up to 47 sinks on a BUFx10, so
  the leaf's slew and the later arrival at its old sinks are what count
  (design review row 72).
- Scan and starts: the compact's own settings (``eco/status_compact.tcl``)
  change two rules of 1.5's ECO, which the review of the first ECO run
  showed to matter here (design review rows 69 and 70, run R40).

  The chains of a clock must end within one flop of each other, so the
  four ``core_clk`` chains of 484 flops (0, 2, 5 and 8) must each take a
  new flop. Where 1.5 put each new flop after the nearest flop of the
  shortest chain, the compact's ECO puts it where the link in and the link
  out are shortest together, among the chains that keep that balance. The
  synchronizer's two stages (``u_tick_sync.stage1`` and ``q``) go in
  together, so that the first stage drives only the second's scan input,
  and no link follows a synchronizer's first stage or a register whose
  output reaches a port. The pair joins chain 8 after ``pending[0]``
  (1.3 um), ``ring_edges[0]`` chain 6 and ``ring_tick`` chain 11, each
  within 3 um. Chains 0, 2 and 5 have no flop near the register ring, so
  ``tick_seen``, ``ring_edges[2]`` and ``ring_edges[1]`` join them after
  flops of the soft buffer, with links in and out of 68 to 104 um.
  Afterwards chains 6 and 8 hold 486 flops, the other ``core_clk`` chains
  485 and chain 11 146. ``scan_out`` changes polarity on chains 0, 2, 5, 6
  and 11, which take one flop each.

  A start takes the nearest net of its polarity in its buffer and inverter
  tree, as in 1.5, but a deeper net whose driver stands within 3 um of
  that one wins. On the compact the core reset's root inverter and its
  first buffer (``rebuffer764``) stand 0.7 um apart, and 1.5's rule would
  have hung 16 new pins on the root.

The ECO's own goals, set from the plan before it runs: 35 cells added, no
start cell moved, 9 cells removed, and at most 85 nets routed again (the
70 nets that the ECO touches, 35 of them new; the 9 nets of the removed
gates; and a few that the router moves aside, where 1.5 needed two and the
first run here three). The ECO reports each new cell's place, its distance
to the farthest of its loads and the worst setup and hold slack through it
at SS and FF (``reports/eco_cells.tsv``), and the slack through each of the
layout's own nets whose pins it changes (``reports/eco_nets.tsv``).

Spare cells
-----------

From release 1.6 the handed-off layout carries spare cells in its base, so
that a fix found after a base tape-out can be made in metal and vias alone.
``eco/spare_cells.tcl`` (``make spare``) puts them into a routed database:
into the layout of 1.5, which gives ``tambour_pmd_spare``, and into the speed
grade's, which gives ``tambour_pmd_fast_spare`` (``make VARIANT=fast spare``).
The compact derivative gets none. The mix, the grid and the tie-offs are set
in ``eco/spare_settings.tcl``.

Mix
~~~

A fix changes a few registers and their fan-in cones. Synthesis builds such
cones mostly from AND and OR terms, so the islands hold NAND2, NOR2 and
AOI21 in threes, with one OAI21, one AOI22 and one XOR2, four inverters for
polarity and a buffer for hold, and two scan flops. Every spare is an LVT
cell at its smallest drive that the flow allows (the ``xp`` sizes are barred
by the flow's settings), so that its leakage is low and any drive of the
design can be reached by a change of netlist, not of cell.

.. list-table:: One island
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Width (um)
   * - scan flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 2.700
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 3 + 3
     - 1.944
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 3 + 1
     - 1.728
   * - AOI22
     - ``AOI22x1``
     - 1
     - 0.540
   * - XOR2
     - ``XOR2x1``
     - 1
     - 0.648
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
     - 4 + 1
     - 0.918
   * - tie-low
     - ``TIELOx1``
     - 3
     - 0.486
   * - island
     -
     - 22
     - 8.964, 2.42 um2

The kit has no multiplexer, so an AOI22 with a spare inverter on the select
serves as one. XNOR is an XOR with an inverter. No clock gate is kept: a
fix's new registers join an existing leaf of their clock domain, gated or
not, and a gate for a new group of registers is not worth its area in
every island. The flops are ``SDFHx1``, the scan flop that the flow swaps
in for every register, so a used spare joins a chain like any other.

Islands and reach
~~~~~~~~~~~~~~~~~

The islands stand on a grid of 12 columns and 3 rows over the logic strip
(x 2.16 to 240.30 um, y 87.24 to 149.31 um above the SRAM row and its halo):
36 islands at a pitch of 19.85 um by 20.69 um. No island stands over the
SRAMs, their halo or the channels, whose rows carry the pair logic and the
SRAM pin access. Every point of the strip, and so every register in it, lies
within 9.9 + 10.3 = 20.3 um (Manhattan) of an island's centre, and the cells
of an island spread at most 3.8 um from it (run R25), so within 24 um of a
spare.

We chose the distance from what a spare gate can drive on an 813.8 ps path.
``make spare-reach`` times a flop, four spare gates and a flop at SS, each
net a wire to the island and back (twice the distance) with its resistance,
against 813.8 ps, the 27 ps setup uncertainty and the 5% derate, with an
ideal clock (run R25):

.. list-table:: Four spare gates between two flops, SS, 813.8 ps, slack in ps
   :header-rows: 1

   * - Distance to the island (um)
     - 0
     - 10
     - 20
     - 30
     - 40
     - 60
   * - Four NAND2
     - +648
     - +510
     - +372
     - +224
     - +66
     - -289
   * - NAND2 and NOR2 in turn
     - +643
     - +494
     - +338
     - +171
     - +1
     - -391

At 24 um a four-gate path keeps over 230 ps for the logic of the fix's own
path and the clock tree's skew. At 40 um, the next ring of islands, it
barely meets, and at 60 um it fails. A fix inside a path that is already
near its limit cannot be made with spares at any distance.

Registers in the channels are out of that reach. Of the speed grade's
5,484 registers, 1,274 lie below the strip, 759 of them more than 60 um from
every island and the farthest 105 um from one (the bank pairs' data
registers), so a fix of the bank address, enable, write-data or read-data
registers needs new base layers. Islands in the channels would crowd the
rows that carry the pair logic and the SRAM pin access, so the plan leaves
them out of these layouts. The derivative with 256x64 SRAMs, whose islands
are placed with the design, has two in each channel, and its channels
route without overflow (Derivative with 256x64 SRAMs).

Hold is the opposite case: a spare too near its load adds almost no delay.
At FF a scan link into a spare flop missed hold by 1.8 ps on our
extraction before padding (run R26). Each island therefore keeps a
buffer, and the metal-only ECO pads every pin that it feeds with one where
hold is under 5 ps at FF.

Tie-offs
~~~~~~~~

Every input of a spare sits on a tie-low cell of its own island, never on
the rail, so that a metal change frees it. Each island has three tie-low
cells, so that none drives more than 16 inputs: one for the flops, the
inverters and the buffer (13), one for the NAND2, NOR2 and XOR2 (14), and one
for the AOI21, OAI21 and AOI22 (16). The spare flops have their clock, data,
scan input and scan enable on the tie net, so they take no clock power and
stay outside the scan chains. The outputs of spares are left open. The names
are ``spare_NN_KIND_I`` for the cells (``spare_30_nand2_1``) and
``spare_NN_low_GROUP`` for the tie nets.

Area and leakage
~~~~~~~~~~~~~~~~

The 36 islands add 792 cells and 87.1 um2, 1.76% of the standard-cell area
of 1.5 (4,958.4 um2) and of the speed grade (4,952.1 um2), under the 2% that
we allow. Their leakage at TT, with every input low, is 0.70 uW (OpenSTA
with the kit's TT Liberty, run R25): 0.19 uW in the flops, 0.12 uW in the
AOI21 and 0.11 uW in the NOR2, the rest in the other gates and almost
nothing in the tie cells.

The stage
~~~~~~~~~

For each island the fillers within 8 um either side of its centre and 1.35
um above and below it are taken out, the cells are set in rows around the
centre, and they are legalized into the free sites with every start cell
locked. The tie nets are routed, and the gaps are filled again. No start
cell moves or goes. The router moves aside the wires whose tracks the
islands' pins take, and no other net changes. The stage's own
targets are those of its sign-off configurations: 792 cells added, none
moved or removed, and at most 152 nets routed again on the layout of 1.5
and 157 on the speed grade's: the 108 tie nets and the nets that the router
moves aside where an island's pins take their tracks. The first goals
allowed the tie nets alone, and run R25 moved 44 and 49 others.

Metal-only ECO of the speed grade
---------------------------------

The speed grade keeps the 64-cycle wait of 1.1, which fails from a 40 ns
``ring_clk`` (Register ring and crossings). Release 1.6 makes the same fix as
1.5, ``eco/status_wait.patch``, on ``tambour_pmd_fast_spare`` in metal and
vias alone (``make VARIANT=fast metal-eco``).

``make`` applies the patch to a copy of the RTL and synthesizes it with the
speed grade's settings. ``eco/status_cones.tcl`` finds the seven new
registers and the cones of the fifteen pins that change, as for 1.5: 23
gates. ``eco/spare_cones.tcl`` writes these cones as one Verilog module, with
each start taken without inversion, and synthesis maps it with every cell
barred but the islands' gates (``tools/spare_map.tcl``). The mapping has 46
gates: 12 NAND2, 9 NOR2, 8 AOI21, 3 OAI21, 2 XOR2 and 12 inverters.

``eco/metal_eco.tcl`` then wires the fix from spares:

- Each new register takes the free spare flop nearest to the registers of its
  module on its clock, hangs on the clock leaf of the nearest of them, takes
  scan enable from the nearest leaf of that tree that keeps off M6 and M7,
  and is stitched after the nearest flop of the shortest chain of its clock
  (chain 11 for ``ring_tick``).
- Each mapped gate takes the nearest free spare of its cell to the registers
  that it feeds.
- A start is taken from the nearest net without inversion in the buffer tree
  behind its register, preferring nets with no wiring on M6 and M7.
- The changed registers and the clock gate enable leave their old nets. The
  cells of the old cones stay where they are, dead, with their inputs on the
  nets that they had (14 cells).
- A used spare's inputs leave their tie net.

The fix uses the four islands nearest the core link: ``spare_30`` (1.8 um
from the centre of the core link's registers), ``spare_29`` (18.8 um),
``spare_31`` (21.3 um) and ``spare_18`` (22.2 um). Their 12 NAND2 are
all used, so a second fix near the core link takes its NAND2 from the next
ring of islands, about 40 um away, where the reach table leaves little. The
mapping does not see which island holds what, so the fix's deepest path,
six spare levels into the held word's clock gate enable, hops between
islands and keeps 87.5 ps at SS on our extraction (run R26).

The touched nets are routed again, first and without timing, on
global routes of M2 to M5, and the detailed router keeps the flow's layers
for the rest. After a first route, every D, enable and scan input that the
fix feeds is timed at FF with our own extraction, and each that meets hold
by less than 5 ps gets a spare buffer ahead of it, after which the touched
nets are routed again. No cell is added, moved, removed or resized, fill
included.

The stage takes only what this fix needs. A new register must be a
rising-edge flop without an asynchronous reset on a leaf of ``core_clk`` or
``ring_clk`` that no clock gate feeds, and a mapped output that is a
constant stops the stage. A new register behind a unit gate, a constant
from a tie cell, or a new clock gate would need more of the script, and a
register with an asynchronous reset or a falling-edge flop has no spare
at all.

The netlist that our equivalence check reads gives each used spare flop
the name of the register that it holds, from the ECO's record
(``reports/spares_used.tsv``). With the spare names the checker found no
relation between the registers and gave no proof (run R26). The layout
keeps the spare names, and sign-off's own proof takes them as they are.

The ECO's own targets come from the cones and their mapping before it runs:
no cell added, moved, removed or resized, and at most 111 nets routed again
(106 whose pins change and 5 that the router moves aside; the first goal,
110, allowed 4, and run R26 gave 111).
Sign-off's ``[frozen]`` table holds the base layers (every cell in its place,
fill too), the clock trees with the seven used spare flops as the only new
sinks, pins, pin order and outline to ``tambour_pmd_fast_spare``, and the
masks from V6 up: M7, and the top's grid on M8 and M9. The fix's own nets
lie on M1 to M5. The router still moves a neighbouring wire aside where a
new net takes its track, and such a detour may climb to M6. Without timing,
a first-routed net keeps to its global route's layers, but a neighbour's
detour does not, so V5 and M6 are left free. A fix that must keep M6 as
well would have to hold every other net as a special net while the fix is
routed, which the stage does not do. The ECO's netlist is proven equal to the
patched RTL by the equivalence checker (``make VARIANT=fast
metal-equivalence``) and by sign-off.

Derivative with 256x64 SRAMs
----------------------------

``tambour_pmd_sram64`` is for a top that can't take the 256x128 macro. It is
the function of release 1.5 (1.1's RTL with ``eco/status_wait.patch``) with
each bank built from two ``fakeram_256x64``, in 1.1's outline and with 1.1's
pins, so that it takes the same slot in the top. It is signed off against
its own locked limits, which are the block's with each 256x64 counted at
4 mW for IR, the stated figure per SRAM, since none is given for the
narrower macro. Its spare islands are placed with the design instead of
after routing. The eight released layouts and their configurations stay as
they are, and the hand-off stays ``tambour_pmd_spare``.

Bank wrapper
~~~~~~~~~~~~

``rtl/sram64/tambour_sram.sv`` is a second ``tambour_sram`` with the same
ports as the released one, so nothing above it changes. Both halves
(``u_mem_low``, ``u_mem_high``) take the same address, enable and write.
The low half holds bits 0 to 63 and the high half bits 64 to 127. The
256x64 has no write mask, and the bank never needs one, since every write
is a whole 128-bit word. A read gives the old word one edge after the
address, as before, so the read latency of five edges is unchanged.

The kit's 256x64 has the same timing as the 256x128 in its Liberty (218 ps
from clock to read data, 50 ps setup and hold, 25 fF on the clock pin and
5 fF on the others) and the same leakage, 128.9 uW a macro. The bench's
model, ``tb/models/fakeram_256x64.sv``, is written from the kit's pin list
and timing like the 256x128's: a write replaces the word, a read gives the
old contents one edge later, and the output holds while the enable is low.
``make sram64-bank-bench`` runs the wrapper with this model against a
256x128 reference for 8,020 cycles with every address written and read,
and ``make sram64-bank-fault`` shows that it catches the halves' read data
swapped.

The build
~~~~~~~~~

``make VARIANT=sram64`` builds the derivative in ``build/sram64`` with its
own settings, ``flow/sram64.tcl``. Its RTL is a copy under the build folder:
the released files of ``rtl/``, then ``eco/status_wait.patch``, then the
files of ``rtl/sram64`` in place of the released ones. The released RTL
files are not changed, and the copy is made again only when one of those
inputs changes. The constraints are 1.1's patched copy with scan_en timed in
shift, and ``constraints/sram64.patch`` changes only the SRAM master that
gets the SRAM derate. The design file for sign-off, written by make, names
the copy and the 256x64. Synthesis uses the block's settings, and the first
synthesis gave 28,021 standard cells, against 28,020 for 1.1's RTL and
27,933 for 1.5's patched RTL (run R29).

Floorplan
~~~~~~~~~

The 256x64 is 16.72 by 42 um, exactly half the height of the 256x128, with
its 139 signal pins on the west edge on M4 at the same 0.288 um pitch. Two
halves stacked take the 16.72 by 84 um of one 256x128, so every bank stands
where 1.1's bank stands, and the outline, the five facing pairs, the 14.2 um
channels and the logic strip above them stay as derived for 1.0. Twenty
halves side by side would need 334 um of the 238 um core, and two rows of
84 um banks would need 168 um of its 147 um height.

In each stack the low half stands on the south edge of the core and the
high half on top of it, flipped north to south (west member of a pair: MY
and R180, east member: R0 and MX). The flip puts both halves' address,
enable, write and clock pins at the seam, where the two pins of a shared
net stand at most 7.8 um apart, and puts the high half's read data at the
top of the stack, nearest the logic strip:

.. list-table:: Pins of one bank, height above the core's south edge
   :header-rows: 1

   * - Pins
     - 1.1, one 256x128
     - Derivative, low half
     - Derivative, high half
   * - Read data
     - 0 to 37 um (bits 0 to 127)
     - 0 to 18 um (bits 0 to 63)
     - 66 to 84 um (bits 64 to 127)
   * - Write data
     - 39 to 76 um
     - 19 to 37 um
     - 47 to 65 um
   * - Address, enable, write, clock
     - 78 to 84 um
     - 38 to 42 um
     - 42 to 46 um

The halves' M4 obstructions are solid, and wide M4 needs 72 nm of space, so
they can't abut: with them touching, the router left 26 M4 spacing
violations along the seams (run R29). The high half stands 0.168 um above
the low one, the offset that puts the flipped half's pins on M4 tracks, and
the stack is 84.168 um high. The halo of 1.08 um around each stack stays,
and none is needed inside it, since no pin faces the seam. The floorplan
check holds each seam between 0.168 and 0.268 um and refuses abutting
halves.

Each half has eleven address and control pins (eight address bits, write,
enable and clock), so a channel has 556 SRAM pins against 1.1's 534, on 278
of the 1,753 M4 tracks along a stack. The placer decides where the bank
registers go, as in 1.1, and nothing holds a pair's registers to its own
channel. The address, enable and write registers follow their pins down to
the seam, the write-FIFO's registers follow the write data, and 1,957
registers stand beside the SRAMs against 1,223 in 1.6. Pair 0's bank
registers stand in pair 1's channel, as they do in 1.1. The channels still
route without overflow, and the global route has no edge over its adjusted
capacity, against 16 in the flow of 1.0 (run R29).

Read path
~~~~~~~~~

The read path keeps its stages: the bank's address register, the SRAM, the
pair's data register with its 2:1 mux in the channel, and the east output
flop behind the 5:1 mux. Each pair register bit now takes one 64-bit half:
bits 0 to 63 from the low half, as close as 1.1's, and bits 64 to 127 from
the high half, 48 um nearer the strip than before. The SRAM stage itself is
not the one that binds: at SS it is the SRAM's 218 ps with its 10% derate,
about 240 ps, plus the wire to the pair register and the mux, although the
placer puts some pair registers far from their pins (design review row
56). What sets the margin is the fan-out of the 5:1 select into the 128
output flops and the output port. The worst path of each stage with
sign-off's parasitics (``make read-path``, run R31), against 1.6's layout:

.. list-table:: Read path, worst path of each stage (ps, setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Derivative
     - 1.6
   * - SRAM to pair register
     - +405.3
     - +476.6
   * - 2:1 select to pair register
     - +374.5
     - +290.1
   * - Pair register through the 5:1 mux
     - +363.2
     - +399.7
   * - 5:1 select to output flop
     - +144.4
     - +149.0
   * - Output flop to ``dec_rd_data``
     - +89.1
     - +131.5
   * - Write data to the SRAMs, setup
     - +556.5
     - +566.1
   * - SRAM inputs, hold
     - +11.2
     - +7.0
   * - SRAM inputs behind a hold buffer
     - 78 of 1,480
     - 18 of 1,380

The output port loses the most, 42 ps. Its worst flop is clocked at
225.3 ps at SS, 54 ps after the register from which the port budget counts,
and three inverters take 195 ps to the pin (run R31).

The derivative is timed at 904.2 ps only. A faster grade of it would need
a layout and a sign-off of its own.

Clocks
~~~~~~

The SRAM clock pins are at the seam, 40 um below the strip, where 1.1's are
at the top of the macro. Each bank takes one buffer for its two clock pins
(50 fF), in the channel beside the seam, hung on the pair gate's output as
in 1.1. With a BUFx6f, as 1.1 has for one pin, the SRAMs' clocks arrived
up to 12.6 ps after their bank registers' at SS, and the hold repair put
105 buffers ahead of SRAM inputs. A BUFx12f gives back a lead of 7.8 to
21.2 ps at SS on the tree stage's estimate (1.1: 7.7 to 20.6 ps), and the
tree's hold repair adds 2,646 buffers against 3,027 (run R29). The registers
beside the SRAMs make the ``core_clk`` tree reach further down the
channels:

.. list-table:: ``core_clk`` at the registers, sign-off's parasitics (``make clock-report``, run R31)
   :header-rows: 1

   * - Figure
     - Derivative
     - 1.6
   * - Mean arrival, SS / FF
     - 196.9 / 119.4 ps
     - 195.2 / 115.6 ps
   * - Latest arrival, SS / FF
     - 212.6 / 136.2 ps
     - 205.6 / 123.5 ps
   * - Register skew, SS / FF
     - 29.7 / 28.0 ps
     - 18.5 / 15.7 ps
   * - SRAM lead over the registers' mean, SS
     - -2.1 to +17.6 ps
     - -1.1 to +17.0 ps

The mean arrival stays within 2 ps of 1.6's at SS and 4 ps at FF, so a top
balanced for 1.1 stays balanced for the derivative, but the spread is about
11 ps wider at both corners, against the 45 ps of our clock report.

Pins
~~~~

Every signal pin is copied from 1.1's layout (``flow/pins_copied.tcl``): its
layer, box and placement status come from the released flow's DEF, and the
stage stops if a port has no pin there. Placing the pins again with 1.1's
script and settings would not give 1.1's pins, since the span starts at the
SRAM top, now 0.168 um higher, and the pin placer orders the pins against
the new netlist. The sign-off configuration freezes the pins, their order
and the outline against 1.1's layout. The timing budgets of the ports are
those of the block.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is 1.1's: M1 and M2 rails, M5 straps every 1.8 um, M6 every 5.4 um,
M7 every 10.8 um as the supply pins. The M5 straps over the SRAMs reach the
M4 supply pins of both halves, 55 a rail in each half. The SRAM leakage
doubles, to 20 x 128.9 = 2.58 mW from 1.29 mW, since each half leaks as
much as the 256x128 in the kit's Liberty. For the drop, twenty macros at the
stated 4 mW draw 80 mW against 40 mW, 127 mA at 0.63 V against 63 mA, so
the SRAM share of the block's current doubles and about twice 1.1's drop is
expected over the SRAM row. Sign-off, fed at the top's M8 crossings, gives
0.56% on VDD and 0.67% on VSS, worst at the low halves' supply pins, against
0.34% and 0.33% for 1.6 and 2.5% per rail allowed (run R31).

Spare islands
~~~~~~~~~~~~~

The derivative places its spares with the design
(``flow/spare_islands.tcl``), at the start of the detailed-placement stage:
after the first global placement and the scan stitch, before the repairs,
the detailed placement and the clock tree. The mix, the tie groups and the
strip grid of 12 by 3 are those of release 1.6 (``eco/spare_settings.tcl``),
and each of the five channels gets two more islands, at a quarter and three
quarters of the stack's height. Each island's cells are put into free sites
in the rows nearest its centre, 3 um wide at most, then fixed and marked
dont-touch, so that the repairs leave them and the detailed placement
legalizes the logic around them. The tie cells and tie nets are routed with
the design. The spare flops stay outside the scan chains, because the chains
are stitched before they exist, and off the clock tree, because their
clocks are on a tie cell when the tree is built. 46 islands hold 1,012 cells
and 111.3 um2, and the spare list has 1.6's columns with the island's place
last (run R29).

The channel islands bring every register within reach of an island's gates.
In 1.6, 775 of the 1,223 registers beside the SRAMs lie more than 60 um from
every island. In the derivative none does: the farthest register beside the
SRAMs is 26.8 um from an island's centre and the farthest in the strip
20.2 um (``make spare-distance``, run R29), inside the 30 um at which four
spare gates keep over 170 ps at the speed grade's clock (Spare cells). A
fix whose gates feed existing bank registers can therefore be made in metal.
A fix that adds a register to a bank pair can't yet, because every
bank-pair register is behind a clock gate and the metal-only ECO script
hangs a new register only on a leaf of a clock port (design review row 52).
No make target runs the metal-only ECO on the derivative.

Low-power derivative
--------------------

``tambour_pmd_lp`` is 1.5's function (1.1's RTL with
``eco/status_wait.patch``) in 1.1's outline and with 1.1's pins, so that it
takes the same slot in the top, with its spare islands placed with the
design as in ``tambour_pmd_sram64``. Its locked limits are the block's and
a goal of at most 54.5 mW for sign-off's power figure, which is 55.27 mW for
1.6 (run R25). That figure is the standard cells and the SRAMs' own Liberty
power on the bench's workload at TT, plus 4 mW for each of the ten SRAMs.
The nine released layouts and their configurations stay as they are.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-split`` splits the standard-cell power of a routed layout by
group. It reads the three loads of ``make power`` and sign-off's own list of
instances, and follows each hold buffer's chain back to its source and on to
its endpoints. For 1.6 it gives (run R33):

.. list-table:: Power of 1.6 by group, uW
   :header-rows: 1

   * - Group
     - Cells
     - Full load
     - Partial
     - Idle
     - Sign-off
   * - Clock tree above the gates (``core_clk``, ``ring_clk``)
     - 64
     - 322.7
     - 322.7
     - 322.7
     - 323.7
   * - SRAM clock buffers
     - 10
     - 14.7
     - 34.3
     - 0.0
     - 14.8
   * - Clock gates
     - 108
     - 259.9
     - 155.5
     - 24.2
     - 251.5
   * - Clock tree behind the gates
     - 202
     - 1,310.0
     - 454.3
     - 0.9
     - 1,245.7
   * - Registers, SDFHx1
     - 5,060
     - 3,763.5
     - 1,262.1
     - 112.6
     - 3,597.0
   * - Registers, SDFHx2 to x4 and the reset flops
     - 431
     - 725.1
     - 224.1
     - 13.0
     - 691.4
   * - Hold buffers
     - 2,287
     - 300.0
     - 89.7
     - 9.7
     - 285.1
   * - Setup and design repair buffers
     - 1,382
     - 807.6
     - 312.5
     - 3.5
     - 768.5
   * - Logic, combiner
     - 9,900
     - 2,571.3
     - 690.1
     - 15.4
     - 2,439.9
   * - Logic, demapper
     - 8,444
     - 1,454.9
     - 401.3
     - 14.8
     - 1,381.9
   * - Logic, other units
     - 4,031
     - 415.7
     - 410.3
     - 5.2
     - 402.0
   * - Port buffers and spares
     - 821
     - 2.7
     - 3.0
     - 0.7
     - 2.6
   * - Standard cells
     - 32,740
     - 11,948.0
     - 4,359.8
     - 522.8
     - 11,404.3
   * - SRAMs by Liberty
     - 10
     - 3,846.7
     - 7,261.2
     - 1,289.0
     - 3,866.1

Three findings set the plan.

- The SRAMs' Liberty power is 3.87 mW, a third of the standard cells'. Of it,
  1.29 mW is leakage, and the rest is 2.69 pJ for every clock cycle (1.345 pJ
  on each edge, rising and falling), whether the SRAM is enabled or not. An SRAM takes its clock from its pair's unit
  gate, which is open from the cycle in which an access is decided until the
  read data reaches the pair register, for both banks of the pair. In the
  workload window only 36.3% of the 24,672 clock cycles at the SRAM clock
  pins come with the SRAM enabled. The other 63.7% cost about 1.6 mW and do nothing.
  The layout can't remove them, since that needs a new enable.
- The 2,287 hold buffers are 7% of the cells but only 285 uW, 2.5% of the
  standard cells. 180 uW of it is on the 333 buffers in front of the
  ``rx_y_re`` and ``rx_y_im`` port registers, which the workload drives every
  cycle. The 544 buffers in front of the SRAM data inputs and the 651 on the
  scan paths toggle rarely.
- The registers (4.29 mW), the clock tree behind the gates (1.25 mW) and the
  combiner and demapper logic (3.82 mW) are most of the rest. The registers'
  power is nearly all their clock pins on enabled edges, which the function
  sets, and the tree's switching is mostly the same pins.

Changes
~~~~~~~

.. list-table:: Changes against 1.6, with the saving that the plan expected and the trial's figure (run R35)
   :header-rows: 1

   * - Change
     - Cause
     - Expected saving
     - Cost
   * - Each SRAM gets a clock gate of its own, enabled by its enable
       register (``rtl/lp/tambour_bank_pair.sv``)
     - SRAM edges without an access
     - 1.6 mW of SRAM power at full load, 5 mW at partial load, where the
       reads keep the pair gates open (trial: 1,623 and 5,100 uW)
     - ten ICGx8DC, 7 uW at sign-off
   * - Hold padded with the kit's delay cells (HB1xp67 to HB4xp67)
     - strings of BUFx2 and BUFx4 on the port paths
     - about 150 uW (sign-off: 190 uW, 1,658 cells in place of 2,287)
     - none in setup, since hold cells go on paths with slack
   * - The SRAM gates' clock pins taken off the tree and put back on the
       pair's unit gate output, each gate an ICGx8DC beside its SRAM
     - the SRAM clock lead that hold at the SRAM inputs needs
     - keeps the hold cells in front of the SRAMs at about 1.6's count
     - setup at the SRAM inputs, which keep 534 ps at SS

The SRAM gate stands on the pair's unit clock, in the place of 1.6's SRAM
clock buffer, so the SRAM still sees its clock one gate ahead of the bank
registers. Left to the tree builder, the gates went to the leaves of the
unit clock's tree, and an ICGx2 driving the SRAM pin (25 fF) gave it a
158 ps edge, so the SRAMs came 26 to 65 ps after their bank registers at SS
and hold repair added about 1,100 cells in front of the SRAMs. Taken off
the tree and put back on the unit gate's output as an ICGx8DC, the gates
give the SRAMs a lead over their bank registers of 14 to 51 ps at SS and 9
to 26 ps at FF on the tree stage's estimate. Over the mean of all
registers, with sign-off's parasitics, the lead is 3.6 to 28.7 ps at SS,
against -1.1 to +17.0 ps in 1.6 (``make clock-report``, runs R36 and R25).
A gate clocked ahead of the unit gate, which is the same clock since an
enabled bank keeps the pair busy, gave more lead but sees every edge of the
free-running clock, and cost about 110 uW more than one behind it.

Sign-off's figure was expected near 55.27 - 1.62 - 0.17 = 53.5 mW, with
about 1 mW in hand on the goal, and sign-off gives 53.432 mW (run R36).

The RTL change is made in a copy, as the 256x64 derivative's is: make copies
the released files, applies the status patch and puts ``rtl/lp`` in place of
the released file, which is not changed. The SRAM now sees exactly the edges
at which it is enabled, and those are the only edges at which the model,
and the macro, do anything, so every output is the same in every cycle.
``make lp-rtl-compare`` runs each of the bench's twelve runs on 1.5's RTL and
on the copy, writes every output port at every edge of both clocks, and
compares the traces. ``make lp-rtl-compare-fault`` shows that it fails when
the even SRAM's gate opens a cycle late.

These were weighed and left out, each with the trial that judged it (run
R35):

- Every flop at SDFHx1, with repair sizing up where paths need it: the
  repair sized many of them to SDFHx4, and full load rose 89 uW.
- Clock trees without BUFx10, x12f and x16f, for smaller leaves and less
  insertion: 147 more cells and no gain (+32 uW). The free-running tree
  above the gates (317 uW, 61% of idle power) feeds 114 gates and 70 free
  registers across the die, and its leaves went to smaller buffers in that
  trial too. Most of a tree's power is the registers' clock pins, which no
  tree setting changes.
- Slack given back as smaller cells (``repair_timing -recover_power`` after
  setup repair): the layout came out the same cell for cell. The setup
  repair already sizes down where paths meet, and leakage, which a swap of
  threshold would cut, is 51 uW at TT.
- The delay cells left free for every repair: setup and design repair took
  667 of them as buffers before the tree, so they are freed for hold repair
  alone.
- The layout tool's placement and repair priced by the power of random
  inputs: +102 uW, since random inputs wake logic that the workload leaves
  still.
- A higher placement density (0.68 against 0.62): +60 uW and 7 ps less hold
  slack at SS.
- Each pair's bank registers fenced into its own channel: the write data and
  address nets of the soft buffer are 247 uW in all, so at most a few tens of
  uW are at stake, and fences move repair buffers up to 135 um.

Ratios
~~~~~~

The SRAM gates change no standard cell but the gates themselves, and the
hold cells take about 150 uW from full load and about 50 uW from partial
load, so the standard-cell ratios were expected to stay near 1.6's 36.5% and
4.4%. With random data between transfers the partial ratio was expected to
stay near 40.5%, which has no limit. The layout gives 36.6% and 4.5%, and
38.5% with random data (``make power`` and ``make power-worst``, run R36).
The SRAMs' share at partial load falls from 7.26 to about 2.16 mW, which the
ratios, being of standard cells, do not show.

The load of the ten gates on the unit gates' outputs, 34 to 77 um of wire
each, slows the pairs' own trees. The bank registers of pair 1 arrive
29.7 ps later than in 1.6 at SS and those of pair 0 16.4 ps later, which
widens the register skew to about 35 ps at SS, against the 45 ps of our
clock report, and moves the mean insertion delay about 8 ps later. A buffer
between each unit gate and its SRAM gates would take that back at the cost
of the lead, and was not tried (design review).

Build
~~~~~

``make VARIANT=lp`` builds the derivative in ``build/lp`` with
``flow/lp.tcl``: 1.1's settings, pins copied from the frame of 1.1's routed
layout (``flow/release_1_1_frame.def``, which sign-off holds equal to the
frame of that layout rebuilt by ``make release-1-1``), the spare
islands of the 256x64 derivative (46, ten in the channels), the delay cells
freed for hold repair and the SRAM gates handled as above. Its constraints
are 1.1's copy with scan_en timed in shift, unchanged. ``make power-stage
STAGE=cts`` (or ``detail_place``) gives the three loads on a stage's
placement with estimated wires, so that a change can be judged before
routing.

Verification
------------

The reference model, ``model/tambour_pmd_model_pkg.sv``, came first, with
known-answer checks in ``model/tests``. The soft buffer's ordering rules were
model-checked in Murphi before its RTL was written (``model/murphi``, run by
``make model``): the pointer protocol between writer and decoder, and the
write pipeline cycle by cycle with a ring of four words, two banks in one
pair and a FIFO of two. The pointer model found that a second short core
reset right after the first step of the start-up lets a late answer end it;
the minimum reset width and the decoder's answer time in :doc:`interface`
close that case. The write-pipeline model leaves out resets, the other
pairs, range reads, the slots inside a word and the real datapath latency,
and drives an out-of-range release only while no read is in flight, to stay
under five minutes.

The self-checking top-level testbench (``tb/``) was written from this
document and :doc:`interface` alone, with the model as its scoreboard. Its
runs cover the sustained workload (which prints the throughput and the lane
count), partial load, idle, the reference-signal patterns, back-pressure, bank
conflicts, arithmetic extremes, an isolated subcarrier, each reset alone in
mid-traffic, the error cases and enable changes. The ``errors`` run also
covers words left open by a cut subframe, and a stream that pauses right
after a subframe start. The power runs hold the data inputs between
transfers unless given ``+between_beats=random``.

Directed cases in ``tests/tambour_pmd_cases_tb.sv`` (``make cases-bench``)
send an out-of-range first beat while the input stage discards, after the
resets, an enable rise and a core reset, and inside a running subframe,
where it must raise ``INDEX_RANGE``. Two more put one 64QAM point on one
antenna (I = +7 at an SINR of 6, and I = Q = +1 at 20) and compare slot 0
of word 0 with LLRs worked out by hand from the Demapper section. A sixth
drives a weak channel and full-scale samples on all four antennas, so that
``XI`` and ``XQ`` reach 65,540 to 104,813 before their saturation. The
model's known answers come from the same formulas by
``model/tests/known_answers.py``, and ``maxlog_float`` holds the model's
LLRs of random points within one unit of the floating-point max-log value.
