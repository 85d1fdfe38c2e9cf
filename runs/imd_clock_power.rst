Clock power: leaf buffers as buf_4
==================================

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

Attempt 1: leaves as buf_4 in the tree stage (run leaf-4)
---------------------------------------------------------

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
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~

A second attempt should keep buf_8 at the leaves of registers that launch
or capture paths within a set margin of the worst at the tree stage (the
result store's packet and stage registers and the stream output's memory
data here), and downsize the rest; or size the leaves after the repair at
global route, where the paths are known. A third, independent of the
leaves: the clock nets' wires (58.98 pF at the tree stage beside 76.85 pF
of pins) include the trunks at twice the width and spacing, and a narrower
rule on the branches with slack would lower them. Each needs the whole
flow from the tree stage, the ECO and a sign-off run.

Attempt 2: leaves sized in the closing round (runs route-10 and route-11)
-------------------------------------------------------------------------

The tree as built stays, and the leaves are sized on the routed block,
where every path is known. A scratch what-if on route-09's routed database
before its closing round (the round's own extraction at slow and fast, not
in the repository) swapped all 2,533 buffers that drive only register clock
pins to ``sg13g2_buf_4`` and read each register's clock arrival before and
after: a leaf's latest register arrives 0.022 ns later at slow on the
median and 0.072 ns later at most (0.007 and 0.023 ns at fast), since each
leaf's driver is then faster into the smaller input pins. Of the same leaves, 2,513 have
0.5 ns of setup or more on the paths that they launch once that delay
is taken off. Leaf-4's loss therefore came from a tree built again round
smaller leaves and its reroute, not from the leaves' own delay.

The change
~~~~~~~~~~

