Unalaska-IMD microarchitecture
==============================

These notes give the connections between the units of ``imd``, so that each
unit can be built and tested on its own. The function and the packet formats
are in the specification (Unalaska-IMD specification) and the interface
document (Unalaska-IMD interface).

Conventions
-----------

- Every unit runs on ``core_clk`` or on one of its three gated branches, with
  the core reset, except the read side of the result FIFO, which runs on
  ``fabric_clk`` with the fabric reset.
- A pass stream is ``valid``, ``LANES`` data words and a ``pass_tag_t``
  (``imd_pkg``). A pass is 16 beats on 16 consecutive cycles, with
  ``tag.beat`` counting 0 to 15 in the stream's own order. Passes may follow
  each other with no gap. No unit stalls a pass stream.
- Each datapath unit has a fixed latency from a pass's first input beat to
  its first output beat, given in ``imd_pkg``. The scheduler derives every
  other timing from those figures, so a unit that changes its latency
  changes only its ``imd_pkg`` entry.
- Every RAM sits behind ``imd_sram_256x64`` or ``imd_sram_256x48``. The
  wrapper registers its inputs and its output, so read data appears
  ``RAM_READ_LATENCY`` (3) cycles after the request cycle, and a write
  request lands in the array one cycle later.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``imd_sram_256x64``, ``imd_sram_256x48``
     - ``clk``, ``rst_n``, ``enable``, ``write``, ``address[7:0]``,
       ``write_data``, ``read_data``
   * - ``imd_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``imd_sync``
     - parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q`` (two flops)
   * - ``imd_reset_sync``
     - ``clk``, ``rst_n_in``, ``scan_mode``, ``rst_n_out``

Data flow
---------

.. code-block:: none

   s_axis -> imd_stream_in -> u_input_ram
                 | banks, slots
                 v
             imd_scheduler --start--> imd_neighbour -> imd_predict
                                                          | residual
                                                          v
                                 imd_forward_transform -> imd_quantize
                                                          | levels
                            +-----------------+-----------+
                            v                 v           v
                       imd_rate        imd_dequantize   imd_result_store (levels)
                            |                 v
                            |       imd_inverse_transform
                            |                 v
                            |          imd_reconstruct (prediction again, SSD)
                            v                 | recon, SSD
                        imd_cost <------------+--> imd_neighbour (edges)
                            | decisions           -> imd_result_store (recon)
                            v
              imd_scheduler, imd_neighbour, imd_result_store, imd_stream_in
                                                          |
                                              imd_stream_out -> m_axis

Unit connections
----------------

imd_stream_in
~~~~~~~~~~~~~

- Owns the ``u_input_ram`` port. A read request from the datapath
  (``src_read``, ``src_address``) always wins, and the input writes in the
  other cycles.
- Accepted beats enter a two-word buffer straight from the port, and
  ``s_axis_tready`` is registered from its fill level. The oldest beat is
  held in a register of its own, so the header checks start from flops. The buffer stops
  when a sample beat that is to be written finds the RAM port taken or no
  slot free, or when a weight beat finds the free bank still in use. A
  configuration packet that finds the bank in use therefore stops with its
  first weight beat at the head of the buffer and its header fields held in
  the unit, and ``s_axis_tready`` falls once the second weight beat is
  taken.
- Slots are filled alternately, starting with slot 0 after a core reset, and
  the scheduler takes them in the same order. A packet that is dropped
  part-way leaves its slot free.
