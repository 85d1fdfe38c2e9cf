# Unalaska-IMD

Unalaska-IMD is the AVS+ intra mode decision engine of a 1080i broadcast
encoder. It takes source macroblocks of one slice band on a 64-bit
AXI4-Stream, evaluates every 8x8 intra mode (five luma, four chroma) in both
the frame and the field picture structure through one four-lane datapath,
and sends the winning modes, their reconstruction, their quantized levels and
the picture costs out on a second 64-bit AXI4-Stream on an asynchronous
fabric clock. It is hardened flat in IHP SG13G2 as the level `imd`, at
135 MHz, with eight single-port SRAM macros.

![Placed imd, run place-06](runs/imd_placed.png)

The picture is the placed block of run place-06: the frame above-row RAMs on
the north edge, the field ones on the south edge, the input RAM on the west
edge, the recon RAM on the east edge and the two level RAMs upright in the
east third, with the units coloured between them.

## Status

The RTL, the reference model and the self-checking testbench are complete
and pass. The block is synthesized, floorplanned, given its power grid,
placed and scan-stitched, and a first clock tree stage has run on the placed
design (run cts-03). Routing, GDS and the whole sign-off run are not built
yet, so the design is **not signed off** and no
`SIGNOFF PASS` exists. The kit-update ECO (`imd_eco`) has not been started.

## Targets and measured results

Timing figures are at the slow corner (1.08 V, 125 C) unless stated.

| target | required | measured | run |
|---|---|---|---|
| core clock | 135 MHz (7.407 ns), setup uncertainty 0.2 ns | placed WNS -0.174 ns, TNS -0.273 ns (ideal clocks, 5% derates, scan in) | place-06 |
| fabric clock | 100 MHz, asynchronous, setup uncertainty 0.3 ns | placed WNS +2.543 ns | place-06 |
| scan shift clock | 25 MHz | constrained in the shift SDC, not yet timed after the tree | none |
| hold uncertainty | 50 ps, slow and fast | hold WNS +0.136 ns slow, +0.077 ns fast after the tree, placement parasitics; setup +0.033 ns | cts-03 |
| throughput | at most 1,080 core cycles per macroblock pair | 897 cycles (`bench_mb_cycles`) | sign-off bench, commit 795c6a0 |
| input stream budgets | input 3.0 ns, ready output 3.3 ns | in the SDC from the mean clock arrival; met at placement | place-06 |
| output stream budgets | output 5.0 ns, ready input 4.5 ns | in the SDC from the mean clock arrival; met at placement | place-06 |
| modes | functional and scan shift, eight chains | two SDCs; eight chains stitched after placement | place-06 |
| outline | 1.5:1 rectangle, 52% starting utilization | die 2,613.87 x 1,742.58 um, 52.0% at floorplan, 54.5% placed | place-06 |
| pins | input west, output east, clock and scan south | as required, held by the CI floorplan check | place-06 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required in the flow settings | place-06 |
| static IR drop | at most 3% per rail | not measured (no routed database) | none |
| idle power | standard-cell power at most 15% of full load | not measured | none |
| hold buffers | under 8% of cell area | 1,444 buffers, 0.58% after the tree, before routing | cts-03 |
| cell count | about 32,000 (estimate) | 82,736 cells at the first synthesis, without buffers; LANES = 4 | synth-02 |
| ECO | no banned cell, targets on +10% capacitance, 90% placement kept | not started | none |

The cell count is far above the estimate. The function as specified needs
eight real multipliers in the quantizer and dequantizer, two 64-word
transposes and a double-buffered source register at four lanes, and four is
the smallest lane count the architecture accepts, so LANES stays at 4 (runs,
First synthesis of the full RTL and the LANES decision).

## Open items

- `imd:mutants`: 24 of 30 mutants caught over all modules, 26 needed, after
  three rounds of better tests (the last added resets in `scan_mode` with
  the clocks stopped and a sweep of source arrival times). Control logic is
  18 of 20 and passes. tb/pending gives each survivor and why no port shows
  it.
- The worst 50 um placement bin is 71.6%. The plan asks for no bin above
  about 70%, and the floorplan check reads that as 72%.
- The clock tree is not yet in `make flow`: it spreads the core registers
  over 0.62 ns, and its slew was measured at slow only (runs, Clock tree).
  RAM clocks lead their registers by 0.75 to 0.85 ns at slow.
- Routing, GDS, hand-off views and the whole sign-off run.
- Idle and full-load power, IR drop, hold buffer share and clock skew
  scripts. The scan shift simulation and the four-state reset check exist
  (`make checks`) and pass on the placed design, and must run again on the
  routed one.
- The kit-update ECO.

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
| `flow/` | synthesis script and the Tcl flow (setup, floorplan, power grid, placement, clock) |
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
| `make flow` | synthesis, floorplan, power grid and placement into `build/flow` |
| `make checks` | scan shift through every chain and the four-state reset check |
| `make ci` | the test command: model self-test, sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan and scan check, the early sign-off run, the scan shift simulation and the reset check |
| `make signoff` | the flow and the whole `signoff` run |

`build/` holds every result and is never committed.
