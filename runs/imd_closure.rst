Closure of the frozen RTL
=========================

Route-03 (commit 7afc2e9) failed its sign-off run on setup at the slow corner
(-0.252 ns over 12 endpoints), slew and capacitance at the RAM pins and one
DRC marker, and the project's clock and reset checks failed on it. This
record follows the round of changes that answered those reports, class by
class, and the runs that judged them. Every run used eight threads for the
flow stages. Timing is at the slow corner with the slow corner's wire
capacitance (placement or global-route estimates as the stage gives), 5%
derates and the uncertainties of the constraints.

Fixed outline
-------------

The specification now limits the die to 4,555,000 um2, the outline at the
freeze. The floorplan script takes die 2,613.87 x 1,742.58 um and core
2,575.20 x 1,704.78 um as given (commit 5385858), and the floorplan check
holds the die to that outline and the start utilization to at least the
52% target. The check fails on a database whose die is 48 x 32 um larger.
Cells added since the freeze raise the start utilization to 52.3%
(grt-07) and 53.8% (route-05).

Baseline with the flow fixes (route-04)
---------------------------------------

Route-04 is the frozen RTL through the flow of commit cbee844, which is
route-03's flow with the widened RAM grid strap and buf_2 port buffers. It
served as the reference for the changes below and as the database for the
flow and ECO trials.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS
     - failing endpoints
     - worst path
   * - placement
     - -0.285 ns
     - 6
     - ``u_scheduler.block_number`` to ``u_stream_in.error_pending``, 24 cells
   * - clock tree
     - -0.336 ns
     - 5
     - same
   * - global route
     - -0.534 ns
     - 6
     - ``u_predict.plane_value`` to ``u_predict.lane_prediction``, 19 cells

Detailed routing took 80 minutes and ended with 0 violations and 0 antenna
violations.

Register stages on the route-03 paths (grt-07)
----------------------------------------------

The route-03 sign-off report put the worst paths in the rate unit (the
quantizer's levels and tag into ``hold_step_index`` and ``step_index``, 15
to 19 cells) and in the forward transform's column butterfly (23 cells).
Commit fc2f6df registers the rate's input with its scan index and reached
context steps, splits the run search over two cycles, and registers the
forward transform's column read. ``FORWARD_LATENCY`` became 19 and
``RATE_LATENCY`` 36, and the loop closes at cycle 60 of 64 (Loop budget).
The model and the expected outputs did not change, and the bench, the
coverage check and the unit runs passed.

.. list-table::
   :header-rows: 1

   * - stage
     - route-04 (frozen RTL)
     - grt-07 (fc2f6df)
   * - placement
     - -0.285 ns, 6 endpoints
     - +0.007 ns, 0
   * - clock tree
     - -0.336 ns, 5
     - +0.052 ns, 0
   * - global route
     - -0.534 ns, 6
     - -0.301 ns, 3

The rate and column butterfly paths left the list. The placement of grt-07
still had 239 of its 300 worst endpoints deeper than 15 cells within 0.6 ns
of failing, in the inverse transform (``staged_first`` into the staged
sums, 26 cells), the predictor (the tag into the setup edges, the select
and beat into the lane prediction, the buffer select into the residual),
the stream input (``buffer_read`` into the header checks), the rate's
symbol length, the quantizer's reciprocal read, the dequantizer's final
shift, the forward transform's output and the cost's lambda digits.

Retiming round (route-05)
-------------------------

Each of those groups was retimed in its unit without a latency change, so
the loop budget is unchanged. A register is loaded one cycle early from the
next-state value of what the old logic read (predictor setup edges, mode
flags and source sample, the quantizer's weight through a new ``next_tag``
port of the forward transform), an operand is split across an existing
register (the inverse transform's low-half sums, the rate's code base, the
dequantizer's one-hot exponent, the cost's registered triple), or a clip
moves behind its register (inverse transform). The stream input keeps its
oldest beat in a head register. Every unit run, the control runs and the
twelve bench runs pass, with ``bench_mb_cycles`` 898. The units grew: the
predictor by 10% and the inverse transform by 16% of their area.

