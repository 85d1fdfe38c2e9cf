First synthesis of the full RTL and the LANES decision
======================================================

Run ``synth-02`` synthesized the full RTL at LANES = 4 (RTL as of commit 1856bed,
with the working tree of that hour) through ``flow/synth.tcl``: yosys with
``read_slang``, the hierarchy kept through mapping, ABC mapping for delay at
7,407 ps with no buffering, then flattened. The count below is the mapped
cells of each unit before flattening, so it holds no ABC buffers. The eight
RAM macros are left out of every figure.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - counted cells
     - area (um2)
   * - stream input (``imd_stream_in``)
     - 3,000
     - 5,022
     - 104,400
   * - scheduler
     - 800
     - 626
     - 10,800
   * - neighbour store
     - 2,500
     - 1,472
     - 40,800
   * - predictor
     - 2,500
     - 11,559
     - 240,200
   * - forward transform
     - 5,000
     - 11,152
     - 166,400
   * - quantizer
     - 3,500
     - 14,406
     - 184,800
   * - rate
     - 4,500
     - 5,188
     - 99,200
   * - dequantizer
     - 2,500
     - 8,921
     - 121,400
   * - inverse transform
     - 5,000
     - 13,252
     - 202,700
   * - reconstruction
     - 2,500
     - 2,844
     - 41,000
   * - cost
     - 1,200
     - 2,575
     - 38,600
   * - result store and output
     - 2,300
     - 4,619
     - 89,300
   * - RAM wrapper registers (eight wrappers)
     - not planned
     - 1,064
     - 51,100
   * - reset synchronizers and root clock gates
     - not planned
     - 11
     - 300
   * - total
     - about 35,000
     - 82,736
     - 1,389,900

The netlist holds 12,924 flops (all ``sg13g2_dfrbpq_1`` before scan
replacement), three ``sg13g2_slgcp_1`` root gates and no ``sg13g2_lgcp_1``.
Synthesis infers no register-level clock gating, so the three root gates are
the only clock gates. After scan replacement at floorplan the standard cells
cover 1,596,550 um2 (scan flops are 63.5 um2 against 49.0 um2).

Decision
--------

The count is 158% above the requirement's 32,000 and 136% above the plan's
35,000, so the 20% rule applies and the budgets are weighed for LANES = 8.
At 8 lanes every datapath unit doubles its lanes, and the transposes and
the two 64-level buffers stay, so the count can only rise further from
32,000. LANES therefore stays at 4, the setting nearer 32,000.

The largest departures from the plan are the predictor (4.6 times), the
quantizer (4.1 times), the dequantizer (3.6 times) and the two transforms
(2.2 and 2.7 times). They are the owners' to explain or reduce. The size
table of the plan is to be restated from the count once the RTL settles, and
the floorplan script already sizes the core from the netlist.

What was not checked
--------------------

The count is of one moment of an RTL that was still changing. The locked
ceiling of 1.5 times 64,000 cells (96,000) for the synthesized netlist was
not yet judged by ``signoff``.
