Clock tree of the placed design
===============================

The clock tree stage (``flow/imd/clock.tcl``) takes place-06 and builds one
tree for each of ``core_clk`` and ``fabric_clk``, with the three root
``sg13g2_slgcp_1`` gates as branch points of ``core_clk``. Leaves are
clustered by eight at most (the Liberty fanout limit), within 50 um. The
eight RAM clock pins are taken off the tree before it is built and are
driven afterwards from earlier taps of their own branch, so that each RAM is
clocked about 0.8 ns ahead of the registers around it at the slow corner
(design review finding DR5). The constraints are then read again with the
tree built, setup is repaired with a 0.05 ns margin and hold with a 0.1 ns
margin, using plain buffers only because the kit update bans the delay cells.

All figures below are at the slow (1.08 V, 125 C) and fast corners with
placement parasitics, 5% derates and the uncertainties of the constraints.
The runs were made with ``openroad`` on a copy of place-06 in ``build/cts``,
four threads, about 14 minutes each. ``make flow-cts`` was not used, because
the RTL has changed since the synthesis of place-06 and make would have
rebuilt every stage.

Cause of the 2.96 ns trial skew
-------------------------------

The trial's skew report paired the scheduler's enable flop
(``u_scheduler.neighbour_enable``, 3.79 ns) with the clock pin of a root gate
(1.02 ns). A gate's clock pin is the endpoint of a clock gating check and
must arrive early by the insertion delay of its own branch, so that figure
is not a skew between registers. Measured on the trial database, the
registers spread from 3.57 to 4.43 ns. Three causes stood out:

- The ungated registers (stream input, configuration banks, scheduler) sat
  about 0.45 ns ahead of the gated ones. The tree builder balances the
  branches with its own delay model, which underestimates the gate cell.
- Small groups of registers far from the rest of their branch came late:
  the core-side synchronizers of the result FIFO by up to 1.0 ns and the
  fabric reset synchronizer at the south pins by 1.25 ns.
- The RAMs were on macro trees balanced to the registers, up to 0.26 ns
  behind them, so every RAM data and address pin needed hold buffers.

Runs
----

cts-01 set the RAM clocks on early taps but estimated clock wires on
Metal4, as the trial had. Hold repair finished at +0.100 ns on that estimate,
while the same database read with the platform's clock wire RC (the one the
rest of the flow uses) failed hold at 249 endpoints, worst -0.160 ns at fast
(``u_scheduler.column[0]`` to ``u_neighbour.read_column[0]``). The above
RAMs' clock pins had 0.53 to 0.79 ns of slew against the RAM Liberty limit
of 0.38 ns, from one ``sg13g2_buf_16`` driving the whole wire from its tap.

.. code-block:: none

   u_above_chroma_frame.u_macro/A_CLK      0.38    0.76   -0.38 (VIOLATED)
   u_above_luma_frame.u_macro/A_CLK        0.38    0.64   -0.26 (VIOLATED)
   u_above_luma_field.u_macro/A_CLK        0.38    0.53   -0.15 (VIOLATED)

cts-02 used the platform's clock RC throughout, clusters of 50 um, and
``repair_clock_nets`` at 250 um. Seven ``sg13g2_buf_8`` ahead of the ungated
root moved that branch's mean onto the gated one's:

.. code-block:: none

   ungated branch: 1 delay buffers, gap 0.587 ns
   ungated branch: 7 delay buffers, gap -0.002 ns

The RAM pins were driven through strings of ``sg13g2_buf_8`` at most 250 um
apart, which cleared the slew. The late groups stayed (registers up to
5.18 ns on ``core_clk`` and 3.73 ns on ``fabric_clk``), and the three RAMs on
the output gate led by only 0.64 to 0.70 ns because the tap arrivals come in
steps of a tree level.

cts-03 treats a leaf buffer whose registers arrive more than 0.3 ns after
their branch mean like a RAM pin. Its input is driven from an earlier tap of
the same branch through a string of ``sg13g2_buf_8``, and a string may carry
extra buffers to pad the delay between levels. 27 leaves and the eight RAMs
were moved, three passes each:

