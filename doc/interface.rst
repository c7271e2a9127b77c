TAMBOUR-PMD interface
=====================

This is what an integrator and a testbench see at the ports and registers of
``tambour_pmd``. Times are in rising edges of the named clock. Data formats
and the arithmetic are in :doc:`specification`.

Ports
-----

.. list-table:: Clocks and resets (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 1105.92 MHz datapath and soft-buffer clock
   * - ``ring_clk``
     - in
     - 1
     - 100 MHz register-ring clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Active-low reset of the ``core_clk`` domain, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - Active-low reset of the ``ring_clk`` domain, asynchronous

.. list-table:: Sample stream (west edge, ``core_clk``, 360 ps in and out)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_valid``
     - in
     - 1
     - Beat present
   * - ``rx_ready``
     - out
     - 1
     - Beat accepted at an edge where ``rx_valid`` and ``rx_ready`` are 1
   * - ``rx_first``
     - in
     - 1
     - Beat is subcarrier ``k = 0`` of a symbol
   * - ``rx_symbol``
     - in
     - 4
     - Symbol ``l`` of the subframe, 0 to 11, read on first beats
   * - ``rx_subframe``
     - in
     - 4
     - Subframe number, 0 to 9, read on first beats
   * - ``rx_y_re``, ``rx_y_im``
     - in
     - 48 each
     - Received sample of antenna ``a`` in bits ``12a+11`` to ``12a``,
       two's complement
   * - ``rx_h_re``, ``rx_h_im``
     - in
     - 48 each
     - Channel estimate of antenna ``a``, same layout
   * - ``rx_noise_var``
     - in
     - 16
     - Unsigned noise variance of the symbol, read on first beats

.. list-table:: Decoder port (east edge, ``core_clk``, 450 ps in and out)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dec_rd_valid``
     - in
     - 1
     - Read request
   * - ``dec_rd_addr``
     - in
     - 12
     - Word address of the read, 0 to 2559
   * - ``dec_rd_data``
     - out
     - 128
     - Read data, valid with ``dec_rd_data_valid``; holds its last value
       otherwise, also through a core reset
   * - ``dec_rd_data_valid``
     - out
     - 1
     - Read data present, five edges after the request
   * - ``dec_wr_ptr``
     - out
     - 12
     - Next word to be written; 4095 during the pointer start-up
   * - ``dec_release_ptr``
     - in
     - 12
     - First word that the decoder has not released

.. list-table:: Register ring (north edge, ``ring_clk``, 4.5 ns in and out)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_out_valid``
     - in, out
     - 1
     - Packet present
   * - ``ring_in_write``, ``ring_out_write``
     - in, out
     - 1
     - 1 for a write, 0 for a read
   * - ``ring_in_done``, ``ring_out_done``
     - in, out
     - 1
     - Set by the node that served the access
   * - ``ring_in_addr``, ``ring_out_addr``
     - in, out
     - 16
     - Register word address
   * - ``ring_in_data``, ``ring_out_data``
     - in, out
     - 32
     - Write data, or read data once served

.. list-table:: Test (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable; also opens every clock gate. 0 in functional mode.
       In scan test it may change on a shift clock edge, within the scan
       ports' budget
   * - ``scan_mode``
     - in
     - 1
     - Test mode; hands both resets to their ports. 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - Chain inputs; chains 0 to 10 on ``core_clk``, chain 11 on ``ring_clk``.
       0 in functional mode
   * - ``scan_out``
     - out
     - 12
     - Chain outputs

Every port except the resets, ``scan_en`` and ``scan_mode`` is registered
right at its edge, so each input is sampled by a flop and each output comes
from a flop. ``scan_en`` drives the clock gates' test enables and
``scan_mode`` selects the resets.

Sample stream
-------------

The stream carries every subcarrier of every symbol, ``12 * N_RB`` beats per
symbol, symbol after symbol. ``rx_first`` marks the first beat of a symbol,
and ``rx_symbol``, ``rx_subframe`` and ``rx_noise_var`` are read only with it.
Beats may come with gaps of any length. ``rx_valid`` may fall before its
beat is accepted; that beat is then not taken. Which beats are data, and
what is done with errors, is in :doc:`specification` (Input stage).

``rx_ready`` is 0 while the core is in reset, during the pointer start-up,
and while ``ENABLE`` is 0. It is 1 otherwise, unless the ring or the write
FIFO has no room for a new word, in which case it falls after the skid buffer
fills. After a reset or a rise of enable, beats are accepted and discarded
until a first beat with ``rx_symbol = 0``. In the sustained workload at 100 RB
with a decoder that keeps pace, ``rx_ready`` stays 1 and one beat is accepted
per cycle.

The block ignores the data inputs of the stream while ``rx_valid`` is 0. The
power figures assume that the FFT buffer holds them at their last values
then, as its output register does when it does not advance.

Decoder port
------------

Reads
~~~~~

A read is accepted at every edge at which ``dec_rd_valid`` is 1, outside the
core reset; there is no handshake. A read accepted at edge ``t`` gives
``dec_rd_data_valid = 1`` with the word's data for the decoder to sample at
edge ``t + 5``. Reads may come every cycle. A read of an address of 2560 or
more returns zeros with ``dec_rd_data_valid = 1`` and sets ``READ_RANGE``.
``dec_rd_addr`` is ignored while ``dec_rd_valid`` is 0. The power figures
assume that the decoder holds it at its last value then.

Writes and pointers
~~~~~~~~~~~~~~~~~~~

``dec_wr_ptr`` counts words 0 to 2559 and wraps. It moves from ``w`` to
``w + 1`` only after word ``w`` is written, so the decoder may read any word
from ``dec_release_ptr`` up to ``dec_wr_ptr - 1`` in ring order and get its
final data. The decoder raises ``dec_release_ptr`` when it has finished with
words; the block never writes the word at ``dec_release_ptr - 1`` or any word
from ``dec_release_ptr`` to ``dec_wr_ptr - 1``. ``dec_release_ptr`` must only
move forward in ring order, never past ``dec_wr_ptr``.

Pointer start-up
~~~~~~~~~~~~~~~~

After every core reset, the power-on reset included:

#. ``dec_wr_ptr`` is 4095 from the edge at which the reset takes effect. The
   decoder discards every word it holds and drives ``dec_release_ptr = 4095``.
#. ``dec_wr_ptr`` becomes 0 at the second edge after 4095 is driven on
   ``dec_release_ptr``, but not before the reset ends. The decoder then
   drives ``dec_release_ptr = 0``.
#. Once the block has seen 0, the ring is empty and the input stage may
   accept beats. With ``ENABLE`` at 1, ``rx_ready`` rises at the third edge
   after 0 is driven.

Two timing rules make the start-up safe. ``core_rst_n`` must stay low for
at least 16 rising edges of ``core_clk``, and during the start-up the decoder
must answer each new value of ``dec_wr_ptr`` within 8 edges, in the order the
values came. The decoder has then answered 4095, after any older answer,
before the reset ends, and the block, which looks at ``dec_release_ptr`` only
once it is out of reset, never mistakes a late answer to an earlier start-up
for a new one. A release that was in flight when the reset came is harmless,
because only 4095 ends the first step. Under these rules ``dec_wr_ptr``
becomes 0 at the edge at which the reset ends, the fifth after
``core_rst_n`` rises, and a decoder that drives 0 at the eighth edge after
that sees ``rx_ready`` rise at the 16th edge after ``core_rst_n`` rises, the
longest start-up. Each of these comes one edge later when the reset
synchronizer resolves late.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write for the same bank in one cycle
     - The read goes first. The write waits at the head of the FIFO and is
       done in the next cycle in which its bank is free. ``dec_wr_ptr`` moves
       later accordingly.
   * - A read and a write for the two banks of one pair in one cycle
     - Both are done in that cycle; each bank has its own address register.
   * - A read of the word at ``dec_wr_ptr`` or beyond
     - The data is whatever the SRAM holds at that moment: the old word or
       the new one. The order is free, and the decoder must not rely on it.
   * - ``dec_release_ptr`` moves while the ring is full
     - Writing resumes once the new value has been sampled; credits come back
       one per word and ``rx_ready`` rises a few cycles later. No word at or
       after the new ``dec_release_ptr - 1`` is written.
   * - ``dec_release_ptr`` of 2560 or more (4095 too) outside the start-up
     - Taken as a full ring and ``RELEASE_RANGE`` is set; writing resumes when
       it returns to a valid address.
   * - A read during a core reset
     - Ignored; ``dec_rd_data_valid`` stays 0, also for reads accepted in the
       four edges before the reset took effect. A read accepted five edges
       before returns normally at that edge.
   * - A read at the first edge after a core reset
     - Served normally (fifth rising edge after ``core_rst_n`` rises, or the
       sixth when the synchronizer resolves late). SRAM contents survive the
       reset, but every unreleased word is void.
   * - Void words after a core reset
     - No void word is rewritten before the pointer start-up has finished.
       Word 0 is the first to be written, at the earliest some 25 cycles
       after the block has seen ``dec_release_ptr = 0`` and a subframe has
       started.
   * - A configuration write while ``ENABLE`` is 1
     - Refused: the register keeps its value, ``done`` stays 0 and
       ``CONFIG_REFUSED`` is set.
   * - A ring access during a ring reset
     - The packet is dropped; ``ring_out_valid`` is 0.
   * - A ring access during a core reset
     - Served normally. ``STATUS`` shows the last mirrored core state until
       the core is out of reset.
   * - A write to ``CONTROL`` and a write to ``CONFIG`` in one packet stream
     - Served in ring order; a ``CONFIG`` write after ``ENABLE`` was set is
       refused.

Register ring
-------------

A packet is sampled from ``ring_in_*`` at an edge of ``ring_clk`` and leaves
on ``ring_out_*`` two edges later, changed if this node served it. The
register is read or written at the first ``ring_clk`` edge after the packet
enters. A packet
with ``ring_in_valid = 1``, ``ring_in_done = 0`` and ``ring_in_addr[15:4] =
0x500`` is addressed to this block: register ``ring_in_addr[3:0]`` is read
(``ring_out_data`` becomes the value) or written, and ``ring_out_done`` is 1.
Addresses in the window with no register read as 0 and ignore writes, with
``done`` set. A packet with ``done`` already 1 passes unchanged. Packets with
``valid = 0`` pass as idle, with the other fields undefined.

The window is ``0x5000`` to ``0x500F``. Data is 32 bits, and bits that the
table does not list read as 0 and are ignored on a write.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x5000
     - ``CAPABILITY``
     - ``LANES``
     - 3:0
     - RO
     - 4
     - Complex multipliers per combiner term
   * -
     -
     - ``READ_LATENCY``
     - 7:4
     - RO
     - 5
     - Edges from a read to its data
   * -
     -
     - ``BANKS``
     - 15:8
     - RO
     - 10
     - SRAM banks
   * -
     -
     - ``RING_WORDS``
     - 31:16
     - RO
     - 2560
     - Words in the ring
   * - 0x5001
     - ``CONTROL``
     - ``ENABLE``
     - 0
     - RW
     - 0
     - Lets the core accept the sample stream
   * - 0x5002
     - ``CONFIG``
     - ``MBSFN_AREA_ID``
     - 7:0
     - RW, refused while enabled
     - 0
     - Seeds the descrambler
   * -
     -
     - ``N_RB``
     - 14:8
     - RW, refused while enabled
     - 100
     - Resource blocks per symbol, 6 to 100
   * -
     -
     - ``NON_MBSFN_SYMBOLS``
     - 17:16
     - RW, refused while enabled
     - 2
     - Symbols of the non-MBSFN region, 1 or 2
   * - 0x5003
     - ``STATUS``
     - ``WRITE_POINTER``
     - 11:0
     - RO
     - 0
     - ``dec_wr_ptr`` as last copied from the core
   * -
     -
     - ``ENABLED``
     - 16
     - RO
     - 0
     - The core sees ``ENABLE`` at 1
   * -
     -
     - ``ACTIVE``
     - 17
     - RO
     - 0
     - The core accepts beats: ``ENABLED`` and ``READY``, and the beats
       taken before the last enable fall have left the input buffer
   * -
     -
     - ``READY``
     - 18
     - RO
     - 0
     - The pointer start-up is done
   * - 0x5004
     - ``ERRORS``
     - event bits
     - 6:0
     - RW1C
     - 0
     - Sticky events (table below), cleared by writing 1
   * - 0x5005 to 0x500F
     - none
     -
     - 31:0
     - none
     - 0
     - Read as 0, writes ignored

A write to a read-only register or to an unused address is ignored and the
packet leaves with ``done`` set. A ``CONFIG`` write while ``ENABLE`` is 1,
or with ``N_RB`` outside 6 to 100 or ``NON_MBSFN_SYMBOLS`` outside 1 to 2,
changes nothing, sets ``CONFIG_REFUSED`` and leaves with ``done`` at 0, so
that the ring master sees the refusal. ``CONTROL`` can be written at any
time. A write of 1 to an ``ERRORS`` bit in the same ring cycle as a new event
of that bit leaves it set.

``STATUS`` and the core events in ``ERRORS`` are copies that the core sends
through the status handshake. A read of ``STATUS`` during a core reset
returns the last word copied before the reset, or the word of a transfer
that the core had started before the reset and that lands up to three ring
cycles after the reset takes effect. After the core reset ends, the first
copy of a new word, which also sets ``CORE_RESET``, comes no earlier than 64
``core_clk`` cycles later, and no later than ``4 Tr`` after the later of
those 64 cycles and ``5 Tr`` (``Tr`` is the ``ring_clk`` period), at any
``ring_clk`` period of 10 ns or longer. Release 1.1, the compact derivative
of 1.2 and the speed grade before its metal-only ECO end the wait after the
64 cycles alone, so they need a
``ring_clk`` period of 30 ns or shorter (see :doc:`specification`, Register
ring and crossings). A ring reset clears
``STATUS`` to 0 until the next copy. That copy comes at most ``9 Tr + 6 Tc``
after the reset ends, and it may set again events that ``ERRORS`` held
before the reset.

.. list-table:: ``ERRORS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``READ_RANGE``
     - A read of an address of 2560 or more
   * - 1
     - ``SHORT_SYMBOL``
     - A first beat before the symbol had ``12 * N_RB`` beats
   * - 2
     - ``LONG_SYMBOL``
     - A beat after ``12 * N_RB`` beats without a first beat
   * - 3
     - ``INDEX_RANGE``
     - A first beat with ``rx_symbol`` above 11 or ``rx_subframe`` above 9,
       outside the discard after a reset or a rise of enable
   * - 4
     - ``RELEASE_RANGE``
     - ``dec_release_ptr`` of 2560 or more outside the pointer start-up
   * - 5
     - ``CORE_RESET``
     - The core came out of reset
   * - 6
     - ``CONFIG_REFUSED``
     - A refused ``CONFIG`` write

Core events reach ``ERRORS`` through the status handshake. With ``Tr`` the
``ring_clk`` period and ``Tc`` the ``core_clk`` period, an event is in
``ERRORS`` at most ``9 Tr + 8 Tc`` after the ``core_clk`` edge at which the
block samples the input that causes it (the read request, the release
pointer, or the beat as the input stage takes it from its buffer), and a
change of ``ENABLED``, ``ACTIVE``, ``READY`` or the write pointer is in
``STATUS`` at most ``9 Tr + 6 Tc`` after the ``core_clk`` edge at which it
happens. A read packet that enters the node at the ``ring_clk`` edge that
ends this time, or later, returns the new value. ``CORE_RESET`` goes out in
the first word after a core reset only, within the bound given above for
``STATUS``. Two copies are at least four ring cycles apart. The bounds hold while both
domains run out of reset, and :doc:`specification` (Status latency) derives
them and gives their values at both clocks. Software that clears an event
must wait this long after the cause ends, or a copy still on its way sets
the bit again. Note that a beat can wait in the two-entry input buffer while
the ring or the FIFO is full, and software cannot see when it leaves, so for
``SHORT_SYMBOL``, ``LONG_SYMBOL`` and ``INDEX_RANGE`` the wait counts from a
time at which the soft buffer has room and the stream has stopped.

Resets
------

Both resets may be asserted and released at any time, independently, while
their clocks run. ``core_rst_n`` must stay low for at least 16 edges of
``core_clk`` (see Pointer start-up); ``ring_rst_n`` for at least 3 edges of
``ring_clk``. A reset takes effect at the third rising edge of its clock
after the port falls and ends at the fifth after it rises. What each does
alone is in :doc:`specification` (Resets, enable and modes).
