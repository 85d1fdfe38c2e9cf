815abd1 release run from a clean clone
======================================

Commit 815abd1 holds the closing round that makes most leaf clock
buffers ``sg13g2_buf_4`` and sizes setup to 0.15 ns of margin (route-11),
the kit-update ECO in two rounds, the second on the first round's own
extraction (eco-10), and the build rules that run the frozen sign-off
beside the ECO and each half's sign-off beside its own checks.
``make release`` ran on a clean clone of that commit with an empty build
folder, on the 15-core machine, from 06:14:29 to 12:21:48
(6 hours 7 minutes), and exited with 2: the ECO's own scan shift check failed
on its simulator build's time-out, so the run is not a release. Beside
it ran, from 06:20 to 08:12, a run of sign-off's drc check alone on eco-10
in the kept build folder (five jobs, at a lower priority than the release,
under Not done below), so
placement, the tree, global route and most of detailed route shared the
machine; otherwise only single-thread scratch sessions of a few minutes
that read the kept folder.

.. list-table:: Wall time of the clean-clone run (times of the files written)
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - flow: synthesis to GDS (eight threads)
     - 06:14
     - 09:12
     - 2 h 57 min (synthesis 3 min, floorplan and grid 0.5, placement 19,
       clock tree 12, global route 10, detailed route 82, closing round 47,
       final database and GDS 4)
   * - frozen views
     - 09:12
     - 09:22
     - 10 min
   * - ECO: revised rules, frozen extraction, round one, its extraction,
       round two, extraction and GDS
     - 09:22
     - 10:58
     - 1 h 36 min (frozen extraction 3 min, round one 60, its extraction 3,
       round two 26, extraction 4)
   * - ECO views
     - 10:58
     - 11:05
     - 7 min
   * - frozen half: ``imd`` sign-off run (09:22 to 10:22, 60 min) beside the
       ECO, then the own checks (scan, reset, cell, power, clock)
     - 09:22
     - 11:40
     - 2 h 18 min
   * - ECO half after its views: audit (6 min), then the ``imd_eco`` sign-
       off run (11:11 to 12:07, 56 min), beside the own checks (scan, reset,
       clock, cell, power)
     - 11:05
     - 12:22
     - 1 h 17 min
   * - whole run
     - 06:14
     - 12:22
     - 6 h 7 min

The release 1.1 run took 2 h 50 min for the same flow, then the ECO of one
round (58 min) and the ECO's views, and then the two halves side by side,
each a sign-off run followed by its own checks: 6 h 0 min in all.
The new schedule did not shorten this run: the flow took 7 minutes more
beside the drc run, round one of the ECO took 60 minutes beside the frozen
sign-off run (50 minutes in the kept folder), and the ECO half's sign-off
and own checks, side by side, took 1 h 17 min after the ECO's views.

The frozen database of the run equals route-11 and the ECO database equals eco-10: ``5_route.odb``, ``5_close.odb``, ``6_final.odb``, ``7_eco_1.odb`` and ``7_eco.odb`` have the same sha256 as in the kept folder where route-11 and eco-10 were built and signed off with ``--record``, and the extractions differ only in their date line. Eco-10 there was built by a hand run of its second round, renamed into the rule's names (Eco-10: a second ECO round on the ECO's own extraction), so this run is the first that builds it by the committed rules.

Results
-------

The failed check::

   make[5]: *** [/opt/sim/share/verilator/include/verilated.mk:286: Vscan_shift___024root__Slow.o] Terminated
   SCAN FAIL simulator build
   make[4]: *** [flow/checks.mk:28: scan-check] Error 1

The scan simulator's build was started at 11:11:00, as the ECO's sign-off
run began beside the frozen design's power check (whose simulator build
and workload runs took four cores), and ``timeout 300`` stopped it at
11:16:00. In the release 1.1 run the same build of eco-08's netlist took
3.5 minutes beside the two sign-off runs. From commit 92e7a11 the
limit is 30 minutes, as the power check's is 90. Run again by itself in the same folder after the release run's failure (11:52 to 11:56, with the ECO's sign-off still running), with the same rules, the check passed (`SCAN PASS 8 chains`, the build taking 3 minutes 40 seconds); that rerun is not part of the release run.

Both sign-off runs passed with the release bars::

   SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone with no locked files
beside it; ``signoff lock`` in the project's checkout gives ``LOCK PASS``
(0 of 17 locked files missing or changed). The record check passed (20 of 20 figures for ``imd``, 21 of 21 for ``imd_eco``), and every figure of the two reports equals that of route-11's and eco-10's runs with ``--record`` except the simulation time of the rtl check, and the DRC count of eco-10, which that run did not have: DRC passed here (3 of 3 items, 0 markers) with the release's rules. Main figures (slow /
typical / fast):

