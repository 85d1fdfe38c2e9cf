Route-08: the frozen flow with the drawn clock distribution
===========================================================

Route-08 is the whole frozen flow of commit 3a8bbf8, run by ``make
release`` on a clean clone with an empty build folder, eight threads, from
07:16 beside the release 1.0.1 run. Its placement is route-06's to the last
instance (101,028 instances with the same name, master, place and
orientation), so its clock stage and global route repeat cts-16 exactly
(Clock distribution drawn from the floorplan). The run was stopped at 10:45
when its ECO began, to leave the cores and the memory to the release 1.0.1
sign-off, so the ECO on route-08 and both sign-off runs are still to come.

.. list-table:: Stages of route-08 (times of the databases written)
   :header-rows: 1

   * - stage
     - done
     - time
     - result
   * - synthesis, floorplan, power grid
     - 07:19
     - 4 min
     -
   * - placement
     - 07:41
     - 22 min
     - identical to route-06's
   * - clock tree
     - 07:56
     - 15 min
     - 270 trunk buffers, 133 taps; setup -0.001 ns at slow, 1,773 hold
       buffers
   * - global route
     - 08:06
     - 10 min
     - no overflow; setup +0.002 ns at slow, hold +0.093 ns at fast
   * - detailed route
     - 09:49
     - 103 min
     - 29,657 violations after the first pass, 0 at the end
   * - closing round
     - 10:33
     - 44 min
     - 1 hold buffer, 7 cells resized
   * - final database and GDS
     - 10:37
     - 4 min
     - setup +0.104 ns at slow, hold -0.013 ns at fast

The flow's final report (its own extraction, each corner's wire
capacitance)::

   slow max  worst slack   0.104 ns  u_stream_out.memory_data[24]$_DFFE_PN0P_/D
   slow min  worst slack   0.060 ns  u_above_chroma_field.u_macro/A_DIN[54]
   fast max  worst slack   3.097 ns  u_stream_in.head_data[29]$_DFFE_PN0P_/D
   fast min  worst slack  -0.013 ns  u_above_chroma_field.u_macro/A_DIN[54]

On the routed database before the closing round the same RAM input had
+0.162 ns at slow, and the worst hold at fast was +0.048 ns on
``A_DIN[0]`` of the same RAM, under the round's 0.05 ns margin. The round
added one hold buffer and resized seven cells, and after its reroute and the
final extraction ``A_DIN[54]`` misses hold by 13 ps at fast. The cause was
traced afterwards (Route-09: the closing round redraws the clock trunks):
the round's router pass left 41 of the trunk nets open, which made the
launching registers' clock early in the final extraction; sign-off's
routing and LVS checks find the same 41 opens on route-08.

Own checks on route-08
----------------------

``make clock-check`` and ``make cell-check`` ran on route-08's final
database and extractions in the clean clone's build folder.

.. list-table:: Own checks, route-08 against route-06
   :header-rows: 1

   * - figure
     - route-06
     - route-08
   * - worst clock tree pin slew, typical / slow / fast (ns)
     - 0.171 / 0.235 / 0.137
     - 0.098 / 0.141 / 0.075
   * - tree nets over or round a RAM
     - 19
     - 0
   * - mean ``core_clk`` register arrival, slow / typical / fast (ns)
     - 5.678 / 3.560 / 2.191
     - 2.100 / 1.344 / 0.832
   * - ``core_clk`` register skew, slow / typical / fast (ns)
     - 1.178 / 0.720 / 0.428
     - 0.954 / 0.631 / 0.410
   * - mean ``fabric_clk`` register arrival, slow (ns)
     - 3.245
     - 1.619
   * - RAM clock lead at slow, mean (ns)
     - 0.61 to 1.00
     - 0.63 to 0.88
   * - hold buffers, share of standard-cell area
     - 3,573, 1.34%
     - 1,885, 0.72%
   * - utilization
     - 59.91%
     - 59.26%

Both columns are the clock check's (route-06's from its run for the clock
distribution record), with the 5% derates of the constraints, late at slow
and typical and early at fast. The clock check passes at every corner and
mode on route-08::

   worst slew typ  func   20896 pins   0.098 ns  clock_trunk_neighbour_112/A
   tree nets crossing or round a RAM: 0
   CLOCK PASS typ func

The port registers of ``s_axis_*`` lie from 1.967 to 2.326 ns at slow
around a mean of 2.305 ns, 0.338 ns below the mean at worst, within the
0.5 ns that sign-off allows a block with macros. The ``m_axis_*`` registers
lie within 10 ps of theirs.

Not run
-------

The scan shift, reset and power checks, the ECO on route-08, its audit and
both sign-off runs were not run on route-08. The clock network power and the
idle share of the new tree are therefore not measured. runs/signoff.csv
holds route-06's and eco-05's figures, so a sign-off run of route-08 fails
its record check until ``signoff run --record`` renews them.
