Global routing of the clock tree database
=========================================

The global route stage (``flow/imd/global_route.tcl``) takes the clock tree
database of ``make flow-cts`` and adds the RAM antenna diodes, routes
globally on Metal2 to Metal5, repairs on the routed wires and then repairs
antennas. All runs below were made by ``make flow-grt`` with eight threads
on the databases that make rebuilt from commit 4f91727 (synthesis, placement
place-07 and clock tree cts-04). Timing is at the slow corner with global
route parasitics, 5% derates and the uncertainties of the constraints.
Detailed routing has not been run yet.

Starting point
--------------

.. list-table::
   :header-rows: 1

   * - run
     - core WNS (ns)
     - core TNS (ns)
     - hold slow / fast (ns)
     - notes
   * - place-07
     - -0.051
     - -0.051
     -
     - ideal clocks, placement parasitics
   * - cts-04
     - -0.069
     - -0.117
     - +0.144 / +0.082
     - 1,630 hold buffers (0.65% of cell area), register arrivals 4.08 to 4.75 ns at slow

Overflow over the upright RAMs (grt-01, grt-02)
-----------------------------------------------

With the adjustments from the kit notes (0.65 on Metal2, 0.5 on Metal3,
0.15 above), 50 congestion iterations left 155 overflowing edges and the
router stopped::

   Metal3          596974        371781           62.28%             2 /  0 / 41
   Metal4          790621        278774           35.26%             0 /  1 / 48
   Metal5          948729        228056           24.04%             1 /  0 / 66
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge lay over one of the three upright RAMs in the east
half (``u_levels_frame``, ``u_levels_field``, ``u_recon_ram``), where only
Metal5 runs east to west between the via stacks of the RAM's TopMetal1
straps. Lowering the adjustments to 0.4 on Metal3 and 0.05 above (grt-02)
only moved the overflow to Metal5 (121 edges), and the antenna repair's
incremental route then stopped with GRT-0232.

The nets over the RAMs were read from the congestion report. Most were the
RAMs' own tie nets, for example::

   net1028: u_recon_ram.u_macro/A_BIST_DIN[31] (2475, 911)  u_recon_ram.u_macro_1028/L_LO (2592, 435)
   net763:  u_levels_field.u_macro/A_BIST_BM[4] (2106, 1115) u_levels_field.u_macro_763/L_LO (2347, 872)

Each tied BIST and delay pin has a tie cell of its own, and global placement
had spread the 1,552 tie cells over the core, so their nets crossed the RAMs
to reach pins on the far edge. The stage now moves each tie cell to the pin
that it drives before the diodes are added, and gives tie nets no diode.

Routed, with long nets unrepaired (grt-03)
------------------------------------------

With the tie cells moved, global routing finished without overflow in
1 min 35 s, and antenna repair needed four rounds (427 violations, then
20, 1 and 0)::

   Metal2          305320        200464           65.66%             0 /  0 /  0
   Metal3          712193        387455           54.40%             0 /  0 /  0
   Metal4          902678        229595           25.43%             0 /  0 /  0
   Metal5         1083630        129560           11.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9221479 um

Timing on the routes, however, was far from the placement figures: core WNS
-2.548 ns, TNS -105.7 ns over 277 endpoints, with slews up to 2.7 ns. The
worst path runs from the quantizer's output register into the rate unit's
step index, where single-drive cells drive long routed nets::

   4    0.210    2.689    2.016   11.623 ^ _127295_/Y (sg13g2_a21oi_1)
   8    0.127    0.660    0.820    5.581 v u_quantize.out_data[17]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

Repair on the routed wires (grt-04, grt-05)
-------------------------------------------

grt-04 adds slew and capacitance repair, setup repair with 0.05 ns of
margin and hold repair with 0.05 ns (plain buffers only), each followed by
an incremental route. Setup repair reached -0.088 ns with one endpoint left
(113 buffers, 149 cells resized), hold repair then added 614 buffers, and
the final figures were core WNS -0.354 ns, TNS -2.842 ns over 16 endpoints,
all on the rate paths behind ``u_quantize.out_data``. Hold was +0.106 ns at
slow and +0.017 ns at fast. The routes stayed free of overflow.

grt-05 repeats the setup repair after the hold repair and its route. It
also carries a change to the clock tree stage: the nets of the clock tree
strings that the stage adds were named like the buffers that drive them,
and a SPEF reader then takes a node such as ``late_leaf_16_1:1`` for a pin
of the instance ``late_leaf_16_1``. Read that way, RAM clock arrivals moved
by up to 0.33 ns. The nets are now named apart (``late_leaf_16_net_1``).

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - core WNS (ns)
     - core TNS (ns)
     - failing
     - hold slow / fast (ns)
   * - grt-01
     - 155
     -
     -
     -
     -
   * - grt-02
     - 121
     -
     -
     -
     -
   * - grt-03
     - 0
     - -2.548
     - -105.689
     - 277
     - -0.125 / -0.125
   * - grt-04
     - 0
     - -0.354
     - -2.842
     - 16
     - +0.106 / +0.017
   * - grt-05
     - 0
     - -0.148
     - -0.198
     - 3
     - +0.106 / +0.017

