Release 1.1 from a clean clone
==============================

Release 1.1 is commit b648aec: the clock distribution drawn from the
floorplan, the closing round that draws the nets of non-default rules
again (route-09), and the kit-update ECO with slew buffering and sizing to
0.15 ns of setup margin (eco-08). ``make release`` ran on a clean clone of
that commit with an empty build folder, on the 15-core machine, from
18:13:27 to 00:13:54 (6 hours 0 minutes 27 seconds), and exited with 0.
Beside it ran the attempt at the clock power leaf-4 on six threads from
18:27 to 21:52 (Clock power: leaf buffers as buf_4), so the flow's stages shared the
machine; nothing ran beside the two sign-off halves but single-thread
clock tree reports of a few minutes.

.. list-table:: Wall time of the clean-clone run (times of the files written)
   :header-rows: 1

   * - part
     - from
     - to
     - time
   * - flow: synthesis to GDS (eight threads)
     - 18:13
     - 21:03
     - 2 h 50 min (synthesis 3 min, placement 17, clock tree 12, global
       route 10, detailed route 87, closing round 38, final database and
       GDS 3)
   * - frozen views
     - 21:03
     - 21:08
     - 5 min
   * - ECO: revised rules, frozen extraction, ECO round, extraction, GDS
     - 21:08
     - 22:06
     - 58 min
   * - ECO views
     - 22:06
     - 22:14
     - 8 min
   * - frozen half: ``imd`` sign-off run (22:14 to 23:03, 49 min), then
       the own checks (scan, reset, cell, power, clock)
     - 22:14
     - 00:11
     - 1 h 57 min
   * - ECO half: audit, ``imd_eco`` sign-off run (22:14 to 23:07, 53 min),
       own checks
     - 22:14
     - 00:14
     - 2 h 0 min
   * - whole run
     - 18:13
     - 00:14
     - 6 h 0 min

The frozen database of the run equals route-09 and the ECO database equals
eco-08: the routed database and the ECO database are byte for byte those
of the kept folder in which route-09 and eco-08 were built, and the flow's
and the ECO's slack reports are the same files.

Results
-------

Both sign-off runs passed with the release bars::

   SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone with no locked files
beside it; ``signoff lock`` in the project's checkout is given in the
README. The record check passed (20 of 20 figures for ``imd``, 21 of 21 for
``imd_eco``), and every figure of the two reports equals that of route-09's
and eco-08's runs with ``--record`` except the simulation times of the rtl
check and the ECO's DRC count, which that ECO run did not have: DRC passed
here (3 of 3 items, 0 markers) with the release's rules. The rtl check
passed in both runs (7 of 7 items), which route-09's ``--record`` run had
failed beside a run stopped for want of memory. Main figures (slow /
typical / fast):

- ``imd``: setup +0.106 / +2.350 / +3.019 ns, hold +0.162 / +0.091 /
  +0.053 ns (func); 177.45 mW, clock network 59.87 mW;
  ``clock_latency_ns`` 2.102, ``clock_skew_ns`` 0.861, ``port_skew_ns``
  0.312; IR 0.94 mV; LVS 11 of 11; DRC 0.
- ``imd_eco``: setup +0.105 / +2.275 / +2.976 ns, hold +0.231 / +0.147 /
  +0.075 ns (func); 179.76 mW, clock network 60.82 mW;
  ``clock_latency_ns`` 2.151, ``clock_skew_ns`` 0.887, ``port_skew_ns``
  0.318; IR 0.941 mV; LVS 11 of 11; DRC 0.

The audit of the ECO passed::

   banned instances 0 of 294742
   kept placement 107362 of 108004 frozen instances (99.41%)
   AUDIT PASS

.. list-table:: Own checks in the run
   :header-rows: 1

   * - check
     - frozen design (route-09)
     - ECO (eco-08)
   * - scan shift
     - ``SCAN PASS 8 chains``
     - ``SCAN PASS 8 chains``
   * - reset
     - ``XCHECK PASS 111 samples of 12 control outputs known after reset``
     - ``XCHECK PASS 111 samples of 12 control outputs known after reset``
   * - clock
     - ``CLOCK PASS``: worst tree-pin slew 0.099 / 0.141 / 0.076 ns at
       typical / slow / fast, 0 tree nets round a RAM; core_clk skew
       0.576 / 0.904 / 0.363 ns
     - ``CLOCK PASS``: 0.115 / 0.149 / 0.096 ns, 0 tree nets round a RAM;
       core_clk skew 0.597 / 0.932 / 0.383 ns
   * - cell
     - ``CELL PASS``, 1,885 hold buffers, 0.72% of standard-cell area,
       utilization 59.26%
     - ``CELL PASS``, 2,153 hold buffers, 0.82%, utilization 59.53%
   * - power
     - ``POWER PASS`` at slow and typical: idle over full load 11.31% at
       slow, 11.44% at typical
     - ``POWER PASS``: 11.22% at slow, 11.36% at typical

The frozen design's power check built its simulator from about 23:08 to
23:47 beside the ECO half, within the 90-minute limit on that build that
release 1.0.1's run lacked (its 30-minute limit stopped the check there).

Not done
--------

- The ECO's clock network draws 60.82 mW at typical, over the 60 mW aimed
  at; one attempt (leaf-4) is recorded, two more are to come
  (signoff/pending).
- DRC with the kit's extra rules was run on route-09 (0 markers) and not
  on eco-08; the release runs leave them out.
- The times rest on a machine that ran the leaf-4 attempt beside the flow
  until 21:52; no run on an idle machine was made.