.. code-block:: none

   pass 3 ram_clock_u_recon_ram: tap clkbuf_1_1_0_output_clk, 3 buffers, arrival 3.317 ns, target 3.333 ns
   pass 3 late_leaf_10: tap clkbuf_1_1_1_fabric_clk, 8 buffers, arrival 2.313 ns, target 2.303 ns
   pass 3 late_leaf_26: tap clkbuf_2_1_2_core_clk_regs, 8 buffers, arrival 4.279 ns, target 4.013 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - cts-02
     - cts-03
   * - core_clk register arrival, slow (ns)
     - 3.57 to 4.43
     - 3.84 to 5.18
     - 3.84 to 4.46
   * - core_clk register arrival, fast (ns)
     - 1.48 to 2.04
     - 1.62 to 2.16
     - 1.62 to 1.89
   * - fabric_clk register arrival, slow (ns)
     - 2.06 to 2.81
     - 2.23 to 3.73
     - 2.24 to 2.70
   * - mean insertion delay, core_clk slow / fast (ns)
     - 3.92 / 1.73
     - 4.16 / 1.74
     - 4.16 / 1.74
   * - RAM clock lead over its registers, slow (ns)
     - -0.26 to +0.03
     - 0.64 to 0.88
     - 0.75 to 0.85
   * - RAM clock lead over its registers, fast (ns)
     - not measured
     - 0.26 to 0.37
     - 0.32 to 0.35
   * - worst clock pin slew, slow (ns)
     - 1.13
     - 0.130
     - 0.130
   * - core_clk setup WNS, slow (ns)
     - +0.001
     - +0.033
     - +0.033
   * - fabric_clk setup WNS, slow (ns)
     - +2.361
     - +2.194
     - +2.193
   * - hold WNS, slow / fast (ns)
     - not measured at fast
     - +0.143 / +0.077
     - +0.136 / +0.077
   * - hold endpoints under 0.1 ns before repair (RAM pins)
     - 745 failing
     - 658 (228)
     - 665 (245)
   * - hold buffers
     - 1,816
     - 1,497 sg13g2_buf_1
     - 1,444 sg13g2_buf_1
   * - hold buffer area, share of standard cells
     - not measured
     - 10,865 um2, 0.60%
     - 10,480 um2, 0.58%
   * - standard cell area (um2)
     - 1,809,722
     - 1,811,927
     - 1,814,512

The trial's arrivals are from its database read with the platform's clock
RC, the others from the stage's own reports (``4_cts_arrivals.txt``,
``4_cts_ram_lead.txt``, ``4_cts_hold.txt`` and ``4_cts_slack.txt``). The
RAM lead is the mean arrival of the registers within six cells of logic of
the RAM's pins (buffers not counted) less the arrival at ``A_CLK``. The
clock gates' own clock pins arrive at 1.45 to 2.46 ns (slow), so
``report_clock_skew`` still reads 3.01 ns on cts-03 for the gate check of the
scheduler's enable flop. The slew, capacitance and fanout report of cts-03
has no violation.

Not checked or not done
-----------------------

- Clock slew was read at the slow corner with placement parasitics. The
  flow loads no typical corner, so the 150 ps limit at typical was not
  measured. It is met at slow (0.130 ns), which is the harder case.
- The RAMs' tied ``A_BIST_CLK`` pins show 0.10 to 0.19 ns of slew on their
  tie nets. They carry no clock and were left as they are.
- Setup repair stopped at +0.033 ns on ``u_predict.residual[35]`` and did
  not reach its 0.05 ns margin (RSZ-0062).
- The register spread is still 0.62 ns on ``core_clk`` at slow. The late
  leaves from the three passes of cts-03 still come up to 0.27 ns past their
  targets, and no pass after the repairs checks them.
- ``repair_clock_nets`` at 250 um put 202 buffers into 90 clock nets. That
  adds levels on some branches, which the early taps then correct.
- Sign-off has not been run on this stage. The registers on port paths were
  not checked against the port skew limit, and no global route was made.
- ``hold_margin`` in ``flow/imd/setup.tcl`` (0.05 ns) is no longer used by
  the clock tree stage, which sets its own 0.1 ns margin.
