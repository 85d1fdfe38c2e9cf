Unalaska-IMD integration notes
==============================

The engine is delivered as one hard block, ``imd``, placed on the chip as a
rectangle with its pins on three edges and its supply on TopMetal1. It has no
register port and no analog pin. Chip integration supplies two clocks, two
active-low resets, the test controls, a supply grid on TopMetal2, and a
clock tree that meets the block's port budgets. These notes give what that
takes. Function and packets are in the specification (Unalaska-IMD
specification) and the interface document (Unalaska-IMD interface).

Outline and pins
----------------

The outline is fixed at 2,613.87 x 1,742.58 um (4,554,878 um2), within the
specification's die-area limit of 4,555,000 um2. The core, where cells and
RAMs sit, is the rectangle from (19.20, 18.90) to (2,594.40, 1,723.68) um
in block coordinates. The input stream faces the fetch unit on the west,
and the output stream the frame-store writer across the die on the east.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - layer
     - region along the edge (um)
   * - input stream
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tready``
     - west
     - Metal3
     - y 1,293.53 to 1,574.90
   * - output stream
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tready``
     - east
     - Metal3
     - y 1,293.53 to 1,574.90
   * - clocks, resets, test
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2
     - x 833.68 to 1,779.92

The regions are the floorplan's constraints. The pins are placed inside them
at least four tracks apart, and the LEF abstract gives every pin shape. In
the views of route-13 and eco-12, whose abstracts are the same, the pin
centres lie at y 1,293.60 to 1,404.48 um on the west edge, y 1,293.60 to
1,406.16 um on the east edge and x 835.20 to 1,319.04 um on the south
edge.

Signals are routed on Metal1 to Metal5 inside the outline. The abstract
blocks Metal1 to TopMetal1 over the whole block, so the chip routes nothing
across it below TopMetal2.

Supply
------

The block has one supply, ``VDD`` at 1.2 V nominal, and one ground,
``VSS``. Its supply pins are its TopMetal1 straps: vertical, 2.2 um wide,
``VSS`` centred at x = 32.80 + 30k um and ``VDD`` at x = 47.80 + 30k um,
so a strap of each net every 30 um across the core. The straps are broken
into several pin shapes where the RAM grids take over, and each shape is a
pin of its net in the LEF. The RAMs' ``VDD!`` and ``VDDARRAY!`` are on
``VDD``, and ``VSS!`` on ``VSS``, inside the block.

TopMetal2 is left to the chip. The block draws nothing on it, so the chip
grid runs its TopMetal2 straps east to west across the block and connects
them to the block's TopMetal1 pins with TopVia2 wherever a strap crosses a
pin of its own net.

- The block's own static drop is 0.740 mV on ``VDD`` (0.06%) and
  0.724 mV on ``VSS`` (0.06%) at the workload's power, with every
  TopMetal1 pin fed (sign-off of route-13; eco-12 0.760 and 0.735 mV).
- The specification allows 3% per rail in all, and the drops of the block
  and the chip grid add. The feed pitch of the chip's TopMetal2 straps has
  not been analysed with the block's grid: the 0.06% holds only where every
  TopMetal1 pin is reached from TopMetal2 close by.
- There is no decap cell and no metal fill in the block. Density fill of the
  block's area is left to the chip's fill step.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - reaches
   * - ``core_clk``
     - 135 MHz (7.407 ns)
     - 25 MHz (40 ns)
     - everything but the read side of the result FIFO; the eight RAMs
   * - ``fabric_clk``
     - 100 MHz (10 ns)
     - 25 MHz (40 ns)
     - the read side of the result FIFO and the output registers

In functional use the two clocks are asynchronous, and the chip needs no
phase or frequency relation between them. The only crossings are inside the
result FIFO. In shift the tester drives both pins from one source, and the
block's shift timing takes the two as one clock with their edges together at
the pins.

The uncertainties that the block was closed with are 0.2 ns (``core_clk``)
and 0.3 ns (``fabric_clk``) for setup and 50 ps for hold, with 5% derates on
cells and nets. The chip's own jitter and skew at the two clock pins must
fit inside them.

