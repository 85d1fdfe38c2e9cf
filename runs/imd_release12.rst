Release 1.2 from a clean clone
==============================

Release 1.2 is commit 470f78e: the closing round that makes most leaf
clock buffers ``sg13g2_buf_4`` and sizes setup to 0.15 ns of margin
(route-11), the kit-update ECO in two rounds, the second on the first
round's own extraction (eco-10), the build rules that run the frozen
sign-off beside the ECO, and the 30-minute limit on the scan check's
simulator build. ``make release`` ran on a clean clone of that commit with
an empty build folder, on the 15-core machine, from 12:52:32 to 18:52:06
(5 hours 59 minutes 34 seconds), and exited with 0. Nothing ran beside it
but short single-thread commands that read its files.

.. list-table:: Wall time of the clean-clone run (times of the files written)
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - flow: synthesis to GDS (eight threads)
     - 12:52
     - 15:59
     - 3 h 7 min (synthesis 4 min, placement 19, clock tree
       13, global route 10, detailed route 83, closing
       round 52, final database and GDS 5)
   * - frozen views
     - 15:59
     - 16:10
     - 11 min
   * - ECO: revised rules, frozen extraction, round one, its extraction,
       round two, extraction and GDS
     - 16:10
     - 17:32
     - 1 h 21 min (frozen extraction 3 min, round one 52, its
       extraction 3, round two 20, extraction 4)
   * - ECO views
     - 17:32
     - 17:37
     - 5 min
   * - frozen half: ``imd`` sign-off run (16:11 to 17:01,
       51 min) beside the ECO, then the own checks (scan, reset, cell,
       power, clock)
     - 16:10
     - 18:07
     - 1 h 57 min
   * - ECO half after its views: audit (5 min), then the ``imd_eco``
       sign-off run (17:41 to 18:33, 52 min), beside the own
       checks (scan, reset, clock, cell, power)
     - 17:37
     - 18:52
     - 1 h 15 min
   * - whole run
     - 12:52
     - 18:52
     - 5 h 59 min

The 815abd1 release run took 6 h 7 min with a drc run beside its flow.
This run had the machine to itself and took 5 h 59 min: its flow took 10
minutes more (closing round 52 minutes against 47), round one of the ECO 8
minutes less (52 against 60, beside the frozen sign-off run in both), and
the sign-off runs 51 and 52 minutes against 60 and 56.

The frozen database of the run equals route-11 and the ECO database equals
eco-10: ``5_route.odb``, ``5_close.odb``, ``6_final.odb``, ``7_eco_1.odb``
and ``7_eco.odb`` have the same sha256 as in the 815abd1 release run and in
the kept folder where route-11 and eco-10 were first built and signed off
with ``--record``, and the extractions differ only in their date line.

Results
-------

Both sign-off runs passed with the release bars::

   SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone with no locked files
beside it; ``signoff lock`` in the project's checkout gives ``LOCK PASS``
(0 of 17 locked files missing or changed). The record check passed (20 of
20 figures for ``imd``, 21 of 21 for ``imd_eco``), and every figure of the
two reports equals that of the 815abd1 release run except the simulation
time of the rtl check. DRC passed on both (3 of 3 items, 0 markers) with
the release's rules. Main figures (slow / typical / fast):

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
     - ``SCAN PASS 8 chains`` (simulator build 3 min 51 s)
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
release 1.1 (60 mW on the ECO) is met on both databases, and the 54 mW
aimed at as well; setup at slow is +0.199 and +0.135 ns (+0.106 and
+0.105), hold at fast +0.052 and +0.086 ns (+0.053 and +0.075).

Not done
--------

- The release runs leave the kit's extra DRC rules out, as sign-off does
  at a release of this size. They were run on route-11 in its ``--record``
  run and on eco-10 by a run of the drc check alone, both in the kept
  folder where route-11 and eco-10 were first built, whose databases are
  byte for byte this run's: 0 markers on both.
- The times rest on one run; no second run was made to measure their
  spread.
