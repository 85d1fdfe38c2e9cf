# Unalaska-IMD

Unalaska-IMD is the AVS+ intra mode decision engine of a 1080i broadcast
encoder. It takes source macroblocks of one slice band on a 64-bit
AXI4-Stream, evaluates every 8x8 intra mode (five luma, four chroma) in both
the frame and the field picture structure through one four-lane datapath,
and sends the winning modes, their reconstruction, their quantized levels and
the picture costs out on a second 64-bit AXI4-Stream on an asynchronous
fabric clock. It is hardened flat in IHP SG13G2 as the level `imd`, at
135 MHz, with eight single-port SRAM macros.

![Routed imd, run route-13](runs/imd_routed.png)

The picture is the routed block of run route-13, without fill: the frame
above-row RAMs on the north edge, the field ones on the south edge, the input
RAM on the west edge, the recon RAM on the east edge and the two level RAMs
upright in the east third. Cells that keep a unit's name are coloured by
unit, as the key on the right gives; the rest (flattened logic, buffers and
the clock tree) are grey. The clock distribution of the same run is drawn
in runs/imd_clock_tree.png.

## Status

`make flow` takes the RTL through synthesis, floorplan, power grid,
placement with scan stitching, RAM pin-face placement, a density step and
port buffers, clock distribution, global route, detailed route, a closing
round on the routed block, the final database with one extraction per
corner, and GDS. `make eco` applies the kit update to the final database as
a scripted ECO. A release is made by `make release` on a clean clone with an
empty build folder: one make builds the flow, then runs two halves side by
side with the release bars. The frozen half writes the views beside the
frozen database's sign-off and then runs its own checks. The ECO half
builds the ECO, then writes its views and runs its audit and sign-off
beside its own checks.

### Release 1.3: route-13 and eco-12

The RTL of commit 11ccaf9 keeps the result FIFO's memory and write pointer
out of the core reset (Result FIFO under a core reset). The write pointer
is cleared only in the flush handshake, once the fabric side's own flush
request or the echo of the core request shows
that the fabric side has stopped reading, and the Gray pointer that crosses
follows a write by one cycle and holds while the core request is up. A core
reset under output traffic therefore changes no word that the fabric side
may read. The fabric side can still load whole old words at the first two
rising edges of `fabric_clk` after the assertion, or three when the
synchronizer resolves late (Interface, Core reset alone). The other changes
since release 1.2:

- scan chains end only on flops with a reset, since a FIFO word has none;
- the closing round buffers a driver that sizing cannot bring within its
  capacitance or slew limit, as the ECO round did (route-12 had two
  `mux4_1` outputs at 330.6 and 322.2 fF against 300 fF without it);
- the density step puts a cell of a bin over 70% into a gap on a row of a
  less dense neighbour, with its padding, so that legalization keeps it
  there (Route-13 and eco-12: placement density); the step of route-12 left
  a bin at 74.9%;
- the reset check releases the resets together and each 30 cycles after
  the other, and a netlist without the fabric side's acknowledge term fails
  it;
- `make signoff` writes the views and runs the ECO's audit beside the
  sign-off runs, and the ECO's own checks two at a time;
- the crossing entries name the read pointer's top bit, which synthesis
  keeps under its binary name.

Route-13 is the flow of this RTL and eco-12 the kit-update ECO on it.
Route-11 and eco-10 (release 1.2) came from the committed flow and ECO
scripts alone, with no hand patch or metal change, so no script or patch of
theirs is left outside the build; `make release` at commit 470f78e
rebuilds them.

In a clean clone with an empty build folder, `make flow` and `make eco` ran
at commit a324fa0 (07:02 to 10:01 on the 15-core machine; the flow's stages
2 hours 2 minutes on eight threads, the ECO 57 minutes), and `signoff run
--record` on every check but DRC wrote runs/signoff.csv from both
databases (commit f2a8ad2). `make release` then ran in the same clone at
commit f2a8ad2, where make kept every stage of the flow and the ECO by the
hashes of their inputs, which the later commits do not change, and ran
both sign-off runs with the release bars, the views, the audit and the own
checks (10:26 to 11:44, exit 0, Route-13 and eco-12: placement density):

