Unalaska-IMD specification
==========================

Unalaska-IMD is the intra mode decision engine of the 1080i AVS+ encoder.
It receives source macroblocks of one slice band on a 64-bit AXI4-Stream,
evaluates every 8x8 intra mode in the frame and in the field picture
structure, and sends the chosen modes, their reconstruction, their quantized
levels and the costs out on a second 64-bit AXI4-Stream in the fabric clock
domain. The encoder carries two engines, and each codes one half of every
picture, so one engine must finish one macroblock pair (one frame macroblock
and one field macroblock) every 1,080 cycles of the 135 MHz core clock.

The block is hardened flat in IHP SG13G2 as one level named ``imd``. The
ports, packets and registers are given in the interface document
(Unalaska-IMD interface). This document gives the function, the schedule,
the memories, clocking and resets, and the floorplan.

Function
--------

The prediction, dequantization and inverse transform are defined by this
specification and are not bit-exact to the AVS+ decoding process, so the
reconstruction is not a decoder-matched reference picture.

Samples and blocks
~~~~~~~~~~~~~~~~~~

Samples are 8-bit unsigned. A macroblock holds a 16x16 luma array and two
8x8 chroma arrays (Cb, Cr) in 4:2:0. Luma is split into four 8x8 blocks,
numbered Y0 (top left), Y1 (top right), Y2 (bottom left) and Y3 (bottom
right). The frame macroblock (chain A) and the field macroblock (chain B)
of one pair are coded independently, each with its own neighbours.

Within an 8x8 block, ``x`` is the column and ``y`` the row, both 0 to 7.

Band geometry
~~~~~~~~~~~~~

A band is ``W`` macroblocks wide (1 to 120) and ``H`` frame macroblock rows
high (2 to 68, even). It holds ``N = W * H`` macroblock pairs, numbered by
the index ``i`` that each source header carries.

- Frame macroblock ``i`` lies at row ``i / W`` and column ``i % W`` of the
  band.
- Field macroblocks come as all top-field macroblocks in raster order, then
  all bottom-field ones. With ``N2 = N / 2``, field macroblock ``i`` lies in
  field ``i / N2`` at row ``(i % N2) / W`` and column ``(i % N2) % W``. The
  field chain restarts its row count at the field boundary, so the first
  bottom-field row has no above neighbour.

Index 0 starts a band. It clears both picture cost sums and the position
counters. The geometry is taken from the configuration bank of the
macroblock with index 0 and holds for the whole band. After the macroblock
with index ``N - 1`` is decided, one picture packet per structure is sent
(frame first). A band that never reaches ``N - 1`` sends no picture packets.

An index 0 that arrives before the band has reached ``N - 1`` starts a new
band in the same way. The sums and the neighbours of the unfinished band are
dropped. A macroblock with an index of ``N`` or more gets undefined
positions and costs, as for a geometry outside its ranges.

Neighbours and availability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a block at sample position (``X0``, ``Y0``) in its structure's picture,
``rec`` is the winning reconstruction of earlier blocks of the same chain
and band.

- Top: ``T[i] = rec(X0 + i, Y0 - 1)`` for ``i`` = 0 to 15 (luma) or 0 to 7
  (chroma).
- Left: ``L[j] = rec(X0 - 1, Y0 + j)`` for ``j`` = 0 to 7.
- Corner: ``C = rec(X0 - 1, Y0 - 1)``.

The top is available when the block lies below another block of its
macroblock or the macroblock row is not the first of its band (or field).
The left is available when the block lies right of another block of its
macroblock or the macroblock column is not 0. The corner is available when
both are. The top right (``T[8..15]``) of a luma block is available for Y0
when the top is, for Y1 when the top is and the macroblock column is below
``W - 1``, and for Y2 always; it is never available for Y3. When the top
right is unavailable, ``T[8..15]`` all take the value ``T[7]``.
Samples of an unavailable edge may hold any value, because no mode that
reads them can win.

Filtered edges use the [1 2 1] filter, with ``a >> 2`` an arithmetic shift:

- ``tf[i] = (T[i-1] + 2*T[i] + T[i+1] + 2) >> 2`` for ``i`` = 0 to 15,
  where ``T[-1]`` is ``C`` if the corner is available and ``T[0]``
  otherwise, and ``T[16] = T[15]``.
