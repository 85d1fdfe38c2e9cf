Route-12 and eco-11: the result FIFO under a core reset
=======================================================

The RTL of commit 11ccaf9 keeps the result FIFO's memory and write pointer
out of the core reset (Result FIFO under a core reset), so the layout was
made again: route-12 is the flow of that RTL and eco-11 the kit-update ECO
on it, both at commit 3d9c4e9. Route-11 and eco-10 were built by the
committed flow and ECO scripts alone, with no hand patch or metal change,
so nothing of theirs is left to keep outside the build. ``make release`` at
commit 470f78e rebuilds them.

The run
-------

``make release`` ran in a clean clone with an empty build folder, on the
15-core machine, started at commit 11ccaf9. make was stopped three times and
the clone moved to a later commit, each time to take a change made while
the run went on. The stage that was running when make stopped ran again from
its start, and make kept every finished stage whose inputs had not changed,
by their hashes.

.. list-table::
   :header-rows: 1

   * - commit
     - from
     - to
     - what it ran
     - why it was stopped
   * - 11ccaf9
     - 01:58:28
     - 02:00:50
     - synthesis, floorplan, power grid, the start of placement
     - to take the build rules of commits 499a367 and 520b9c9 (views and
       the ECO's audit beside the sign-off runs, the ECO's own checks two
       at a time)
   * - 520b9c9
     - 02:00:53
     - 02:27:20
     - placement (13 min), clock tree (7), global route (6), the start of
       detailed route
     - the crossings check, run by hand on the placed database with a copy
       of the configuration, found the read pointer's top bit crossing
       under its binary name, which synthesis kept for the merged Gray and
       binary flop (commit 87af35d lists it)
   * - 87af35d
     - 02:27:27
     - 04:08:50
     - detailed route (51 min), closing round (25), final database and GDS
       (3), then the frozen views and the ``imd`` sign-off beside the ECO's
       round one
     - the ``imd`` sign-off's electrical check failed on two ``mux4_1``
       outputs at 330.6 and 322.2 fF against 300 fF at slow (17 of 19
       items), which the closing round could not size (commit 3d9c4e9
       buffers them)
   * - 3d9c4e9
     - 04:08:55
     - 06:17:50
     - closing round (25 min) and everything after it
     - not stopped; make exited with 2, since both sign-off runs had failed or been stopped

The flow's inputs (RTL, constraints, flow scripts and settings) are the
same at the first three commits. Commit 3d9c4e9 changed the closing round's
script, so the closing round and every later stage ran again. The flow
took 1 hour 48 minutes of the 3 hours 7 minutes it took in the release 1.2
run, on the same eight threads: detailed route 51 minutes against 83, the
closing round 25 against 52.

Two sign-off runs beside make were stopped. At 05:10 a ``signoff run
signoff/imd.toml --record`` on route-12 started beside the ECO, to renew
runs/signoff.csv; without ``--release`` it runs the kit's extra DRC rules,
and it was stopped at 05:52 in DRC, as it could not end in time. make's
``imd_eco`` sign-off run started at 05:38 and was stopped at once for an
``imd_eco --record`` run, which was stopped at 05:52 for the same reason.
The ``imd_eco`` sign-off with ``--release`` then ran by hand on the same
database from 05:52 to 06:33:35. A run of the frozen clock check by hand
at 05:53 wrote the same log files as make's clock check of the frozen
half, which ran at the same time; its own summary failed on a log being
rewritten, and make's clock check, whose six runs ended after it, passed.

Results
-------

