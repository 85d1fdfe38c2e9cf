Route-09: the closing round redraws the clock trunks
====================================================

Route-09 is route-08's flow with the closing round of commit 656a888. It
reused route-08's clean-clone build folder (commit 3a8bbf8) up to the
routed database, whose stamps matched, so synthesis to detailed routing are
route-08's own; the closing round, the final database and the GDS were run
again on eight threads.

Why route-08 missed hold
------------------------

Sign-off run on route-08's final database with ``--only
slack,clocks,power,electrical`` (six jobs, about ten minutes) confirmed the
flow's figure::

   FAIL  slack        37 of 39 items passed, 330 s
         fail hold/func/fast_1p32V_m40C: -0.013159 ns (at least 0),
         u_above_chroma_field.write_data_q[54]$_DFF_PN0_/Q to
         u_above_chroma_field.u_macro/A_DIN[54]; 6 of 28046 endpoints miss,
         by 0.03568 ns in all

The same path timed on route-08's routed database before its closing round
and on its final database, each with its own extraction at fast, differs
only in the launching register's clock: 0.919 ns against 0.853 ns, while
the RAM's clock pin stays at 0.636 ns. From ``clock_trunk_neighbour_146`` on,
every trunk net of that branch had less capacitance in the final
extraction (0.137 pF against 0.105 pF on ``clock_trunk_neighbour_146_net``,
0.093 against 0.063 on ``net39144``). A comparison of every net's extracted
capacitance found 234 nets changed, the largest changes all on trunk nets
(``clock_trunk_datapath_182_net`` 0.149 to 0.101 pF,
``clock_trunk_datapath_211_net`` 0.058 to 0.014 pF), and a walk of each
net's extracted resistor network found 41 nets whose pins lie in separate
pieces in the final extraction (40 trunk nets and ``net39144``, behind a
trunk wire buffer), and none in the routed database's. Route-06's final
extraction has none either.

In ``clock_trunk_datapath_211_net`` the final database lacks the 230 um
Metal4 wire up to ``clock_trunk_datapath_214/A`` and the Metal5 wire
along y = 984.06 um to ``clock_trunk_datapath_213/A``; the GDS has no
Metal4 shape on that track either. The closing round's first router pass
over the routed database had reported 1,759 violations (1,510 Metal1
spacing, 31 Metal5 and 14 Metal4 shorts among them) and the round ended
with none, so the router removed pieces of the trunks' wide wires and did
not join them again. The trunks carry the non-default rule of twice the
width and spacing that route-08 introduced; route-06 had no such rule on
its trunks and its closing round left no net open.

Sign-off's routing and LVS checks, run on route-08 with ``--only
routing,lvs`` (two jobs, 29 minutes), find the same nets::

   FAIL  lvs          10 of 11 items passed, 1241 s
         fail opens: 41 opens: clock_trunk_datapath_202_net is in 2 pieces, ...
   FAIL  routing      4 of 7 items passed, 1741 s
         fail opens: 41 of 107104 signal nets open: clock_trunk_datapath_202_net
         (clock_trunk_datapath_203/A on Metal1 at 340.130 973.145 um does not
         reach clock_trunk_datapath_202/X), ... and 36 more
         fail rules/Min_Area/Metal4: 15 ...
         fail rules/Min_Area/Metal5: 39 ...

The Min_Area markers are the stubs that the removed wires left on the same
trunk nets.

The same timing-only run gave route-08's clock figures, taken with its 41
open trunk nets: ``clock_latency_ns`` 2.000 ns (route-06 5.408),
``clock_skew_ns`` 0.908 ns (1.12), ``port_skew_ns`` 0.349 ns (0.34),
``clock_power_mw`` 59.50 mW (67.68) and ``power_mw`` 177.08 mW (185.42).
Because of the opens they are not recorded as route-08's result; route-09's
are below.

Fix
---

Commit 656a888: before its global route ends, the closing round (and the
kit-update ECO, which runs the same script) removes the wires of every net
with a non-default rule, so that the router draws those nets again from
their guides in the same pass as the nets it changed. The round reports
the count::

   nets still wired and touched, wires removed: 0
   nets with a non-default rule, wires removed: 387

The 387 are the 147 nets with the plan's rule ``clock_trunk`` (139 trunk
nets and 8 behind the trunks' wire buffers) and 240 nets at the top of the
tree builder's trees below the taps, which carry the builder's own rules
``CTS_NDR_0`` to ``CTS_NDR_123``.

Route-09
--------

.. list-table:: Stages of route-09
   :header-rows: 1

   * - stage
     - done
     - time
     - result
   * - extraction of the routed database
     - 12:52
     - 4 min
     - route-08's again (its stamp had been rewritten)
   * - closing round
     - 13:23
     - 31 min
     - 1 hold buffer, 7 cells resized, 387 nets redrawn; first pass 1,152
       violations, 0 at the end; one antenna net, 2 diodes, second pass
       8 violations, 0 at the end
   * - final database, extraction and GDS
     - 13:26
     - 3 min
     -