- ``lf[j] = (L[j-1] + 2*L[j] + L[j+1] + 2) >> 2`` for ``j`` = 0 to 7,
  where ``L[-1]`` is ``C`` if the corner is available and ``L[0]``
  otherwise, and ``L[8] = L[7]``. For ``j`` above 7, ``lf[j] = lf[7]``.
- ``cf = (T[0] + 2*C + L[0] + 2) >> 2``.

Luma modes
~~~~~~~~~~

Every luma block is predicted in five modes. A mode whose needs are not met
is still passed through the datapath, but it cannot win.

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - needs
     - prediction ``P[y][x]``
   * - 0
     - vertical
     - top
     - ``T[x]``
   * - 1
     - horizontal
     - left
     - ``L[y]``
   * - 2
     - DC
     - nothing
     - top and left: ``(tf[x] + lf[y]) >> 1``; top only: ``tf[x]``; left
       only: ``lf[y]``; neither: 128
   * - 3
     - down left
     - top and left
     - ``(tf[x+y+1] + lf[x+y+1]) >> 1``
   * - 4
     - down right
     - top, left and corner
     - ``tf[x-y-1]`` where ``x > y``, ``lf[y-x-1]`` where ``y > x``,
       ``cf`` where ``x = y``

Chroma modes
~~~~~~~~~~~~

Cb and Cr are predicted in the same four modes, and one decision covers
both. Chroma blocks have no top right, so ``T[8..15]`` take the value
``T[7]`` in the filter. The mode field of a chroma pair header holds the
number from the table below.

.. list-table::
   :header-rows: 1

   * - mode
     - name
     - needs
     - prediction ``P[y][x]``
   * - 0
     - DC
     - nothing
     - as luma DC
   * - 1
     - horizontal
     - left
     - ``L[y]``
   * - 2
     - vertical
     - top
     - ``T[x]``
   * - 3
     - plane
     - top, left and corner
     - ``clip((a + b*(x-3) + c*(y-3) + 16) >> 5, 0, 255)``

For the plane mode, with ``T[-1] = L[-1] = C``:

- ``ih = sum over k = 0..3 of (k+1) * (T[4+k] - T[2-k])``
- ``iv = sum over k = 0..3 of (k+1) * (L[4+k] - L[2-k])``
- ``a = 16 * (L[7] + T[7])``, ``b = (17*ih + 16) >> 5``,
  ``c = (17*iv + 16) >> 5``

The residual is ``R[y][x] = S[y][x] - P[y][x]``, where ``S`` is the source
block, so it lies in -255 to 255.

Forward transform
~~~~~~~~~~~~~~~~~

The transform matrix ``M`` (row ``k`` is basis function ``k``) is:

.. code-block:: none

    8   8   8   8   8   8   8   8
   10   9   6   2  -2  -6  -9 -10
   10   4  -4 -10 -10  -4   4  10
    9  -2 -10  -6   6  10   2  -9
    8  -8  -8   8   8  -8  -8   8
    6 -10   2   9  -9  -2  10  -6
    4 -10  10  -4  -4  10 -10   4
    2  -6   9 -10  10  -9   6  -2

Its rows are orthogonal, with squared norms 512, 442, 464, 442, 512, 442,
464 and 442. Row ``k`` is said to be of class 0 (norm 512, ``k`` = 0 or 4), class
1 (442, ``k`` odd) or class 2 (464, ``k`` = 2 or 6).

The forward transform works rows first:

- ``H[y][k] = (sum over x of M[k][x] * R[y][x] + 2) >> 2``, within
  -4080 to 4080 (13 bits signed).
- ``F[u][k] = (sum over y of M[u][y] * H[y][k] + 16) >> 5``, within
  -8160 to 8160 (14 bits signed).

``u`` is the vertical and ``k`` the horizontal frequency. The coefficient
position is ``p = 8*u + k``.

Quantization
~~~~~~~~~~~~

The configuration gives ``QP`` (0 to 63) and the weighting matrix ``w[p]``
(8 bits; 16 means a flat weight, 0 is taken as 1). Let ``q = QP % 8`` and
``e = QP / 8``. The tables are:

