Releases before 1.3 and how release 1.3 compares
================================================

The README describes the release that is handed off, release 1.3 (route-13
and eco-12). This record keeps what the README and the integration notes
said of the earlier releases, and the comparisons of release 1.3 with them.
Each figure names the run that made it; the section names in parentheses
are those of the run records.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 (commit f2a8ad2) builds the RTL of commit 11ccaf9, whose
result FIFO keeps its memory and write pointer out of the core reset
(Result FIFO under a core reset). The other changes since release 1.2:

- scan chains end only on flops with a reset, since a FIFO word has none;
- the closing round buffers a driver that sizing cannot bring within its
  capacitance or slew limit, as the ECO round did (route-12 had two
  ``mux4_1`` outputs at 330.6 and 322.2 fF against 300 fF without it);
- the density step puts a cell of a bin over 70% into a gap on a row of a
  less dense neighbour, with its padding, so that legalization keeps it
  there (Route-13 and eco-12: placement density); the step of route-12 left
  a bin at 74.9%;
- the reset check releases the resets together and each 30 cycles after
  the other, and a netlist without the fabric side's acknowledge term fails
  it;
- ``make signoff`` writes the views and runs the ECO's audit beside the
  sign-off runs, and the ECO's own checks two at a time;
- the crossing entries name the read pointer's top bit, which synthesis
  keeps under its binary name.

Route-11 and eco-10 (release 1.2) came from the committed flow and ECO
scripts alone, with no hand patch or metal change, so no script or patch of
theirs is left outside the build; ``make release`` at commit 470f78e
rebuilds them.

Sign-off figures (typical power, setup at slow, hold at fast, mean
``core_clk`` arrival at slow), frozen design / ECO:

.. list-table::
   :header-rows: 1

   * - runs
     - setup (ns)
     - hold (ns)
     - power (mW)
     - clock network (mW)
     - ``core_clk`` arrival (ns)
     - hold buffers (own check)
   * - route-13 / eco-12 (release 1.3)
     - +0.235 / +0.197
     - +0.045 / +0.097
     - 162.75 / 165.01
     - 45.72 / 46.64
     - 2.133 / 2.183
     - 1,574 / 1,767
   * - route-12 / eco-11 (density target missed)
     - +0.208 / +0.160
     - +0.056 / +0.093
     - 162.72 / 164.98
     - 45.72 / 46.64
     - 2.13 / 2.18
     - 1,574 / 1,738
   * - route-11 / eco-10 (release 1.2)
     - +0.199 / +0.135
     - +0.052 / +0.086
     - 164.61 / 166.94
     - 47.35 / 48.33
     - 2.122 / 2.172
     - 1,884 / 2,161
   * - route-09 / eco-08 (release 1.1)
     - +0.106 / +0.105
     - +0.053 / +0.075
     - 177.45 / 179.76
     - 59.87 / 60.82
     - 2.102 / 2.151
     - 1,885 / 2,153
   * - route-06 / eco-05 (release 1.0)
     - +0.105 / +0.040
     - +0.023 / +0.021
     - 185.42 / 187.96
     - 67.68 / 68.86
     - 5.41
     - 3,573 / 3,661

Release 1.0's own clock check failed at 0.171 ns on the frozen design.
Further figures of earlier runs that the integration notes gave:

- pins: in the views of route-06 and route-12, as in route-13's, the
  stream pins start at y 1,293.60 um and the south pins at x 835.20 um;
- static drop: route-12 0.74 mV on ``VDD`` and 0.73 mV on ``VSS``,
  route-06 0.78 and 1.05 mV;
- Liberty arc of ``s_axis_tdata[0]`` in the slow view (setup / hold against
  rising ``core_clk``): route-12 -1.10 / 1.42 ns, route-06 -3.46 /
  3.85 ns;
- mean register arrival on route-06: ``core_clk`` 5.41, 3.39 and 2.31 ns at
  slow, typical and fast, ``fabric_clk`` 3.09, 1.93 and 1.31 ns; the
  arrival moved by 3.1 ns between slow and fast (1.2 ns on route-13);
- port registers at slow on route-12: input stream 2.255 to 2.369 ns round
  2.346 ns, output stream 1.495 to 1.509 ns round 1.501 ns; eco-11 2.292 to
  2.421 ns round 2.399 ns and 1.526 to 1.540 ns round 1.532 ns;
- leaf clock buffers as ``sg13g2_buf_4``: 2,407 of 2,527 on route-12
  (2,403 of 2,526 on route-13); sign-off's ``clock_slew_ps`` 116.9 ps on
  route-12, 93.1 ps on route-11 and 60.9 ps on route-09 before the leaf
  sizing (117.7 ps on route-13); register skew of ``core_clk`` at slow
  0.830 ns on route-12, 0.947 ns on route-11 and 0.904 ns on route-09
  (0.803 ns on route-13);
