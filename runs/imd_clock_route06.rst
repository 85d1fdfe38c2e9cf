Clock distribution of route-06
==============================

Route-06 clocks 13,591 ``core_clk`` registers and 160 ``fabric_clk``
registers through 5,323 clock buffers, dummy loads included. The
``core_clk`` port drives the ungated branch (1,704 registers and
``u_input_ram``) and the three root gates, and each gate output drives a
tree of its own. The tree was measured with the clock tree report
(``scripts/clock_tree_report.tcl``, ``make clock-report``) and the extended
clock check (``scripts/clock_check.tcl``) on the frozen databases of
route-06:

- ``build/flow/6_final.odb`` with its extractions (``6_final_slow.spef``,
  ``6_final.spef`` at typical, ``6_final_fast.spef``), at all three corners;
- ``build/flow/4_cts.odb`` with placement estimates, at the slow corner;
- ``build/flow/5_grt.odb`` with placement estimates, at the slow corner, to
  read its global route guides.

Unless a figure says otherwise it is from 6_final at the slow corner, in the
functional mode. Arrivals are the late ones at slow and typical and the
early ones at fast, with the 5% derates of the constraints. Without the
derates the mean ``core_clk`` arrival at slow is 5.408 ns and its spread
1.122 ns, the figures that sign-off records as ``clock_latency_ns`` and
``clock_skew_ns``.

Insertion delay by branch
-------------------------

The mean of each branch is split at the root gate's clock pin and at the
input of the leaf buffer (the last buffer before the register). For the
ungated branch and ``fabric_clk`` the middle column runs from the port.

.. list-table:: Register clock arrival at slow, 6_final (ns)
   :header-rows: 1

   * - branch root
     - registers
     - min / mean / max
     - port to gate clock pin
     - gate clock pin to leaf input
     - leaf level
     - buffers in series, mean / longest
   * - ``core_clk`` (ungated)
     - 1,704
     - 5.357 / 5.633 / 5.973
     -
     - 5.495
     - 0.138
     - 49.2 / 52
   * - ``u_datapath_gate.u_cell``
     - 9,562
     - 5.412 / 5.745 / 6.136
     - 1.992
     - 3.605
     - 0.148
     - 43.6 / 46
   * - ``u_neighbour_gate.u_cell``
     - 1,032
     - 5.279 / 5.665 / 6.112
     - 2.096
     - 3.433
     - 0.136
     - 43.2 / 46
   * - ``u_output_gate.u_cell``
     - 1,293
     - 4.959 / 5.255 / 5.621
     - 3.324
     - 1.798
     - 0.133
     - 40.5 / 43
   * - all ``core_clk``
     - 13,591
     - 4.959 / 5.678 / 6.136
     -
     -
     -
     -
   * - ``fabric_clk``
     - 160
     - 3.017 / 3.245 / 3.546
     -
     - 3.115
     - 0.130
     - 25.6 / 28

The report also gives the mean arrival by stage, a stage being one cell
with the wire that it drives. The buffer kinds are named by their instance
names, and ``max_length*`` are wire buffers of the same
``repair_clock_nets`` step as ``wire*``.

.. list-table:: Mean register arrival by stage at slow, 6_final (ns), with the mean number of buffers in series
   :header-rows: 1

   * - branch root
     - port and gate
     - ``clkbuf_*``
     - ``wire*``, ``max_length*``
     - ``delaybuf_*``
     - ``ungated_delay_*``
     - ``late_leaf_*``
   * - ``core_clk`` (ungated)
     - 0.025
     - 1.932 (15.9)
     - 1.109 (9.1)
     - 0.999 (9.0)
     - 1.544 (15.0)
     - 0.024 (0.2)
   * - ``u_datapath_gate.u_cell``
     - 0.240
     - 2.585 (20.0)
     - 2.917 (23.6)
     -
     -
     - 0.001
   * - ``u_neighbour_gate.u_cell``
     - 0.235
     - 2.154 (16.8)
     - 2.972 (23.9)
     - 0.236 (2.0)
     -
     - 0.069 (0.5)
   * - ``u_output_gate.u_cell``
     - 0.242
     - 1.541 (11.6)
     - 2.183 (16.4)
     - 1.230 (12.0)
     -
     - 0.059 (0.5)
   * - ``fabric_clk``
     - 0.031
     - 1.255 (9.9)
     - 1.941 (15.6)
     -
     -
     - 0.017 (0.1)

