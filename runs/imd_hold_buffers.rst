Hold buffers from route-05 to route-06
======================================

The cell check found 2,245 hold buffers in route-05's final database and
3,573 in route-06's. This record traces the 1,328 more to the stage that
added them, to the endpoints that needed them, and to the clock arrivals at
both ends of those paths. Route-05 is commit 726bfae and route-06 commit af3a24b (table
of runs). Between them the flow changed in these places:

- RAM pin cells set at three depths and held before global placement, and
  a density step after detailed placement
- scan chain ends kept off RAM input registers and synchronizer first
  stages
- clock wire buffers every 150 um of trunk instead of 250 um
- closing-round sizing of drivers near their capacitance limit
- eight flow threads by default

Hold margins (0.1 ns at the tree and global route, 0.05 ns in the closing
round), the hold uncertainty and the 5% derates did not change.

A hold buffer is an instance named ``hold`` and a number. Every such
instance is a ``sg13g2_buf_1`` except one ``sg13g2_dlygate4sd3_1`` that the
closing round added in each run (``hold43066`` in route-05, ``hold43508``
in route-06), since that round does not exclude the delay cells.

Method
------

- Stage. The resizer numbers new instances in one sequence through the
  flow, and each hold repair leaves one block of ``hold`` numbers right
  after the ``rebuffer`` block of the setup repair before it. In route-06 the
  blocks match the instances that are new in 4_cts.odb (3,043),
  5_grt.odb (529) and 5_close.odb (1). Route-05 kept only its final
  database, so its stages come from the same blocks there.
- Endpoint. Both final databases were timed in OpenROAD at the fast corner
  only, with the flow's fast libraries, the functional constraints, the
  flow's wire RC scaled by 0.88 and placement estimates, on two threads.
  Route-06 was also timed on its fast extraction, with the same picture
  (figures within 0.06 ns). Each buffer is given to the endpoint of least
  hold slack among those whose worst hold path passes through it. A
  register's clock domain is the gate or port behind its clock buffers.
- Slack without a path's hold buffers is the slack less their delay on the
  path, an estimate that leaves their load aside.

Counts by stage and endpoint
----------------------------

Hold buffers in the final databases (``6_final.odb``) of both runs, by the
stage that added them (tree, global route, closing round) and the kind of
endpoint that needed them:

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - route-05 tree / route / closing
     - route-05 total
     - route-06 tree / route / closing
     - route-06 total
   * - RAM inputs, four above-row RAMs
     - 828 / 0 / 0
     - 828
     - 675 / 16 / 0
     - 691
   * - RAM inputs, ``u_input_ram``
     - 0 / 0 / 0
     - 0
     - 87 / 0 / 0
     - 87
   * - RAM inputs, ``u_levels_frame`` and ``u_levels_field``
     - 22 / 0 / 0
     - 22
     - 152 / 2 / 0
     - 154
   * - RAM inputs, ``u_recon_ram``
     - 0 / 3 / 0
     - 3
     - 277 / 31 / 0
     - 308
   * - scan inputs (SCD) from a flop
     - 449 / 227 / 1
     - 677
     - 1,345 / 211 / 0
     - 1,556
   * - input ports to flops (``s_axis_*``, ``scan_in``)
     - 163 / 0 / 0
     - 163
     - 384 / 3 / 1
     - 388
   * - flops to output ports
     - 0
     - 0
     - 3 / 0 / 0
     - 3
   * - register to register (D), reset pins
     - 51 / 374 / 0
     - 425
     - 115 / 221 / 0
     - 336
   * - on no worst hold path now
     - 16 / 111 / 0
     - 127
     - 5 / 45 / 0
     - 50
   * - all
     - 1,529 / 715 / 1
     - 2,245
     - 3,043 / 529 / 1
     - 3,573

The whole rise is in the tree stage's hold repair (+1,514), and global
route added 186 fewer. The endpoints behind the buffers were 792 in
route-05 and 1,106 in route-06: 245 and 367 RAM pins, 307 and 540 SCD
pins, 81 and 77 port paths, 159 and 122 D and reset pins.

