Route-13 and eco-12: placement density
======================================

Route-12's placement kept one 50 um bin at 74.9% (40 flops of ``u_rate``
and 14 buffers at 1,700 by 1,450 um), over the 72% of the floorplan check
and the plan's figure of about 70%, so CI's placement check failed on it.
Route-13 is the same RTL (commit 11ccaf9's) through the flow with a new
density step, and eco-12 the kit-update ECO on it.

Diagnosis
---------

The density step of route-12 moved each cell of a bin over the aim by a
fixed step across the edge to its least dense neighbour, and detailed
placement legalized it afterwards. Its log shows four passes that moved
38, 22, 20 and 20 cells, and the third and fourth passes moved the same 20
cells by the same 83.1 um in all. A script on route-12's placed database
printed each moved cell's place before and after legalization: most went
back to the sites they had left, because the neighbour's rows near the edge
had no gap for them with the two sites of padding on each side, and the
freed sites were the nearest legal place. The map around the bin read::

     53.3  57.9  65.7  56.9  46.7  50.3  43.6
     41.5  54.0  70.6  74.9  71.7  70.0  67.1
     42.6  52.6  57.4  70.7  71.8  69.5  60.1

(percent, the 74.9% bin in the middle). The hot bin's cells nearest its
north edge are 35-site scan flops, and the north neighbour at 56.9% had no
gap of the 43 sites that one needs with its padding.

Fix
---

``spread_dense_bins`` (flow/lib/stage.tcl) now looks for a gap on a row of
the neighbour, wholly inside it and with the padding on both sides, and
puts the cell there on the site grid; it tries the bin's cells in order of
distance to the neighbour, so small cells go where a flop does not fit.
When no neighbour under the aim has room left, the diagonal bins and the
bins two steps away are tried. On route-12's placed database the first
pass moved 34 cells and three more moved 4, legalization displaced none of
them, and the worst bin was 69.98%.

The run
-------

``make flow`` ran in a clean clone at commit a324fa0 with an empty build
folder on the 15-core machine, on eight threads, from 07:02:15 to
09:04:05: synthesis 3 minutes, placement 15, clock tree 9, global route 8,
detailed route 58, closing round 25, final database and GDS 4.

- Placement: density passes moved 49, 4 and 1 cells; the floorplan check
  on the placed database passed (``CHECK PASS 0 failed``; worst 50 um bin
  70.0%, utilization 56.62%). Setup at placement +0.088 ns at slow, the
  same path as route-12 (``u_dequantize.out_data[1]`` to the inverse
  transform's ``staged_odd``).
- Global route: 0 overflow, setup +0.093 ns at slow, hold +0.013 ns at
  fast.
- Detailed route: 0 violations; 4 setup misses at slow, at worst -0.246 ns
  from the result store's ``packet_area[1]`` to ``u_recon_ram.address_q[4]``.
- Closing round: 2,403 of 2,526 clock leaves as ``buf_4``; sizing of 4
  drivers and 6 cells on setup, 2 hold buffers, and a ``buf_4`` after one
  ``mux4_1`` output at 290.7 fF and one ``nand3b_1`` at 2.280 ns of slew.
- Final database: setup +0.235 ns at slow, hold +0.045 ns at fast (flow
  report).

``make eco`` then ran from 09:04 to 10:01. Round one swapped 5,903
``mux2_1`` for ``mux2_2`` and 2 ``dlygate4sd3_1`` for ``buf_1``, sized 6
drivers over their limits and 12 cells on setup, buffered three ``mux4_1``
outputs, and added 163 hold buffers (166 cells added); round two sized one
cell and added 25 hold buffers (30 cells added). Its own report gives
setup +0.197 ns at slow and hold +0.097 ns at fast.

Beside the ECO, ``signoff run signoff/imd.toml --record`` ran on route-13
with every check but DRC (``--only``, 09:04 to 09:29), and after it
``signoff run signoff/imd_eco.toml --record`` in the same way on eco-12;
they wrote runs/signoff.csv. DRC was left out of these two runs because
without ``--release`` it also runs the kit's extra rules (1 hour 53 minutes
on route-09), and it writes no figure that the record check compares.

Release
-------

``make release`` ran in the same clone at commit f2a8ad2 from 10:26:20 to
11:43:57 and exited with 0; make kept every flow and ECO stage by hash::

   SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   AUDIT PASS (0 banned of 297619; 106983 of 107574 frozen instances kept, 99.45%)

Own checks of both databases passed (logs of the release run in the
clone's build folder: ``checks``, ``clockcheck`` and ``eco/checks``). The
kit's extra DRC rules were not run.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - check
     - route-13
     - eco-12
   * - scan shift
     - ``SCAN PASS 8 chains``
     - ``SCAN PASS 8 chains``
   * - reset, released together / core late / fabric late
     - ``XCHECK PASS`` 111 / 110 / 111 samples of 12 outputs
     - ``XCHECK PASS`` 111 / 110 / 111 samples of 12 outputs
   * - clock slew at worst, typical / slow / fast (ns)
     - 0.118 / 0.195 / 0.092
     - 0.127 / 0.212 / 0.098
   * - ``core_clk`` register arrival at slow, min / mean / max (ns)
     - 1.842 / 2.240 / 2.645 (skew 0.803)
     - 1.879 / 2.293 / 2.700 (skew 0.822)
   * - input stream port registers at slow, min / mean / max (ns)
     - 2.252 / 2.341 / 2.359
     - 2.301 / 2.398 / 2.422
   * - output stream port registers at slow, min / mean / max (ns)
     - 1.496 / 1.501 / 1.510
     - 1.526 / 1.532 / 1.541
   * - RAM lead at slow, on the mean / least (ns)
     - 0.657 to 0.966 / 0.510
     - 0.665 to 1.003 / 0.516
   * - tree nets over or round a RAM
     - 0
     - 0
   * - hold buffers found (flow's reports), share of standard-cell area
     - 1,574 (1,503), 0.61%
     - 1,767 (1,693), 0.68%
   * - utilization
     - 58.73%
     - 59.01%
   * - idle over full load, slow / typical
     - 11.15% / 11.29%
     - 11.06% / 11.21%
   * - whole workload run, slow / typical (mW)
     - 134.15 / 164.74
     - 136.15 / 167.00
