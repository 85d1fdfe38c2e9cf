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

Release 1.3 is commit f2a8ad2. Its databases are route-13, the frozen
design, and eco-12, the kit-update ECO on it; both are signed off.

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
beside its own checks. Every stage is made again only when the content of
its inputs changes. The design is one flat level, so the timing that
`signoff` reports is the flat timing of the whole block.

The result FIFO keeps its memory and write pointer out of the core reset
(Result FIFO under a core reset). The write pointer is cleared only in the
flush handshake, once the fabric side's own flush request or the echo of
the core request shows that the fabric side has stopped reading, and the
Gray pointer that crosses follows a write by one cycle and holds while the
core request is up. A core reset under output traffic therefore changes no
word that the fabric side may read. The fabric side can still load whole
old words at the first two rising edges of `fabric_clk` after the
assertion, or three when the synchronizer resolves late (Interface, Core
reset alone).

In a clean clone with an empty build folder, `make flow` and `make eco` ran
at commit a324fa0 on the 15-core machine: the flow's stages took 2 hours
2 minutes on eight threads (placement 15 minutes, clock tree 9, global
route 8, detailed route 58, closing round 25) and the ECO 57 minutes.
`signoff run --record` on every check but DRC wrote runs/signoff.csv from
both databases. `make release` then ran in the same clone at commit
f2a8ad2, where make kept every stage of the flow and the ECO by the hashes
of their inputs, and ran both sign-off runs with the release bars, the
views, the audit and the own checks in 1 hour 18 minutes, with exit 0
(Route-13 and eco-12: placement density):

