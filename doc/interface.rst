Unalaska-IMD interface
======================

The block has one input stream on ``core_clk``, one output stream on
``fabric_clk``, two clocks, two asynchronous resets and the scan ports. It
has no register port. Its only programmable state is the pair of
configuration banks, which the input stream loads in band.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - west
     - input beat, byte ``b`` in bits ``8*b+7`` to ``8*b``
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - last beat of an input packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - west
     - the block takes the beat; driven from a register
   * - ``m_axis_tdata``
     - out
     - 64
     - ``fabric_clk``
     - east
     - output beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``fabric_clk``
     - east
     - output beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``fabric_clk``
     - east
     - last beat of an output packet
   * - ``m_axis_tuser``
     - out
     - 1
     - ``fabric_clk``
     - east
     - resynchronization mark (see Resets)
   * - ``m_axis_tready``
     - in
     - 1
     - ``fabric_clk``
     - east
     - the receiver takes the beat
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 135 MHz core clock
   * - ``fabric_clk``
     - in
     - 1
     -
     - south
     - 100 MHz fabric clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs, tied low in the RTL

Both streams follow AXI4-Stream: a beat moves on a rising edge where
``tvalid`` and ``tready`` are both high, and a master holds ``tdata``,
``tlast`` and ``tuser`` stable while ``tvalid`` is high and ``tready`` low.
In functional use ``scan_en`` and ``scan_mode`` are 0.

Input packets
-------------

Every input packet starts with a header beat. Bits 3 to 0 of the header give
the packet type.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
   * - 0
     - null
     - 1
   * - 1
     - configuration
     - 9
   * - 2
     - source
     - 97
   * - 3 to 15
     - unknown, dropped
     -

``s_axis_tlast`` must be high on the last beat of the packet and only there.

Null packet
~~~~~~~~~~~

One beat with ``s_axis_tlast`` high. It is taken and dropped without an
error. The fetch unit sends it ahead of the first configuration packet of a
band.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 3:0
     - type, 1
   * - 0
     - 13:8
     - ``QP``, 0 to 63
   * - 0
     - 31:16
     - ``lambda``, unsigned, in units of 1/16
   * - 0
     - 39:32
     - ``W``, band width in macroblocks, 1 to 120
   * - 0
     - 47:40
     - ``H``, band height in frame macroblock rows, 2 to 68, even
   * - 1 to 8
     - byte ``b`` of beat ``1 + j``
     - weight ``w[8*j + b]``, 8 bits, for coefficient position ``p = 8*j + b``

Other header bits are ignored. A configuration is loaded into the free bank
and becomes the current one once its last beat is taken. Every source packet
taken after that uses it. A geometry outside the stated ranges gives
undefined positions and costs but never stops the block.

Source packet
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - bits or bytes
     - field
   * - 0
     - 3:0
     - type, 2
   * - 0
     - 23:8
     - macroblock index ``i`` in the band, from 0
   * - 1 to 32
     - byte ``b`` of beat ``1 + 2*y + h``
     - frame luma sample at row ``y``, column ``8*h + b``
   * - 33 to 40
     - byte ``b`` of beat ``33 + y``
     - frame Cb sample at row ``y``, column ``b``
   * - 41 to 48
     - byte ``b`` of beat ``41 + y``
     - frame Cr sample at row ``y``, column ``b``
   * - 49 to 96
     - as beats 1 to 48
     - the field macroblock

Framing and discarding
~~~~~~~~~~~~~~~~~~~~~~

- A packet whose ``s_axis_tlast`` comes early or late for its type, or whose
  type is unknown, is dropped through its ``s_axis_tlast``. It makes no bank
  valid and no slot full, and sets the error flag.
- A source packet taken while no configuration has been loaded since the
  last core reset is discarded and sets the error flag.
- A source packet whose index is neither 0 nor one above the last taken
  index is discarded and sets the error flag. After any dropped or discarded
  source packet, and after a core reset, source packets are discarded
  (setting the error flag once) until one with index 0 arrives.
- After a core reset the input drops beats until it has seen one
  ``s_axis_tlast``, because the fetch unit may not share the reset. A beat
  taken with ``s_axis_tlast`` high in the first cycle after reset is that
  end.

The error flag is carried by the next source packet that is taken, and
appears in the header of that pair's A-Y0 packet. Every other header carries
0 there, so the flag never depends on output timing. A core reset clears a
pending flag.

Discarded and dropped beats are still taken, and they wait only as given
under Back pressure.

Back pressure
~~~~~~~~~~~~~

Every beat enters a two-beat input buffer, and ``s_axis_tready`` is low
while the buffer holds two beats or the core side is in reset. A header
never waits. Any other beat at the head of the buffer leaves it in the same
cycle, except in these cases:

