Loop budget
~~~~~~~~~~~

The table follows the last pass of a block at ``LANES`` = 4. Cycle 0 is its
last residual beat (beat 15). Each unit is counted from the beat that leaves
the unit before it, with the latency entry of ``imd_pkg``, so the column of
cycles is the running total. A streaming unit passes its last beat on with
the same latency as its first.

.. list-table::
   :header-rows: 1

   * - step
     - ``imd_pkg`` entry
     - cycles
     - ready at
   * - forward transform, last column pass beat
     - ``FORWARD_LATENCY``
     - 18
     - 18
   * - quantizer, last level beat
     - ``QUANTIZE_LATENCY``
     - 5
     - 23
   * - dequantizer, last coefficient beat
     - ``DEQUANTIZE_LATENCY``
     - 4
     - 27
   * - inverse transform, last residual beat
     - ``INVERSE_LATENCY``
     - 20
     - 47
   * - reconstruction, last recon beat
     - ``RECONSTRUCT_LATENCY``
     - 1
     - 48
   * - SSD of the pass
     - ``SSD_LATENCY``
     - 4
     - 52
   * - rate (from the first level beat at cycle 8)
     - ``RATE_LATENCY``
     - 34
     - 42
   * - lambda multiply (after the rate, beside the SSD)
     - inside ``COST_LATENCY``
     - 2
     - 44
   * - 16 SSD plus the product, compare, decision
     - ``COST_LATENCY``
     - 2
     - 54
   * - edge selection in the neighbour store
     - ``EDGE_LATENCY``
     - 1
     - 55
   * - predictor restart, first residual beat
     - ``RESTART_LATENCY``
     - 4
     - 59

The critical path runs through the transforms, the reconstruction and the
SSD. The rate and the lambda multiply finish 8 cycles before the SSD, so
they add nothing. The rate may grow by those 8 cycles before it enters the
loop. The loop closes at cycle 59 against the bound of 64
(``LOOP_BUDGET``), which leaves 5 cycles of margin. The next block of the
chain starts its first residual beat at cycle 81, after the other chain's
luma slot, so the datapath never waits on the loop.

A chroma pair closes the same way, because its last pass (Cr, mode 3) ends
the slot and its decision follows the same path. The chain's next block then
comes a full chroma slot later, so chroma has 48 more cycles in hand.

``imd_scheduler`` counts each chain from its last residual beat to the
decision of that block and asserts that the count plus ``EDGE_LATENCY`` and
``RESTART_LATENCY`` stays within ``LOOP_BUDGET``. A unit that changes its
latency changes its ``imd_pkg`` entry, and this table is kept in step with
it. The integration run of the top (``make unit-ctrl``) sees every decision
54 cycles after the block's last residual beat, as the table gives.

The SSD needs the source row again, and it is read from ``u_input_ram``
inside the loop. ``imd_scheduler`` requests row ``y`` of a pass
``RAM_READ_LATENCY`` cycles before inverse transform beat ``2*y``, so the word
is on the RAM output in the cycle of that beat and ``imd_reconstruct`` holds
it for beat ``2*y + 1``. The SSD reads of a block all fall on issue beats of
one parity (odd at the present latencies), and the block loads for the
predictor take the other. Blocks begin only on alternate cycles, so the two
kinds of read keep their parity across stalls and never meet.