- `SIGNOFF PASS imd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`
  (route-13; DRC 0 markers with the release's rules);
- `SIGNOFF PASS imd_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`
  (eco-12; DRC 0 markers with the release's rules);
- `AUDIT PASS`: 0 banned instances of 297,619, and 106,983 of 107,574
  frozen instances (99.45%) kept in place;
- every own check of both databases passed: scan shift (8 chains), reset
  (three release orders), clock, cell and power (`POWER PASS` at slow and
  typical), with the figures of the targets table.

The lock check is not applicable in a clone with no locked files beside
it; `signoff lock` in the project's checkout gives `LOCK PASS` (0 of 17
locked files missing or changed). The earlier releases and how release 1.3
compares with them are in the run records (Releases before 1.3 and how
release 1.3 compares).

## Targets and measured results

Figures are from release 1.3 (commit f2a8ad2): the sign-off runs of
route-13 and eco-12 with the release bars, unless marked as an own check
(`make checks-final` and `make eco-checks` in the same run, with the flow's
or the ECO's extraction and each corner's wire capacitance, slow 1.12 and
fast 0.88) or as the flow's own; corners are slow (1.08 V, 125 C), typical
and fast. The ECO's figures are on the kit update's capacitance.
Runs/signoff.csv holds route-13's and eco-12's figures as written by
`signoff run --record`, which both runs' record checks compared.

| target | required | frozen design (route-13) | ECO (eco-12) |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup uncertainty 0.2 ns; setup WNS no worse than release 1.0 (+0.105 / +0.040 ns) | setup WNS in func +0.235 / +2.248 / +2.980 ns at slow / typical / fast, in shift +2.182 / +4.248 / +5.450 ns | func +0.197 / +2.186 / +2.922 ns, shift +2.403 / +4.394 / +5.538 ns |
| fabric clock | 100 MHz, asynchronous, setup uncertainty 0.3 ns | met in every mode and corner (sign-off slack check) | met in every mode and corner |
| scan shift clock | 25 MHz | setup and hold met in shift at every corner | setup and hold met in shift at every corner |
| hold uncertainty | 50 ps, slow and fast; smallest margin aimed at +0.05 ns | hold WNS +0.221 / +0.130 / +0.045 ns in both modes; the aim missed by 5 ps at fast, on a scan input (`u_recon_ram.read_data[8]` to `u_rate.symbol_base[8]/SCD`) | +0.268 / +0.167 / +0.097 ns in both modes |
| throughput | at most 1,080 core cycles per macroblock pair | 898 cycles (`bench_mb_cycles`) | 898 cycles |
| clock insertion | mean `core_clk` arrival at slow at most 3.5 ns (aim 3.0), `fabric_clk` no later than 3.09 ns | `clock_latency_ns` 2.133 ns (1.371 / 0.942 ns at typical / fast), `fabric_clk` 1.409 ns; `clock_skew_ns` 0.764 ns, `port_skew_ns` 0.208 ns | 2.183 ns (1.402 / 0.961 ns), `fabric_clk` 1.438 ns; `clock_skew_ns` 0.782 ns, `port_skew_ns` 0.206 ns |
| input stream budgets | input 3.0 ns, ready output 3.3 ns | in the SDC from the mean clock arrival; sign-off clocks check passes; the 133 input stream port registers 2.252 to 2.359 ns round their mean of 2.341 ns at slow (own check) | sign-off clocks check passes; port registers 2.301 to 2.422 ns round 2.398 ns at slow (own check) |
| output stream budgets | output 5.0 ns, ready input 4.5 ns | in the SDC from the mean clock arrival; sign-off clocks check passes; port registers 1.496 to 1.510 ns round their mean of 1.501 ns at slow (own check) | sign-off clocks check passes; port registers 1.526 to 1.541 ns round 1.532 ns at slow (own check) |
| modes | functional and scan shift, eight chains | two SDCs; eight chains, shifted through on the final netlist (own check); crossings pass | same |
| outline | 1.5:1 rectangle, 52% starting utilization, die at most 4,555,000 um2 | die 2,613.87 x 1,742.58 um (4,554,878 um2), core 2,575.20 x 1,704.78 um; 53.8% at the floorplan, 58.73% routed (`utilisation_pct`) | same outline; 59.01% |
| pins | input west, output east, clock and scan south | as required, held by the CI floorplan check | unchanged (frozen check) |
| placement density | no 50 um bin above about 70% (plan) | worst 50 um bin 70.0% after the density step, 0 over the floorplan check's 72% (`make flow-ci-placement`) | not measured again |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required; sign-off routing check passes, no open | same; sign-off routing check passes, no open |
| RAM pins and electrical | Liberty slew and capacitance limits (A_DIN 0.595 ns, A_DOUT 64 fF) | sign-off electrical check passes (19 of 19), with a buffer after one mux4_1 output and one nand3b_1 output that have no stronger drive | passes (19 of 19), with a buffer after three more mux4_1 outputs |
| DRC and LVS | kit decks clean | DRC 0 markers with the release's rules (3 of 3 items); the kit's extra rules were not run on route-13; LVS 11 of 11 | DRC 0 markers with the release's rules (3 of 3 items); the kit's extra rules were not run on eco-12; LVS 11 of 11 |
| clock tree | slew at most 150 ps at typical at every tree pin in each mode; no tree net routed round a RAM; RAMs 0.5 to 1.1 ns ahead of their registers at slow | passes: 0.118 / 0.195 / 0.092 ns at typical / slow / fast at worst (`u_stream_in.staged_height[6]/CLK` at typical and slow, a trunk buffer input at fast), RAM pins 0.026 ns at typical; 0 tree nets over or round a RAM; each RAM 0.657 to 0.966 ns ahead of its registers' mean at slow, at least 0.510 ns ahead of the earliest (own check) | passes: 0.127 / 0.212 / 0.098 ns at typical / slow / fast at worst (the same pins), RAM pins 0.026 ns at typical; 0 tree nets over or round a RAM; each RAM 0.665 to 1.003 ns ahead of its registers' mean at slow, at least 0.516 ns ahead of the earliest (own check) |
| clock power | clock network at most 60 mW at typical (aim 54), total under 185.42 mW | 45.72 mW of 162.75 mW (sign-off power check) | 46.64 mW of 165.01 mW (sign-off power check) |
| static IR drop | at most 3% per rail | 0.74 mV (0.06%) at worst | 0.76 mV (0.06%) at worst |
| power | no limit | own check, whole workload run 164.74 mW at typical, 134.15 mW at slow | own check, whole workload run 167.00 mW at typical, 136.15 mW at slow |
| idle power | standard-cell power at most 15% of full load, at slow | 11.15% at slow (idle 15.14 mW, full load 135.80 mW), 11.29% at typical (own check, workload SAIF) | 11.06% at slow (idle 15.27 mW, full load 138.04 mW), 11.21% at typical (own check, workload SAIF, ECO extraction) |
| hold buffers | under 8% of cell area; fewer than route-06's 3,573 | 1,574 buffers, 0.61% of standard-cell area (own check; the flow's reports give 1,503) | 1,767 buffers, 0.68% of standard-cell area (own check; the flow's reports give 1,693) |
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
- The closing round makes 2,403 of route-13's 2,526 leaf clock buffers
  `sg13g2_buf_4`, which slows the edges at the registers: sign-off's
  `clock_slew_ps` is 117.7 ps on route-13 and 127.3 ps on eco-12, under
  the 150 ps limit, and the own check's worst tree pin at typical is a
  register clock pin, `u_stream_in.staged_height[6]`, at 0.118 ns
  (0.127 ns on eco-12). The register skew of `core_clk` at slow is
  0.803 ns (own check).
- Setup at placement is +0.088 ns at slow on route-13 (the inverse
  transform's `staged_odd` from the dequantizer's `out_data[1]`), short of
  the +0.3 ns aimed at. Global route gives +0.093 ns; the routed database
  has 4 setup misses at slow before the closing round, at worst -0.246 ns
  from the result store's `packet_area[1]` to `u_recon_ram.address_q[4]`,
  and the closing round's sizing closes them (+0.235 ns at sign-off).
- The flow's final report lists 17 drivers over the Liberty fanout limit
  of 8 (the worst `place27324` with 13 loads), where antenna diodes count
  as loads; sign-off's electrical check, which does not count diodes as
  fanout, passes with 8 at worst.
- The ECO's result moves with its reroute: its round times the nets that
  it redraws on their old wires, so a second round repairs again on the
  first round's own extraction (eco-12's first round ended its setup
  repair at +0.163 ns; sign-off gives +0.197 ns at slow). Hold repair
  depends on the thread count (88 buffers on eight threads where the same
  round on four added 5, eco-04), so the count is pinned at eight. The
  own cell check finds more hold buffers than the resizer's lines report
  (route-13: 1,574 against 1,503; eco-12: 1,767 against 1,693); why they
  differ was not traced.