- A weight beat waits while no bank is free, also when its
  ``s_axis_tlast`` comes early.
- A sample beat that will be written waits while no slot is free or while
  datapath reads hold the input RAM port. A sample beat with an early
  ``s_axis_tlast`` is not written and does not wait.

Beats behind a waiting beat wait too, whether they will be dropped or not.
A configuration packet that finds no free bank therefore has its header and
first two weight beats taken, and ``s_axis_tready`` is low from its third
weight beat. A source packet that finds no free slot has its header and
first two sample beats taken, and waits at sample beat 3 until a slot is
free.

A configuration packet loads the bank that is not current, and that bank is
free once the last decision of every macroblock pair that uses it is made.
A slot is free once the last SSD read of its pair is done. Datapath reads
hold the input RAM port for at most 33 cycles in a row, and a beat queued
behind the last sample beats of a source packet, dropped or not, can wait
about as long.

A packet that is cut short still holds the packets behind it:

- After a source packet whose ``s_axis_tlast`` comes on sample beat 2 or
  later while no slot is free, the packets behind it wait until a slot is
  free.
- After a configuration packet whose ``s_axis_tlast`` comes early on a
  weight beat while no bank is free, the packets behind it, a source packet
  included, wait until the older bank is free.

Output packets
--------------

Every output packet starts with a header beat. Packets leave in decision
order: for each macroblock pair, A-Y0, B-Y0, A-Y1, B-Y1, A-Y2, B-Y2, A-Y3,
B-Y3, A-C, B-C, then after the last macroblock of a band the frame and the
field picture packets.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - sequence number
   * - 11:8
     - type: 1 luma block, 2 chroma pair, 3 picture, 4 core restart, 5
       fabric restart, 15 abort
   * - 12
     - structure: 0 frame (chain A), 1 field (chain B)
   * - 14:13
     - luma block number (Y0 to Y3); 0 otherwise
   * - 17:15
     - winning mode
   * - 18
     - error flag: an input packet was dropped or discarded between the
       source packet of this pair and the one before it (A-Y0 packets only)
   * - 19
     - configuration bank of the macroblock
   * - 35:20
     - macroblock index
   * - 63:36
     - cost ``J`` of the winner, saturated at 2^28 - 1

The sequence number counts luma, chroma and picture packets, modulo 256, and
restarts at 0 after a core reset. Restart and abort beats carry 0 there and
do not count.

Luma block packet
~~~~~~~~~~~~~~~~~

25 beats: the header, 8 reconstruction beats (beat ``1 + y`` holds row
``y``, byte ``x`` holding column ``x``), and 16 level beats. Level beat
``9 + t`` holds the four levels of column-order beat ``t``: frequency column
``k = t >> 1``, rows ``u = 4*(t & 1) + l`` in 16-bit word ``l`` (bits
``16*l + 15`` to ``16*l``), sign-extended. ``m_axis_tlast`` is high on beat
24.

Chroma pair packet
~~~~~~~~~~~~~~~~~~

49 beats: the header, 8 Cb and then 8 Cr reconstruction beats, 16 Cb and
then 16 Cr level beats, laid out as in the luma packet.

Picture packet
~~~~~~~~~~~~~~

2 beats: the header (index and cost fields 0) and a beat whose bits 47 to 0
hold the picture cost of the structure and whose bits 63 to 48 are 0.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer on its own clock. Neither reset clears a
register of the other domain. In ``scan_mode`` the synchronizers are
bypassed and the reset ports reach the flops directly.

With ``scan_mode`` high and ``scan_en`` low the block works as in functional
use apart from that bypass. Either clock may then be stopped low and started
again at any time, a reset that is asserted and released while both clocks
are stopped needs no minimum length, and ``s_axis_tready`` rises with the
first rising edge of ``core_clk`` after the release.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 3 ``core_clk`` cycles and
``fabric_rst_n`` for at least 3 ``fabric_clk`` cycles, with the clocks
running. The flush handshake that a reset starts finishes after the reset
ends, so it does not add to the length.

Core reset alone
~~~~~~~~~~~~~~~~

- ``s_axis_tready`` is low from the assertion and rises with the third
  rising edge of ``core_clk`` after the release. Both banks, the position
  counters, the cost sums, the error flag and every pass in flight are
  cleared.
- The core side requests a flush of the result FIFO. The request reaches
  the fabric side through a two-flop synchronizer, and until then the
  fabric side goes on taking words from the FIFO. It can load a new word
  into its output registers at the first two rising edges of ``fabric_clk``
  after the assertion, and at the third when the first edge samples the
  request late. Each such word is whole, was written before the assertion,
  and leaves in order.