The datapath branch sets the insertion delay. Its 9,562 registers cover the
whole core, and a register sees 43.6 buffers in series on average. There are
14 wire buffers and 2 tree buffers up to the gate, whose clock pin arrives
at 1.992 ns, then the gate (0.215 ns) and the gate's own tree. Half of the
5.745 ns (2.917 ns) is spent in the wire buffer stages, a ``sg13g2_buf_8``
and up to 150 um of wire each, and 2.585 ns in the 20 tree buffers. The tree
stage's log gives the warning of the tool that made them::

   [WARNING RSZ-0065] max wire length less than 1388u increases wire delays.
   [INFO RSZ-0047] Found 367 long wires.
   [INFO RSZ-0048] Inserted 681 buffers in 367 nets.

The other branches are padded to the datapath branch. The tree builder's 12
``delaybuf_*`` put the output gate's clock pin at 3.324 ns after 28 buffers,
against 1.992 ns for the datapath gate, because the output tree below the
gate takes only 1.798 ns. On the ungated branch the 9 ``delaybuf_*`` and the
15 ``ungated_delay_*`` pads carry 2.543 ns of the 5.633 ns. That branch also
has the longest path of the block, 52 buffers to
``u_stream_out.u_fabric_request_sync.sync_stage2``, of which 15 are pads, 9
are delay buffers and 13 are a late-leaf string. The leaf level is 0.13 to
0.15 ns everywhere. Any delay removed from the datapath trunk would let the
pads of the other branches shrink with it.

Each root net has a fanout of one. ``core_clk`` drives ``wire39163``,
``fabric_clk`` drives ``wire39729``, and each gate output drives one tree
buffer. The RAM clock pins arrive at 4.279 to 4.861 ns at slow, after 34 to
42 buffers, 3 to 7 of them in the RAM's own ``ram_clock_*`` string.

Buffers and where they sit
--------------------------

The counts are those of the clock tree as the traversal from the two clock
ports finds it, and they are the same on 4_cts and 6_final. Places are
given in a grid of the core in five columns of 515 um (west to east) and
three rows of 568 um.

.. list-table:: Clock buffers of route-06 by kind
   :header-rows: 1

   * - kind
     - count
     - cells
     - extent x, y (um)
   * - ``clkbuf_*`` (tree)
     - 3,153
     - 3,146 buf_8, 7 buf_16
     - whole core
   * - ``clkload*`` (dummy loads of the tree builder)
     - 1,136
     - 212 buf_8, 924 inverters
     - whole core
   * - ``delaybuf_*`` (latency balancing of the tree builder)
     - 23
     - buf_16
     - 878 to 1,698, 81 to 970
   * - ``wire*`` (``repair_clock_nets``)
     - 580
     - 577 buf_8, 3 buf_16
     - 101 to 2,588, 59 to 1,624
   * - ``max_length*`` (``repair_clock_nets``)
     - 101
     - buf_8
     - 87 to 2,572, 176 to 1,616
   * - ``ungated_delay_*``
     - 15
     - buf_8
     - 1,187 to 1,212, 769 to 796
   * - ``ram_clock_*``
     - 40
     - buf_8
     - 175 to 2,442, 176 to 1,571
   * - ``late_leaf_*``
     - 275
     - buf_8
     - 53 to 2,349, 28 to 1,567

The 594 instances named ``wire*`` in 4_cts are the 580 above and 14 signal
buffers that placement had made. ``repair_clock_nets`` inserted 681 clock
buffers in all, 580 ``wire*`` and 101 ``max_length*``.

.. code-block:: none

   wire* by place            max_length* by place
   north   58  25  11  30  79     12  10   6   7  18
   middle  18  68  45  68  40      2  10   9   9   5
   south   13  33  26  37  29      0   4   5   0   4

The wire buffers are spread over the whole core, with the most in the
north-west and north-east columns, round the frame above-row RAMs and
their strings. The 15 ``ungated_delay_*`` pads sit in one stack of about
25 by 27 um near the centre of the core, at the ungated branch's driver. The
23 ``delaybuf_*`` sit in the south and middle rows of the three middle
columns (5, 2 and 0 in the south row, 0, 4 and 12 in the middle row). Of
them, 12 are ahead of the output gate, 2 ahead of the neighbour gate and 9
on the ungated branch.

A further 25 wire buffers (23 ``wire*``, 2 ``max_length*``) drive a net
that has no load. The early-tap step probably moved their loads onto its
strings; this was not traced.