The closing round (flow/imd/eco.tcl, ECO revision 0 only; the kit-update
ECO leaves its leaves alone) now takes each ``sg13g2_buf_8`` whose net
drives only register clock pins, groups the leaves by the net that drives
them, and keeps a group whose driver also feeds anything else. It reads,
for every register of every group, the slack of the paths it launches (at
its clock pin) and captures (at its data pins) and its clock arrival at
slow and fast, swaps every group to ``sg13g2_buf_4``, reads the arrivals
again, and swaps a group back to ``sg13g2_buf_8`` if any of its registers
would keep less than 0.3 ns of setup on the paths that the move shortens,
or less than 0.05 ns of hold (the round's hold margin). A group that
changes moves only its own registers, and the sizing, setup and hold
repairs of the round then run on the result. The round writes each group's
choice to reports/5_close_clock_leaves.txt. Its log line on route-10 and
route-11::

   clock leaves as buf_4: 2369 of 2524; kept as buf_8: 100 beside other loads, 54 for launch setup, 1 for capture hold

The 471 groups that changed delay their latest register by 0.002 to
0.072 ns at slow.

Route-10: the closing round's setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-10 is route-09's routed database (the release 1.1 clean-clone build
folder of commit b648aec, so synthesis to detailed routing are route-08's)
with this closing round, then the final database and the GDS, on eight
threads: the round took 37 minutes. The clock tree report (``make
clock-report``, flow's extraction) gave 48.37 mW of clock network power at
typical against route-09's 61.14 mW, with 65.36 pF of clock pins against
76.85 pF and 53.98 pF of clock wire against 53.51 pF; the mean ``core_clk``
register arrival at typical rose from 1.352 to 1.363 ns (without derates)
and the register skew at typical from 0.576 to 0.603 ns, at slow 0.946 ns.

Setup at slow in the final report fell to +0.054 ns, on
``u_inverse_transform.row_even[3]`` to ``sum_even[41]``. The same path on
route-09's final database has +0.205 ns; the launch and capture clocks
differ by 0.03 ns (the capture leaf, now a buf_4, arrives later), but the
path's ``_090639_`` is an ``sg13g2_a21oi_1`` where route-09 has an
``sg13g2_a21oi_2``, and the 0.14 ns that it loses carries on through the
slower slews after it. On the round's start extraction the path had
+0.039 ns on route-09, under the 0.05 ns margin of the round's setup
repair, which sized the a21oi up; with the later capture clock it had
+0.064 ns on route-10 and was left alone, and ended at +0.054 ns on the
final extraction. Route-09's +0.106 ns thus rested on a path that its
repair happened to reach, and the round's sizing margin of 0.05 ns is
smaller than the moves between the start's extraction and the final one.
Route-10 was not taken on.

Route-11: setup sized to 0.15 ns of margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing round now sizes setup up to 0.15 ns of margin, as the kit
update ECO has done since eco-08, so that the flow and the ECO share one
setup repair (the ECO's patch no longer changes that line). Route-11 is
route-10 with that change, on the same start: the same 2,369 leaves became
buf_4, the setup repair sized 3 cells (route-10: 1, route-09: 2), the
round took 37 minutes, and the final report gave setup +0.199 ns at slow
(``u_reconstruct.magnitude_q[12]`` to ``square[31]``; ``sum_even[41]``
+0.235 ns) and hold +0.052 ns at fast (``u_levels_frame.write_data_q[40]``
on its scan input).

``signoff run signoff/imd.toml --record -j 6`` on route-11, with the kit's
extra DRC rules (02:40 to 04:39, beside the ECO)::

   SIGNOFF PASS imd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

(the lock check is not applicable in a clone without the locked files).
Against route-09: ``clock_power_mw`` 47.35 (59.87) of ``power_mw`` 164.61
(177.45), sequential 76.34 (76.66), combinational 27.71 (27.71); setup
+0.199 / +2.351 / +3.018 ns in func (+0.106 / +2.350 / +3.019) and
+2.895 / +4.660 / +5.640 ns in shift at slow / typical / fast; hold
+0.202 / +0.119 / +0.052 ns in both modes (+0.162 / +0.091 / +0.053);
``clock_latency_ns`` 2.122 (2.102), ``core_clk`` 1.363 / 0.934 ns at
typical / fast, ``fabric_clk`` 1.587 / 1.013 / 0.700 ns; ``clock_skew_ns``
0.902 (0.861); ``port_skew_ns`` 0.298 (0.312); ``clock_slew_ps`` 93.1
(60.9); DRC 0 markers with the extra rules (3 of 3 items), LVS 11 of 11,
IR 0.95 mV (0.94).

Eco-09: the kit-update ECO on route-11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eco-09 is ``make eco`` (commit b020bbc, eight threads) on route-11,
unchanged in its rules: 5,428 ``sg13g2_mux2_1`` swapped for
``sg13g2_mux2_2``, 8 drivers sized for their limits and 4 buffered, 20
cells sized for setup and 234 hold buffers added, 14,181 touched nets and
387 nets with the trunk rule drawn again; the ECO's own extraction gave
setup +0.014 ns at slow on ``u_result_store.packet_area[0]`` to
``u_stream_out.memory_data[85]`` and hold +0.071 ns at fast.

``signoff run signoff/imd_eco.toml --record --only`` with every check but
lock and drc (six jobs, 03:39 to 04:14, beside route-11's run)::

   SIGNOFF PARTIAL imd_eco (not signed off): 28 passed; not applicable: record; not run: lock, drc, rebuilt, levels, faults

``clock_power_mw`` 48.33 of ``power_mw`` 166.93 (eco-08: 60.82 of
179.76); setup +0.014 / +2.263 / +2.967 ns in func and +2.778 / +4.595 /
+5.618 ns in shift at slow / typical / fast; hold +0.240 / +0.151 /
+0.071 ns in both modes; ``clock_latency_ns`` 2.176, ``clock_skew_ns``
0.939, ``port_skew_ns`` 0.306, ``clock_slew_ps`` 98.6; IR 0.94 mV;
``eco_moved_pct`` 0.57. ``make eco-audit``: ``AUDIT PASS``, 0 banned of
297,931 instances, 107,388 of 108,004 frozen instances kept (99.43%).
``make eco-checks``: every check passes (``SCAN PASS 8 chains``,
``XCHECK PASS``, ``CLOCK PASS`` in each mode at each corner, 0.115 /
0.161 / 0.096 ns at typical / slow / fast, no tree net over or round a RAM;
``CELL PASS`` with 2,118 hold buffers, 0.81%; ``POWER PASS`` with idle at
10.94% of full load at slow, 11.10% at typical).

The clock network meets the 60 mW target and the 54 mW aim, but setup at
slow, +0.014 ns, is under the +0.040 ns of release 1.0's ECO, so eco-09 is
not a release candidate as it stands.

The path to ``memory_data[85]`` has +0.365 ns in eco-08. Timed on
eco-09's database with the round's start extraction (the frozen design's,
on the revised rules, for the nets that the round draws again as well),
it has +0.173 ns, over the round's 0.15 ns margin, so the setup repair
left it alone; with eco-09's own extraction it has +0.014 ns. The largest move
is on the net of the first repair buffer after ``packet_area[0]``
(``place29371``, 5 loads): 0.250 pF of load against 0.223 pF in the
report, 0.217 pF against 0.190 pF as extracted. One of its loads is a
``mux2_1`` that the ECO made a ``mux2_2``, a site wider with its pins
elsewhere, so the net was drawn again, and the round's setup repair judged
it on the wire that the reroute then replaced; the ``mux4_1`` output after
it carries 0.214 against 0.202 pF (its net was not traced further).
In eco-08 the round had sized ``_136657_`` on this path up to ``nand2_2`` (0.404 ns against
0.867 ns for the ``nand2_1`` of eco-09, into 0.10 pF), which its start
timing asked for and eco-09's did not. The 0.15 ns margin covers moves of
this size only by chance; a second sizing round on the ECO's own
extraction would time the redrawn nets as they are.

Eco-10: a second ECO round on the ECO's own extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's script was run once more on eco-09's database, with eco-09's own
extraction at slow and fast as its start (ECO revision 1, eight threads,
04:14 to 04:35): nothing was left to swap, no driver was over its limits,
the setup repair sized 3 cells on 10 endpoints under the 0.15 ns margin
(the worst at +0.014 ns), the hold repair reported 6 buffers for 54 endpoints
under its 0.1 ns margin (``Inserted 6 hold buffers``), but the round added
43 cells, all named as hold buffers (the round's change report and the own
cell check, 2,161 found against 2,124 reported), only the touched nets and the 387 trunk nets were
drawn again, and the extraction of the result gave setup +0.135 ns at slow
(``u_stream_out.memory_data[314]``) and hold +0.086 ns at fast.

That run was made by hand, with the environment that ``make eco`` gives the
round and the names 7_eco2 for its outputs. Commit 407a255 then made the
two rounds the ECO's rule (eco/eco.mk: round one writes 7_eco_1 and is
extracted, round two starts from it and writes 7_eco), and in the same
build folder eco-09's files were renamed to round one's names and the hand
run's to round two's, the stamps written by make for the new rules, and
``make eco eco-views`` then made only the extraction, the GDS and the
views of the result. Eco-10 is therefore what the committed rules give on
route-11 with these inputs, but it has not been built by them from a clean
folder; the next clean-clone release does that.

``signoff run signoff/imd_eco.toml --record --only`` with every check but
lock and drc on eco-10 (six jobs, 04:59 to 05:41)::

   SIGNOFF PARTIAL imd_eco (not signed off): 28 passed; not applicable: record; not run: lock, drc, rebuilt, levels, faults

Setup +0.135 / +2.269 / +2.973 ns in func and +2.778 / +4.595 / +5.618 ns
in shift at slow / typical / fast; hold +0.256 / +0.159 / +0.086 ns in both
modes; ``clock_power_mw`` 48.33 of ``power_mw`` 166.94; ``clock_latency_ns``
2.172, ``core_clk`` 1.395 / 0.954 ns at typical / fast, ``fabric_clk``
1.619 / 1.032 / 0.711 ns; ``clock_skew_ns`` 0.940, ``port_skew_ns`` 0.303,
``clock_slew_ps`` 98.6; LVS 11 of 11, routing 6 of 6, frozen 6 of 6, IR
0.94 mV; ``eco_moved_pct`` 0.57. ``make eco-audit``: ``AUDIT PASS``, 0
banned of 297,951 instances, 107,388 of 108,004 frozen instances kept
(99.43%). ``make eco-checks``: ``SCAN PASS 8 chains``, ``XCHECK PASS``,
``CLOCK PASS`` in each mode at each corner (0.105 / 0.161 / 0.085 ns at
typical / slow / fast; register skew at slow 0.987 ns; RAM leads 0.76 to
1.02 ns mean at slow; no tree net over or round a RAM), ``CELL PASS``
(2,161 hold buffers, 0.83%), ``POWER PASS`` (idle at 10.94% of full load at slow, 11.10% at typical).

Against release 1.1's figures, route-11 and eco-10 meet every target of
release 1.1 in these runs: clock network 47.35 and 48.33 mW at typical
(target 60, aim 54), setup +0.199 and +0.135 ns at slow (at least +0.105
and +0.040), hold +0.052 and +0.086 ns at fast. They are not a release:
route-11's earlier stages and eco-10's second round were not built from a
clean folder, and DRC was not run on eco-10.

From a clean clone
------------------

``make release`` on a clean clone of commit 815abd1 (815abd1 release run
from a clean clone) built route-11 and eco-10 with the committed rules and
signed both off with the release bars, but its ECO's own scan shift check
stopped on its simulator build's time-out, so that run is not a release.
Release 1.2 (commit 470f78e, with a 30-minute limit on that build) is
``make release`` on a clean clone that exited with 0 (Release 1.2 from a
clean clone): clock network 47.35 and 48.33 mW at typical, setup +0.199
and +0.135 ns at slow, hold +0.052 and +0.086 ns at fast. Both databases
are byte for byte those of route-11 and eco-10 above, so release 1.1's one
miss, eco-08's 60.82 mW, is closed by eco-10 at 48.33 mW.