- setup at placement on route-12 +0.088 ns at slow, and before its closing
  round 33 setup misses, at worst -0.507 ns from the result store's
  ``packet_area`` into the FIFO memory, with a ``nor2_1`` output at 2.53 ns
  of slew; the closing round's sizing of 7 cells closed them;
- CI: the run of the landing of commit 470f78e passed in 27 minutes 40
  seconds (6040a6e: 25 minutes 17 seconds); ``bash .ci/run`` on a clean
  clone of release 1.0's commit 1aea392 with an empty HOME passed in 29
  minutes 31 seconds beside a rebuild of the views; a clean clone of
  commit 44d4d48 passed in 30 minutes 21 seconds, the CI run on commit
  2f0c07b took 25 minutes 8 seconds, and a clean clone of commit b334c60
  passed in 26 minutes 41 seconds.

Release 1.2: route-11 and eco-10
--------------------------------

Release 1.2 is commit 470f78e. Five changes follow release 1.1, three to
the closing round and the ECO (Clock power: leaf buffers as buf_4) and two
to the build rules:

- from commit ddb99a6 the closing round makes the leaf clock buffers
  under one driver ``sg13g2_buf_4`` together where their registers keep
  0.3 ns of setup and 0.05 ns of hold on every path that the later clock
  shortens (2,369 of 2,524 leaves on route-11);
- from commit b020bbc the closing round sizes setup to 0.15 ns of margin,
  as the ECO does, since a 0.05 ns margin left route-10 at +0.054 ns;
- the ECO runs its round twice, the second time on the first round's own
  extraction, since the first round judges the nets that it redraws on
  their old wires (eco-09: +0.173 ns in the round, +0.014 ns after it);
- from commit 815abd1 ``make signoff`` runs the frozen sign-off beside the
  ECO, and each half's sign-off beside its own checks;
- from commit 92e7a11 the scan shift check's simulator build may take
  30 minutes, since its 5-minute limit stopped the ECO's build in the
  clean-clone run of commit 815abd1, which therefore exited with 2 and is
  not a release (815abd1 release run from a clean clone).

``make release`` on a clean clone of commit 470f78e with an empty build
folder ran for 5 hours 59 minutes 34 seconds on the 15-core machine (flow 3
hours 7 minutes on eight threads, ECO with both rounds and its views 1 hour
26 minutes, the ECO's sign-off and own checks 1 hour 15 minutes after it)
and exited with 0 (Release 1.2 from a clean clone):

- ``SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
  (route-11, 51 minutes on six jobs beside the ECO);
- ``SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults``
  (eco-10, 52 minutes on six jobs; DRC 0 markers with the release's
  rules);
- ``AUDIT PASS``: 0 banned instances of 297,951, and 107,388 of 108,004
  frozen instances (99.43%) kept in place;
- every own check of both databases passed: scan shift (8 chains), reset,
  clock (0.099 and 0.105 ns at typical at worst, no tree net over or round
  a RAM), cell (0.73% and 0.83% hold buffers) and power (idle 11.03% and
  10.94% of full load at slow);
- clock network 47.35 mW at typical on route-11 and 48.33 mW on eco-10
  (release 1.1: 59.87 and 60.82 mW), total 164.61 and 166.94 mW (177.45
  and 179.76); setup at slow +0.199 and +0.135 ns, hold at fast +0.052
  and +0.086 ns.

The lock check is not applicable in a clone with no locked files beside it;
``signoff lock`` in the project's checkout gives ``LOCK PASS`` (0 of 17 locked
files missing or changed). The run rebuilt route-11 and eco-10 byte for
byte: its routed, closed and final databases and both ECO rounds'
databases have the same sha256 as those of the 815abd1 release run and of
the kept folder in which route-11 and eco-10 were first built and signed
off with ``signoff run --record`` (which wrote runs/signoff.csv), and every
sign-off figure of the run equals the 815abd1 release run's except the
simulation times.

Release 1.1: route-09 and eco-08
--------------------------------

Release 1.1 is commit b648aec. ``make release`` on a clean clone of it with
an empty build folder ran in 6 hours 0 minutes on the 15-core machine
(flow 2 hours 50 minutes on eight threads, ECO 58 minutes, each sign-off
half about 2 hours with its own checks), with the attempt at the clock
power leaf-4 on six threads beside the flow, and exited with 0 (Release
1.1 from a clean clone):

- ``SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
  (route-09, 49 minutes on six jobs);