At placement, route-05 has a worst slack of +0.173 ns against +0.007 ns on
grt-07, short of the +0.3 ns aimed at. The groups still deeper than 15
cells within 0.5 ns are ``u_dequantize.out_data`` into the inverse
transform's staged sums (21 cells, +0.173 ns, where each input bit now
drives up to 39 loads), the predictor's plane base and setup fill (19 and
21 cells), the inverse transform's ``column_high`` (18 cells) and
``u_scheduler.block_number`` into the stream input's head register (19
cells).

RAM pin faces
-------------

After global placement the placement stage now moves every RAM input's
driver and every ``A_DOUT``'s first load in front of its pin, just outside
the halo, before the stage's own legalization, and the repair after
stitching uses the global-route margins. On route-05's placement the RAM
pin cells sit 40 to 46 um from their pins on average and 93 um at most
(route-04: up to 833 um), the worst estimated RAM input slew is 0.416 ns
(limit 0.595 ns) and the largest ``A_DOUT`` load 19.4 fF (limit 64 fF).

Reset check
-----------

The unknown at ``scan_out[5]`` and ``scan_out[6]`` came from RAM words that
were never written: they are unknown in simulation and arbitrary on
silicon, and the datapath registers at the ends of chains 5 and 6 load them
after reset. The stitching now ends each chain on the flop nearest its old
end that no RAM output reaches in functional mode. On route-04's placement
the reset check failed with the old order and passed with the new one, and
the scan shift and floorplan checks passed.

Mutants
-------

The retiming moved the mutant draw (Mutant check survivors). A new
survivor, a clip of the inverse transform that never chose -256, showed that
no bench case reached either clip arm, and the configuration run now
carries a block that does. The check passes with 26 of 30.

Placement of the quantizer and the rate
---------------------------------------

Grt-03 had shown single-drive cells on long routed nets from the
quantizer's output registers into the rate. In route-05's placement the
centre of the 48 ``out_data`` flops of ``u_quantize`` lies 565 um from the
centre of the rate's 24 ``reach`` flops, because the rate unit sits by the
level RAMs in the east third and the quantizer in the middle of the die
(runs/imd_routed.png). The worst such path has 10 cells and about 1,480 um
of wire, and with the rate's new input stage it carries only the level and
its compare, so it no longer appears among the worst paths of route-05.
No placement constraint was added for it.

Route-05
--------

Route-05 is the retimed RTL (commit 726bfae) through the whole flow with
the pin-face placement, the clock strings that end at the RAM pin faces
(Clock strings to the RAMs), no antenna diode on clock nets, and the
closing round that sizes drivers on each corner's extraction instead of
buffering (RAM pin faces and the closing round). Placement was restarted
once to take the pin-face placement, the tree once to take the new
strings, and global routing once to take the clock diode change.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at slow
     - failing endpoints
     - hold at fast
   * - placement
     - +0.173 ns
     - 0
     -
   * - clock tree
     - +0.066 ns
     - 0
     -
   * - global route
     - -0.088 ns
     - 9
     - +0.038 ns
   * - detailed route (flow extraction)
     - -0.467 ns
     - 9
     - +0.027 ns
   * - closing round and final database
     - +0.163 ns
     - 0
     - +0.057 ns