- `bash .ci/run` on a clean clone of commit f927d7f took 20 minutes
  31 seconds, 31 seconds over the 20 minutes that CI aims at; the CI run
  of its landing took 18 minutes 1 second.
- The kit's extra DRC rules were not run on route-13 or eco-12. A release
  run leaves them out for a block of this size; with them the sign-off run
  of route-09 took 1 hour 53 minutes on five jobs, most of it in DRC.

## Verification

The testbench has twelve runs (workload, configuration extremes, back
pressure and starvation, band edges, the review cases with an input hold
behind the last queued pair, each reset alone and together, resets swept
across the clock crossing, and resets in `scan_mode` with the clocks
stopped). Every output beat is compared with the reference model, and
`s_axis_tready` is also checked in cycles where no beat moves (from the
third `core_clk` edge after a core reset, and while nothing is pending).
The configuration run includes a block whose reconstruction overshoots the
residual range in both directions, which reaches the inverse transform's
clip.

In both sign-off runs of release 1.3 (route-13 and eco-12, with the same
figures) the bench passed (16 of 16 items, `bench_mb_cycles` 898),
coverage passed (3 of 3 items; 99.7% of lines and 99.6% of branches), the
mutant check passed with 26 of 30 caught over all modules and 17 of 20 in
control logic, by the design's own bench as a release requires (Mutant
check survivors), gate simulation passed on the synthesized and the final
netlist (24 of 24), equivalence passed (6 of 6, with `scan_en` at 0), and
the crossings, structure, clocks, constraints and exceptions checks
passed. The mutant check's proofs get twice the tools' time-outs
(`patience = 2` in the sign-off configuration, whose comment gives the
reason).

The unit bench of the result FIFO checks that no word the fabric side may
read changes under any reset; the RTL before commit 11ccaf9 fails it in
all eight runs (Result FIFO under a core reset). The reset check simulates
the final netlist with the resets released together and each 30 cycles
after the other, and passes on route-13 and eco-12.

`bash .ci/run` calls `make ci`, which runs its parts side by side, six at
a time within 15 cores, and aims at 20 minutes. The CI run of the landing
of commit f927d7f passed in 18 minutes 1 second. `bash .ci/run` on a clean
clone of the same commit, with an empty HOME and a bare environment on the
15-core machine, passed in 20 minutes 31 seconds.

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
| `runs/` | table of runs, run records, the layout picture with its key, and signoff.csv, the main sign-off figures of route-13 and eco-12 as written by `signoff run --record` |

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