.. list-table::
   :header-rows: 1

   * - table
     - q = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``QS[0]`` (classes 0, 0)
     - 8192
     - 7512
     - 6889
     - 6317
     - 5793
     - 5312
     - 4871
     - 4467
   * - ``QS[1]`` (0, 1)
     - 9489
     - 8702
     - 7980
     - 7317
     - 6710
     - 6153
     - 5642
     - 5174
   * - ``QS[2]`` (0, 2)
     - 9039
     - 8289
     - 7602
     - 6970
     - 6392
     - 5862
     - 5375
     - 4929
   * - ``QS[3]`` (1, 1)
     - 10992
     - 10080
     - 9244
     - 8476
     - 7773
     - 7128
     - 6536
     - 5994
   * - ``QS[4]`` (1, 2)
     - 10471
     - 9602
     - 8806
     - 8074
     - 7405
     - 6790
     - 6226
     - 5710
   * - ``QS[5]`` (2, 2)
     - 9975
     - 9147
     - 8388
     - 7692
     - 7054
     - 6468
     - 5931
     - 5439
   * - ``DQ``
     - 256
     - 279
     - 304
     - 332
     - 362
     - 395
     - 431
     - 470

``QS`` is selected by the unordered pair of the classes of ``u`` and ``k``.
``QS[0]`` is ``round(8192 * 2^(-q/8))``, the other rows scale it by
``262144 / (n_u * n_k)`` to undo the unequal norms, and ``DQ`` is
``round(256 * 2^(q/8))``.

The level of a coefficient is, with ``s = 15 + e``:

- ``r = 4096 / w[p]`` (integer division), from 16 to 4096
- ``m1 = (|F| * r) >> 8``
- ``m2 = m1 * QS[class pair][q]``
- ``|L| = min((m2 + floor(2^s / 3)) >> s, 2047)``, with the sign of ``F``
  (0 stays 0)

Levels are 12 bits signed, from -2047 to 2047.

Dequantization
~~~~~~~~~~~~~~

``G = sign(L) * min((((|L| * w[p] * DQ[q]) << e) + 512) >> 10, 16383)``,
so ``G`` lies in -16383 to 16383.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse works columns first:

- ``V[y][k] = clip((sum over u of M[u][y] * G[u][k] + 4) >> 3, -32768, 32767)``
- ``E[y][x] = clip((sum over k of M[k][x] * V[y][k] + 128) >> 8, -256, 255)``

Reconstruction is ``rec[y][x] = clip(P[y][x] + E[y][x], 0, 255)``. The clip
of ``E`` to -256 to 255 changes no reconstruction, because ``P`` lies in 0 to
255.

Rate estimate
~~~~~~~~~~~~~

The levels are read in a scan order: the zigzag scan for frame blocks
(chain A) and the field scan for field blocks (chain B). The tables give the
position ``p`` at each scan index ``n``, eight a line.

.. code-block:: none

   zigzag                          field
    0  1  8 16  9  2  3 10          0  8 16  1  9 24 32 17
   17 24 32 25 18 11  4  5          2 25 40 48 56 33 10  3
   12 19 26 33 40 48 41 34         18 41 49 57 26 11  4 19
   27 20 13  6  7 14 21 28         34 42 50 58 27 12  5 20
   35 42 49 56 57 50 43 36         35 43 51 59 28 13  6 21
   29 22 15 23 30 37 44 51         36 44 52 60 29 14 22 37
   58 59 52 45 38 31 39 46         45 53 61 30  7 15 38 46
   53 60 61 54 47 55 62 63         54 62 23 31 39 47 55 63

The nonzero levels are coded in reverse scan order, from the highest scan
index down to index 0. Symbol ``j`` (``j`` = 0 for the highest nonzero scan
index ``n_0``) has the level ``L_j`` and the run ``r_j``, the number of zero
levels below it in scan order: ``r_j = n_j - n_(j+1) - 1``, with
``n_(last+1) = -1``.

Each symbol is coded in a context ``c_j``, derived from ``m_j``, the largest
``|L|`` of the symbols before it (``m_0 = 0``):

.. list-table::
   :header-rows: 1

   * - ``m_j``
     - 0
     - 1
     - 2
     - 3 to 4
     - 5 to 7
     - 8 to 10
     - 11 and above
   * - context ``c``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - run weight ``RW[c]``
     - 16
     - 8
     - 6
     - 4
     - 3
     - 2
     - 2
   * - Golomb order ``K[c]``
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
   * - end of block ``EOB[c]``
     - 1
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4

