Kit-update ECO runs
===================

The kit update bans every delay gate and the drive-1 MUX2 cell, and raises
wire capacitance on Metal1 to Metal5 by 10%. ``make eco`` applies both by
script from the installed kit and runs the ECO round on the frozen
database:

- ``eco/banned_cells.tcl`` reads the kit's Liberty. A delay gate is a
  single-input cell whose function is its input and whose delay at the first
  table point is over twice the fastest buffer's, and the drive-1 MUX2 is
  the 2:1 multiplexer (by truth table) rated for the smallest load. The
  result is checked against the cell names, and each banned cell gets the
  allowed cell of the same pins and function with the weakest drive. On
  all three kit corners it gives ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` (to
  ``sg13g2_buf_1``) and ``sg13g2_mux2_1`` (to ``sg13g2_mux2_2``). At
  typical the buffers' first-point delays are 0.050 to 0.071 ns and the
  delay gates' 0.115, 0.167 and 0.345 ns.
- The kit's OpenRCX rules are copied with coupling and fringe capacitance
  times 1.10 on every table of Metal1 to Metal5. Resistance and the TopMetal
  tables are unchanged, which a line-by-line comparison confirmed. The copy
  keeps the kit's file name, so sign-off adds its 1.12 and 0.88 corner
  spread on top.
- The round swaps every banned instance, repairs slew and capacitance by
  sizing (and by a buffer where a driver has no stronger drive), sizes for
  setup, adds plain buffers for hold with the banned cells marked
  don't-use, moves three clock wire buffers off their detours (eco-05),
  legalizes only new and changed cells, and reroutes the touched nets. Its
  estimates carry 1.10 times each corner's wire capacitance.

``make eco-audit`` counts banned instances by the installed Liberty (not by
the ECO's own list) and the share of frozen instances that kept their place
and orientation, fill aside. It was seen to fail on bad inputs::

   banned sg13g2_mux2_1            4874
   banned instances 4874 of 84105
   kept placement 84105 of 84105 frozen instances (100.00%)
   AUDIT FAIL                                  (floorplan against itself)

   kept placement 8 of 84105 frozen instances (0.01%)
   AUDIT FAIL                                  (power grid against placement)

   banned_cells: ... has 0 buffers and 0 2:1 multiplexers   (a RAM Liberty)

Trial on the clock tree (eco-01)
--------------------------------

The round ran first on a clock-tree database (``4_cts.odb`` of the rebuild
of commit cbee844), where it has no wires and times on placement estimates.
It swapped 4,860 ``sg13g2_mux2_1`` (no delay gate was in the database yet),
upsized 217 cells for setup and added 96 hold buffers. Setup went from
-0.694 to -0.187 ns, hold ended at +0.100 ns, and 508 of 105,703 instances
moved (99.52% kept, audit pass, 5 minutes on three threads).

Trial on the routed database (eco-02)
-------------------------------------

The start is the final database of the rebuild of commit cbee844, whose own
extraction gives core_clk setup WNS -0.547 ns at slow over 28 endpoints, hold
+0.243 ns slow and +0.094 ns fast. Its closing stage had placed 306 hold
cells, all ``sg13g2_dlygate4sd3_1``, because the closing round without the
revision does not ban them. Timed on the revised rules the same database
loses 0.36 ns of setup on the rate step index paths::

   slow max  failing endpoints    92  worst slack  -0.911 ns  u_rate.hold_step_index[15]
   slow min  failing endpoints     0  worst slack   0.269 ns  u_above_chroma_field.u_macro/A_DIN[27]
   fast min  failing endpoints     0  worst slack   0.084 ns  u_neighbour.capture_right[37]

The round on four threads::

   swapped 4845 sg13g2_mux2_1 for sg13g2_mux2_2
   swapped 306 sg13g2_dlygate4sd3_1 for sg13g2_buf_1
   [INFO RSZ-0034] Found 44 slew violations.
   [INFO RSZ-0036] Found 39 capacitance violations.
   [INFO RSZ-0038] Inserted 30 buffers in 79 nets.
   [INFO RSZ-0051] Resized 42 instances: 42 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 118 hold buffers.
   cells added 148, changed 5195, moved or removed 593 of 108506
   nets still wired and touched, wires removed: 13580

Every net on a swapped cell is routed again, so the detailed router redrew
about 13,600 nets, which took 36 minutes and ended with no violation. Its
antenna check found 12 nets, one repair round and a second detailed route
left none. The whole ``make eco`` took 80 minutes. The audit passed::

   banned instances 0 of 298528
   kept placement 107913 of 108506 frozen instances (99.45%)
   AUDIT PASS

.. list-table::
   :header-rows: 1

   * - figure (flow extraction, revised rules, func)
     - start
     - eco-02
   * - core_clk setup WNS / TNS, slow (ns)
     - -0.911 / -23.962 (92 endpoints)
     - -0.605 / -5.306 (17 endpoints)
   * - fabric_clk setup WNS, slow (ns)
     - +1.483
     - +1.499
   * - hold WNS slow / fast (ns)
     - +0.269 / +0.084
     - +0.269 / +0.056
   * - pins in the electrical violator report
     - 37
     - 29
   * - banned instances
     - 4,845 mux2_1, 306 dlygate4sd3_1
     - 0

The ECO's own problem is setup. Sizing alone took back 0.3 ns of the 0.36 ns
that the new capacitance cost, and the paths that remain
(``u_forward_transform.column_even[53]``, the rate step index) already
missed by 0.55 ns on the kit's rules. Hold is not at risk once the delay
gates are gone: the flow's own hold repair works with plain buffers, and
the 306 swapped delay gates needed 118 buffers.

The project's own checks on the ECO database: the clock check fails as the
frozen database does on the revised rules, the cell check passes::

   worst slew typ  func   21227 pins   0.307 ns  clkbuf_3_6_1_neighbour_clk/A
   CLOCK FAIL typ func: 10 clock pins over 0.150 ns, worst 0.307 ns at clkbuf_3_6_1_neighbour_clk/A
   CLOCK FAIL typ func: 9 clock tree pins on cells that are not buffers, gates, latches, registers or RAMs
   hold buffers of standard cells              0.86%
   utilization                                58.29%
   CELL PASS

The ECO leaves the clock tree as frozen, so its slews equal the start's on
the same rules within 2 ps (0.309 ns at typical on the input of the
neighbour store's root buffer). Register clock pins stay at 0.111 ns. RAM
leads at slow are 0.80 to 1.00 ns (mean per RAM), 0.29 to 0.38 ns at fast.
The added capacitance lands on the root-gate branch, as the plan expected,
and only a change to the tree can cure it.

A sign-off run with ``--only timing,frozen,placement`` on a copy of
``signoff/imd_eco.toml`` whose synthesized netlist and start point at the
rebuild took 19 minutes on three jobs::

   fail setup/func/slow_1p08V_125C: -0.60456 ns (at least 0), u_forward_transform.read_straight[3]$_DFFE_PN0P_/Q to u_forward_transform.column_even[53]$_DFFE_PN0P_/D; 17 of 26415 endpoints miss, by 5.306 ns in all
   fail slew/func/slow_1p08V_125C: 21 pins over; worst u_levels_frame.u_macro/A_DIN[3] 0.8679 ns (at most 0.5952), u_levels_frame.u_macro/A_DIN[1] 0.8236 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place34995/X 321.3 fF (at most 300), place30548/X 316.1 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_levels_field.u_macro/A_DOUT[37] 65.76 fF (at most 64)
   SIGNOFF FAIL imd_eco (not signed off): 8 passed; failed: slack, electrical

Placement, frozen (ports, logic, clock tree, pins, pin order and outline
unchanged), parasitics, corners, clocks, sdc, constrained and exceptions
passed, with register clock slew 111 ps at typical.

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - -0.605 / +0.269
     - +2.026 / +0.156
     - +2.845 / +0.056
   * - shift
     - +1.970 / +0.268
     - +4.122 / +0.156
     - +5.354 / +0.056

Not run on eco-02: the function and logic checks, routing, antenna, grid,
power, IR, DRC, LVS and record, and so no verdict of a whole run. The
electrical misses are the frozen design's own (RAM data inputs of the level
RAMs behind long wires, two placement buffers over 300 fF), grown by the
new capacitance. The round's ``repair_design`` judged the nets that it
split by wire-load models (EST-0027 in its log) and left these pins over.

ECO on route-05 (eco-03)
------------------------

``make eco`` on route-05's final database ran the round as the patch in
``eco/`` applies it to a copy of the closing round, with the closing
round's sizing repair for slew and capacitance in place of
``repair_design``. Its own lines::

   swapped  5430 sg13g2_mux2_1 for sg13g2_mux2_2
   swapped     1 sg13g2_dlygate4sd3_1 for sg13g2_buf_1
   sizing pass 1: 19 pins over their limits, 0 near the RAM limit, 18 drivers sized
   sizing pass 2: 0 pins over their limits, 0 near the RAM limit, 0 drivers sized
   [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 12 hold buffers.
   cells added 59, changed 5459, moved or removed 795 of 109926

The setup repair took the estimate from -0.128 ns to +0.057 ns. On the
ECO's own extraction with the revised rules the database reads -0.011 ns
at slow on one endpoint (``u_rate.hold_end_of_block[1]``), hold +0.236 ns
at slow and +0.085 ns at fast, and fabric_clk +1.635 ns. ``make
eco-audit`` passes: ``banned instances 0 of 295169`` and ``kept placement
109131 of 109926 frozen instances (99.28%)``. The ``imd_eco`` sign-off run,
the ECO's own checks and its views were not run on it.

ECO on route-06 (eco-04)
------------------------

``make eco`` on route-06's final database (commit 28cedae), with the
closing round's sizing now also taking drivers within 10% of their
capacitance limit. Its own lines::

   swapped  5429 sg13g2_mux2_1 for sg13g2_mux2_2
   swapped     1 sg13g2_dlygate4sd3_1 for sg13g2_buf_1
   sizing pass 1: 13 pins over their limits, 9 within 10% of the capacitance limit, 0 near the RAM limit, 11 drivers sized
   sizing pass 2: 3 pins over their limits, 0 within 10% of the capacitance limit, 0 near the RAM limit, 0 drivers sized
   [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   cells added 79, changed 5458, moved or removed 846 of 111480

On the ECO's own extraction with the revised rules, core_clk setup is
+0.077 ns at slow (``u_forward_transform.column_term[26]``), hold
+0.252 ns at slow and +0.087 ns at fast, and fabric_clk +1.842 ns, with no
failing endpoint. ``make eco-audit`` passes: ``banned instances 0 of
296189`` and ``kept placement 110634 of 111480 frozen instances
(99.24%)``.

Three pins stay over their capacitance limit after the round, on the
revised capacitance (flow extraction): ``_135955_/X`` at 0.32 pF,
``_104725_/X`` at 0.31 pF and ``_135949_/X`` at 0.30 pF against 0.30 pF.
All three are ``sg13g2_mux4_1``, the only drive of that cell in the kit, so
sizing has nothing to take; on the frozen database they were already within
10% of the limit (289.5, 280.2 and 275.4 fF). A buffer after each of them,
which the round does not insert, is the fix not yet made.

The first ``make eco`` left eco-03's GDS in place: the rule for the DEF and
netlist had no recipe, so make did not read their new dates. Commit
c4a7b9e gives it one; a second ``make eco`` then streamed the GDS.

The whole ``signoff run signoff/imd_eco.toml -j 8`` on eco-04 was started
at 18:19 beside the end of route-06's sign-off. By the time of this record
every check but DRC had ended: electrical failed (``capacitance/func/slow_1p08V_125C:
3 pins over; worst _135955_/X 322 fF (at most 300), _104725_/X 306 fF (at
most 300)``, the same in shift), and slack (39 of 39), frozen (6 of 6),
corners, parasitics, clocks, crossings, equivalence, gate simulation,
power, bench, coverage and the rest passed. Its timing on the revised
capacitance (sign-off's own extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.077 / +0.228
     - +1.854 / +0.110
     - +2.729 / +0.042
   * - shift
     - +2.494 / +0.228
     - +4.409 / +0.110
     - +5.502 / +0.042

The ECO's own checks (``make eco-checks``): scan shift pass, reset pass,
cell pass (hold buffers 1.37% of standard-cell area, utilization 60.15%),
clock fail (``CLOCK FAIL typ func: 3 clock pins over 0.150 ns, worst
0.178 ns at wire39563/A``, 0.245 ns at slow; RAM leads 0.62 to 1.03 ns mean
at slow), power pass (idle over full load 13.07% at slow and 13.19% at
typical; whole workload run 154.98 mW at slow and 190.36 mW at typical,
RAMs included, ECO extraction on the revised rules).

ECO on route-06 with buffers and clock moves (eco-05)
-----------------------------------------------------

Eco-04 left two faults of the ECO's own: three ``sg13g2_mux4_1`` outputs
over 300 fF, and the ECO's clock check at 0.178 ns at typical. The round
(commit 9a77999) gained two steps, both in the patch in ``eco/``:

- After sizing, a driver still over, or within 10% of, its capacitance
  limit that has no stronger drive of its family gets an ``sg13g2_buf_4``
  on its net. The buffer takes all the loads and is placed halfway between
  the driver and the centre of the loads, so that each of the two carries
  about half of the wire. All three mux4_1 drive long nets (750 um to one
  ``a22oi_1`` for ``_135955_``), which is why sizing upstream cannot help.
- Three clock wire buffers move halfway along the input wire that the router
  drew round an end of ``u_levels_frame``. ``wire39563``, for example, is
  driven from x = 1,699 um and sat at x = 1,884 um, 185 um away across the
  RAM, but its input net ran 992 um round the RAM's south end. Read from the
  route-06 wires, the halfway points are (1,756, 482), (1,781, 504) and
  (1,753, 1,218) um. The tree keeps its cells and connections; the
  ``[frozen]`` table of ``imd_eco`` lists the three under ``except``, and
  its frozen check passes with the note ``clock_tree: frozen.except allows
  3 changes``. Sizing the first buffer's driver to ``sg13g2_buf_16`` instead
  was tried on eco-04's extraction and left its input at 0.150 ns.

The ECO make rules now redo a step when the hash of its inputs changes, as
the flow's do, so that a fresh checkout beside the kept build folder redoes
nothing. The round's own lines::

   buffered _135955_/X (sg13g2_mux4_1, 318.2 fF, limit 300.0 fF, 1 loads) with sg13g2_buf_4 at 1888.2 988.5 um
   buffered _104725_/X (sg13g2_mux4_1, 306.9 fF, limit 300.0 fF, 3 loads) with sg13g2_buf_4 at 2021.5 424.6 um
   buffered _135949_/X (sg13g2_mux4_1, 302.6 fF, limit 300.0 fF, 2 loads) with sg13g2_buf_4 at 1894.3 987.5 um
   [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 88 hold buffers.
   moved clock wire buffer wire39563 from 1884.48 846.72 to 1756 482 um
   cells added 91, changed 5460, moved or removed 850 of 111480

The flow's timer keeps the extracted parasitics of the three buffered
drivers, so its sizing report still lists them at their old load; sign-off
reads the new wires. The run used eight threads (eco-04 four), and its hold
repair added 88 buffers where eco-04's added 5. Detailed routing ended with
0 violations; antenna repair added 27 diodes, then one more, and ended with
none. The round took 63 minutes, the whole ``make eco`` 71.

On the ECO's extraction with the revised rules: core_clk setup +0.040 ns at
slow (``u_stream_out.memory_data[57]``), hold +0.249 ns at slow and
+0.056 ns at fast, no failing endpoint, and no slew or capacitance miss.
``make eco-audit``: ``banned instances 0 of 296180``, ``kept placement
110630 of 111480 frozen instances (99.24%)``, ``AUDIT PASS``.

``signoff run signoff/imd_eco.toml --record`` with every check but DRC
(26 minutes on seven jobs) passed 28 checks and failed only on the stale
pending row (``nothing fails under the pending row
imd_eco:electrical:capacitance/*: remove the row``), which was then
removed. Its figures are in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold (ns)
     - typical setup / hold (ns)
     - fast setup / hold (ns)
   * - func
     - +0.040 / +0.186
     - +1.873 / +0.079
     - +2.747 / +0.021
   * - shift
     - +2.526 / +0.186
     - +4.427 / +0.079
     - +5.512 / +0.021

Power 187.96 mW at typical, IR drop 1.069 mV (0.09%), 111,591 cells placed,
utilization 60.15%, ``eco_moved_pct`` 0.76%.

Hold at fast fell from +0.042 ns (eco-04) to +0.021 ns. The worst paths are
the scan inputs into the first flop of their chain, and the port budgets
count from the mean ``core_clk`` arrival. The moved buffers bring their
branches in earlier, so the mean arrival and with it the input external
delay fell by 22 ps (2.2171 to 2.1946 ns for ``scan_in[6]``), while the
capture clock at ``u_input_ram.write_data_q[0]`` stayed within 1 ps.

The ECO's own checks (``make eco-checks``, from a clean clone of 9a77999):
scan shift pass (8 chains), reset pass (``XCHECK PASS 111 samples of 12
control outputs known after reset``), cell pass (3,661 hold buffers, 1.37%
of standard-cell area, utilization 60.15%) and clock pass, with the worst
pin at 0.146 ns at typical (``wire39362/A``), 0.201 ns at slow and 0.110 ns
at fast, registers 0.068 ns, RAM pins 0.029 ns and RAM leads 0.62 to
1.02 ns mean at slow. The power check in that clone was cut off when the
clone was removed and ran again in the release run below.

Release run
-----------

``make release`` on a clean clone of commit 1aea392, with the build folder
of route-06 and eco-05, redid nothing of the flow or the ECO (both are
stamped by content), built the views of both databases and ran both halves
side by side in 104 minutes. The ECO half gave ``AUDIT PASS``, then::

   PASS  drc          3 of 3 items passed, 2730 s
   PASS  mutants      2 of 2 items passed, 2768 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS imd_eco: 31 passed; not applicable: rebuilt, levels, faults

with the same timing as the recording run above, electrical 19 of 19, LVS
11 of 11 and frozen 7 of 7. Its own checks all passed: scan shift, reset,
clock (0.146 ns at typical), cell (1.37%) and power (idle over full load
13.07% at slow, 20.70 over 158.38 mW, and 13.19% at typical, 25.69 over
194.79 mW; whole run 154.96 mW at slow and 190.34 mW at typical). The ECO is
signed off. The frozen half gave ``SIGNOFF PASS imd: 30 passed`` and failed
only its own clock check, so ``make release`` ended with an error.

Not applied to the frozen design
--------------------------------

The frozen design keeps route-06's tree, where the clock check fails on
``wire39563/A`` alone (0.171 ns at typical). The same three moves in its
closing round (route-07) stopped on a script error before writing a database:
the loop variable of the moves took the name of the round's flag for a routed
start. The attempt was not made again, because the moves cost input-port
hold at fast as above, and route-06's worst such path has +0.023 ns
(``scan_in[7]`` into ``u_above_luma_field.write_data_q[0]``), about what
the moves took on eco-05. The flow's timer does not see that margin: after
its hold repair route-06's closing round read every endpoint at +0.059 ns or
more, with both corners loaded in one session, where sign-off, one corner at
a time, reads +0.023 ns. A hold step timed at the fast corner alone would
have to come before the moves.