The block carries its own clock distribution from each clock pin (Unalaska-IMD
plan, Clock distribution). A root buffer beside the ``core_clk`` pin drives
three root clock gates (``sg13g2_slgcp_1``) placed beside it, which stop the
datapath, the result store and the neighbour
store when no macroblock is queued, and the ungated branch. Each branch runs
on a trunk of ``sg13g2_buf_16`` on Metal4 and Metal5 down to taps, below
which the tree builder's levels reach the registers; ``fabric_clk`` has a
root buffer and trunk of its own. The RAMs are clocked 0.5 to 1.1 ns ahead of
the registers around them at the slow corner. The Liberty views carry the
insertion delay in their arcs. In the slow view of route-13, for example,
``s_axis_tdata[0]`` has a setup of -1.13 ns and a hold of 1.45 ns against
``core_clk`` (rising data), because its port register sees the clock after
the pin (eco-12: -1.02 ns and 1.34 ns).

.. list-table::
   :header-rows: 1

   * - mean clock arrival at the registers (ns)
     - slow
     - typical
     - fast
   * - ``core_clk``, frozen design (route-13)
     - 2.13
     - 1.37
     - 0.94
   * - ``core_clk``, ECO (eco-12)
     - 2.18
     - 1.40
     - 0.96
   * - ``fabric_clk``, frozen design
     - 1.41
     - 0.91
     - 0.63
   * - ``fabric_clk``, ECO
     - 1.44
     - 0.93
     - 0.65

The arrivals are sign-off's figures on route-13 and eco-12. The arrival
moves by 1.2 ns between the slow and the fast corner. The port registers
lie close to their mean (own clock check at slow, with the constraints'
derates): on route-13 the 133 registers of the input stream from 2.252 to
2.359 ns round a mean of 2.341 ns, so the earliest is 0.09 ns ahead of it,
and the output stream's registers and ``m_axis_tready``'s from 1.496 to
1.510 ns round 1.501 ns; on eco-12 the input stream's from 2.301 to
2.422 ns round 2.398 ns and the output stream's from 1.526 to 1.541 ns
round 1.532 ns. Sign-off's clocks check allows a block with RAMs 0.5 ns
round the mean.

Port budgets
------------

Every budget counts from the mean arrival of the clock at the block's own
port registers, not from the clock pin. The chip's tree must therefore give
the fetch unit's and the frame-store writer's registers the same clock
arrival as the block's port registers, which is the block's insertion delay
of that clock after its pin. Each input is timed with an ``sg13g2_buf_4``
driving it, each output with 10 fF of load, and the ``m_axis_*`` outputs
with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - time the chip may use outside (max)
     - hold outside (min)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in
     - ``core_clk``
     - func, shift
     - 3.0 ns input delay
     - 0.0 ns
   * - ``s_axis_tready`` out
     - ``core_clk``
     - func, shift
     - 3.3 ns output delay
     - 0.0 ns
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser`` out
     - ``fabric_clk``
     - func, shift
     - 5.0 ns output delay
     - 0.0 ns
   * - ``m_axis_tready`` in
     - ``fabric_clk``
     - func, shift
     - 4.5 ns input delay
     - 0.0 ns
   * - ``scan_in[7:1]`` in
     - ``core_clk``
     - func / shift
     - 3.0 / 10.0 ns input delay
     - 0.0 ns
   * - ``scan_in[0]`` in
     - ``fabric_clk``
     - func / shift
     - 3.0 / 10.0 ns input delay
     - 0.0 ns
   * - ``scan_out[7:0]`` out
     - ``core_clk``
     - func / shift
     - 3.3 / 10.0 ns output delay
     - 0.0 ns
   * - ``core_rst_n``, ``fabric_rst_n`` in
     - none
     - func, shift
     - 7.4 ns from the pin to every flop (``set_max_delay``)
     - not checked

The input stream pins are registered at the port, and ``s_axis_tready``
comes from a register. ``m_axis_tready`` passes at most two gates to
registers. The scan ports carry no data in functional use, and the budgets
above keep their paths short there. ``scan_en`` and ``scan_mode`` are held
by case analysis in each mode and have no budget.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer on their own clock. Neither reset clears a register of
the other domain, so the chip may reset either side alone.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - after release
   * - ``core_rst_n``
     - 3 ``core_clk`` cycles, clock running
     - ``s_axis_tready`` rises with the third rising ``core_clk`` edge; the
       output sends a core restart packet (``m_axis_tuser`` high) before
       sequence number 0
   * - ``fabric_rst_n``
     - 3 ``fabric_clk`` cycles, clock running
     - ``m_axis_tvalid`` stays low until the flush with the core side is
       done; the first beat is a fabric restart packet

