Placement of the full RTL
=========================

The full RTL (commit 1856bed and the working tree of that hour, 82,736
standard cells after synthesis) was taken through ``make flow-place``:
floorplan by query, power grid, timing-driven global placement, repair of
slew, capacitance and fanout, detailed placement, scan stitching and setup
repair. Timing is at the slow corner (1.08 V, 125 C) with placement
parasitics, ideal clocks, 5% derates, the setup uncertainties, scan flops,
the lockup latch and the three root clock gates in the netlist. The target
at this stage is a core_clk WNS of at least -0.37 ns (5% of the period) with
fabric_clk met.

The RAMs will be clocked about 0.8 ns ahead of their registers by the tree
(plan, Timing budgets), which moves 0.8 ns from the RAM input paths to the
RAM read paths. These ideal-clock figures do not include that shift. The
worst RAM read path here (``u_input_ram.u_macro/A_DOUT`` to its register)
has 0.82 ns of slack before placement parasitics.

Outline and utilization
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after scan replacement
     - 1,577,523 um2
   * - RAMs (eight, summed from the LEF masters)
     - 700,783 um2
   * - core
     - 2,575.20 x 1,704.78 um
   * - die
     - 2,613.87 x 1,742.58 um (aspect 1.500)
   * - utilization at the floorplan
     - 52.0%
   * - utilization after placement and repair
     - 54.9%
   * - worst 50 um bin
     - 71.6%

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk WNS / TNS (ns)
     - fabric_clk WNS (ns)
   * - place-01
     - routability-driven placement, repair_design only
     - -5.748 / -10,166
     - +3.733
   * - place-02
     - place-01 plus repair_timing (experiment on its database)
     - -1.277 / -159 (all clocks)
     - -3.848
   * - place-03
     - timing-driven placement, fabric flops all on chain 0, repair_timing
     - -2.541 / -2.659
     - +2.564
   * - place-04
     - constraints read again after stitching
     - -0.057 / -0.057
     - +2.564
   * - place-05
     - scan_en buffered
     - -0.069 / -0.069
     - +2.564
   * - place-06
     - last legalization with two free sites beside each cell
     - -0.174 / -0.273
     - +2.543

A + after a commit in ``runs.csv`` means that the flow files carried edits
not yet committed. Each edit is described below and was committed after the
run.

place-01 stopped at two causes. The core reset tree, built by repair_design
from ``sg13g2_buf_1``, took 9.3 ns to the last flop (recovery slack -2.44 ns),
and the quantizer's reciprocal (``u_forward_transform.out_tag[1]`` to
``u_quantize.reciprocal_1[0]``, 26 cells deep) missed by 5.75 ns. Setup
repair at placement fixed both, so ``flow/imd/place.tcl`` now runs it after
stitching.

In place-02 the worst path was ``scan_in[0]`` to the first fabric flop of a
chain, an input budgeted on core_clk that fabric_clk captures. The chains are
now dealt out so that every fabric flop is on chain 0, whose input the
constraints count from fabric_clk.

In place-03 the worst path was the lockup latch to a core flop's scan input
(-2.54 ns). Its 7.4 ns crossing bound is written for latches that exist only
after stitching, and the constraints had been read before. place.tcl reads
them again after stitching.

place-04 met the target, but its slew report held 12,927 scan enable pins at
163 ns: repair_design leaves a net under case analysis alone, and the
functional constraints hold ``scan_en`` at 0. place.tcl now frees
``scan_en`` for that repair (2,328 buffers) and holds it again for the
functional one. The buffers pushed one 50 um bin of the pin face channel of
``u_levels_frame`` to 72.4% (place-05). In place-06 the last legalization keeps
two free sites beside every cell, which brought the worst bin to 71.6% for
0.1 ns of slack.

Worst paths (place-06)
----------------------

.. code-block:: none

   core_clk
     -0.174 ns  depth 22  u_predict.lane_buffer -> u_predict.residual[35]
     -0.099 ns  depth 20  u_predict.lane_buffer -> u_predict.residual[34]
      0.004 ns  depth 22  u_forward_transform.read_turned[3] -> u_forward_transform.column_even[54]
      0.018 ns  depth 23  u_forward_transform.read_turned[3] -> u_forward_transform.column_odd_negative[27]
      0.028 ns  depth 24  u_inverse_transform.staged_first -> u_inverse_transform.staged_even[39]
      0.032 ns  depth 18  u_inverse_transform.row_term[105] -> u_inverse_transform.sum_odd[40]
      0.035 ns  depth 19  u_predict.tag[5] -> u_predict.left_difference[37]
      0.038 ns  depth 25  u_inverse_transform.staged_first -> u_inverse_transform.staged_even[16]
      0.040 ns  depth 24  u_forward_transform.read_turned[3] -> u_forward_transform.column_odd_negative[25]
      0.041 ns  depth 24  u_inverse_transform.staged_first -> u_inverse_transform.staged_odd[19]
   fabric_clk
      2.543 ns  depth  6  m_axis_tready -> u_stream_out.m_axis_tdata[63]