- ``imd``: setup +0.199 / +2.351 / +3.018 ns in func, +2.895 / +4.660 /
  +5.640 ns in shift; hold +0.202 / +0.119 / +0.052 ns (both modes);
  164.61 mW, clock network 47.35 mW; ``clock_latency_ns`` 2.122 (1.363 /
  0.934), ``fabric_clk`` 1.587 / 1.013 / 0.700; ``clock_skew_ns`` 0.902,
  ``port_skew_ns`` 0.298, ``clock_slew_ps`` 93.1; IR 0.95 mV; LVS 11 of
  11; DRC 0.
- ``imd_eco``: setup +0.135 / +2.269 / +2.973 ns in func, +2.778 / +4.595
  / +5.618 ns in shift; hold +0.256 / +0.159 / +0.086 ns; 166.94 mW,
  clock network 48.33 mW; ``clock_latency_ns`` 2.172 (1.395 / 0.954),
  ``fabric_clk`` 1.619 / 1.032 / 0.711; ``clock_skew_ns`` 0.940,
  ``port_skew_ns`` 0.303, ``clock_slew_ps`` 98.6; IR 0.94 mV; LVS 11 of
  11; DRC 0.

The audit of the ECO passed::

   banned instances 0 of 297951
   kept placement 107388 of 108004 frozen instances (99.43%)
   AUDIT PASS

.. list-table:: Own checks in the run
   :header-rows: 1

   * - check
     - frozen design (route-11)
     - ECO (eco-10)
   * - scan shift
     - ``SCAN PASS 8 chains``
     - ``SCAN FAIL simulator build`` (time-out, above)
   * - reset
     - ``XCHECK PASS 111 samples of 12 control outputs known after reset``
     - ``XCHECK PASS 111 samples of 12 control outputs known after reset``
   * - clock
     - ``CLOCK PASS`` in each mode at each corner: worst tree-pin slew
       0.099 / 0.152 / 0.080 ns at typical / slow / fast, 0 tree nets round
       a RAM; ``core_clk`` skew 0.603 / 0.947 / 0.378 ns
     - ``CLOCK PASS``: 0.105 / 0.161 / 0.085 ns, 0 tree nets round a RAM;
       ``core_clk`` skew 0.634 / 0.987 / 0.400 ns
   * - cell
     - ``CELL PASS``, 1,884 hold buffers, 0.73% of standard-cell area,
       utilization 58.77%
     - ``CELL PASS``, 2,161 hold buffers, 0.83%, utilization 59.05%
   * - power
     - ``POWER PASS`` at slow and typical: idle over full load 11.03% at
       slow, 11.18% at typical
     - ``POWER PASS``: 10.94% at slow, 11.10% at typical

Against release 1.1 (route-09 and eco-08), the clock network draws 47.35
and 48.33 mW at typical instead of 59.87 and 60.82 mW, so the one miss of
release 1.1 (60 mW) is met on both databases, and the 54 mW aimed at as
well; setup at slow is +0.199 and +0.135 ns (+0.106 and +0.105), hold at
fast +0.052 and +0.086 ns (+0.053 and +0.075).

Not done
--------

- The release runs leave the kit's extra DRC rules out, as sign-off does
  at a release of this size. They were run on route-11 in its ``--record``
  run and on eco-10 by ``signoff run signoff/imd_eco.toml --only drc`` (five
  jobs, 06:20 to 08:12, beside the release's flow and below its priority),
  both in the kept folder where route-11 and eco-10 were first built: 0
  markers on both (862 rules on eco-10). Eco-10's database there is byte for byte the release run's.
- The run is not a release. Release 1.2 (commit 470f78e, with the
  longer limit) is the clean-clone ``make release`` that followed (Release
  1.2 from a clean clone).
- The times rest on one run on a machine shared as said above; no run on
  an idle machine was made.