Tree nets over or round a RAM
-----------------------------

A tree net is listed when its route runs more than 10 um inside a RAM's box,
or when its routed length is over 1.5 times the span of its pins plus
100 um. No routed tree net crosses a RAM. Nineteen are routed round the end
of an upright level RAM, and each of them is a connection of about 200 um
whose straight path crosses ``u_levels_frame`` or ``u_levels_field``.

.. list-table:: Tree nets routed round a RAM, 6_final (length and span in um, worst load slew in ns)
   :header-rows: 1

   * - net
     - driver
     - load
     - length
     - span
     - slew slow / typ
     - round
   * - ``clknet_1_1_2_datapath_clk``
     - ``clkbuf_1_1_2_datapath_clk``
     - ``wire39563``
     - 995.2
     - 208.6
     - 0.235 / 0.171
     - ``u_levels_frame``
   * - ``ram_clock_u_recon_ram_net_0``
     - ``ram_clock_u_recon_ram_0``
     - ``ram_clock_u_recon_ram_1``
     - 955.3
     - 207.0
     - 0.191 / 0.134
     - ``u_levels_field``
   * - ``clknet_1_1_2_neighbour_clk``
     - ``clkbuf_1_1_2_neighbour_clk``
     - ``wire39394``
     - 889.4
     - 209.2
     - 0.203 / 0.146
     - ``u_levels_frame``
   * - ``net39347``
     - ``wire39355``
     - ``wire39354``
     - 853.3
     - 195.8
     - 0.195 / 0.140
     - ``u_levels_frame``
   * - ``clknet_5_9_0_output_clk``
     - ``clkbuf_5_9_0_output_clk``
     - ``wire39340``
     - 827.6
     - 188.2
     - 0.187 / 0.131
     - ``u_levels_frame``
   * - ``clknet_6_23_0_output_clk``
     - ``clkbuf_6_23_0_output_clk``
     - ``wire39365`` and one more
     - 806.3
     - 208.3
     - 0.163 / 0.114
     - ``u_levels_frame``
   * - ``clknet_6_22_0_output_clk``
     - ``clkbuf_6_22_0_output_clk``
     - ``wire39362``
     - 779.6
     - 216.9
     - 0.178 / 0.125
     - ``u_levels_frame``
   * - ``net39351``
     - ``wire39359``
     - ``wire39358``
     - 770.5
     - 203.1
     - 0.192 / 0.134
     - ``u_levels_frame``
   * - ``clknet_6_1_0_output_clk``
     - ``clkbuf_6_1_0_output_clk``
     - ``wire39343``
     - 749.6
     - 206.8
     - 0.160 / 0.109
     - ``u_levels_field``
   * - ``clknet_2_0_0_output_clk``
     - ``clkbuf_2_0_0_output_clk``
     - ``wire39334``
     - 720.5
     - 182.5
     - 0.165 / 0.110
     - ``u_levels_field``
   * - ``clknet_6_17_0_output_clk``
     - ``clkbuf_6_17_0_output_clk``
     - ``wire39351``
     - 665.6
     - 210.9
     - 0.132 / 0.091
     - ``u_levels_frame``
   * - ``net39159``
     - ``wire39167``
     - ``wire39166``
     - 659.3
     - 209.2
     - 0.144 / 0.100
     - ``u_levels_frame``
   * - ``clknet_6_0_0_output_clk``
     - ``clkbuf_6_0_0_output_clk``
     - ``wire39342``
     - 638.6
     - 207.3
     - 0.144 / 0.095
     - ``u_levels_field``
   * - ``clknet_1_0_0_fabric_clk``
     - ``clkbuf_1_0_0_fabric_clk``
     - ``wire39730``
     - 597.3
     - 190.1
     - 0.144 / 0.094
     - ``u_levels_field``
   * - ``net39809``
     - ``wire39817``
     - ``wire39816``
     - 593.0
     - 276.2
     - 0.139 / 0.091
     - ``u_levels_field``
   * - ``net39338``
     - ``wire39346``
     - ``wire39345``
     - 575.3
     - 252.7
     - 0.130 / 0.085
     - ``u_levels_field``
   * - ``clknet_1_1_0_fabric_clk``
     - ``clkbuf_1_1_0_fabric_clk``
     - ``wire39732``
     - 552.8
     - 189.9
     - 0.134 / 0.087
     - ``u_levels_field``
   * - ``net39340``
     - ``wire39348``
     - ``wire39347``
     - 534.5
     - 250.7
     - 0.128 / 0.083
     - ``u_levels_frame``
   * - ``clknet_4_15_0_neighbour_clk``
     - ``clkbuf_4_15_0_neighbour_clk``
     - ``wire39428``
     - 433.5
     - 205.2
     - 0.108 / 0.070
     - ``u_levels_field``

