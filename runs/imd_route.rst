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

Fixes from the route-01 sign-off reports (route-02)
---------------------------------------------------

Four causes were read from the route-01 reports, and all their fixes went
into one run (commit 4d11699, ``make flow-gds`` with eight threads from
synthesis).

- Sign-off extracts the slow corner with 12% more wire capacitance and the
  fast corner with 12% less than the kit's rules give (the rules' spread).
  The flow had estimated and extracted both corners at nominal, which alone
  made route-01's worst path 0.45 ns worse at sign-off. Each corner's layer
  and wire capacitance is now scaled in every stage, and the final stage
  writes one SPEF per corner.
- The four upright RAMs carry TopMetal1 straps over their own area only.
  58 TopMetal1 bridges now join them to the core straps.
- Ports are buffered after scan stitching (77 inputs, 76 outputs, buf_4).
- The wire buffers that ``repair_clock_nets`` adds to the clock tree are
  buf_8 (a buf_2 gave 0.379 ns of clock slew), and the RAM clock lead
  target is 0.9 ns, since routing took up to 0.23 ns off the leads.
  Global-route repair keeps 20% slew and 10% capacitance margin and 0.1 ns
  setup and hold margin.

.. list-table::
   :header-rows: 1

   * - figure
     - route-01
     - route-02
   * - global route WNS / TNS (ns, slow)
     - -0.148 / -0.198 (nominal wire C)
     - -0.446 / -1.066 (wire C x1.12)
   * - final setup WNS, flow extraction (ns, slow)
     - -0.508
     - -0.326 (9 endpoints, TNS -1.199)
   * - final setup WNS, sign-off (ns, slow)
     - -0.953
     - -0.326
   * - final hold WNS, sign-off (ns, fast)
     - -0.046
     - -0.032 (RAM data inputs)
   * - detailed route
     - 0 violations, 6.92 m
     - 0 violations, 6.92 m, 815,733 vias, 35 minutes
   * - antennas
     - 0
     - 1 net, ratio 208.7 against 200
   * - IR drop (sign-off, static)
     - not computed
     - VDD 0.833 mV, VSS 0.783 mV (0.07%)

The flow's extraction and sign-off now agree on setup and hold to the
picosecond. The worst setup path is in the forward transform column
butterfly, 23 cells deep::

   -0.326 ns  depth 23  u_forward_transform.read_straight[3] -> u_forward_transform.column_even[53]

A whole sign-off run on route-02 passed the grid, macro supply, IR and
port buffer checks, gate simulation (24 of 24), LVS (11 of 11, 989 s) and
routing (663 s). It failed on slack (above), antenna (one net), slew
(three RAM data inputs at slow, worst 0.642 against 0.595 ns),
capacitance (twelve pins at slow, worst 378.7 fF against 300 fF on a rate
register output) and mutants. The run was cut off during DRC, so route-02
has no DRC figure.

Closing round on the routed block (close-01)
--------------------------------------------

The kit-update ECO's round, run without its revision, was tried on
route-02's routed database in a build folder of its own: sizing alone for
setup with 0.05 ns margin, hold buffers with 0.1 ns margin, cells that kept
their master locked, the touched nets routed again and their antennas
repaired. Timing comes from an extraction of the routed database made in a
session of its own.

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - route-02
     - close-01
   * - setup WNS (ns, slow)
     - -0.326 (9 endpoints)
     - -0.144 (3 endpoints, forward transform)
   * - hold WNS slow / fast (ns)
     - +0.088 / -0.032
     - +0.229 / +0.090
   * - cells added / moved
     -
     - 266 / 1 of 108,427
   * - antennas
     - 1
     - 0 (2 diodes)

The round is now the flow's stage ``5_close`` between detailed route and
the final database.

Closing stage in the flow (route-03)
------------------------------------