By the clock domain of the capturing register the buffers were:

.. list-table::
   :header-rows: 1

   * - capture clock
     - route-05 6_final
     - route-06 6_final
   * - RAM clock pins (strings from early taps)
     - 853
     - 1,240
   * - ``u_datapath_gate`` branch
     - 141
     - 1,098
   * - ungated ``core_clk`` branch
     - 410
     - 897
   * - ``u_output_gate`` branch
     - 560
     - 85
   * - ``u_neighbour_gate`` branch
     - 68
     - 55
   * - ``fabric_clk``
     - 86
     - 145
   * - output ports, or no worst path
     - 127
     - 53

The D paths of route-05 were mostly ``u_result_store`` (350, global route),
those of route-06 spread over the datapath (``u_quantize`` 97,
``u_predict`` 61, ``u_forward_transform`` 60, ``u_rate`` 51, 64 in seven
other units).

Cause
-----

Two changes made the difference, and both act at the tree stage.

The 150 um wire buffers made the tree deeper. In the tree stage's own log
the resizer warns about the setting::

   [WARNING RSZ-0065] max wire length less than 1388u increases wire delays.
   [INFO RSZ-0048] Inserted 681 buffers in 367 nets.
   clock wire buffers resized to buf_8: 500
   ungated branch: 15 delay buffers, gap 0.019 ns
   hold endpoints under 0.1 ns before repair: 1129, 381 of them RAM pins
   [INFO RSZ-0032] Inserted 3043 hold buffers.

The 5% derates act on the part of the launch and capture clock paths that
the two do not share, so a longer tree raises the hold requirement of every
path between registers on different branches, and of every input port path,
whose launch is a reference register's clock. The scan chains themselves
did not change in kind: 52.7% and 52.6% of SCD pairs share a leaf buffer,
and a chain hop is 22.9 and 23.1 um on average. What grew is the unshared
clock path of the pairs that do not share one.

.. list-table::
   :header-rows: 1

   * - figure, fast corner, placement estimates
     - route-05 6_final
     - route-06 6_final
   * - register clock arrival, early, mean (ns)
     - 1.607
     - 2.207 (2.180 extracted)
   * - late less early arrival at one register, mean (ns)
     - 0.169
     - 0.232
   * - cells from clock port to register, mean (of them wire buffers)
     - 29.6 (7.2)
     - 45.6 (21.0)
   * - delay buffers ahead of the ungated branch, late leaves on strings
     - 8, 20
     - 15, 57
   * - SCD pairs whose clock paths part more than 30 cells before the flops, their hold buffers
     - 278, 362
     - 659, 1,244
   * - repaired SCD paths: launch early / capture late arrival (ns)
     - 1.520 / 1.731
     - 2.105 / 2.397
   * - repaired SCD paths: data delay for zero slack / without hold buffers (ns)
     - 0.101 / 0.150
     - 0.140 / 0.151
   * - repaired input port paths: port arrival / capture late arrival (ns)
     - 1.655 / 1.783
     - 2.224 / 2.494
   * - repaired input port paths: data delay for zero slack / without hold buffers (ns)
     - 0.080 / 0.127
     - 0.222 / 0.128

The data paths are the same in both runs, so the SCD and port rise
(+1,104) comes from the clock side. The mean ``core_clk`` arrival at slow
rose from 3.74 to 5.41 ns (Closure of the frozen RTL, Sign-off on
route-06). The tree stage drives its late leaves from early taps through
``buf_8`` strings, and their count nearly tripled, which lengthens the
unshared paths further.

The pin-face placement removed the wire that had met hold at four RAMs.
In route-05 timing-driven global placement ran first and kept its repair
buffers, as it does in route-06's placement log::

   [INFO GPL-0101]    Iter: 301, overflow: 0.635, keep resizer changes at: 1, HPWL: 3817233196
   [INFO RSZ-0038] Inserted 11779 buffers in 2318 nets.