- `SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`
  (route-13; DRC 0 markers with the
  release's rules);
- `SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`
  (eco-12; DRC 0 markers with the release's
  rules);
- `AUDIT PASS`: 0 banned instances of 297,619, and 106,983 of 107,574 frozen instances (99.45%) kept in place;
- every own check of both databases passed: scan shift (8 chains), reset
  (three release orders), clock (0.127 ns at typical at worst on eco-12,
  no tree net over or round a RAM), cell (0.68% hold buffers on eco-12)
  and power (`POWER PASS` at slow and typical);
- clock network 45.72 mW at typical on route-13 and 46.64 mW on eco-12
  (release 1.2: 47.35 and 48.33 mW), total 162.75 and 165.01 mW
  (164.61 and 166.94); setup at slow +0.235 and +0.197 ns, hold at
  fast +0.045 and +0.097 ns.

The lock check is not applicable in a clone with no locked files beside
it; `signoff lock` in the project's checkout gives `LOCK PASS` (0 of 17 locked files missing or changed).

### Release 1.2: route-11 and eco-10

Release 1.2 is commit 470f78e. Five changes follow release 1.1, three to
the closing round and the ECO (Clock power: leaf buffers as buf_4) and two
to the build rules:

- from commit ddb99a6 the closing round makes the leaf clock buffers
  under one driver `sg13g2_buf_4` together where their registers keep
  0.3 ns of setup and 0.05 ns of hold on every path that the later clock
  shortens (2,369 of 2,524 leaves on route-11);
- from commit b020bbc the closing round sizes setup to 0.15 ns of margin,
  as the ECO does, since a 0.05 ns margin left route-10 at +0.054 ns;
- the ECO runs its round twice, the second time on the first round's own
  extraction, since the first round judges the nets that it redraws on
  their old wires (eco-09: +0.173 ns in the round, +0.014 ns after it);
- from commit 815abd1 `make signoff` runs the frozen sign-off beside the
  ECO, and each half's sign-off beside its own checks;
- from commit 92e7a11 the scan shift check's simulator build may take
  30 minutes, since its 5-minute limit stopped the ECO's build in the
  clean-clone run of commit 815abd1, which therefore exited with 2 and is
  not a release (815abd1 release run from a clean clone).

`make release` on a clean clone of commit 470f78e with an empty build
folder ran for 5 hours 59 minutes 34 seconds on the 15-core machine (flow 3
hours 7 minutes on eight threads, ECO with both rounds and its views 1 hour
26 minutes, the ECO's sign-off and own checks 1 hour 15 minutes after it)
and exited with 0 (Release 1.2 from a clean clone):

- `SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`
  (route-11, 51 minutes on six jobs beside the ECO);
- `SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`
  (eco-10, 52 minutes on six jobs; DRC 0 markers with the release's
  rules);
- `AUDIT PASS`: 0 banned instances of 297,951, and 107,388 of 108,004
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
`signoff lock` in the project's checkout gives `LOCK PASS` (0 of 17 locked
files missing or changed). The run rebuilt route-11 and eco-10 byte for
byte: its routed, closed and final databases and both ECO rounds'
databases have the same sha256 as those of the 815abd1 release run and of
the kept folder in which route-11 and eco-10 were first built and signed
off with `signoff run --record` (which wrote runs/signoff.csv), and every
sign-off figure of the run equals the 815abd1 release run's except the
simulation times.

### Release 1.1: route-09 and eco-08

Release 1.1 is commit b648aec. `make release` on a clean clone of it with
an empty build folder ran in 6 hours 0 minutes on the 15-core machine
(flow 2 hours 50 minutes on eight threads, ECO 58 minutes, each sign-off
half about 2 hours with its own checks), with the attempt at the clock
power leaf-4 on six threads beside the flow, and exited with 0 (Release
1.1 from a clean clone):

- `SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`
  (route-09, 49 minutes on six jobs);
- `SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`
  (eco-08, 53 minutes on six jobs; DRC 0 with the release's rules);
- `AUDIT PASS`: 0 banned instances of 294,742, and 107,362 of 108,004
  frozen instances (99.41%) kept in place;
- own checks of both databases all pass: scan shift (8 chains), reset,
  clock (0.099 and 0.115 ns at typical at worst, no tree net over or round
  a RAM), cell (0.72% and 0.82% hold buffers) and power (idle 11.31% and
  11.22% of full load at slow).

The lock check is not applicable in a clone with no locked files beside it;
`signoff lock` in the project's checkout gives `LOCK PASS` (0 of 17 locked
files missing or changed). The run rebuilt route-09 and eco-08 byte for
byte: both were first built in a kept folder (a clean clone of commit
3a8bbf8 whose flow was run again from the closing round on with commit
656a888's closing round, and whose ECO was commit 0b6103d's) and signed off
there with `signoff run --record`, which wrote runs/signoff.csv and which
the release run's record check matched (Route-09: the closing round redraws
the clock trunks). Every sign-off figure of the release run equals those
runs' figures.