``make flow-gds`` with eight threads rebuilt the block from synthesis on a
new machine (commit bcc70ea, then 7afc2e9). Every stage up to detailed
route gave route-02's figures again. The closing stage ``5_close`` ran the
closing round of close-01 with one addition, slew, capacitance and fanout
repair on the extraction ahead of sizing, aimed at route-02's electrical
misses::

   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0035] Found 17 fanout violations.
   [INFO RSZ-0036] Found 22 capacitance violations.
   [INFO RSZ-0038] Inserted 37 buffers in 57 nets.
   [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 273 hold buffers.
   cells added 310, changed 18, moved or removed 1 of 108427

The stage took 43 minutes, rerouted clean and left no antenna violation
after one repair round (2 diodes). Its first run wrote the database under
an antenna diode's name, because the loops over instances reused the
variable that held the output name. The script was corrected (7afc2e9),
the outputs were renamed to what the corrected script writes and its
stamp was rewritten, since the names were the only difference. The
closing stage now fails when its database is missing.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route-02
     - route-03
   * - setup WNS / TNS, func slow (ns)
     - -0.326 / -1.199 (9 endpoints)
     - -0.252 / -2.043 (12 endpoints)
   * - hold WNS, func and shift
     - -0.032 ns fast (RAM data inputs)
     - met
   * - slew, slow
     - 3 pins, worst 0.642 ns
     - 8 pins, worst 0.762 ns (limit 0.595 ns)
   * - capacitance, slow
     - 12 pins, worst 378.7 fF
     - 7 pins, worst 313.7 fF (limit 300 fF); RAM outputs up to 78.3 fF (64 fF)
   * - antennas
     - 1 net
     - 0

The repair judged the nets that it split by wire-load estimates, because a
routed start has only the extraction and no estimator (EST-0027). Each of
the eight RAM data inputs over the slew limit is now driven by a buf_1
that it placed on the long wire to the RAM pin. Hold repair then placed
273 buffers, where close-01 needed 15; which endpoints they serve was not
examined. The worst setup path moved to the rate unit::

   -0.252 ns  depth 19  u_quantize.out_tag[1] -> u_rate.hold_step_index[32]
   -0.224 ns  depth 13  u_quantize.out_data[43] -> u_rate.hold_carry[4]

A trial with placement estimates set up before the extraction was read
stopped at once (``EST-0104 inconsistent parasitics state``). The next
attempt should repair slew on the routed block by sizing the drivers only,
or repair at global route with the detailed router's wire lengths in view.

Sign-off on route-03
--------------------

The whole ``signoff run signoff/imd.toml -j 8`` on route-03 took
1 hour 57 minutes (7,041 s), most of it in DRC. It failed on these items::

   fail setup/func/slow_1p08V_125C: -0.25202 ns, u_quantize.out_tag[1] to u_rate.hold_step_index[32]; 12 of 26415 endpoints miss, by 2.043 ns in all
   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_levels_field.u_macro/A_DIN[2] 0.7624 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_levels_frame.u_macro/A_DOUT[45] 78.28 fF (at most 64), place34985/X 313.7 fF (at most 300)
   fail all: 83.333 % (at least 85), 25 of 30 caught
   fail rule/TM1.a: 1 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (137.34, 871.04) in imd

Hold passes in both modes at every corner, and so do LVS (11 of 11, 2212 s
into the run), antennas, routing, the grid, the macro supplies, IR drop
(VDD 0.817 mV, VSS 0.783 mV, 0.07% each), gate simulation, equivalence,
crossings and power. The DRC marker is a TopMetal1 strap 1.28 um wide
(TM1.a, minimum 1.64 um) at x = 136.7 um over the input RAM's east edge,
where pdngen cut the RAM grid's strap at the RAM outline.

The project's own checks on route-03 (``make checks-final``, 27 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - pass, 8 chains of 1,612 to 1,616 flops (after the tracer was taught
       to pass delay cells; it first read 4,706 of 12,924 flops on a chain)
   * - reset, final netlist
     - fail, ``scan_out[5]`` and ``scan_out[6]`` unknown after reset
   * - clock
     - fail, slew 0.212 ns at typical on ``ram_clock_u_above_chroma_field_1/A``
       (9 pins over 0.150 ns), RAM antenna diodes on the RAM clock nets;
       RAM leads 0.53 to 1.01 ns at slow
   * - cell
     - pass, 2,360 hold buffers, 19,605 um2, 1.06% of standard-cell area;
       utilization 58.18%
   * - power
     - pass, idle 23.74 mW over full load 179.11 mW, 13.25% at typical