Both sign-off runs failed their record check alone::

   SIGNOFF FAIL imd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL imd_eco (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The record check needs each main figure within 2% of runs/signoff.csv,
which holds route-11's and eco-10's, and a count within 0.02, that is exactly. The RTL change
took the reset off 536 flops, removed 8 and added 2, and the count of excepted
endpoints went from 27,850 to 26,739 on route-12 (26,739 on eco-11 too, where ``eco_moved_pct`` also failed, 0.546 against 0.570 with a bar of 0.011 on eco-11); every
other figure is within its bar (power 162.72 against 164.61 mW, wire length
6.617 against 6.729 million um, setup +0.208 against +0.199 ns). The
lock check has nothing to compare in a clone. DRC passed on both with the
release's rules (590 rules, 0 markers); the extra rules were not run.

Main figures of the sign-off runs (slow / typical / fast):

- ``imd`` (route-12): setup +0.208 / +2.238 / +2.971 ns in func, +2.151 /
  +4.233 / +5.443 ns in shift; hold +0.217 / +0.128 / +0.056 ns; 162.72 mW,
  clock network 45.72 mW; ``clock_latency_ns`` 2.133 (1.371 / 0.942),
  ``fabric_clk`` 1.408 / 0.909 / 0.634; ``clock_skew_ns`` 0.790,
  ``port_skew_ns`` 0.200, ``clock_slew_ps`` 116.9; IR 0.74 mV; LVS 11 of
  11; 107,577 placed cells, 13,746 registers.
- ``imd_eco`` (eco-11): setup +0.160 / +2.158 / +2.907 ns in func, +2.378 /
  +4.382 / +5.533 ns in shift; hold +0.262 / +0.168 / +0.093 ns; 164.98 mW,
  clock network 46.64 mW; ``clock_latency_ns`` 2.184 (1.402 / 0.961),
  ``fabric_clk`` 1.438 / 0.929 / 0.647; ``clock_skew_ns`` 0.797,
  ``port_skew_ns`` 0.214, ``clock_slew_ps`` 126.2; IR 0.76 mV; LVS 11 of
  11; 107,783 placed cells; frozen check 6 of 6.

.. list-table:: Own checks in the run
   :header-rows: 1

   * - check
     - frozen design (route-12)
     - ECO (eco-11)
   * - scan shift
     - ``SCAN PASS 8 chains`` (1,719 flops a chain, 1,713 on chain 7)
     - ``SCAN PASS 8 chains``
   * - reset
     - ``XCHECK PASS`` with the resets released together (111 samples),
       the core reset late (110) and the fabric reset late (111)
     - the same
   * - clock
     - ``CLOCK PASS`` in each mode at each corner: worst tree-pin slew
       0.117 / 0.194 / 0.092 ns at typical / slow / fast, 0 tree nets round
       a RAM; ``core_clk`` skew 0.547 / 0.830 / 0.353 ns
     - ``CLOCK PASS``: 0.126 / 0.210 / 0.088 ns, 0 tree nets round a RAM;
       ``core_clk`` skew 0.549 / 0.837 / 0.353 ns
   * - cell
     - ``CELL PASS``, 1,574 hold buffers, 0.61% of standard-cell area,
       utilization 58.73%
     - ``CELL PASS``, 1,738 hold buffers, 0.67%, utilization 59.01%
   * - power
     - ``POWER PASS`` at slow and typical: idle over full load 11.15% at
       slow, 11.30% at typical
     - ``POWER PASS``: 11.06% at slow, 11.21% at typical

The ECO's first round swapped 5,903 ``mux2_1`` for ``mux2_2`` and 3
``dlygate4sd3_1`` for ``buf_1``, buffered two ``mux4_1`` outputs and one
``a221oi_1`` output, and added 150 hold buffers (153 cells); its second
round sized 2 cells and added 14 hold buffers. The audit passed::

   banned instances 0 of 297667
   kept placement 106997 of 107585 frozen instances (99.45%)
   AUDIT PASS

Not done
--------

- Placement density: route-12's placement has one 50 um bin at 74.9%,
  40 flops of ``u_rate`` and 14 buffers at 1,700 by 1,450 um, over the
  72% of the floorplan check (the plan asks for about 70%), so CI's
  placement check fails. The flow's density step moved 100 cells in four
  passes and left it there. Route-11's placement, that of route-06, had
  71.5% at worst.
- The record check: runs/signoff.csv is to be written again by ``--record``
  runs on the layout that follows a placement fix.
- The kit's extra DRC rules were not run on route-12 or eco-11.
- The run is one run; its times were not measured again.
