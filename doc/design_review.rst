Design review findings
======================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
taken into the specification (or the reason for none) and the test or run
that covers it. Rows DR1 to DR12 come from the first review of the plan, and
rows R1 to R6 from a second one, held against the specification as it
stands. Rows L1 to L4 come from a review of the pipeline stages added after
the RTL freeze, made with only the requirements, the loop budget and the
change in hand.

Every bench run named below passes on the current RTL. The checks that need
a routed database ran on run route-03: the sign-off grid and macro checks
of DR1 pass, the scan shift simulation of DR3 passes through all eight
chains of the final netlist, the RAM clock leads of DR5 are 0.53 to 1.01 ns
at the slow corner and the hold buffers of DR5 are 1.06% of the
standard-cell area (Global routing of the clock tree database, Closing
stage in the flow).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - An upright RAM's Metal4 supply stripes run east to west, parallel to
       the Metal5 straps, so no via lands and four RAMs stay off the grid.
     - TopMetal1 straps cross the upright RAMs with stacked vias to Metal4,
       with one VDD strap over the VDD! band and one over VDDARRAY!.
       Horizontal RAMs keep Metal5 straps.
     - Power grid script; ``signoff`` macros and grid checks on the placed
       and routed database.
   * - DR2
     - high
     - A core reset during a fabric-side transfer clears the read pointer
       asynchronously, and a mixed beat can leave without a mark.
     - Neither reset clears the other domain. A flush request crosses
       through a synchronizer, the other side clears on its own clock, ends
       an open packet with the abort beat and acknowledges.
     - Bench reset runs: each reset alone in every cycle of a transfer
       between the clocks, with protocol checkers on both streams.
   * - DR3
     - high
     - Synthesis maps register-level gating to ``sg13g2_lgcp_1``, which has
       no test pin, so a gate holds its flops in shift.
     - Every clock gate is ``sg13g2_slgcp_1`` with SCE on ``scan_en``,
       mapped in the project's own synthesis step.
     - CI floorplan and scan check of every gate's SCE; scan shift
       simulation through every chain on the final netlist.
   * - DR4
     - high
     - A field block whose only level is +1 at row 7, column 0 has field
       scan index 12 but zigzag index 35, so a zigzag rate overstates it and
       biases the choice toward frame.
     - The rate unit picks the zigzag or the field scan by the pass's
       structure.
     - Model self-test and bench review run with single levels at field
       scan positions in both structures.
   * - DR5
     - medium
     - With balanced clocks each RAM data and mask input misses hold by
       about 0.7 ns slow and 0.3 ns fast, about 1,000 hold buffers.
     - Each RAM is clocked about 0.8 ns ahead of its registers. ``A_BM`` is
       tied high and every write is a whole word.
     - Clock tree report of RAM clock arrival against their registers at
       slow and fast; hold buffer area script.
   * - DR6
     - medium
     - At LANES = 8 the single-port level and recon RAMs cannot take the
       writes, and the slot is shorter than the loop.
     - LANES = 4 is the design point. 8 only with a level write buffer, a
       recon write every cycle and a re-derived loop, and only if the count
       at 4 is more than 20% from 32,000.
     - First synthesis count and the LANES decision in the runs table.
   * - DR7
     - medium
     - Delaying the source and prediction by about 43 cycles to meet the
       reconstruction costs about 4,300 scan flops.
     - SSD reads the source again from the input RAM, the prediction is
       regenerated from the edge set, and the rate unit keeps two 64-level
       buffers.
     - First synthesis area by unit against the size table.
   * - DR8
     - medium
     - The macro area counted five 256x64 RAMs instead of six, so the
       starting utilization would have been 55.7%.
     - 700,783 um2 summed from the LEF masters by the floorplan script.
     - CI floorplan check of utilization.
   * - DR9
     - medium
     - The last band's packets wait on ``m_axis_tready`` low, the output
       gate closes, and the FIFO's core-side synchronizer never sees the
       pointer move.
     - The output gate stays open while anything is pending, and the
       FIFO's core-side synchronizers and flush logic are ungated.
     - Bench review run: back pressure at band end, then an input outage.
   * - DR10
     - medium
     - A core reset at beat 40 of a source packet makes the next beat a
       header, and sample bytes can load a configuration bank.
     - ``s_axis_tlast`` is checked against the type's length, bad packets
       are dropped through their last beat with an error flag, and after a
       core reset beats are dropped until a last beat.
     - Bench review run: early and late ``s_axis_tlast``, unknown type,
       reset mid-packet, then good traffic.
   * - DR11
     - medium
     - A core reset between packets restarts the sequence number without a
       mark, so after number 255 a receiver sees no loss.
     - A one-beat core restart packet with ``m_axis_tuser`` follows every
       core reset.
     - Bench reset runs, between packets and mid-packet.
   * - DR12
     - medium, no change
     - The locked cell figure (64,000) is twice the requirement's 32,000.
     - None. The requirement's count is an estimate and IHP synthesis can
       add about one buffer per logic cell, so the locked figure is a
       ceiling. The project's own count leaves the synthesis buffers out
       and is reported against 32,000.
     - First synthesis count in the runs table and the README.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The field chain had one above-row store for two fields and no
       macroblock order, so a bottom-field row could overwrite the above
       row of the next top-field row, or the first bottom-field row could
       see the top field as its neighbour.
     - All top-field macroblocks come in raster order, then all
       bottom-field ones. The field chain has its own position count and
       restarts its rows, with no above neighbour, at the field boundary.
     - Bench band edge run across the field boundary.
   * - R2
     - high
     - Positions were counted from accepted packets, so one dropped source
       packet or a core reset shifted every later macroblock.
     - Each source header carries the macroblock index. Index 0 starts a
       band and clears its sums. After a dropped packet, an index out of
       sequence or a core reset, source packets are discarded until index
       0.
     - Bench review run with malformed packets and an index out of
       sequence.
   * - R3
     - high
     - After a core reset the input dropped through the first last beat,
       which could be the end of the first configuration packet, and then
       ran source packets on a cleared bank.
     - A one-beat null packet is defined and sent ahead of every band's
       configuration. Source packets are discarded until a configuration
       has been loaded since the core reset.
     - Bench reset runs, which resend a null packet and a configuration
       after each core reset.
   * - R4
     - high
     - A fabric reset alone cut an output packet with no mark, so the
       receiver took the restarted header as a data beat.
     - A one-beat fabric restart packet with ``m_axis_tlast`` and
       ``m_axis_tuser`` high leaves first after every fabric reset.
     - Bench fabric reset runs.
   * - R5
     - medium
     - In an idle block the output gate was closed, so a flush could not
       clear the write pointer and the core restart packet waited for the
       next macroblock.
     - The output gate also stays open while a flush, its acknowledge or a
       restart packet is pending.
     - Bench reset runs in an idle block.
   * - R6
     - medium
     - The flush could end before the cleared Gray pointer had crossed, so
       the receiver could see stale words.
     - The requester holds its request until the zero pointer has passed
       the receiver's synchronizers, and the receiver treats the FIFO as
       empty while it sees the request.
     - Bench reset runs in each cycle of a transfer between the clocks.

