Clock power: leaf buffers as buf_4 (run leaf-4)
===============================================

The ECO of release 1.1 (eco-08) draws 60.82 mW in its clock network at
typical in sign-off's power check, over the 60 mW aimed at; the frozen
design (route-09) draws 59.87 mW. The clock tree report's new clock
network power line (the timer's clock group at typical, at the clocks' own
activity, ``make clock-report``) gives 61.14 mW on route-09 with the flow's
extraction, 37.69 mW of it internal.

Where the power goes
--------------------

On eco-08 (the what-if below), 2,523 of the 2,532 buffers that drive only register clock
pins are ``sg13g2_buf_8``; they drive 1 to 8 registers each (455 drive 8,
644 drive 5). The tree builder takes buf_8 for its levels because the flow
gives it ``-tree_buf sg13g2_buf_8``. The same tree draws 0.95 mW more in
eco-08 than in route-09: the sign-off power reports' per-instance tables
give the buf_8 and buf_16 instances, the same cells in both, 60.06 mW in
route-09 and 61.03 mW in eco-08, which is the kit update's 10% more wire
capacitance on their nets.

A what-if on eco-08 (a scratch openroad session, not in the repository:
typical, sign-off's extraction of eco-08, the timer's clock group): with every such buf_8 swapped for ``sg13g2_buf_4``, the clock
group fell from 62.1 to 48.4 mW, and the worst slew at the swapped
buffers' register pins rose from 0.057 to 0.099 ns, under the 0.150 ns of
the own clock check.

The attempt
-----------

In the clock stage, after the tree builder, the fanout split and the wire
buffers, every ``sg13g2_buf_8`` whose output drives only register clock
pins becomes ``sg13g2_buf_4``, before the ungated branch's delay, the early
taps and the repairs, so that those steps see the leaf's delay::

   set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
   foreach inst [$block getInsts] {
     if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} { continue }
     set net [[$inst findITerm X] getNet]
     if {$net eq "NULL"} { continue }
     set loads 0
     set registers 1
     foreach iterm [$net getITerms] {
       if {![$iterm isInputSignal]} { continue }
       incr loads
       set load [$iterm getInst]
       if {[[$load getMaster] isBlock] || ![is_register $load] ||
           [[$iterm getMTerm] getSigType] ne "CLOCK"} { set registers 0; break }
     }
     if {$registers && $loads > 0} { $inst swapMaster $leaf_master }
   }

It was placed after ``puts "clock wire buffers resized to buf_8: $resized"``
in flow/imd/clock.tcl of commit b648aec and run from route-08's placement
(which route-09 and the release run share) through the tree stage, global
route, detailed route, the closing round and the final database, each
stage by its own openroad command with the flow's environment and six
threads, beside the release run. It is not in the flow: the block above,
with a count for the log, is the whole change.

Results against route-09 (same placement; route-09's stages on eight
threads):

.. list-table::
   :header-rows: 1

   * - figure
     - route-09
     - leaf-4
   * - leaf buffers resized (tree stage log)
     - 0
     - 2,524
   * - clock network power at typical, tree stage (placement estimates)
     - 62.13 mW
     - 50.14 mW
   * - clock network power at typical, final database (flow's extraction)
     - 61.14 mW (sign-off: 59.87)
     - 49.22 mW (sign-off not run)
   * - clock pin capacitance at typical, tree stage
     - 76.85 pF
     - 65.76 pF
   * - hold buffers of the tree stage
     - 1,773
     - 1,623
   * - setup / hold at slow / hold at fast, tree stage
     - -0.001 / +0.242 / +0.093 ns
     - -0.022 / +0.250 / +0.091 ns
   * - setup / hold at fast, global route; overflow
     - +0.002 / +0.093 ns; 0
     - +0.001 / +0.091 ns; 0
   * - setup / hold at fast, detailed route before the closing round
     - -0.078 ns (1 endpoint) / +0.048 ns
     - -0.143 ns (8 endpoints) / +0.027 ns
   * - setup at slow / hold at slow / hold at fast, final (flow's extraction)
     - +0.106 / +0.162 / +0.053 ns
     - **+0.041** / +0.171 / **+0.034** ns
   * - own clock check: worst tree-pin slew typ / slow / fast
     - 0.099 / 0.141 / 0.076 ns
     - 0.098 / 0.160 / 0.074 ns, PASS, 0 tree nets round a RAM
   * - own clock check: core_clk mean arrival and skew at slow
     - 2.207 / 0.904 ns
     - 2.223 / 1.050 ns
   * - own clock check: core_clk skew at typical / fast
     - 0.576 / 0.363 ns
     - 0.688 / 0.443 ns

The clock network power falls by 11.9 mW (19%), which would meet the
60 mW target and the 54 mW aim on both databases, but setup at slow ends
at +0.041 ns against the +0.105 ns of release 1.0 that release 1.1 must
not fall below, and hold at fast at +0.034 ns against the +0.05 ns aimed
at. The attempt is therefore not taken into the flow.

Cause of the setup loss
-----------------------

The worst path of both databases runs from ``u_result_store.packet_area[1]``
through a string of ``buf_2`` and ``buf_1`` repair buffers (fanout 7 and
8 each), a ``mux4_1`` and three gates to ``u_stream_out.memory_data``
(report_checks at slow with the flow's slow extraction, same cells in
both). On memory_data[283], +0.295 ns on route-09 and +0.041 ns on leaf-4:

- the launching register's clock arrives 0.134 ns later (2.577 against
  2.443 ns): its leaf is a ``buf_4`` with 6 loads behind a ``buf_16``
  fanout buffer, 0.170 ns of delay;
- the capturing register's clock arrives 0.028 ns later (9.501 against
  9.473 ns), so the skew costs 0.106 ns;
- the data path is 0.148 ns longer: the reroute gave the first repair
  buffer's net 0.301 pF against 0.252 pF, and its slew 0.960 against
  0.803 ns.

Larger leaves lengthened the registers' own spread (skew at slow 1.050
against 0.904 ns), and the closing round's sizing did not win the margin
back on a path that has no stronger repair buffer string.

Next
----

A second attempt should keep buf_8 at the leaves of registers that launch
or capture paths within a set margin of the worst at the tree stage (the
result store's packet and stage registers and the stream output's memory
data here), and downsize the rest; or size the leaves after the repair at
global route, where the paths are known. A third, independent of the
leaves: the clock nets' wires (58.98 pF at the tree stage beside 76.85 pF
of pins) include the trunks at twice the width and spacing, and a narrower
rule on the branches with slack would lower them. Each needs the whole
flow from the tree stage, the ECO and a sign-off run.