### Clock distribution

From commit 3a8bbf8 the clock stage draws the distribution from the
floorplan. A root buffer at the `core_clk` pin drives the three root gates,
which are placed beside it, and the ungated branch. Each branch has a trunk
of `sg13g2_buf_16` on Metal4 and Metal5, with twice the width and spacing,
kept off the RAMs by construction, down to taps over groups of at most 600
registers within 400 um that never straddle a RAM, and the tree builder
builds only below the taps. Route-08 was that commit's flow on a clean
clone; its closing round left 41 trunk nets open, which sign-off's routing
and LVS checks find, and put a hold miss of 13 ps on a RAM input. From
commit 656a888 the closing round and the ECO draw every net with a
non-default rule again, and route-09 has no open net. Against route-06
(sign-off figures at slow unless noted):

- mean `core_clk` register arrival 2.102 ns (5.408 ns), `fabric_clk`
  1.572 ns (3.09 ns); `clock_skew_ns` 0.861 ns (1.12), `port_skew_ns`
  0.312 ns (0.34);
- clock network power 59.87 mW at typical (67.68 mW), total 177.45 mW
  (185.42 mW);
- the own clock check passes at every corner and mode, 0.099 ns at typical
  at worst (route-06 fails at 0.171 ns), and no tree net is routed over or
  round a RAM (19);
- 1,885 hold buffers, 0.72% of standard-cell area (3,573, 1.34%);
- setup +0.106 ns at slow and hold +0.053 ns at fast (+0.105 and
  +0.023 ns).

### Release 1.0.1

Release 1.0.1 is commit 60cf866, which builds route-06 and eco-05, the
databases of release 1.0, with the build rules that make every file once.
`make release` on a clean clone of it ran in 6 hours 35 minutes on a shared
machine and gave `SIGNOFF PASS imd` (29 passed) and `SIGNOFF PASS imd_eco`
(30 passed) with `--release`, `AUDIT PASS` and the ECO's own checks
passing, with release 1.0's figures to the digits of runs/signoff.csv as it
was then. The frozen design's clock check failed as listed, and its power
check failed on the simulator build's 30-minute time-out beside the two
sign-off runs; alone it passed. The time-out is 90 minutes from commit
eaac676 (Release 1.0.1 from a clean clone).

The design is one flat level, so the timing that `signoff` reports is the
flat timing of the whole block and no separate flat-timing script is needed.

Route-09's closing round took 31 minutes and its final database and GDS
3 minutes on eight threads; route-08's stages before it took 2 hours 33
minutes from synthesis to the routed database on a shared machine
(Route-08: the frozen flow with the drawn clock distribution). The ECO took
43 minutes on eight threads (eco-08), with 4 minutes of extraction and
8 minutes of views. The sign-off run of route-09 with the kit's extra DRC rules took
1 hour 53 minutes on five jobs, most of it in DRC; a release run leaves the
extra rules out for a block of this size and took about 50 minutes on six
jobs in the release 1.0.1 run.

### RTL freeze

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

## Targets and measured results