Review of the closure pipeline stages
-------------------------------------

The change adds one register stage to the forward transform and two to the
rate unit (Loop budget in the microarchitecture notes). The review found
the table's sums, the loop's close at cycle 60 of 64, the first-read bypass
of the forward transform, its two-phase permute, and the rate's hold reads
and tag timing consistent with the RTL, each checked by a unit run on a
copy with the point broken.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - medium
     - The change gave no placement or timing figure showing that the paths
       it was made for are gone.
     - The run records of the next placement and route give the slow-corner
       slack and the logic depth of the worst endpoints.
     - Runs grt-07 and route-05 (Closure of the frozen RTL).
   * - L2
     - low
     - The parity of ``RECON_OFFSET`` changes from odd to even, which moves
       the input RAM's SSD reads to the other issue parity.
     - None needed. The predictor's repeat generator and the scheduler's
       load parity are derived from ``imd_pkg``, and the scheduler asserts
       that an SSD read never meets a block load.
     - ``make unit-ctrl`` with stalls and starved input, and the twelve
       bench runs, all at commit fc2f6df.
   * - L3
     - low
     - The loop budget said that the loop assertion ran in every unit run,
       and no run showed the decision at the table's cycle.
     - The text names the runs that compile the assertion, and the bench was
       run with ``LOOP_BUDGET`` at 60 (passes) and 59 (fails).
     - Bench runs on a copy of ``imd_pkg`` at commit fc2f6df.
   * - L4
     - low
     - The notes said two stages were added where there are three, and gave
       no path for each depth.
     - Corrected in the loop budget.
     - Not applicable.