The code number of a symbol is ``v = r + RW[c] * (|L| - 1)``, and its length
is ``g(v, K[c]) + 1`` bits (the last bit is the sign), where the order-``k``
exponential Golomb length is ``g(v, k) = 2 * floor(log2((v >> k) + 1)) + 1 + k``.
The block ends with an end-of-block code of ``EOB[c_end]`` bits, where
``c_end`` is the context from the largest ``|L|`` of all symbols (context 0
for a block without levels).

The rate of a luma candidate is the sum of its symbol lengths, its end of
block and 2 bits of mode. The rate of a chroma candidate is the sum over Cb
and Cr, each with its own end of block, plus 2 bits of mode.

Cost and decision
~~~~~~~~~~~~~~~~~

``SSD`` is the sum of ``(S - rec)^2`` over the block (over Cb and Cr for
chroma). The configuration gives ``lambda`` (16 bits, in units of 1/16), and
the cost of a candidate is ``J = 16 * SSD + lambda * R``, which fits in 30
bits. The candidate with the lowest ``J`` among those whose needs are met
wins. Between equal costs, the lower mode number wins. The picture cost of a
structure is the sum of the winners' ``J`` over every luma block and chroma
pair of the band (48 bits). The header carries ``J`` saturated, but the sum
takes it whole.

Header fields
~~~~~~~~~~~~~

The interface document gives the header layout. A few fields need a rule
of their own:

- A picture packet's header carries its structure and the bank of
  macroblock ``N - 1``. Its block, mode, index, cost and error fields are 0.
- Restart and abort beats carry only their type, and every other bit is 0.
- The beats that the input drops after a core reset, up to its first
  ``s_axis_tlast``, do not set the error flag.

Schedule
--------

The datapath works on ``LANES`` = 4 samples per cycle, so one mode pass over
an 8x8 block takes 16 cycles. Within a pass, beat ``t`` carries row
``t >> 1``, columns ``4*(t & 1)`` to ``4*(t & 1) + 3``, lane ``l`` holding
column ``4*(t & 1) + l`` (raster order). After the forward transform,
beat ``t`` carries frequency column ``k = t >> 1``, rows ``u = 4*(t & 1)``
to ``4*(t & 1) + 3`` (column order), and levels and dequantized
coefficients keep that order. The inverse transform returns raster order.

For each macroblock pair the scheduler issues the blocks in the order
A-Y0, B-Y0, A-Y1, B-Y1, A-Y2, B-Y2, A-Y3, B-Y3, A-C, B-C. A luma slot is five
passes (modes 0 to 4). A chroma slot is eight passes, in the order Cb 0, Cr 0,
Cb 1, Cr 1, Cb 2, Cr 2, Cb 3, Cr 3. That is ``8 * 80 + 2 * 128 = 896``
cycles, which leaves 184 of the 1,080 for macroblock changes and stalls.
Passes enter back to back, and nothing stalls inside a pass. A new pair
starts when its source packet is in the input RAM, the result rings have
room for it, and the loop of each chain allows it.

The reconstruct-before-predict loop
-----------------------------------

A luma block needs the winning reconstruction of the block before it in the
same chain. Between the last residual beat of a block's last pass and the
first residual beat of that chain's next block lies the other chain's luma
slot of 80 cycles. The loop must close inside that gap with the prediction
of the next block ready, and it is budgeted at 64 cycles at most. The unit
latencies and the cycle-by-cycle budget are given in the loop budget table
below, and an assertion in ``imd_scheduler`` checks the bound on every
block.

.. include:: loop_budget.rst

Memories
--------

Every RAM is a single-port ``RM_IHPSG13_1P`` macro behind a wrapper, with
the BIST inputs tied off, ``A_BM`` tied high (every write is a whole word)
and ``A_DLY`` tied high. A read returns the word on ``A_DOUT`` after the
clock edge that takes the address, and ``A_DOUT`` is registered at the pin
face.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_input_ram``
     - 256x64
     - two source packets (slot 0 at words 0 to 95, slot 1 at 128 to 223)
   * - ``u_above_luma_frame``, ``u_above_luma_field``
     - 256x64
     - bottom luma row of the macroblock row above: words ``2*col`` and
       ``2*col + 1``; edges inside the current macroblock in words 240 to
       243
   * - ``u_above_chroma_frame``, ``u_above_chroma_field``
     - 256x64
     - bottom Cb row at word ``col``, bottom Cr row at word ``128 + col``;
       the Cb and Cr right columns in words 120 and 121
   * - ``u_recon_ram``
     - 256x64
     - reconstruction of every candidate, one 8-sample row a word, as a ring
   * - ``u_levels_frame``, ``u_levels_field``
     - 256x48
     - levels of every candidate of one structure, four 12-bit levels a word
       in column order, as a ring