In grt-05 the second setup repair took the 17 endpoints left after the hold
repair to one at -0.016 ns (4 buffers, 15 pin swaps), and the antenna repair
and its incremental route that follow brought the rate paths back to
-0.148 ns::

   -0.148 ns  depth 15  u_quantize.out_data[35]$_DFF_PN0_/Q -> u_rate.hold_step_index[4]$_DFFE_PN0P_/D
   -0.034 ns  depth 14  u_quantize.out_data[35]$_DFF_PN0_/Q -> u_rate.step_index[4]$_DFF_PN0_/D
   -0.017 ns  depth 23  u_forward_transform.read_straight[0]$_DFFE_PN0P_/Q -> u_forward_transform.column_odd_negative[24]$_DFFE_PN0P_/D

The clock tree of grt-05 has the same figures as cts-04 (setup -0.069 ns,
hold +0.144 ns slow and +0.082 ns fast, RAM leads 0.68 to 0.86 ns at slow),
since only net names changed. Detailed routing was started from grt-05.

Left over for the routed database
---------------------------------

- Ten drivers exceed the Liberty fanout limit of 8 (worst 14). None did
  after the clock tree: the RAM antenna diodes are loads in timing, and each
  RAM input pin now has one beside it. The diodes of RAM input nets should
  be left to the antenna repair, or their drivers split.
- Two RAM data inputs of ``u_levels_frame`` have 0.75 ns slew against the
  RAM's 0.60 ns limit, and three ``A_DOUT`` pins carry 0.07 pF against the
  0.064 pF at which the RAM's tables end.
- Hold at the fast corner is +0.017 ns on scan data pins, inside the 0.05 ns
  margin that hold was repaired to.

Detailed route (route-01)
-------------------------

``make flow-route`` took grt-05 with eight threads: fill cells without decap
ahead of routing, then the detailed router, then two rounds of antenna
repair each followed by another detailed route. The whole stage took
35 minutes and ended with no router violation and no antenna violation::

   0th optimization iteration -> 29207
   1st optimization iteration -> 3643
   2nd optimization iteration -> 2760
   3rd optimization iteration -> 19
   6th stubborn tiles iteration -> 0
   [INFO ANT-0002] Found 27 net violations.        (first antenna round: 37 diodes)
   [INFO ANT-0002] Found 2 net violations.         (second round)
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - layer
     - wire length (um)
   * - Metal2
     - 1,600,748
   * - Metal3
     - 2,786,999
   * - Metal4
     - 1,617,265
   * - Metal5
     - 912,631
   * - total
     - 6,918,129 (811,747 vias)

Timing of the final database, extracted by the flow with the platform's
OpenRCX rules (``make flow-final``), at both corners with 5% derates:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - core_clk setup WNS / TNS (ns)
     - -0.508 / -0.715 (8 endpoints)
     - +2.759
   * - fabric_clk setup WNS (ns)
     - +1.841
     - +3.832
   * - hold WNS (ns)
     - -0.001
     - -0.053 (``u_above_chroma_field.u_macro/A_DIN[0]``)

The worst setup path is a single rate path that was not among the worst at
global route::

   -0.508 ns  depth 13  u_rate.lane_index[21]$_DFF_PN0_/Q -> u_rate.symbol_run[20]$_DFF_PN0_/D
   -0.079 ns  depth 18  u_quantize.out_data[12]$_DFF_PN0_/Q -> u_rate.hold_step_index[19]$_DFFE_PN0P_/D

42 slew, capacitance and fanout violations remain in the flow's own report.
These, the setup paths and the hold misses at the RAM inputs are for the
closing stage on the routed database, which has not been written yet. The
GDS was merged by KLayout from the final DEF in two minutes.

Sign-off timing and layout groups on route-01
---------------------------------------------

``signoff run --only timing`` and ``--only layout`` were run on the final
database and GDS, each with its own output folder and four jobs. They are
the first sign-off figures of a routed database::

   fail setup/func/slow_1p08V_125C: -0.9534 ns, u_rate.lane_index[21] to u_rate.symbol_run[20]; 46 of 26415 endpoints miss, by 11.01 ns in all
   fail hold/func/fast_1p32V_m40C: -0.046065 ns, u_above_chroma_field.write_data_q[0] to u_above_chroma_field.u_macro/A_DIN[0]; 81 of 26400 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.7901 ns, u_stream_out.fabric_request to u_stream_out.u_fabric_request_sync.sync_stage1
   fail connected/VDD: 1008 pins and shapes are cut off: u_input_ram.u_macro/VDDARRAY!, u_input_ram.u_macro/VDD!, ...
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed     (power_mw 174.06, clock 61.75, macros 13.26)

Sign-off's extraction reads the worst setup path 0.45 ns worse than the
flow's OpenRCX run (-0.953 against -0.508 ns). The grid fault is in the
power grid stage: each upright RAM has TopMetal1 straps over its own area
only, and nothing joins them to the core grid, so the four upright RAMs are
unpowered and IR drop cannot be computed. Placement, routing and antennas
pass. Every miss is listed in signoff/pending.

The project's own checks on route-01 with the flow's extraction:

- ``make cell-check``: 2,244 hold buffers, 16,286 um2, 0.89% of the
  standard-cell area; utilization 57.76%. Passes.
- ``make clock-check``: fails. The worst clock slew at typical is 0.379 ns
  on ``u_output_gate.u_cell/CLK`` (13 pins over 0.150 ns; 0.566 ns at slow),
  the eight RAM antenna diodes sit on the RAM clock nets, and
  ``u_above_chroma_frame`` is clocked 0.497 ns ahead of its registers at
  slow against the 0.5 ns that the check allows. Port register skew is
  0.238 ns on the input stream and 0.532 ns on the output stream at slow.