A core reset does not stop the output at once. Words that were in the
result FIFO can still be loaded onto ``m_axis`` at the first three rising
edges of ``fabric_clk`` after the assertion, whole and in order, before an
open packet is closed by the abort beat (Interface, Core reset alone).

At power-up both resets are held low while both clocks run for at least
three cycles each, and may then be released in either order. The flush
handshake that a reset starts finishes after the release and adds nothing to
the minimum. After a core reset the input drops beats up to and including
the first ``s_axis_tlast``, so the fetch unit need not share the reset. A
receiver on ``m_axis`` resynchronizes on any beat with ``m_axis_tuser``
high.

With ``scan_mode`` high the synchronizers are bypassed and the reset pins
reach the flops directly. A reset that is asserted and released while both
clocks are stopped then needs no minimum length.

Test
----

.. list-table::
   :header-rows: 1

   * - pin
     - functional use
     - shift
   * - ``scan_mode``
     - 0
     - 1: reset synchronizers bypassed
   * - ``scan_en``
     - 0
     - 1: every flop takes its scan input, every clock gate is open
   * - ``scan_in[7:0]``
     - any value
     - chain inputs
   * - ``scan_out[7:0]``
     - not used
     - chain outputs
   * - ``core_rst_n``, ``fabric_rst_n``
     - as in Resets
     - held high by the tester

Every flop is on one of eight chains, balanced to 1,713 to 1,719 flops each
(route-13's placement report). Chain 0 starts with the ``fabric_clk``
flops and passes to the ``core_clk`` flops through a lockup latch that is
open while ``fabric_clk`` is low, so with both clocks from one source it
adds no shift cycle. The other chains hold ``core_clk`` flops only. No
chain ends on the first stage of a synchronizer.

``scan_en`` is also the test enable of every clock gate. A chip that does not
test the block must tie ``scan_en`` and ``scan_mode`` low.

Views
-----

``make views`` writes the frozen design's views into ``build/views``, and
``make eco-views`` the ECO's into ``build/eco/views``. None of them is kept in
the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``imd.gds``
     - layout with the kit's cells and RAMs merged, without fill
     -
   * - ``imd.lef``
     - abstract: outline, pins, supply pins on TopMetal1, obstructions on
       the occupied layers
     -
   * - ``imd.v``
     - netlist without fill and antenna cells
     -
   * - ``imd_slow.lib``
     - timing model, functional mode
     - slow_1p08V_125C, RAMs slow_1p08V_125C, slow extraction
   * - ``imd_typ.lib``
     - timing model, functional mode
     - typ_1p20V_25C, nominal extraction
   * - ``imd_fast.lib``
     - timing model, functional mode
     - fast_1p32V_m40C, RAMs fast_1p32V_m55C, fast extraction
   * - ``imd_slow.spef``, ``imd_typ.spef``, ``imd_fast.spef``
     - extracted parasitics
     - the kit's rules with wire capacitance times 1.12, 1.00 and 0.88
   * - ``imd_func.sdc``, ``imd_shift.sdc``
     - constraints as written back by the timer, with the reference pins
       of the mean clock arrival resolved for this layout
     - func, shift

Each Liberty view is written in an OpenROAD session that loads only its own
corner, because with several corners loaded every view gets the slow
corner's clock-to-output. The models are written without the SDC's driving
cell on the inputs, which would otherwise be counted into every arc. In the
ECO's views the extraction rules carry the kit update's 10% more wire
capacitance on Metal1 to Metal5 before the corner factor.

Power
-----

``make power-check`` (frozen design) and ``make eco-checks`` (ECO) simulate
the bench's workload run on the final netlist with Verilator, keep the
activity of each window as SAIF, and read it in OpenSTA with the database's
extracted SPEF at the slow and the typical corner. The windows are the
steady state (full load), the idle stretch with clocks running and no
macroblock queued, and the whole run. The idle figure is judged against 15%
of full load in standard cells alone.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, slow (1.08 V, 125 C)
     - frozen, typical (1.2 V, 25 C)
     - ECO, slow
     - ECO, typical
   * - standard cells at full load
     - 135.80 mW
     - 167.02 mW
     - 138.04 mW
     - 169.54 mW
   * - standard cells at idle
     - 15.14 mW (11.15%)
     - 18.86 mW (11.29%)
     - 15.27 mW (11.06%)
     - 19.01 mW (11.21%)
   * - RAMs at full load
     - 13.13 mW
     - 15.85 mW
     - 13.13 mW
     - 15.85 mW
   * - whole run, RAMs included
     - 134.15 mW
     - 164.74 mW
     - 136.15 mW
     - 167.00 mW

These are the figures of route-13 and eco-12. The ECO's extraction
carries the kit update's 10% more wire capacitance. The sign-off power check
reads the whole workload run at typical, RAMs included, with its own
extraction, and gave 162.75 mW on route-13 (clock 45.72, sequential 76.41,
combinational 27.40, RAMs 13.21, leakage 0.03) and 165.01 mW on eco-12
(clock 46.64, sequential 76.63, combinational 28.52, RAMs 13.22, leakage
0.03). Most leaf clock buffers are ``sg13g2_buf_4``. The full-load figure
is higher than the whole run's because it leaves out the start of the run
and the idle stretch.

Kit-update ECO
--------------

The ECO keeps the outline, the pins, the supply pins, the ports and the
logic of the frozen design. It swaps every banned cell for an allowed one of
the same function, resizes cells, adds hold buffers, and puts a buffer after
each driver that has no stronger drive in the kit and stays within 10% of
its capacitance or slew limit on the new capacitance (three
``sg13g2_mux4_1`` outputs in eco-12). It runs this round twice, the
second time on the first round's own extraction, which times the nets that
the first round drew again. The clock tree keeps its cells and connections,
and its trunks are routed again. Its views replace the frozen design's one
for one and are timed with the kit update's extraction rules.

In eco-12, on route-13, 99.45% of the frozen instances kept their place
and no banned instance is left (0 of 297,619). On sign-off's extraction
``core_clk`` setup is +0.197 ns at slow and hold +0.097 ns at fast, and
every capacitance and slew limit is met. Its mean clock arrivals are at
most 0.05 ns later than the frozen design's (``core_clk`` at slow 2.183 ns
against 2.133 ns), so the port budgets above hold for either database.