Each candidate's reconstruction and levels are written once as they are
produced, and only the winner is read out, so no copy is made. The scheduler
stalls before a block whose candidates would overwrite a winner that has not
been read out.

The input RAM port carries 96 writes, 96 block reads and 448 SSD reads per
pair, 640 of 1,080 cycles. The recon RAM carries 448 writes and 96 winner
reads per pair. Each level RAM carries 224 writes and 48 reads per pair.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - drives
   * - ``core_clk``
     - 135 MHz (7.407 ns)
     - everything except the read side of the result FIFO
   * - ``fabric_clk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``
     - the read side of the result FIFO and the output register

The only crossings are the result FIFO (Gray pointers through two-flop
synchronizers) and its flush handshake. ``core_rst_n`` and ``fabric_rst_n``
are asserted asynchronously and released through a two-flop reset
synchronizer in their own domain. Neither reset clears a register of the
other domain, nor the FIFO memory and write pointer that the fabric side
reads.

What each reset does, its minimum length and the flush handshake are given
in the interface document, section Resets.

Three root clock gates (``imd_clock_gate``) stop the datapath, the result
store with the write side of the FIFO, and the neighbour store. The
scheduler enables each one cycle ahead of use. The output gate stays open
while any winner, picture packet, FIFO word, flush or restart packet is
pending. The stream input, the configuration banks, the scheduler, and the
FIFO's core-side synchronizers and flush logic run ungated. Every clock gate
is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.

Floorplan
---------

The die is 1.5 times as wide as tall, and the core is sized so that the
standard cells after scan and the eight macros fill 52% of it. The floorplan
script sums the macro area from the LEF masters (six 256x64 at
784.48 x 118.78 um and two 256x48 at 596.48 x 118.78 um, 700,783 um2). The
first synthesis at four lanes gave 82,736 cells, 1,577,523 um2 after scan
replacement, so the core is 2,575.20 by 1,704.78 um and the die 2,613.87 by
1,742.58 um (run place-06). The size planned before the RTL (about 35,000
cells, 750,000 um2) fell short mainly in the predictor, the quantizer, the
dequantizer and the two transforms, whose multipliers and transposes
dominate.

That outline became fixed at the RTL freeze, and the specification limits
the die to 4,555,000 um2 from then on. The floorplan script now takes the
die and core as given instead of deriving them from the cell area, so any
cells that closure adds raise the utilization rather than the die.

- North edge, R0, pins facing south: ``u_above_luma_frame``,
  ``u_above_chroma_frame``.
- South edge, MX, pins facing north: ``u_above_luma_field``,
  ``u_above_chroma_field``, with a gap at the centre for the clock, reset
  and scan pins.
- West edge, upright with pins facing east: ``u_input_ram``. The
  ``s_axis_*`` pins sit on the west edge clear of it.
- East edge, upright with pins facing west: ``u_recon_ram``. The
  ``m_axis_*`` pins sit on the east edge clear of it.
- East third, upright, pins facing west: ``u_levels_frame`` and
  ``u_levels_field``, side by side, with a channel in front of each pin
  face.
- The datapath runs west to east between the macro rows in unit order.
  Halos are at least 30 um, channels at least 60 um at every pin face, with
  soft blockages over narrow channels.

Signals route on Metal1 to Metal5. Metal5 is horizontal and is the only
signal layer over a macro. The grid has Metal1 followpins, Metal5 horizontal
straps and TopMetal1 vertical straps, which are the block's supply pins.
TopMetal2 belongs to the chip.

Clock distribution
------------------

The clock structure is drawn by the clock tree script from the floorplan
and the data flow. The tree builder is left only the levels below the taps.

.. list-table::
   :header-rows: 1

   * - branch
     - root
     - registers
     - where they sit
   * - ungated
     - ``core_clk`` root buffer
     - 1,704
     - stream input (west), scheduler, configuration banks, FIFO write side
       synchronizers (east)
   * - datapath
     - ``u_datapath_gate``
     - 9,562
     - the middle of the core, west to east in unit order
   * - neighbour
     - ``u_neighbour_gate``
     - 1,032
     - along the four above-row RAMs on the north and south edges
   * - output
     - ``u_output_gate``
     - 1,293
     - the east third, round the level RAMs and the recon RAM
   * - fabric
     - ``fabric_clk`` root buffer
     - 161
     - FIFO read side and output register (east), reset synchronizer
       (south)