- ``SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults``
  (eco-08, 53 minutes on six jobs; DRC 0 with the release's rules);
- ``AUDIT PASS``: 0 banned instances of 294,742, and 107,362 of 108,004
  frozen instances (99.41%) kept in place;
- own checks of both databases all pass: scan shift (8 chains), reset,
  clock (0.099 and 0.115 ns at typical at worst, no tree net over or round
  a RAM), cell (0.72% and 0.82% hold buffers) and power (idle 11.31% and
  11.22% of full load at slow).

The lock check is not applicable in a clone with no locked files beside it;
``signoff lock`` in the project's checkout gives ``LOCK PASS`` (0 of 17 locked
files missing or changed). The run rebuilt route-09 and eco-08 byte for
byte: both were first built in a kept folder (a clean clone of commit
3a8bbf8 whose flow was run again from the closing round on with commit
656a888's closing round, and whose ECO was commit 0b6103d's) and signed off
there with ``signoff run --record``, which wrote runs/signoff.csv and which
the release run's record check matched (Route-09: the closing round redraws
the clock trunks). Every sign-off figure of the release run equals those
runs' figures.

Clock distribution
------------------

From commit 3a8bbf8 the clock stage draws the distribution from the
floorplan. A root buffer at the ``core_clk`` pin drives the three root gates,
which are placed beside it, and the ungated branch. Each branch has a trunk
of ``sg13g2_buf_16`` on Metal4 and Metal5, with twice the width and spacing,
kept off the RAMs by construction, down to taps over groups of at most 600
registers within 400 um that never straddle a RAM, and the tree builder
builds only below the taps. Route-08 was that commit's flow on a clean
clone; its closing round left 41 trunk nets open, which sign-off's routing
and LVS checks find, and put a hold miss of 13 ps on a RAM input. From
commit 656a888 the closing round and the ECO draw every net with a
non-default rule again, and route-09 has no open net. Against route-06
(sign-off figures at slow unless noted):

- mean ``core_clk`` register arrival 2.102 ns (5.408 ns), ``fabric_clk``
  1.572 ns (3.09 ns); ``clock_skew_ns`` 0.861 ns (1.12), ``port_skew_ns``
  0.312 ns (0.34);
- clock network power 59.87 mW at typical (67.68 mW), total 177.45 mW
  (185.42 mW);
- the own clock check passes at every corner and mode, 0.099 ns at typical
  at worst (route-06 fails at 0.171 ns), and no tree net is routed over or
  round a RAM (19);
- 1,885 hold buffers, 0.72% of standard-cell area (3,573, 1.34%);
- setup +0.106 ns at slow and hold +0.053 ns at fast (+0.105 and
  +0.023 ns).

Release 1.0.1
-------------

Release 1.0.1 is commit 60cf866, which builds route-06 and eco-05, the
databases of release 1.0, with the build rules that make every file once.
``make release`` on a clean clone of it ran in 6 hours 35 minutes on a shared
machine and gave ``SIGNOFF PASS imd`` (29 passed) and ``SIGNOFF PASS imd_eco``
(30 passed) with ``--release``, ``AUDIT PASS`` and the ECO's own checks
passing, with release 1.0's figures to the digits of runs/signoff.csv as it
was then. The frozen design's clock check failed as listed, and its power
check failed on the simulator build's 30-minute time-out beside the two
sign-off runs; alone it passed. The time-out is 90 minutes from commit
eaac676 (Release 1.0.1 from a clean clone).

Route-09's closing round took 31 minutes and its final database and GDS
3 minutes on eight threads; route-08's stages before it took 2 hours 33
minutes from synthesis to the routed database on a shared machine
(Route-08: the frozen flow with the drawn clock distribution). The ECO took
43 minutes on eight threads (eco-08), with 4 minutes of extraction and
8 minutes of views. The sign-off run of route-09 with the kit's extra DRC rules took
1 hour 53 minutes on five jobs, most of it in DRC; a release run leaves the
extra rules out for a block of this size and took about 50 minutes on six
jobs in the release 1.0.1 run.

RTL freeze
----------

The RTL was frozen at commit b7be354. Route-03's sign-off report then
showed setup misses of 15 to 23 cells of logic, which three sizing-only
rounds had not closed, and that report is the reason for the changes since.
Commit fc2f6df added register stages in the rate unit and the forward
transform, and a second round retimed the deepest paths of the inverse
transform, the predictor, the stream input, the quantizer, the dequantizer,
the cost unit and the rate without any latency change (Closure of the
frozen RTL). The model and the expected outputs did not change. The loop
closes at cycle 60 of 64 (Loop budget). The outline stayed as at the
freeze: die 2,613.87 x 1,742.58 um, core 2,575.20 x 1,704.78 um, now fixed
in the floorplan script, so the added cells raised the start utilization
from 52.0% to 53.8%.