Known limitations
-----------------

- The figures of these notes are from release 1.3 (commit f2a8ad2), whose
  databases are route-13 (frozen design) and eco-12 (kit-update ECO). Both
  were built by ``make flow`` and ``make eco`` on a clean clone, and
  ``make release`` signed both off with the release bars (``SIGNOFF
  PASS``); the kit's extra DRC rules were not run on them.
- The leaf clock buffers that route-13 makes ``sg13g2_buf_4`` (2,403 of
  2,526 leaves) slow the clock edges at the registers: sign-off's
  ``clock_slew_ps`` is 117.7 ps on route-13 and 127.3 ps on eco-12, under
  its 150 ps limit. The register skew of ``core_clk`` at slow is 0.803 ns on
  route-13 and 0.822 ns on eco-12 (own check).
- After reset in functional mode every ``scan_out`` bit is known on the
  final netlists of route-13 and eco-12 (reset check). Chains end on
  flops with a reset that no RAM output reaches, since a RAM word that was
  never written and a result FIFO word, which has no reset, are unknown in
  simulation.
- Only functional and shift modes are timed. Capture with ``scan_en`` low
  and ``scan_mode`` high, and at-speed test, have no constraints and no
  sign-off.
- The A_DOUT pins of the kit's RAM Liberty carry a max_capacitance of
  6.4e-14 in a library whose loads are in pF. The flow and the views read
  0.064 pF, the end of the RAM's load tables.
- The kit has no RAM view at -40 C, so the fast corner times the RAMs at
  1.32 V and -55 C beside cells at 1.32 V and -40 C.
- The Liberty views model functional mode only. Shift timing at the chip
  level must come from the netlist, the SPEF and ``imd_shift.sdc``.
- The abstract's obstructions cover every occupied layer over the whole
  outline, pin shapes included, so the chip's router reaches the pins from
  outside the outline only.