- From then on the beat that the fabric side presents on ``m_axis`` stays
  until it is taken, because the stream rules require it, and a word waiting
  behind it in the skid register is dropped. If the last beat taken had
  ``m_axis_tlast`` low, the fabric side then ends the packet with one beat
  that carries ``m_axis_tlast`` and ``m_axis_tuser`` high (type 15, abort).
  It sends nothing else until the flush is done, clears its read pointer
  and acknowledges.
- The FIFO words and the write pointer keep their values through a core
  reset. The core side clears its write pointer once the fabric side shows
  the request back, and writes nothing until the flush is done. The fabric
  side treats the FIFO as empty while it sees the request.
- Then a one-beat core restart packet (type 4, ``m_axis_tlast`` and
  ``m_axis_tuser`` high) is the first word written, and the sequence number
  restarts at 0 behind it.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

- ``m_axis_tvalid`` is low from the assertion until the flush is done. The
  fabric side clears its read pointer and requests a flush.
- The core side stops writing, clears its write pointer on its own clock and
  acknowledges. Words in the FIFO are lost. The packet that was being
  written starts again from its header once the flush is done, with the
  sequence number it had, and later packets follow it. The sequence number
  does not restart, so a receiver sees the lost packets as a gap. A core
  restart packet still in the FIFO or the output registers is lost in the
  same way, and its restart of the count then shows only as a gap.
- The first beat after a fabric reset is a one-beat fabric restart packet
  (type 5, ``m_axis_tlast`` and ``m_axis_tuser`` high), whether or not a
  packet was open.

Both resets
~~~~~~~~~~~

Each side serves the other's request as above. The output starts with the
fabric restart packet, then the core restart packet, then sequence number 0.

A receiver resynchronizes on any beat with ``m_axis_tuser`` high: the next
beat is a header.

Flush handshake
~~~~~~~~~~~~~~~

The request and the acknowledge are levels, each passed through a two-flop
synchronizer, and they follow four phases:

1. The reset sets the requester's request. A fabric reset also clears the
   read pointer. The write pointer keeps its value through a core reset,
   because the fabric side may still be reading, and the core side clears
   it once the echo of its request comes back. The echo is the fabric
   side's synchronized copy of the request, passed through a third
   synchronizer to ``core_clk``, so it shows that the fabric side has
   stopped reading.
2. The receiver sees the request, stops moving its pointer, clears it, and
   does the work given above for its side. It raises its acknowledge once
   that work is done and its synchronized copy of the requester's pointer
   reads zero, so the zero pointer has passed the receiver's synchronizers
   before the request can drop. The fabric side acknowledges a core request
   only while no flush of its own is in progress.
3. The requester sees the acknowledge and drops its request. The core side
   also waits for the echo.
4. The receiver sees the request drop, drops its acknowledge and goes back
   to normal work. The flush is done for the requester once it sees the
   acknowledge drop, and for the core side once the echo has dropped too.
   Only then does the requester move its pointer again.

Because the requester does not move its pointer between phases 1 and 4, a
second reset of the requester during the handshake finds the receiver in a
consistent state and the handshake simply goes on. The output clock gate is
kept open while either side has a request, an acknowledge or a restart
packet pending.

Configuration banks
-------------------

The block holds two banks. Each holds ``QP``, ``lambda``, ``W``, ``H`` and
the 64 weights, and a valid bit. Both are cleared by a core reset. The first
configuration after a core reset loads bank 0, and later ones alternate.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - configuration banks
     - a configuration packet and macroblocks in flight using both banks
     - The header and the first two weight beats are taken, and
       ``s_axis_tready`` is low from the third weight beat until the older
       bank is free. A source packet waits on a bank only behind such a
       configuration packet, also one that is cut short and loads nothing.
   * - configuration banks
     - a configuration packet's last beat and the next source header
     - the source packet uses the new bank
   * - ``u_input_ram`` port
     - an input write and a datapath read in one cycle
     - the read goes first, and the write waits in the input buffer
   * - ``u_input_ram`` slots
     - a write to a slot and reads of that slot
     - cannot meet: a slot is written only when free
   * - ``u_recon_ram``, ``u_levels_*`` ports
     - a candidate write and a winner read-out in one cycle
     - the write goes first, the read waits
   * - ``u_recon_ram``, ``u_levels_*`` areas
     - a candidate write and the read-out of a winner in the same area
     - cannot meet: the scheduler starts no block whose area holds a winner
       not yet read out
   * - ``u_above_*`` ports
     - the edge read of one macroblock and the write-back of the one before
       it
     - the read goes first; the corner sample that the write-back overwrites
       is kept in a register
   * - result FIFO
     - a write and a read in one cycle
     - both take place, on different words; full and empty are judged from
       synchronized pointers and are conservative
   * - result FIFO
     - a flush request and a word in flight
     - the word is lost, and the packet is restarted from its header