These nets carry the worst clock pins of the block. Ten of the 19 loads are
over 0.150 ns at slow, and ``wire39563/A`` is the only clock pin over the
limit at typical. ``wire39563``, ``wire39394`` and ``wire39354`` are the
three buffers that the kit-update ECO moves (Kit-update ECO runs). Ten nets
go round ``u_levels_frame`` and nine round ``u_levels_field``. Two of them
are ``fabric_clk`` trunk nets, 597 and 553 um long for spans of about 190
um, at 0.144 and 0.134 ns of slew at slow.

On 4_cts, which has no routes, the report takes for each load the L shape
from the driver that crosses less RAM, and it lists 23 nets that must cross
one, 288 to 770 um long by its estimate of the way round. The 19 above are
among them. The other four were routed round with less than the listing's
excess, for example ``clknet_5_23_0_datapath_clk`` with 370 um of wire
against 385 um. On 5_grt the report reads the global route guides and lists
the same 19 nets, at lengths within 8% of the routed ones (1,000.8 um for
the net into ``wire39563``).

Skew by clock and corner
------------------------

The clock check gives the same figures in the functional and the shift
mode.

.. list-table:: Register clock arrival, 6_final (ns)
   :header-rows: 1

   * - corner
     - clock
     - min / mean / max
     - skew
     - mean / skew without derates
   * - slow
     - ``core_clk``
     - 4.959 / 5.678 / 6.136
     - 1.178
     - 5.408 / 1.122
   * - slow
     - ``fabric_clk``
     - 3.017 / 3.245 / 3.546
     - 0.529
     - 3.090 / 0.504
   * - typical
     - ``core_clk``
     - 3.131 / 3.560 / 3.851
     - 0.720
     - 3.391 / 0.685
   * - typical
     - ``fabric_clk``
     - 1.886 / 2.025 / 2.211
     - 0.325
     - 1.929 / 0.310
   * - fast
     - ``core_clk``
     - 1.941 / 2.191 / 2.369
     - 0.428
     - 2.306 / 0.451
   * - fast
     - ``fabric_clk``
     - 1.157 / 1.241 / 1.354
     - 0.197
     - 1.307 / 0.207

Within each branch the registers spread by 0.62 to 0.83 ns at slow. The
``core_clk`` spread of 1.178 ns adds the offset between the branches. The
output branch's mean is 0.49 ns below the datapath branch's, and its
earliest register (4.959 ns) and the datapath's latest
(``u_rate.scan_reduced[8]``, 6.136 ns) are the two ends.

Clock capacitance
-----------------

The report adds the wire and pin capacitance of the 4,192 tree nets, which
have 19,086 clock pins (13,751 registers, one lockup latch, 5,323 buffer
inputs, 3 gates and 8 RAMs). As a proxy for clock power it gives
C V\ :sup:`2` f with every gate enabled. That leaves out the internal power
of the cells, so it is well below sign-off's clock power of 67.68 mW (of
185.42 mW) at typical.

.. list-table:: Clock net capacitance
   :header-rows: 1

   * - database, corner
     - wire (pF)
     - pin (pF)
     - total (pF)
     - C V\ :sup:`2` f (mW)
   * - 6_final, slow
     - 75.602
     - 80.864
     - 156.466
     - 24.37
   * - 6_final, typical
     - 67.502
     - 86.217
     - 153.719
     - 29.57
   * - 6_final, fast
     - 59.402
     - 92.558
     - 151.960
     - 35.38
   * - 4_cts, slow (placement estimates)
     - 64.602
     - 80.864
     - 145.465
     - 22.66

The datapath branch holds 88.0 pF of the 156.5 pF at slow, the ungated
branch with the trunk to the gates 23.6 pF, the neighbour and output
branches 18.6 and 19.7 pF and ``fabric_clk`` 6.6 pF.

Tree stage against the final database
-------------------------------------