Figures are from release 1.3 (commit f2a8ad2): the sign-off runs of
route-13 and eco-12 with the release bars, unless marked as an own check
(`make checks-final` and `make eco-checks`, with the flow's or the ECO's
extraction and each corner's wire capacitance, slow 1.12 and fast 0.88) or
as the flow's own; corners are slow (1.08 V, 125 C), typical and fast. The
ECO's figures are on the kit update's capacitance. Runs/signoff.csv holds
route-13's and eco-12's figures as written by `signoff run --record`, which
both runs' record checks compared. Route-12 and eco-11, the first layout of
this RTL, whose placement missed the density target: setup +0.208 / +0.160
ns at slow, hold +0.056 / +0.093 ns at fast, 162.72 / 164.98 mW with 45.72 /
46.64 mW in the clock network. Release 1.2 (route-11 and eco-10) for
comparison: setup +0.199 / +0.135 ns at slow, hold +0.052 / +0.086 ns at
fast, 164.61 / 166.94 mW with 47.35 / 48.33 mW in the clock network, mean
`core_clk` arrival 2.122 / 2.172 ns at slow, 1,884 / 2,161 hold buffers.
Release 1.1 (route-09 and eco-08): setup +0.106 / +0.105 ns
at slow, hold +0.053 / +0.075 ns at fast, 177.45 / 179.76 mW with 59.87 /
60.82 mW in the clock network, mean `core_clk` arrival 2.102 / 2.151 ns at
slow, 1,885 / 2,153 hold buffers. Release 1.0 (route-06 and eco-05): setup
+0.105 / +0.040 ns, hold +0.023 / +0.021 ns, 185.42 / 187.96 mW with
67.68 / 68.86 mW in the clock network, mean `core_clk` arrival 5.41 ns at
slow, own clock check failing at 0.171 ns on the frozen design, 3,573 /
3,661 hold buffers.

| target | required | frozen design (route-13) | ECO (eco-12) |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup uncertainty 0.2 ns; setup WNS no worse than release 1.0 (+0.105 / +0.040 ns) | setup WNS in func +0.235 / +2.248 / +2.980 ns at slow / typical / fast, in shift +2.182 / +4.248 / +5.450 ns | func +0.197 / +2.186 / +2.922 ns, shift +2.403 / +4.394 / +5.538 ns |
| fabric clock | 100 MHz, asynchronous, setup uncertainty 0.3 ns | met in every mode and corner (sign-off slack check) | met in every mode and corner |
| scan shift clock | 25 MHz | setup and hold met in shift at every corner | setup and hold met in shift at every corner |
| hold uncertainty | 50 ps, slow and fast; smallest margin aimed at +0.05 ns | hold WNS +0.221 / +0.130 / +0.045 ns in both modes; the aim missed by 5 ps at fast, on a scan input (`u_recon_ram.read_data[8]` to `u_rate.symbol_base[8]/SCD`) | +0.268 / +0.167 / +0.097 ns in both modes |
| throughput | at most 1,080 core cycles per macroblock pair | 898 cycles (`bench_mb_cycles`) | 898 cycles |
| clock insertion | mean `core_clk` arrival at slow at most 3.5 ns (aim 3.0), `fabric_clk` no later than 3.09 ns | `clock_latency_ns` 2.133 ns (1.371 / 0.942 ns at typical / fast), `fabric_clk` 1.409 ns; `clock_skew_ns` 0.764 ns, `port_skew_ns` 0.208 ns | 2.183 ns (1.402 / 0.961 ns), `fabric_clk` 1.438 ns; `clock_skew_ns` 0.782 ns, `port_skew_ns` 0.206 ns |
| input stream budgets | input 3.0 ns, ready output 3.3 ns | in the SDC from the mean clock arrival; sign-off clocks check passes; port registers 2.255 to 2.369 ns round their mean of 2.346 ns at slow (own check) | sign-off clocks check passes; port registers 2.292 to 2.421 ns round 2.399 ns at slow (own check) |
| output stream budgets | output 5.0 ns, ready input 4.5 ns | in the SDC from the mean clock arrival; sign-off clocks check passes; port registers within 8 ps of their mean (own check) | sign-off clocks check passes; port registers within 8 ps of their mean (own check) |
| modes | functional and scan shift, eight chains | two SDCs; eight chains, shifted through on the final netlist (own check); crossings pass | same |
| outline | 1.5:1 rectangle, 52% starting utilization, die at most 4,555,000 um2 | die 2,613.87 x 1,742.58 um (4,554,878 um2); 53.8% at the floorplan, 58.73% routed | same outline; 59.01% |
| pins | input west, output east, clock and scan south | as required, held by the CI floorplan check | unchanged (frozen check) |
| placement density | no 50 um bin above about 70% (plan) | worst 50 um bin 70.0% after the density step, 0 over the floorplan check's 72% (`make flow-ci-placement`) | not measured again |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required; sign-off routing check passes, no open | same; sign-off routing check passes, no open |
| RAM pins and electrical | Liberty slew and capacitance limits (A_DIN 0.595 ns, A_DOUT 64 fF) | sign-off electrical check passes (19 of 19), with a buffer after one mux4_1 output and one nand3b_1 output that have no stronger drive | passes (19 of 19), with a buffer after three more mux4_1 outputs |
| DRC and LVS | kit decks clean | DRC 0 markers with the release's rules (3 of 3 items); the kit's extra rules were not run on route-13; LVS 11 of 11 | DRC 0 markers with the release's rules (3 of 3 items); the kit's extra rules were not run on eco-12; LVS 11 of 11 |
| clock tree | slew at most 150 ps at typical at every tree pin in each mode; no tree net routed round a RAM; RAMs 0.5 to 1.1 ns ahead of their registers at slow | passes: 0.117 / 0.194 / 0.092 ns at typical / slow / fast at worst (`u_stream_in.staged_height[6]/CLK` at typical), RAM pins 0.026 ns; 0 tree nets over or round a RAM; RAM leads 0.66 to 0.97 ns mean at slow (own check) | passes: 0.126 / 0.210 / 0.088 ns at typical / slow / fast at worst (`u_stream_in.staged_height[6]/CLK` at typical), RAM pins 0.027 ns; 0 tree nets over or round a RAM; RAM leads 0.66 to 1.00 ns mean at slow (own check) |
| clock power | clock network at most 60 mW at typical (aim 54), total under 185.42 mW | 45.72 mW of 162.75 mW (sign-off power check) | 46.64 mW of 165.01 mW (sign-off power check) |
| static IR drop | at most 3% per rail | 0.74 mV (0.06%) at worst | 0.76 mV (0.06%) at worst |
| power | no limit | own check, whole workload run 164.71 mW at typical, 134.12 mW at slow | own check, whole workload run 166.97 mW at typical, 136.12 mW at slow |
| idle power | standard-cell power at most 15% of full load, at slow | 11.15% at slow (idle 15.14 mW, full load 135.78 mW), 11.30% at typical (own check, workload SAIF) | 11.06% at slow (idle 15.27 mW, full load 138.00 mW), 11.21% at typical (own check, workload SAIF, ECO extraction) |
| hold buffers | under 8% of cell area; fewer than route-06's 3,573 | 1,574 buffers, 0.61% of standard-cell area (own check) | 1,738 buffers, 0.67% of standard-cell area (own check) |
| cell count | about 32,000 (estimate) | 85,159 cells at synthesis, without buffers; 107,566 placed cells (sign-off `placed_cells`); LANES = 4 | 107,781 placed cells |
| ECO | no banned cell, targets on +10% capacitance, 90% placement kept | not applicable | round one: 5,903 mux2_1 and 2 dlygate4sd3_1 swapped, 18 cells sized, 166 cells added (163 hold buffers, 3 buffers after drivers without a stronger drive); round two: 1 cell sized, 25 hold buffers; 0 banned of 297,619 instances; 99.45% of frozen instances kept (`make eco-audit`), `eco_moved_pct` 0.55; frozen check passes |

The cell count is far above the estimate. The function as specified needs
eight real multipliers in the quantizer and dequantizer, two 64-word
transposes and a double-buffered source register at four lanes, and four is
the smallest lane count the architecture accepts, so LANES stays at 4
(First synthesis of the full RTL and the LANES decision).

## Open items

signoff/pending is empty. What is still open:

- Hold at fast is +0.045 ns on route-13, 5 ps short of the +0.05 ns
  aimed at (a scan input, `u_recon_ram.read_data[8]` to
  `u_rate.symbol_base[8]/SCD`); the 50 ps uncertainty is inside it.
- The own clock, cell and power figures in the targets table are still
  route-12's and eco-11's where not renewed; the release 1.3 run's own
  checks all passed (release log), and its figures were not yet copied
  into every row.
- The closing round makes most leaf clock buffers `sg13g2_buf_4`
  (2,407 of 2,527 on route-12), which slows the edges at the registers:
  sign-off's `clock_slew_ps` is 116.9 ps on route-12 (93.1 on route-11,
  60.9 on route-09 before the leaf sizing), under the 150 ps limit, and the
  own check's worst tree pin at typical is a register clock pin,
  `u_stream_in.staged_height[6]` at 0.117 ns. Register skew at slow is
  0.830 ns (route-11: 0.947 ns).
