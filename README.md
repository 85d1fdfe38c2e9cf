# Unalaska-IMD

Unalaska-IMD is the AVS+ intra mode decision engine of a 1080i broadcast
encoder. It takes source macroblocks of one slice band on a 64-bit
AXI4-Stream, evaluates every 8x8 intra mode (five luma, four chroma) in both
the frame and the field picture structure through one four-lane datapath,
and sends the winning modes, their reconstruction, their quantized levels and
the picture costs out on a second 64-bit AXI4-Stream on an asynchronous
fabric clock. It is hardened flat in IHP SG13G2 as the level `imd`, at
135 MHz, with eight single-port SRAM macros.

![Routed imd, run route-01](runs/imd_routed.png)

The picture is the routed block of run route-01, without fill: the frame
above-row RAMs on the north edge, the field ones on the south edge, the input
RAM on the west edge, the recon RAM on the east edge and the two level RAMs
upright in the east third. Cells that keep a unit's name are coloured by
unit; the rest (flattened logic, buffers and the clock tree) are grey.

## Status

The RTL, the reference model and the self-checking testbench are complete
and pass. The block is synthesized, floorplanned, given its power grid,
placed, scan-stitched, clock-tree built, routed and streamed to GDS by
`make flow` (run route-01: no router or antenna violation). On the flow's
own extraction the core clock misses setup by 0.508 ns on one rate path
and hold by 0.053 ns at the fast corner, and the closing stage that repairs
the routed database is not written yet. The sign-off timing and layout
groups were run on it and fail (below), the rest of the sign-off run has
not been run on it, so the design is **not signed off** and no
`SIGNOFF PASS` exists. Its standard cells drew 160.8 mW of the 174.1 mW
that the sign-off power check measured over the workload at typical. The kit-update ECO (`imd_eco`) has scripts and a
sign-off configuration but has not run on a routed database.

The design is one flat level, so the timing that `signoff` reports is the
flat timing of the whole block and no separate flat-timing script is needed.

## Targets and measured results

Timing figures are at the slow corner (1.08 V, 125 C) unless stated, with
5% derates and the uncertainties of the constraints.

| target | required | measured | run |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup uncertainty 0.2 ns | sign-off WNS -0.953 ns over 46 endpoints, TNS -11.01 ns (flow extraction: -0.508 ns) | route-01 |
| fabric clock | 100 MHz, asynchronous, setup uncertainty 0.3 ns | WNS +1.841 ns, routed, flow extraction | route-01 |
| scan shift clock | 25 MHz | constrained in the shift SDC; not yet timed on the routed database | none |
| hold uncertainty | 50 ps, slow and fast | sign-off hold WNS -0.024 ns slow, -0.046 ns fast in func; -1.79 ns in shift on the FIFO synchronizers | route-01 |
| throughput | at most 1,080 core cycles per macroblock pair | 897 cycles (`bench_mb_cycles`) | sign-off bench, commit 795c6a0 |
| input stream budgets | input 3.0 ns, ready output 3.3 ns | in the SDC from the mean clock arrival; met at global route | grt-05 |
| output stream budgets | output 5.0 ns, ready input 4.5 ns | in the SDC from the mean clock arrival; met at global route | grt-05 |
| modes | functional and scan shift, eight chains | two SDCs; eight chains of 1,612 to 1,616 flops stitched after placement | place-07 |
| outline | 1.5:1 rectangle, 52% starting utilization | die 2,613.87 x 1,742.58 um, 52.0% at floorplan, 57.8% routed | route-01 |
| pins | input west, output east, clock and scan south | as required, held by the CI floorplan check | place-07 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required in the flow settings; 6.92 m of signal wire on Metal2 to Metal5 | route-01 |
| clock tree | slew at most 150 ps at typical; RAMs about 0.8 ns ahead of their registers at slow | routed: worst slew 0.379 ns at typical on the output clock gate input, 13 pins over; RAM leads 0.50 to 0.91 ns at slow (`make clock-check`, flow extraction) | route-01 |
| static IR drop | at most 3% per rail | not computed: the upright RAMs are cut off from the grid (sign-off layout run) | route-01 |
| idle power | standard-cell power at most 15% of full load | idle 23.83 mW over full load 178.94 mW, 13.32% at typical with the flow's extraction (`make power-check`) | route-01 |
| hold buffers | under 8% of cell area | 2,244 buffers, 16,286 um2, 0.89% of standard-cell area (`make cell-check` on the routed database) | route-01 |
| cell count | about 32,000 (estimate) | 82,736 cells at the first synthesis, without buffers; LANES = 4 | synth-02 |
| ECO | no banned cell, targets on +10% capacitance, 90% placement kept | on route-01 (`make eco`): 4,849 mux2_1 swapped, 0 banned left, 99.46% of instances kept (`make eco-audit`), hold +0.054 ns fast, setup -0.106 ns at slow on 3 endpoints; whole `imd_eco` sign-off run not done | route-01 |
The cell count is far above the estimate. The function as specified needs
eight real multipliers in the quantizer and dequantizer, two 64-word
transposes and a double-buffered source register at four lanes, and four is
the smallest lane count the architecture accepts, so LANES stays at 4 (runs,
First synthesis of the full RTL and the LANES decision).