The pin-face step then moved the buffer that drove each RAM input, and the
register stayed where global placement had left it. In route-06 the
registers themselves are set in front of the pins before global placement.
The above-row RAMs already had their registers at the face in route-05, and
their hold buffers fell from 828 to 691.

.. list-table::
   :header-rows: 1

   * - RAM write paths, fast corner, placement estimates
     - route-05 6_final
     - route-06 6_final
   * - A_DIN and A_ADDR pins driven by a global placement buffer (``place`` and a number), input / level / recon RAMs
     - 72 / 100 / 72
     - 0 / 0 / 0
   * - register to pin, mean, input / level / recon RAMs (um)
     - 612 / 299 and 432 / 582
     - 56 / 57 / 56
   * - data delay without hold buffers on the same endpoints (ns)
     - 0.275 to 0.425
     - 0.133 to 0.137
   * - ``u_recon_ram`` write paths: register clock early / RAM clock late arrival (ns)
     - 1.633 / 1.435
     - 2.017 / 1.939

These four RAMs hold 549 hold buffers in route-06 against 25 in route-05.
``u_recon_ram`` has 308 of them, because it also lost clock lead. At fast,
with early register and late RAM arrivals, its clock led its 71 write
registers by 0.198 ns in route-05 and by 0.078 ns in route-06
(``u_input_ram`` 0.237 and 0.124 ns). At slow its lead after route-06's
tree was 0.678 ns against the 0.9 ns target, the smallest of the eight
RAMs, and the own clock check read RAM leads of 0.78 to 0.98 ns on
route-05 and 0.61 to 1.00 ns on route-06 (Closure of the frozen RTL). The
lead is set at slow, so the derates on the longer tree take more of it at
fast.

The density step moved 64 cells by at most 22 um (``density pass 1: 28
cells moved`` and three more passes), too few to count here, and the
margins did not change.

Counting in the logs
--------------------

The logs give fewer buffers than the databases hold. Route-06's logs add up
to 3,043 + 78 + 1 = 3,122, and route-05's records gave 1,529 after the tree
and 7 more in global route and the closing round. Global route's hold
repair in route-06 reported::

   [INFO RSZ-0046] Found 264 endpoints with hold violations.
       final |       0 |      78 |            0 |    +0.1% |   0.100 |   0.000 | u_input_ram.read_data[34]$_DFF_PN0_/SCD
   [INFO RSZ-0032] Inserted 78 hold buffers.

It left 529 buffers (``hold42967`` to ``hold43500``). The block has five
gaps, numbers of buffers that the repair backed out again, and after the
last gap come exactly 78. Route-05's block (``hold42324`` to ``hold43052``)
ends with 6 after its last gap. The figure of RSZ-0032 therefore counts
only the buffers after the last backed-out one, and the tree stage, which
backed none out, reports its whole count. The cell check reads the tree and
global route logs for its reported figure (3,121 on route-06) but judges
the share by name (3,573), so its result stands. It remarks only on a found
count below the reported one, so this gap passed without a note.

Not determined or not checked
-----------------------------

- Route-05's tree-stage database and logs are not kept, so its endpoints
  under the margin before repair are only estimated from the final
  database (646, 243 of them RAM pins, against 1,060 and 368 for route-06
  by the same estimate and 1,129 and 381 in route-06's tree log).
- No run separates the 150 um wire buffers from the new placement in the
  tree's depth. The tree was not rebuilt at 250 um on route-06's placement,
  so the SCD and port share rests on the arrival and depth figures above.
- The thread count of route-05's hold repairs is not in the kept files,
  and hold repair has given different counts on four and eight threads
  (Kit-update ECO runs).
- Route-05 has no kept extraction and was timed on placement estimates
  only. The slow corner was not timed here.
- 127 buffers of route-05 and 50 of route-06 lie on no worst hold path of
  the endpoints searched and are not given a kind.
- The fall at global route (715 to 529), mostly the ``u_result_store``
  paths of route-05, was not traced.
- The reading of RSZ-0032 rests on the name gaps and was not checked in
  the installed tool's source.