The flow's final report (its own extraction, each corner's wire
capacitance)::

   slow max  worst slack   0.106 ns  u_stream_out.memory_data[24]$_DFFE_PN0P_/D
   slow min  worst slack   0.162 ns  u_above_chroma_field.u_macro/A_DIN[54]
   fast max  worst slack   3.032 ns  u_stream_in.head_data[29]$_DFFE_PN0P_/D
   fast min  worst slack   0.053 ns  u_above_chroma_field.u_macro/A_DIN[54]

The RAM input keeps the +0.053 ns at fast that the closing round's hold
repair left on the routed database's extraction, and the walk of the final
extraction finds no net in pieces.

Sign-off of route-09
--------------------

``signoff run signoff/imd.toml --record -j 5`` in the same build folder,
14:27 to 16:20, with the kit's extra DRC rules (a run without
``--release``), gave::

   SIGNOFF FAIL imd (not signed off): 27 passed; failed: rtl; not
   applicable: lock, frozen, rebuilt, levels, faults, record

Every check but one passed, among them slack (39 of 39), clocks (16 of 16),
electrical (19 of 19), routing (6 of 6, no open), LVS (11 of 11), DRC with
the extra rules (3 of 3, 0 markers, 112 minutes) and IR. The record check
wrote 18 figures to runs/signoff.csv. The ``rtl`` check failed::

   FAIL  rtl          5 of 6 items passed, 4966 s
         fail registers: 9287 of 13527 registers' next states differ from
         the RTL: u_cost.multiplicand[0], ... and 9282 more

The run shared the machine with the ECO's sign-off run, which the kernel
stopped for want of memory at about 15:05 (``Out of memory: Killed process
28096 (python3)``, 11.5 GB), and the rtl check's RTL reading ran from 14:33
to 15:22. The synthesized netlist is byte for byte route-06's, whose rtl
check passed in the release 1.0.1 run, the equiv check of this run proves
the final netlist equal to it, and the final netlist has the same 13,751
register names as route-06's. Run again alone on the same databases
(``signoff run signoff/imd.toml --only rtl -j 2``, 16:00 to 16:11)::

   PASS  rtl          7 of 7 items passed, 689 s
         note: not a full proof: 47 of 43525 compare points rest on 20000
         random cycles

So the failure came with the run under load and not from the design; it is
listed in signoff/pending as a tool row until a whole run passes.

.. list-table:: Sign-off figures, route-09 against route-06 (release 1.0)
   :header-rows: 1

   * - figure
     - route-06
     - route-09
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.105 / +2.007 / +2.817
     - +0.106 / +2.350 / +3.019
   * - setup WNS, shift, slow / typical / fast (ns)
     - +2.713 / +4.528 / +5.576
     - +2.900 / +4.658 / +5.639
   * - hold WNS, both modes, slow / typical / fast (ns)
     - +0.175 / +0.079 / +0.023
     - +0.162 / +0.091 / +0.053
   * - ``clock_latency_ns`` (mean ``core_clk`` arrival at slow)
     - 5.408
     - 2.102
   * - ``core_clk`` mean arrival, typical / fast (ns)
     - 3.39 / 2.31
     - 1.352 / 0.927
   * - ``fabric_clk`` mean arrival, slow / typical / fast (ns)
     - 3.09 / 1.93 / 1.31
     - 1.572 / 1.006 / 0.696
   * - ``clock_skew_ns`` / ``port_skew_ns``
     - 1.12 / 0.34
     - 0.861 / 0.312
   * - ``clock_power_mw`` / ``power_mw`` at typical
     - 67.68 / 185.42
     - 59.87 / 177.45
   * - static IR drop (mV)
     - 1.05
     - 0.94
   * - wire length (um, six digits as runs/signoff.csv keeps it)
     - 6,790,050
     - 6,725,180

Route-06's figures are release 1.0's (runs/signoff.csv as it was recorded then, and the README),
and its arrivals at typical and fast from the integration notes.

Own checks of route-09
----------------------

``make checks-final-run`` in the same folder: ``SCAN PASS 8 chains``,
``XCHECK PASS``, ``CLOCK PASS`` at every corner and mode, ``CELL PASS``,
``POWER PASS slow`` and ``POWER PASS typ``.

- Clock slew, worst tree pin, typical / slow / fast: 0.099 / 0.141 /
  0.076 ns (``clock_trunk_neighbour_112/A`` at typical and slow); register
  clock pins 0.061 ns and RAM clock pins 0.026 ns at typical; no tree net
  over or round a RAM.
- Register arrival with the derates, ``core_clk`` mean 2.207 / 1.419 /
  0.881 ns and skew 0.904 / 0.576 / 0.363 ns at slow / typical / fast;
  ``fabric_clk`` mean 1.650 / 1.056 / 0.661 ns, skew 0.201 / 0.130 /
  0.093 ns.