- Setup at placement is +0.088 ns at slow on route-12 (the inverse
  transform's `staged_odd` from the dequantizer's `out_data`, 17 cells),
  short of the +0.3 ns aimed at; repair at global route and the closing
  round met sign-off. Before the closing round, route-12's routed
  database had 33 setup misses at slow, at worst -0.507 ns from the
  result store's `packet_area` into the FIFO memory, and a `nor2_1`
  output with 2.53 ns of slew on a net of 350 to 380 um; the closing
  round's sizing of 7 cells closed them (+0.208 ns at sign-off).
- The flow's final report lists drivers over the Liberty fanout limit of 8
  (the worst `place27324` with 13 on route-12), where antenna diodes count
  as loads; sign-off's electrical check, which does not count diodes as
  fanout, passes.
- The ECO's result moves with its reroute: two rounds on route-09 that
  differed by two buffers gave the same paths +0.062 and -0.044 ns (eco-06,
  eco-07), which the 0.15 ns sizing margin of eco-08 covered; on route-11
  one round moved a path from +0.173 to +0.014 ns (eco-09), which it did
  not, and the second round now repairs on the ECO's own extraction. Its hold
  repair on eight threads added 88 buffers where the same round on four
  threads had added 5 (eco-04); the thread count is pinned at eight. In
  eco-10's second round the resizer's line reports 6 hold buffers
  inserted, while the round's database has 43 new `sg13g2_buf_1` named
  as hold buffers, each between a register output and one load (a scratch
  comparison of the two rounds' databases); why the line differs was not
  traced.
- CI: the CI run of the landing of commit 470f78e passed in 27 minutes
  40 seconds with its parts side by side (6040a6e: 25 minutes 17
  seconds), against 20 aimed at.
  `bash .ci/run` on a clean clone of release 1.0's commit 1aea392, with an
  empty HOME, passed in 29 minutes 31 seconds beside a rebuild of the
  views.

## Verification

The testbench has twelve runs (workload, configuration extremes, back
pressure and starvation, band edges, the review cases with an input hold
behind the last queued pair, each reset alone and together, resets swept
across the clock crossing, and resets in `scan_mode` with the clocks
stopped). Every output beat is compared with the reference model, and
`s_axis_tready` is also checked in cycles where no beat moves (from the
third `core_clk` edge after a core reset, and while nothing is pending).
In the sign-off runs of route-12 the bench passed (16 of 16 items,
`bench_mb_cycles` 898), coverage passed (3 of 3 items; 99.7% of lines and
99.6% of branches), the mutant check passed with 26 of 30 caught over all
modules and 17 of 20 in control logic, by the design's own bench as a
release requires (Mutant check survivors, where the one new survivor gets a
unit test), gate simulation passed on the synthesized and the final netlist
(24 of 24), equivalence passed (6 of 6, with `scan_en` at 0), and the
crossings, structure, clocks, constraints and exceptions checks passed. The
unit bench of the result FIFO checks that no word the fabric side may read
changes under any reset, and the RTL before commit 11ccaf9 fails it in all
eight runs (Result FIFO under a core reset). The reset check simulates the
netlist with the resets released together and each 30 cycles after the
other. The mutant check's proofs now get
twice the tools' time-outs (`patience = 2`): in the route-05 whole run the
proof that sets mutant 9 aside gave no result and the check failed with 25
of 30, while the same proof took 20 s in a run of the function checks
alone. The configuration run gained a block whose reconstruction overshoots
the residual range in both directions, since no case had reached the
inverse transform's clip before. `bash .ci/run` (`make ci`) on a clean
clone of commit 44d4d48 passed in 30 minutes 21 seconds with its parts run
side by side; the CI run on commit 2f0c07b took 25 minutes 8 seconds, and
a clean clone of commit b334c60 passed in 26 minutes 41 seconds.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, loop budget, design review findings |
| `model/` | bit-exact reference model and its self-test |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | case generator, generated cases, unit testbenches |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | synthesis script and the Tcl flow (setup, floorplan, power grid, placement, clock, routing, final, views, ECO) |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | table of runs, run records, the layout picture with its key, and signoff.csv, the main sign-off figures of route-11 and eco-10 as written by `signoff run --record` |

## Tools

The flow uses the installed tools and kit in place: Yosys (with its built-in
`read_slang`), OpenROAD, Verilator, Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`. The project's sign-off is the machine's `signoff` command, which
the project needs and does not contain.

## Commands

| command | does |
|---|---|
| `make model` | runs the reference model's self-test |
| `make unit` | runs the unit testbenches |
| `make bench` | builds and runs the top-level testbench |
| `make flow` | synthesis, floorplan, power grid, placement, clock tree, global and detailed route, final database and GDS into `build/flow` |
| `make checks` | scan shift through every chain and the four-state reset check with the resets released together and each 30 cycles late (on the placed design) |
| `make clock-check cell-check power-check` | clock slew at every tree pin, register arrival and skew by clock, RAM clock lead at each corner and mode, and tree nets routed over or round a RAM; hold-buffer share and utilization; full-load, idle and whole-workload power at slow and typical, idle over full-load standard-cell power judged at both (on the final database) |
| `make clock-report` | insertion delay of each clock branch split by stage, buffers in series and by kind and place, tree nets over or round a RAM, clock net capacitance and clock network power (the timer's clock group), at slow, typical and fast (`CLOCK_ODB`, `CLOCK_SPEF`; an empty `CLOCK_SPEF` takes placement estimates) |
| `make flow-picture flow-clock-picture` | the layout picture and the clock tree picture of a database for runs/ |
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF with supply pins, netlist without physical-only cells, Liberty at slow, typical and fast (functional mode, each corner in its own session), the extracted SPEF of each corner (the kit's rules at typical, 12% more wire capacitance at slow and 12% less at fast) and the written functional and shift SDCs |
| `make eco` | the kit-update ECO on the final database into `build/eco`: banned cells derived from the kit's Liberty, the kit's extraction rules with 10% more wire capacitance on Metal1 to Metal5, the ECO round, its extraction and GDS |
| `make eco-audit eco-checks eco-views` | banned instances and placement kept against the frozen database; the project's checks on the ECO database; the ECO's hand-off views in `build/eco/views` |
| `make ci` | the test command: model self-test, sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and scan check, the early sign-off run, the scan shift simulation and the reset check, run side by side (six parts at a time, within 15 cores) and failing if any of them fails |
| `make signoff` | the flow, then two halves side by side: the frozen views beside the whole `imd` sign-off run, followed by the project's checks on the routed database, and the ECO followed by its views, audit and `imd_eco` sign-off run beside the checks of the ECO (two at a time); fails if any of them fails |
| `make release` | `make signoff` with `--release` on both sign-off runs and six jobs each; a release is this command on a clean clone with an empty build folder |

`build/` holds every result and is never committed.