.. list-table:: 4_cts (placement estimates) and 6_final (extracted), slow
   :header-rows: 1

   * - figure
     - 4_cts
     - 6_final
   * - ``core_clk`` min / mean / max (ns)
     - 4.867 / 5.582 / 6.003
     - 4.959 / 5.678 / 6.136
   * - ``core_clk`` skew (ns)
     - 1.136
     - 1.178
   * - ``fabric_clk`` mean / skew (ns)
     - 3.157 / 0.512
     - 3.245 / 0.529
   * - tree nets over or round a RAM
     - 23 (straight estimate)
     - 19 (routed)
   * - clock wire capacitance (pF)
     - 64.602
     - 75.602

The placement estimates use the platform's wire RC at every corner, as the
clock check does with an empty ``CLOCK_SPEF``, while the flow's own reports
scale the capacitance by 1.12 at slow. The 4_cts datapath mean is therefore
5.642 ns here against 5.744 ns in ``4_cts_arrivals.txt``.

Runs
----

All runs used two threads, with the report and check folders under
``build/measure``::

   make clock-check CLOCK_DIR=build/measure/clock CHECKS_THREADS=2
   make clock-report CLOCK_DIR=build/measure/clock CLOCK_REPORT_DIR=build/measure/report_final CHECKS_THREADS=2
   make clock-report-slow CLOCK_ODB=build/flow/4_cts.odb CLOCK_SPEF= CLOCK_DIR=build/measure/clock \
     CLOCK_REPORT_DIR=build/measure/report_cts CHECKS_THREADS=2
   make clock-report-slow CLOCK_ODB=build/flow/5_grt.odb CLOCK_SPEF= CLOCK_DIR=build/measure/clock \
     CLOCK_REPORT_DIR=build/measure/report_grt CHECKS_THREADS=2
   make clock-typ-func CLOCK_ODB=build/flow/4_cts.odb CLOCK_SPEF= CLOCK_DIR=build/measure/clock_cts CHECKS_THREADS=2

The clock check took 12.5 minutes for its six sessions, the report about
2 minutes a corner on 6_final and 1.3 minutes on 4_cts. The clock check
on 6_final fails at typical, on the one clock pin over the slew limit as
before and now also on each of the 19 tree nets round a RAM. Its slow and
fast runs pass. The summary of the run, shortened::

   register arrival slow func  core_clk    13591 registers  min  4.959  mean  5.678  max  6.136  skew  1.178
   tree nets crossing or round a RAM: 19
   CLOCK FAIL typ func: 1 clock pins over 0.150 ns, worst 0.171 ns at wire39563/A
   CLOCK FAIL typ func: clock net clknet_1_1_2_datapath_clk from clkbuf_1_1_2_datapath_clk is routed round u_levels_frame.u_macro, 995 um of wire for a span of 209 um
   CLOCK FAIL typ func: clock net ram_clock_u_recon_ram_net_0 from ram_clock_u_recon_ram_0 is routed round u_levels_field.u_macro, 955 um of wire for a span of 207 um
   ...
   CLOCK FAIL typ func
   CLOCK FAIL typ shift: 1 clock pins over 0.150 ns, worst 0.171 ns at wire39563/A
   CLOCK FAIL typ shift
   CLOCK FAIL

The lines of the check that were there before (clock slew, port registers
and RAM lead) are unchanged from route-06's earlier clock check. On 4_cts
the check's typical functional run passes and says that the RAM crossings
were not judged (``not judged, build/flow/4_cts.odb has no routed clock
wire``).

The typical functional run of the check on eco-05's database
(``make clock-typ-func CLOCK_ODB=build/eco/7_eco.odb
CLOCK_SPEF=build/eco/7_eco.spef``, check folder under ``build/measure``)
lists 16 tree nets round a RAM and fails on them, although its clock slew
passes. The three nets whose wire buffers the ECO moved are no longer
listed, and the other 16 are the same as on route-06. The ECO's own clock
check (``make eco-checks``) therefore fails with this check in place. Its
other corners and modes were not run.

Not checked
-----------

- The listing's limits (10 um inside a box, 1.5 times the span plus
  100 um) are the project's own. Four short detours of route-06 stay under them, and
  no routed tree net crosses a RAM, so the check's test for a wire over a
  RAM has only been exercised on the straight estimates of 4_cts.
- The arrivals are rising edges at the clock pins, and the stage delays are
  differences of arrivals, so a stage's wire is counted with the cell that
  drives it.
- The report is made in the functional mode only.
- The capacitance proxy was not compared with a power run, and the
  25 wire buffers without a load were not traced to the step that left
  them.