- Port registers at slow: the 133 of the input stream from 1.974 to
  2.332 ns round a mean of 2.311 ns, ``s_axis_tready``'s at 2.321 ns; the
  output stream's 67 and ``m_axis_tready``'s 69 from 1.667 to 1.675 ns
  round 1.672 ns.
- RAM clock lead at slow, mean over each RAM's registers: 0.67
  (``u_levels_frame``) to 0.96 ns (``u_above_luma_field``).
- 1,885 hold buffers, 0.72% of standard-cell area; utilization 59.26%.
- Idle over full load at slow 11.31% (16.84 of 148.86 mW in standard
  cells), at typical 11.44%; the whole workload run 146.04 mW at slow and
  179.63 mW at typical, clock 60.79 mW of it.

The kit-update ECO on route-09
------------------------------

Three ECO rounds ran on route-09 in the same folder, eight threads each,
with the ECO's own extraction on the revised rules (10% more wire
capacitance) judging each:

.. list-table:: ECO rounds on route-09
   :header-rows: 1

   * - run
     - ECO script
     - setup at slow / hold at fast (ECO's extraction)
     - result
   * - eco-06
     - commit 656a888: the frozen rules, with the nets of non-default rules
       redrawn
     - +0.043 / +0.069 ns
     - 5,428 mux2_1 and 1 dlygate4sd3_1 swapped, 2 mux4_1 outputs buffered,
       268 hold buffers, 14,188 nets and the 387 rule nets redrawn, 24
       antenna diodes; audit 0 banned of 294,754, 99.41% kept. Sign-off:
       electrical failed, ``slew/func/slow_1p08V_125C: 2 pins over; worst
       u_rate.entry[2]$_DFF_PN0_/D 2.556 ns (at most 2.507)``, on the
       output of ``_131774_``, an ``sg13g2_xnor2_1``, which has no stronger
       drive. The run itself was then stopped by the kernel for want of
       memory beside the frozen design's sign-off run.
   * - eco-07
     - commit 3b1212d: the buffering repair also takes drivers without a
       stronger drive within 10% of their slew limit
     - -0.044 / +0.077 ns
     - 4 drivers buffered (2 mux4_1, 1 xnor2_1, 1 a22oi_1), no slew or
       capacitance miss; 5 setup misses from
       ``u_result_store.packet_area[0]`` to ``u_stream_out.memory_data``,
       whose paths had +0.062 ns in eco-06: the reroute of some 14,000 nets
       moved them by 106 ps. Not signed off.
   * - eco-08
     - commit 0b6103d: setup sized to 0.15 ns of margin before the reroute
       (0.05 before)
     - +0.105 / +0.075 ns
     - 153 endpoints under the margin, 22 cells resized (+0.137 ns before
       the reroute), 268 hold buffers, 15 antenna diodes; no slew or
       capacitance miss in the ECO's report; no net in pieces.

The ECO round took 43 minutes for eco-08 (16:10 to 16:53), its extraction
4 minutes and its views 8.

Sign-off and own checks of eco-08
---------------------------------

``signoff run signoff/imd_eco.toml --record --only`` with every check but
lock and drc (six jobs, 17:07 to 17:41, after route-09's run had ended)::

   SIGNOFF PARTIAL imd_eco (not signed off): 28 passed; not applicable:
   rebuilt, levels, faults, record; not run: lock, drc

Setup +0.105 / +2.275 / +2.976 ns in func and +2.784 / +4.583 / +5.610 ns
in shift at slow / typical / fast; hold +0.231 / +0.147 / +0.075 ns in both
modes; electrical 19 of 19; frozen 6 of 6; routing 6 of 6 and LVS 11 of 11;
``clock_latency_ns`` 2.151, ``clock_skew_ns`` 0.887, ``port_skew_ns``
0.318; ``clock_power_mw`` 60.82 of ``power_mw`` 179.76; IR 0.94 mV;
``eco_moved_pct`` 0.59. The record check wrote 19 figures. DRC was not run:
``--release`` cannot be given with ``--only``, and a run with the kit's
extra rules takes about two hours.

``make eco-audit``: ``AUDIT PASS``, 0 banned instances of 294,742, 107,362
of 108,004 frozen instances kept (99.41%).

``make eco-checks``: ``SCAN PASS 8 chains``, ``XCHECK PASS``, ``CLOCK
PASS`` at every corner and mode (0.115 / 0.149 / 0.096 ns at typical / slow
/ fast, ``clock_trunk_datapath_253/A`` at typical; no tree net over or
round a RAM; ``core_clk`` mean 2.258 / 1.453 / 0.901 ns, skew 0.932 /
0.597 / 0.383 ns), ``CELL PASS`` (2,153 hold buffers, 0.82%; utilization
59.53%), ``POWER PASS`` (idle 11.22% of full load at slow, 11.36% at
typical; whole run 148.09 mW at slow, 181.94 mW at typical).

The ECO's clock network is 0.95 mW over route-09's in sign-off's power
check (60.82 against 59.87 mW) and over the 60 mW aimed at for release 1.1.