After detailed routing the worst paths were reset recovery checks from
``u_core_reset_sync.reset_stage2`` to the rate's run stage and the recon
RAM's read register, 10 cells deep. The reset tree that repair built ends
in buf_1 cells on 0.2 to 0.3 pF of wire (slews of 1.29 and 1.87 ns, within
the Liberty's 2.51 ns), which no slew or capacitance repair touches::

   7    0.297    1.867    1.661    9.774 ^ place36629/X (sg13g2_buf_1)
   8    0.131    0.828    1.013   10.794 ^ place36628/X (sg13g2_buf_1)
                                   -0.467   slack (VIOLATED)

The closing round's setup repair resized five cells and reached +0.163 ns
(``final | 0 | 5 | 0 | ... | 0.163``), its slew and capacitance sizing
sized 10 drivers in its first pass and none in its second, and hold repair
added one buffer. Detailed routing of the touched nets ended with 0
violations and antenna repair with 0. The final report of the flow lists
19 drivers over the fanout limit of 8 (antenna diodes count as loads
there), the worst ``u_input_ram.read_data[60]`` with 21, and
``u_levels_frame.enable_q`` at its 300 fF limit.

Sign-off on route-05
--------------------

``signoff run signoff/imd.toml -j 8`` on route-05 met setup and hold in
both modes at every corner and slew everywhere. It failed on one
capacitance pin and on a crossing::

   FAIL  crossings    6 of 7 items passed, 222 s
           fail synchroniser/u_stream_out.core_request: u_stream_out.core_ack to u_stream_out.u_core_ack_sync.sync_stage1: stage 1 of 2 (u_stream_out.u_core_ack_sync.sync_stage1) must feed one flip-flop of its own clock and nothing else, and feeds lockup_0, u_stream_out.u_core_ack_sync.sync_stage2
   FAIL  electrical   17 of 20 items passed, 468 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_levels_frame.enable_q$_DFF_PN0_/Q 303 fF (at most 300)
   FAIL  slack        39 of 40 items passed, 476 s
           fail pending/setup/func/*: nothing fails under the pending row imd:slack:setup/func/*: remove the row

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typical / fast (ns)
     - hold slow / typical / fast (ns)
   * - func
     - +0.163 / +2.092 / +2.875
     - +0.203 / +0.123 / +0.048
   * - shift
     - +0.948 / +3.543 / +5.048
     - +0.203 / +0.123 / +0.048

Lock, design, bench, size, placement, structure, coverage, grid, antenna,
equivalence, parasitics, corners, macros, gate simulation, exceptions,
constraints, clocks, SDC and power passed, and later routing, IR drop (VDD
0.821 mV, VSS 0.856 mV, 0.07%), LVS (11 of 11) and the RTL checks. The
mutant check failed with 25 of 30 (Mutant check survivors). DRC found no
marker (6,846 s into the run), so TM1.a is gone; the DRC, slack and slew
items failed only on the route-03 pending rows, which are removed since.
The run ended with::

   SIGNOFF FAIL imd (not signed off): 24 passed; failed: mutants, crossings, drc, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The record check fails because runs/signoff.csv holds route-03's figures
(setup -0.252 ns, power 174.22 mW), where route-05 gives +0.163 ns and
180.01 mW. No ``--record`` run was made on route-05.

The crossing fault is a chain order fault. Chain 0 holds the fabric flops
and then a lockup latch, and its fabric part ended on the first stage of
the core acknowledge synchronizer, so that flop's output also reaches the
latch. The stitching kept synchronizer first stages off the end of the core
chains only. It now rotates the fabric list the same way. The capacitance
miss is the closing round's own: it sizes a driver only when the flow's
extraction puts it over the Liberty limit, and that extraction read exactly
300 fF where sign-off read 303 fF.

The project's checks on route-05's final database (``make checks-final``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - pass, 8 chains
   * - reset, final netlist
     - pass (``XCHECK PASS 111 samples of 12 control outputs known after
       reset``)
   * - clock
     - fail, 3 pins over 0.150 ns at typical, worst 0.169 ns at
       ``wire40631/A`` on the core_clk trunk (0.233 ns at slow); registers
       0.103 ns and RAM clock pins 0.028 ns at typical; RAM leads 0.78 to
       0.98 ns mean at slow
   * - cell
     - pass, 2,245 hold buffers of 16,302 um2, 0.85% of standard-cell area;
       utilization 59.45%
   * - power
     - pass, idle over full load 13.01% at slow (19.68 over 151.23 mW) and
       13.12% at typical (24.40 over 185.98 mW); whole workload run
       148.45 mW at slow and 182.30 mW at typical, RAMs included

Placement density
-----------------

The floorplan check on route-05's placement fails on density: 21 bins of
50 um over 72%, worst 80.9%, all in front of RAM pin faces (x = 150 um at
the input RAM, x = 1,650 and 2,050 um at the level RAMs, y = 150 um at the
south RAMs). The pin-face step had set every RAM driver and load 1 um
outside the halo, in one row, on top of the logic that global placement had
put there. Each attempt below is a placement of the stage alone (``make
flow-place`` with four threads) on the route-05 netlist.

.. list-table::
   :header-rows: 1

   * - attempt
     - bins over 72%
     - worst bin
     - placed setup at slow
   * - route-05 (one row at the halo)
     - 21
     - 80.9%
     - +0.173 ns
   * - three depths 16 um apart
     - 16
     - 81.1%
     - +0.173 ns
   * - soft bands in front of the faces during global placement
     - 56
     - 82.3%
     - +0.026 ns
   * - incremental global placement after the move
     - 16 (``GPL-0156 ... Skipping incremental mode``)
     - 81.1%
     - +0.173 ns
   * - pin cells set and held before global placement
     - 3
     - 74.5%
     - -0.136 ns (one inverse transform path, 21 cells)

The soft bands took their area from global placement, which then packed
the rest of the core denser.

The last attempt went into the placement stage and ran as place-10 at
commit cbbe7bf (eight threads): again 3 bins over 72% (74.5% at
x = 1,800 um, y = 1,450 um), none of them in front of a pin face. The
three bins hold ordinary logic in the channels between the level RAMs,
the north RAMs and the recon RAM (1,825 um2 of logic and 39 um2 of repair
buffers in the worst). Global placement raised the requested density of
0.60 to 0.64 (``GPL-0302 Target density 0.6000 is too low for the
available free area``) and its timing-driven mode to 0.6965
(``GPL-0110``), and it holds that target on average only. Two more
attempts on place-10's start, with three threads:

.. list-table::
   :header-rows: 1

   * - attempt
     - bins over 72%
     - worst bin
     - placed setup at slow
   * - global placement to 5% overflow instead of 10% (place-11)
     - 6
     - 73.3%
     - -0.148 ns
   * - density 0.55 (raised to 0.64 like 0.60)
     - 3
     - 74.5%
     - -0.136 ns, the same placement as place-10 on eight threads
   * - cells of bins over 70% moved to a less dense neighbour after
       detailed placement, then legalized (place-12)
     - 0
     - 71.5%
     - -0.136 ns

The last is the placement stage's density step since commit af3a24b:
four passes moved 64 cells, by at most 22 um, and left the RAM pin cells
where they were. The floorplan check passes on place-12 (``PASS density:
worst 50 um bin 71.5%, 0 bins above 72%``).

Route-06
--------

Route-06 is commit af3a24b through the whole flow (the RTL of route-05):
placement with the RAM pin cells held before global placement and the
density step, chain 0's fabric part kept off a synchronizer's first stage,
clock wire buffers every 150 um of trunk instead of 250, and the closing
round that also sizes drivers within 10% of their capacitance limit. It
took 2 hours 47 minutes from the floorplan to GDS on eight threads
(placement 16 minutes, clock tree 16, global route 15, detailed route 80
with two antenna rounds, extraction 4, closing round 31, final database
and GDS 4). A first start at commit cbbe7bf (place-10, grt-10) was stopped
after global routing, when its placement failed the floorplan check on
density (Placement density).

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk WNS at slow
     - failing endpoints
     - hold at fast
   * - placement
     - -0.136 ns
     - 1
     -
   * - clock tree and global route
     - +0.036 ns
     - 0
     - +0.095 ns
   * - detailed route (flow extraction)
     - -0.057 ns
     - 2
     - +0.011 ns
   * - closing round and final database
     - +0.105 ns
     - 0
     - +0.059 ns

The placed miss was one inverse transform path of 21 cells
(``row_term[21]`` to ``sum_odd[18]``); repair at global route took it to
+0.036 ns. After detailed routing the worst path was the inverse
transform's ``row_even[3]`` to ``sum_even[41]`` (21 cells, -0.057 ns); the
reset recovery paths of route-05 did not come back. The routed block had
11 pins over their slew or capacitance limits, the worst a ``sg13g2_nor2_1`` in the cost unit driving
203 fF at slow (2.73 ns against 2.51 ns), whose four loads sit 330 um away
on the far side of ``u_levels_field``, so that the wire runs round the
RAM. The closing round's sizing found 11 pins over their limits and 7
within 10% of the capacitance limit and sized 7 drivers (``sizing pass 1:
11 pins over their limits, 7 within 10% of the capacitance limit, 0 near
the RAM limit, 7 drivers sized``); three pins stay within 10% (worst
289.5 fF of 300) on cells with no stronger drive in their family. Setup
repair resized 3 cells (``final | 0 | 3 | ... | 0.103``) and hold repair
added 1 buffer. The tree stage made 594 clock wire buffers (237 on
route-05); global route read 13 clock pins over 0.150 ns at slow, worst
0.290 ns at ``wire39563/A``, on a level-1 trunk net from x = 1,699 to
1,884 um that crosses ``u_levels_frame`` and is routed round its end.

Sign-off on route-06
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/imd.toml -j 8 --record`` on route-06 (commit
28cedae, 2 hours 15 minutes, DRC 7,978 s of it) ended::

   SIGNOFF PASS imd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.105 / +0.175
     - +2.007 / +0.079
     - +2.817 / +0.023
   * - shift
     - +2.713 / +0.175
     - +4.528 / +0.079
     - +5.576 / +0.023

Electrical passed (19 of 19), so no capacitance pin is over (route-05: one
at 303 fF); crossings passed (7 of 7), with chain 0's fabric part ending on
``u_fabric_reset_sync.reset_stage2``; the mutant check passed with 26 of 30
(mutant 9 set aside, as in a run of the function checks alone, now that the
run has twice the time-outs); DRC 0 markers, LVS 11 of 11, IR drop VDD
0.782 mV (0.07%) and VSS 1.048 mV (0.09%), power 185.42 mW at typical
(clock 67.68 mW, route-05 61.15 mW), 111,472 cells placed, cell area
1,929,210 um2, utilization 59.91%. The mean ``core_clk`` arrival at slow
rose from 3.74 ns (route-05) to 5.41 ns with the 594 wire buffers. The
figures are in runs/signoff.csv.

The own checks on route-06 (``make checks-final``): scan shift pass (8
chains), reset pass (``XCHECK PASS 111 samples of 12 control outputs known
after reset``), cell pass (3,573 hold buffers, 1.34% of standard-cell
area), power pass (idle over full load 13.12% at slow, 20.45 over
155.88 mW; 13.24% at typical, 25.42 over 191.98 mW), clock fail (``CLOCK
FAIL typ func: 1 clock pins over 0.150 ns, worst 0.171 ns at
wire39563/A``; 0.235 ns at slow, 0.137 ns at fast; registers 0.065 ns; RAM
leads 0.61 to 1.00 ns mean at slow, all within the check's 0.5 to 1.1 ns).

A fourth attempt at the clock check moved the worst pin's wire buffer and two
others halfway along their routed detours. It met the check in the ECO
(eco-05: 0.146 ns at typical), but its run in the frozen design's closing
round (route-07) stopped on a script error, and it was not made again there
because of the input-port hold that it costs at fast (Kit-update ECO runs).
Route-06's database was kept.

Release run
-----------

``make release`` on a clean clone of commit 1aea392 with route-06's and
eco-05's build folder ran the ``imd`` sign-off with ``--release``: ``SIGNOFF
PASS imd: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
DRC, LVS, mutants (26 of 30 by the design's own bench) and the figures held
to runs/signoff.csv (20 of 20) passing. The own checks on route-06 gave the
same results as above, the clock check failing on ``wire39563/A`` alone.