Depth counts the cells after the launching flop, repair buffers included.
Eight of the ten worst paths start on a one-bit control register (the
predictor's lane buffer select, the forward transpose's read select, the
inverse transform's first-stage flag) whose fanout of several hundred is
buffered before the logic. Duplicating those registers in the RTL is the
cheap fix, and it would give the predictor and both transforms margin for
the clock tree.

Congestion
----------

A global route of place-03 (``global_route`` on Metal2 to Metal5 with a
layer adjustment of 0.3) ended with no overflow
after 16 extra iterations, in 7 min 49 s:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          641851        324250           50.52%             0 /  0 /  0
   Metal3          818957        423558           51.72%             0 /  0 /  0
   Metal4          643294        115943           18.02%             0 /  0 /  0
   Metal5          765101         82023           10.72%             0 /  0 /  0
   Total          2869203        945774           32.96%             0 /  0 /  0

Run times
---------

Synthesis 1 min 37 s, floorplan 2 min, power grid 4 s, placement with
stitching and repair 9 to 12 min, the floorplan and scan checks and the
early sign-off run 3 min 45 s, all on four threads.

Checks
------

``make flow-ci`` passes on place-06: no unconstrained endpoint, no
constraint that matches nothing, ``scripts/check_floorplan.tcl`` with 0
failures on the floorplan and on the placement, and ``signoff run --early``
PARTIAL with lock, constrained, exceptions and sdc passed.

The floorplan check was run once on a deliberately damaged copy of a placed
database (``u_recon_ram`` turned to R90 and the test enable of
``u_datapath_gate`` tied low, kept in ``/tmp`` and not committed). It failed
as it should:

.. code-block:: none

   FAIL orientation/u_recon_ram: R90, plan R270
   FAIL pin_face/u_recon_ram: pins face east, plan west
   FAIL legal/u_recon_ram: on the 5 nm grid 1, inside the core 1, PLACED
   FAIL supply_connections: 2 supply pins on no net
   FAIL clock_gates: u_datapath_gate.u_cell (sg13g2_slgcp_1)
   FAIL density: worst 50 um bin 72.6%, 2 bins above 70%
   CHECK FAIL 6 failed

The supply failure is the tie cell added for the damage, and the density
failure was that database's own (place-01, checked then against 70%).

Its density rule takes the plan's "about 70%" as 72% for 50 um bins, so it
reads the plan loosely. The worst bin is 71.6%, in the pin face channel of
``u_levels_frame``. The slew, capacitance and fanout report of place-06 has
no violation.

Open
----

- Hold, clock skew and the RAM clock advance belong to the clock tree stage.
  The first cut of ``flow/imd/clock.tcl`` was run once on place-06 as a trial
  (``cts-trial``, 25 min, not part of ``make flow``). With propagated clocks
  setup held at +0.001 ns on core_clk and +2.361 ns on fabric_clk. Hold
  repair found 745 endpoints, worst -1.566 ns at
  ``u_above_chroma_field.u_macro/A_ADDR[4]`` (the RAM input hold of design
  review finding DR5), and fixed them with 1,816 buffers. With the tree and both repairs the
  standard cells grew from 1,707,281 to 1,809,722 um2. The
  tree is not balanced yet: 3.79 ns to the latest flop against 1.02 ns at the
  root gates' clock pins (2.96 ns of skew), and the RAM clocks are not set
  ahead of their registers.
- No global route was made of place-06; the congestion figures are of
  place-03.
- In the picture (``runs/imd_placed.png``) the colours mark the registers of
  each unit. Logic cells lose their unit name in the flat mapping and are
  grey, as are repair buffers and tie cells. Placement put the units where
  their connections pulled them (the forward transform by the input RAM, the
  inverse transform under the north RAMs), not west to east in unit order,
  and no region constraints are used.
- The synthesized netlist and the layout are of an RTL that was still
  changing.
