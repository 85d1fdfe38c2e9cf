Route-09: the closing round redraws the clock trunks
====================================================

Route-09 is route-08's flow with the closing round of commit 656a888. It
reused route-08's clean-clone build folder (commit 3a8bbf8) up to the
routed database, whose stamps matched, so synthesis to detailed routing are
route-08's own; the closing round, the final database and the GDS were run
again on eight threads.

Why route-08 missed hold
------------------------

Sign-off run on route-08's final database with ``--only
slack,clocks,power,electrical`` (six jobs, about ten minutes) confirmed the
flow's figure::

   FAIL  slack        37 of 39 items passed, 330 s
         fail hold/func/fast_1p32V_m40C: -0.013159 ns (at least 0),
         u_above_chroma_field.write_data_q[54]$_DFF_PN0_/Q to
         u_above_chroma_field.u_macro/A_DIN[54]; 6 of 28046 endpoints miss,
         by 0.03568 ns in all

The same path timed on route-08's routed database before its closing round
and on its final database, each with its own extraction at fast, differs
only in the launching register's clock: 0.919 ns against 0.853 ns, while
the RAM's clock pin stays at 0.636 ns. From ``clock_trunk_neighbour_146`` on,
every trunk net of that branch had less capacitance in the final
extraction (0.137 pF against 0.105 pF on ``clock_trunk_neighbour_146_net``,
0.093 against 0.063 on ``net39144``). A comparison of every net's extracted
capacitance found 234 nets changed, the largest changes all on trunk nets
(``clock_trunk_datapath_182_net`` 0.149 to 0.101 pF,
``clock_trunk_datapath_211_net`` 0.058 to 0.014 pF), and a walk of each
net's extracted resistor network found 41 nets whose pins lie in separate
pieces in the final extraction (40 trunk nets and ``net39144``, behind a
trunk wire buffer), and none in the routed database's. Route-06's final
extraction has none either.

In ``clock_trunk_datapath_211_net`` the final database lacks the 230 um
Metal4 wire up to ``clock_trunk_datapath_214/A`` and the Metal5 wire
along y = 984.06 um to ``clock_trunk_datapath_213/A``; the GDS has no
Metal4 shape on that track either. The closing round's first router pass
over the routed database had reported 1,759 violations (1,510 Metal1
spacing, 31 Metal5 and 14 Metal4 shorts among them) and the round ended
with none, so the router removed pieces of the trunks' wide wires and did
not join them again. The trunks carry the non-default rule of twice the
width and spacing that route-08 introduced; route-06 had no such rule on
its trunks and its closing round left no net open.

Sign-off's routing and LVS checks, run on route-08 with ``--only
routing,lvs`` (two jobs, 29 minutes), find the same nets::

   FAIL  lvs          10 of 11 items passed, 1241 s
         fail opens: 41 opens: clock_trunk_datapath_202_net is in 2 pieces, ...
   FAIL  routing      4 of 7 items passed, 1741 s
         fail opens: 41 of 107104 signal nets open: clock_trunk_datapath_202_net
         (clock_trunk_datapath_203/A on Metal1 at 340.130 973.145 um does not
         reach clock_trunk_datapath_202/X), ... and 36 more
         fail rules/Min_Area/Metal4: 15 ...
         fail rules/Min_Area/Metal5: 39 ...

The Min_Area markers are the stubs that the removed wires left on the same
trunk nets.

The same timing-only run gave route-08's clock figures, which the closing
round's cut trunks move by a few picoseconds only on the branches they
cut: ``clock_latency_ns`` 2.000 ns (route-06 5.408), ``clock_skew_ns``
0.908 ns (1.12), ``port_skew_ns`` 0.349 ns (0.34), ``clock_power_mw``
59.50 mW (67.68) and ``power_mw`` 177.08 mW (185.42). Route-08 is not a
candidate for sign-off because of the opens, so these figures are not
recorded as its result.

Fix
---

Commit 656a888: before its global route ends, the closing round (and the
kit-update ECO, which runs the same script) removes the wires of every net
with a non-default rule, so that the router draws those nets again from
their guides in the same pass as the nets it changed. The round reports
the count::

   nets still wired and touched, wires removed: 0
   nets with a non-default rule, wires removed: 387

The 387 are the 147 nets with the plan's rule ``clock_trunk`` (139 trunk
nets and 8 behind the trunks' wire buffers) and 240 nets at the top of the
tree builder's trees below the taps, which carry the builder's own rules
``CTS_NDR_0`` to ``CTS_NDR_123``.

Route-09
--------

.. list-table:: Stages of route-09
   :header-rows: 1

   * - stage
     - done
     - time
     - result
   * - extraction of the routed database
     - 12:52
     - 4 min
     - route-08's again (its stamp had been rewritten)
   * - closing round
     - 13:23
     - 31 min
     - 1 hold buffer, 7 cells resized, 387 nets redrawn; first pass 1,152
       violations, 0 at the end; one antenna net, 2 diodes, second pass
       8 violations, 0 at the end
   * - final database, extraction and GDS
     - 13:26
     - 3 min
     -

The flow's final report (its own extraction, each corner's wire
capacitance)::

   slow max  worst slack   0.106 ns  u_stream_out.memory_data[24]$_DFFE_PN0P_/D
   slow min  worst slack   0.162 ns  u_above_chroma_field.u_macro/A_DIN[54]
   fast max  worst slack   3.032 ns  u_stream_in.head_data[29]$_DFFE_PN0P_/D
   fast min  worst slack   0.053 ns  u_above_chroma_field.u_macro/A_DIN[54]

The RAM input keeps the +0.053 ns at fast that the closing round's hold
repair left on the routed database's extraction, and the walk of the final
extraction finds no net in pieces.