Root
~~~~

``core_clk`` enters at the south edge, in the gap between the field
above-row RAMs. A ``sg13g2_buf_16`` 20 um inside the core drives the three
root gates, which are placed beside it, and the first trunk buffer of the
ungated branch. Each gate's clock pin then arrives about 0.15 ns after the
port at slow, so that the gate starts its branch at the root instead of at
the leaf level of a tree balanced against the ungated registers. The
scheduler's enables reach the gates across the core, and the clock gating
checks are timed on those paths like any other setup and hold path.
``fabric_clk`` gets a root buffer beside its own pin in the same way.

Taps
~~~~

The registers of a branch are split into groups, each served by one tap
buffer at its centre:

- while a group's bounding box overlaps a RAM, it is cut at the RAM edge
  that divides it most evenly, so that no net below a tap has a RAM between
  its pins;
- while a group holds more than 600 registers or spans more than 400 um, it
  is cut at the median of its longer side.

A group of 600 registers in clusters of eight needs about 75 leaf buffers
and three levels above them, so every tap tree is three to five buffers
deep.

Trunks
~~~~~~

Each branch has its own trunk of ``sg13g2_buf_16``. From the branch's first
buffer a stem runs to the centre of its registers. Up to four taps hang from
a node. A larger set of taps is split at the median in x and each half at its
median in y, and each quarter gets a node at its centre, moved off the RAMs
and their halos, so that the paths from a node to its children are about as
long in every direction. A path is an L shape, or runs round the end of a RAM
where both L shapes cross it. A corner gets a buffer wherever the box from
the last buffer to the next point holds a RAM, so every trunk net has a
RAM-free box and the router has no reason to take it over or round a RAM.

Clock nets above the leaf level route on Metal4 and Metal5, and the root and
trunk nets get a non-default rule of twice the width and spacing
(0.42 um and 0.42 um). The hop between trunk buffers follows from those
layers' RC. At the slow corner (capacitance times 1.12) Metal4 and Metal5
average 0.66 ohm/um and 0.141 fF/um at the default width, and twice the width
halves the resistance. A 600 um hop then has 198 ohm and 85 fF, and with the
next buffer's 16 fF the wire adds about 12 ps of delay. The limit is slew,
150 ps at typical, which the trunk meets with a wide margin at 600 um. The
hop stays there rather than at the repeater distance that the resizer
derives from the same RC (1,388 um), so that a detour, the kit update's 10%
of extra capacitance or a fanout of four at a node still leaves margin.

The wide wires are drawn by the router in the routing stage. A later round
that routes the block again, the closing round or the kit-update ECO,
removes the wires of every net with a non-default rule before its router
pass, so that these nets are drawn anew from their guides: a router pass
over the trunks as routed left 41 of them open on route-08 while it
reported no violation (Route-09: the closing round redraws the clock trunks).

Below the taps the tree builder clusters registers by eight within 50 um
(the Liberty fanout limit) with ``sg13g2_buf_4`` and ``sg13g2_buf_8`` and
no dummy loads. Where it drives more than eight buffers from one net, the
loads are split by place behind extra ``sg13g2_buf_16``.

The leaf buffers come out of the tree stage as ``sg13g2_buf_8``. The
closing round, on the routed block, makes the leaves under one driver
``sg13g2_buf_4`` together where their registers keep 0.3 ns of setup and
0.05 ns of hold on every path that the later clock shortens, and leaves a
driver's leaves alone where it feeds anything else, so that no register
outside the group moves. On route-11 that made 2,369 of 2,524 leaves
buf_4 (Clock power: leaf buffers as buf_4).

RAM clocks
~~~~~~~~~~

Each RAM clock pin is taken off the tree and driven by a string of
``sg13g2_buf_16`` from a trunk buffer of its own branch, chosen so that the
RAM is clocked about 0.9 ns ahead of the registers at its pins at slow, in
the window of 0.5 to 1.1 ns that the RAM input hold and the read path allow.
The string ends in front of the pin face.