- Gives the scheduler and the result store, per slot, ``slot_full``,
  ``slot_index``, ``slot_bank``, ``slot_band_first`` (index 0),
  ``slot_band_last`` (index ``N - 1`` of the band's geometry) and
  ``slot_error`` (the pending error flag, taken by this packet). Takes
  ``slot_release`` with ``slot_release_slot`` back once the slot's last SSD
  read is done.
- Gives both banks as ``bank_config[bank]`` and ``weights[bank][position]``,
  and takes ``pair_done`` with ``pair_done_bank`` once a pair's last
  decision is made. Each bank counts the completed source packets that use
  it and have not had their ``pair_done``, and the free bank may be loaded
  only while its count is 0.

imd_scheduler
~~~~~~~~~~~~~

- Holds the slot order and per chain the macroblock row and column. Starts
  each block with a ``block_start`` to the neighbour store and predictor and
  issues the passes with their tags.
- Gives the input RAM read strobes (``src_read``, ``src_address``) for the
  predictor's block loads and for the SSD reads of ``imd_reconstruct``; block
  loads use even pass beats and SSD reads odd ones.
- Enables the three root clock gates one cycle ahead of use.
- Checks the 64-cycle loop bound on every block with an assertion.

imd_neighbour and imd_predict
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbour store keeps the edges of a chain in that chain's two above-row
RAMs rather than in flops. Besides the rows of the macroblock row above, the RAMs
hold the bottom rows of Y0 and Y1 of the current macroblock and the right
columns that the next block or macroblock needs, in words that the band
never reaches (a band is at most 120 macroblocks wide). A right column word
holds row ``y`` in byte ``y``.

.. list-table::
   :header-rows: 1

   * - RAM of the chain
     - word
     - contents
   * - ``u_above_luma_*``
     - ``2*col``, ``2*col + 1``
     - bottom luma row of the macroblock row above, rewritten by the Y2 and
       Y3 winners of column ``col``
   * - ``u_above_luma_*``
     - 240, 241
     - bottom rows of the Y0 and Y1 winners of the current macroblock
   * - ``u_above_luma_*``
     - 242
     - right column of the last Y0 or Y1 winner (left edge of Y1 and of the
       next Y0)
   * - ``u_above_luma_*``
     - 243
     - right column of the last Y2 or Y3 winner (left edge of Y3 and of the
       next Y2)
   * - ``u_above_chroma_*``
     - ``col``, ``128 + col``
     - bottom Cb and Cr rows of the macroblock row above
   * - ``u_above_chroma_*``
     - 120, 121
     - right columns of the last Cb and Cr winners

Four corners per chain are kept in registers, because the words that they
come from are rewritten before they are needed: the Y0 corner (byte 7 of
word ``2*col + 1``, taken when Y0 reads it for the macroblock to the right),
the Y2 corner (byte 7 of word 242, taken when Y0 reads it) and the Cb and Cr
corners (byte 7 of words ``col`` and ``128 + col``). The Y1 corner is byte 7
of word ``2*col`` and the Y3 corner byte 7 of word 240, both read again.

Edge reads
^^^^^^^^^^

At ``block_start`` the neighbour store reads the words of the block from the
chain's RAMs, one a cycle from the next cycle on, and passes each read word
to the predictor as an edge write. A word whose edge is not available is
not read. The first pass of a luma block (mode 0, vertical) uses only the
top edge, so the edge that comes from the block just before it in the chain
is read only at beat 0 of pass 1. This takes the predictor restart out of
the loop.

.. list-table::
   :header-rows: 1

   * - block
     - at ``block_start``
     - at pass 1
   * - Y0
     - ``2*col`` (top), ``2*col + 1`` (top right), 242 (left), Y0 corner
     -
   * - Y1
     - ``2*col + 1`` (top), ``2*col + 2`` (top right), ``2*col`` (corner)
     - 242 (left)
   * - Y2
     - 240 (top), 243 (left), Y2 corner
     - 241 (top right)
   * - Y3
     - 241 (top), 240 (corner)
     - 243 (left)
   * - Cb and Cr
     - ``col`` (Cb top), ``128 + col`` (Cr top), 120, 121 (left), Cb and Cr
       corners
     -

Edge capture
^^^^^^^^^^^^

The recon stream passes the right column (lane 3 of the odd beats) and the
bottom row (beats 14 and 15) of every pass into a capture register. At beat
15 the pass's edges move to a pending register, and the pending edges of the
pass before move to a second one, so a Cr pass and its Cb pass are both
pending when the pair is judged. When ``pass_best_valid`` and ``pass_best``
are high, the pending edges are written to the chain's RAM words of that
block (two words for luma, four for chroma). The last candidate written is
the winner, so no other copy is kept. A write waits in a cycle where an edge
read uses the same RAM. The macroblock column of the written words is kept
per input slot (``tag.slot``), so a chroma decision that comes after the
chain's next ``block_start`` still finds its own column.

Predictor
^^^^^^^^^

The predictor keeps one edge set per chain (top 16 samples, left, corner,
and for chroma the Cr top, left and corner in the top right, second left and
second corner), the availability from ``block_start`` and the two source
buffers. Two generators turn a pass into four predicted samples a beat. The
first serves the residual, the second repeats every pass ``RECON_OFFSET``
cycles later for ``imd_reconstruct``. At its start a generator loads two
lines from the edge set of its pass, U (15 samples of the top line, filtered
in threes at setup unless the pass takes raw samples) and V (the left edge,
raw or filtered), and both shift once a row. Each lane then reads one sample
of each line per beat. Plane passes use one accumulator per lane that both
generators share, because the repeat of a plane pass never runs beside
another plane pass. The tag of the residual stream is the issue tag, with
``usable`` as the scheduler set it.

One setup stage serves both generators. Its edges, availability and mode
decode are registered a cycle ahead from the next tag and the next state of
the edge set, so the setup still sees a write made in the cycle before it.
The repeat is set up an odd number of cycles after its residual
(``RECON_OFFSET`` or ``RECON_OFFSET + 1``, whichever is odd, with one more
output register in the first case), so the two never need the setup in the
same cycle as long as every pass starts on a cycle of the same parity. The
scheduler starts blocks only on one phase of its two-cycle count, which gives
this, and an assertion checks it.

Each source load of 8 rows goes to the buffer that the load before it did
not use. A luma or Cb pass reads the buffer of the last Cb or luma load
started before its ``block_start``, and a Cr pass reads the other one.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - unit
     - dir
     - from or to
   * - ``block_start``, ``block_chain``, ``block_code[2:0]``,
       ``block_column[6:0]``
     - neighbour (``block_code``, ``block_column`` only there), predictor
     - in
     - scheduler
   * - ``avail_top``, ``avail_left``, ``avail_top_right``
     - neighbour, predictor
     - in
     - scheduler, valid with ``block_start``
   * - ``issue_valid``, ``issue_tag``
     - neighbour, predictor
     - in
     - scheduler
   * - ``load_valid``, ``load_row[2:0]``, ``load_cr``
     - predictor
     - in
     - scheduler, in the cycle that ``src_read_data`` holds the row
   * - ``src_read_data[63:0]``
     - predictor
     - in
     - ``u_input_ram`` read data
   * - ``recon_valid``, ``recon[LANES]``, ``recon_tag``
     - neighbour
     - in
     - ``imd_reconstruct``
   * - ``pass_best_valid``, ``pass_best_chain``, ``pass_best``
     - neighbour
     - in
     - ``imd_cost``
   * - ``edge_valid``, ``edge_chain``, ``edge_field[2:0]``,
       ``edge_data[63:0]``
     - neighbour out, predictor in
     -
     - field 0 top, 1 top right or Cr top, 2 left, 3 Cr left, 4 corner, 5 Cr
       corner (corners in ``edge_data[63:56]``)
   * - ``above_luma_frame_*``, ``above_chroma_frame_*``,
       ``above_luma_field_*``, ``above_chroma_field_*``
     - neighbour
     - out ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``;
       in ``read_data[63:0]``
     - the RAM wrapper of the same name
   * - ``residual_valid``, ``residual[LANES]`` (9 bits signed),
       ``residual_tag``
     - predictor
     - out
     - ``imd_forward_transform``
   * - ``recon_prediction[LANES]``
     - predictor
     - out
     - ``prediction`` of ``imd_reconstruct``

Timing
^^^^^^

Cycle ``q`` is the cycle of ``block_start``, which is the cycle of the
block's first issue beat.

- Residual beat ``t`` of a pass leaves ``PREDICT_LATENCY`` (11) cycles after
  issue beat ``t``. ``recon_prediction`` carries the same beat
  ``RECON_OFFSET`` cycles later, in the cycle of the inverse transform beat.
  It has no valid or tag of its own.
- A pass reads source row ``y`` in the cycles of its issue beats ``2*y`` and
  ``2*y + 1``, plus 10. A load may write row ``y`` of a buffer from the
  cycle of the last such read of the old block on, and must have written it
  before the first read of the new one.
- ``pass_best_valid`` comes once for every luma pass and every Cr pass, 1 to
  8 cycles after the last recon beat of that candidate.
- The decision of a luma block (``pass_best_valid`` of its mode 4 pass) must
  come no later than ``q + 12`` of the same chain's next block, so at most
  one cycle after that block's first residual beat. ``EDGE_LATENCY`` and
  ``RESTART_LATENCY`` (5 cycles before the first residual beat) are inside
  this bound.
- The edge set of a chain is in use until the repeat of its last pass is
  set up, at most ``RECON_OFFSET + 9`` cycles after that pass's issue beat
  0, so the chain's next ``block_start`` must come later than that. The other chain's
  slot between them gives this.
- Blocks alternate between the chains, and a block's passes follow each
  other with no gap, in the order of the schedule.
- Issue beat 0 of every pass falls on a cycle of the same parity.
- No plane pass issues from ``RECON_OFFSET - 15`` to ``RECON_OFFSET + 17``
  cycles after another plane pass. The two plane passes of a chroma slot are
  16 cycles apart and the next slot's come at least 128 cycles later, and an
  assertion checks the rule.

Transform, quantizer and rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``imd_forward_transform`` takes the residual (raster, 9 bits signed) and
  gives coefficients in column order (14 bits signed).
- ``imd_quantize`` gives levels (12 bits signed) in column order.
  ``imd_dequantize`` gives coefficients (15 bits signed) in column order.
  Both read QP and weights from the bank in the tag.
- ``imd_inverse_transform`` gives the residual in raster order (9 bits
  signed, clipped to -256 to 255).
- ``imd_rate`` takes the levels and gives, once per pass, the pass's rate in
  bits (symbols and end of block, without mode bits) with its tag.

Transform and quantizer streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four units have the same stream ports, and the quantizer and the
dequantizer also take the two configuration banks from ``imd_stream_in``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - notes
   * - ``clk``, ``rst_n``
     - 1 each
     - datapath branch of ``core_clk``, core reset
   * - ``in_valid``, ``in_tag``
     - 1, ``pass_tag_t``
     - input beat
   * - ``in_data[LANES]``
     - 9, 14, 12 or 15 signed
     - residual, coefficient, level or dequantized coefficient
   * - ``out_valid``, ``out_tag``
     - 1, ``pass_tag_t``
     - output beat, from registers
   * - ``out_data[LANES]``
     - 14, 12, 15 or 9 signed
     - coefficient, level, dequantized coefficient or residual
   * - ``config_qp[2]``, ``weights[2][64]``
     - 6, 8
     - quantizer and dequantizer only
   * - ``next_tag``
     - ``pass_tag_t``
     - forward transform output and quantizer input: ``out_tag`` (``in_tag``) of the next cycle

.. list-table::
   :header-rows: 1

   * - unit
     - ``imd_pkg`` entry
     - cycles
   * - ``imd_forward_transform``
     - ``FORWARD_LATENCY``
     - 19
   * - ``imd_quantize``
     - ``QUANTIZE_LATENCY``
     - 5
   * - ``imd_dequantize``
     - ``DEQUANTIZE_LATENCY``
     - 4
   * - ``imd_inverse_transform``
     - ``INVERSE_LATENCY``
     - 20

- A pass must enter as 16 beats on consecutive cycles with ``tag.beat``
  counting 0 to 15. Passes may follow each other with no gap or with any
  gap.
- The dequantizer reads ``config_qp`` and ``weights`` of ``tag.bank`` only
  in the cycle in which a beat enters. The quantizer reads ``config_qp`` in
  that cycle and the weights one cycle earlier, with ``next_tag``. A bank
  may be rewritten from the cycle after the last beat of the last pass that
  uses it, and its new weights must be in place one cycle before the first
  beat of the next pass that uses it. ``imd_stream_in`` writes only a bank
  that no pair in flight uses, so both hold.
- An output beat carries the tag of its pass with ``tag.beat`` counting in
  the output order. The transforms take the other fields from beat 15 of
  the input pass, so they must not change within a pass.
- Each transform holds a 64-word transpose. A pass is written across the
  lines that the pass before it has already read, so the write direction
  alternates from pass to pass and no pass waits for the one before it.

imd_reconstruct and imd_cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``imd_reconstruct`` adds the regenerated prediction to the inverse
  transform's output, clips, sends the recon stream (raster) to the result
  store and the neighbour store, and gives the SSD of each pass against the
  source words that it reads back.
- ``imd_cost`` pairs each pass's SSD and rate by tag, forms
  ``J = 16 * SSD + lambda * (R + 2)``, pairs Cb and Cr for chroma, and gives
  ``pass_best`` per candidate as soon as it is known, the decision of each
  block (chain, block, mode, J, area, bank) and the picture sums after the
  last macroblock of a band.

imd_result_store and imd_stream_out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The result store runs on the output clock branch. It writes each
  candidate's recon (two beats a word, the even beat in bits 31 to 0) and
  levels (one beat a word, lane ``l`` in bits ``12*l + 11`` to ``12*l``) at
  the addresses below. A RAM write always goes first and a read-out read
  waits for a free cycle.
- Candidate ``c`` is the mode for luma and ``2*mode + 1`` for Cr (``2*mode``
  for Cb), so a chroma area holds Cb and Cr of every mode.

  .. list-table::
     :header-rows: 1

     * - RAM
       - word address
     * - ``u_recon_ram``
       - ``64*area + 8*c + row``
     * - ``u_levels_frame``, ``u_levels_field``
       - ``128*area[1] + 16*c + beat``

  The level map holds two areas per chain, which is enough because the
  scheduler hands out the four areas in rotation and the two chains
  alternate, so each chain always keeps areas of one parity.
- Each area keeps the macroblock index and error flag of the slot in the
  level tag (``slot_index``, ``slot_error``), captured with its level
  writes. On a decision the area is marked decided. Areas are read out in
  rotation, which is decision order, and ``readout_done`` with
  ``readout_area`` is pulsed once the last word of the winner's packet is in
  the result FIFO.
- After the read-out of the chroma pair of chain B that carries
  ``band_last``, the two picture packets follow from the sums of
  ``picture_valid``, before any later area.
- A word is offered to the FIFO only when ``result_free`` exceeds the words
  already in flight through the RAM, so the FIFO never refuses one. While
  ``result_flush`` is high nothing is written and the current packet goes
  back to its header.
- ``imd_stream_out`` holds the result FIFO (8 words of 66 bits). Its memory
  and write pointer run on the output branch. The read pointer
  synchronizer, the flush handshake and ``output_busy`` run on the ungated
  core clock. It writes the sequence number into each header from the result
  store and writes the core restart packet itself. ``output_busy`` is high
  while the result store is busy, a word is in the FIFO, or a flush or a
  restart packet is pending, and feeds the output gate enable.
- The fabric side reads the memory and the write pointer without a reset of
  its own, so neither takes the core reset. The write pointer is cleared in
  the flush handshake once the fabric side has stopped reading, which its
  own flush request shows, or the echo of the core request that a third
  synchronizer brings back to ``core_clk``. The Gray pointer that crosses
  follows a write by one cycle and holds while the core request is up, so
  a word written in the cycle that a core reset arrives is never read. The
  fabric side acknowledges a core request only while no flush of its own is
  in progress, so the pointer has been cleared once after power-up.
- The read side and the ``m_axis`` registers run on ``fabric_clk``. The
  ``m_axis`` output register has a skid register in front of it, so
  ``m_axis_tready`` reaches only the load select of these registers.