## Open items

Every miss of the sign-off runs stands in signoff/pending with its figure.
On route-01, `signoff run --only timing` and `--only layout` were run; the
function, logic and deck groups (gate simulation, equivalence, crossings,
DRC, LVS) have not been run on the routed database.

- Timing with sign-off's extraction: core setup -0.953 ns at slow over 46
  endpoints on the rate paths, hold -0.046 ns at fast over 81 endpoints
  (RAM data inputs, scan data pins). The closing stage on the routed
  database is not written yet.
- Shift-mode hold fails by 1.79 ns on the result FIFO synchronizer first
  stages, which the shift constraints time between the two shift clocks.
- Slew (34 pins at slow, worst 2.94 ns), RAM output capacitance (up to
  111.8 fF on `u_levels_field` against 64 fF) and 50 ports without a
  buffer between port and logic.
- The four upright RAMs do not reach the VDD and VSS grid: their TopMetal1
  straps end at the RAM and do not join the core straps. The grid and macro
  checks fail, and IR drop could not be computed.
- `imd:mutants`: 24 of 30 mutants caught over all modules, 26 needed, after
  three rounds of better tests (the last added resets in `scan_mode` with
  the clocks stopped and a sweep of source arrival times). Control logic is
  18 of 20 and passes. signoff/pending gives each survivor and why no port
  shows it.
- Clock slew reaches 0.159 ns at the slow corner on one wire repair buffer
  of the tree (placement parasitics). The limit of 150 ps applies at
  typical, where the worst is 0.107 ns.
- The worst 50 um placement bin is 71.6%. The plan asks for no bin above
  about 70%, and the floorplan check reads that as 72%.
- The kit-update ECO on route-01 misses setup by 0.106 ns at slow (3
  endpoints, sizing only) and keeps the frozen design's slew, fanout and
  shift-hold misses; its whole sign-off run has not been done.

## Verification

The testbench has twelve runs (workload, configuration extremes, back
pressure and starvation, band edges, the review cases, each reset alone and
together, resets swept across the clock crossing, and resets in `scan_mode`
with the clocks stopped). Every output beat is compared with the reference
model. In the sign-off function checks of commit bd11f20 the bench passed
(16 of 16 items), coverage passed (100% of lines, 99.9% of branches) and the mutant check stayed open
as above, with `bench_mb_cycles` 897. `bash .ci/run` (`make ci`) on a clean clone of commit ce4e920 passed in 19 minutes 33 seconds. The size, structure and crossings checks also pass on the placed design.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, loop budget, design review findings |
| `model/` | bit-exact reference model and its self-test |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its pending list |
| `tests/` | case generator, generated cases, unit testbenches |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | synthesis script and the Tcl flow (setup, floorplan, power grid, placement, clock, routing, final, views, ECO) |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | the project's own checks and the layout picture |
| `runs/` | table of runs, run records and the layout picture |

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
| `make checks` | scan shift through every chain and the four-state reset check (on the placed design) |
| `make clock-check cell-check power-check` | clock slew, skew and RAM clock lead at each corner and mode; hold-buffer share and utilization; idle over full-load standard-cell power (on the final database) |
| `make views` | the hand-off views of the final database in `build/views`: GDS, abstract LEF with supply pins, netlist without physical-only cells, Liberty at slow, typical and fast (functional mode, each corner in its own session), the extracted SPEF (one, since the platform's extraction has a single corner) and the written functional and shift SDCs |
| `make ci` | the test command: model self-test, sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and scan check, the early sign-off run, the scan shift simulation and the reset check |
| `make signoff` | the flow, the views, the whole `signoff` run, then the project's checks on the routed database; fails if any of them fails |

`build/` holds every result and is never committed.
