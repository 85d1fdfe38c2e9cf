run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-01,2026-12-24,5ebcae1,synthesis,,,,,,1425286
pdn-02,2026-12-24,5ebcae1+,power grid (stopped at PDN-0179),,,,,,
pdn-03,2026-12-24,5ebcae1+,power grid (stopped at PDN-0179),,,,,,
pdn-04,2026-12-24,5ebcae1+,power grid,,,,,,
pdn-05,2026-12-24,5ebcae1+,power grid (stopped at PDN-0179),,,,,,
pdn-06,2026-12-24,5ebcae1+,power grid,,,,,,
synth-02,2026-12-24,5ebcae1+,synthesis,,,,,,1389886
place-01,2026-12-24,5ebcae1+,placement,-5.748,-10166.3,,,,1688709
place-02,2026-12-24,5ebcae1+,placement (setup repair experiment),-3.848,-159.0,,,,1694933
place-03,2026-12-24,40cd5df+,placement,-2.541,-2.659,,0,,1690482
place-04,2026-12-24,40cd5df+,placement,-0.057,-0.057,,,,1690437
place-05,2026-12-24,40cd5df+,placement,-0.069,-0.069,,,,1707274
place-06,2026-12-24,40cd5df+,placement,-0.174,-0.273,,,,1707281
cts-trial,2026-12-24,378c814,clock tree (first cut; trial on place-06),0.001,0.000,0.050,,,1809722
cts-01,2026-12-24,b7be354+,clock tree (RAM clocks on early taps; clock wires estimated on Metal4),0.018,0.000,-0.160,,,1800923
cts-02,2026-12-24,b7be354+,clock tree (platform clock RC; ungated branch delayed; RAM taps through buf_8 strings),0.033,0.000,0.077,,,1811927
cts-03,2026-12-24,b7be354+,clock tree (cts-02 with late leaves moved to earlier taps),0.033,0.000,0.077,,,1814512
place-07,2026-12-24,4f91727,placement (make rebuild),-0.051,-0.051,,,,1707181
cts-04,2026-12-24,4f91727,clock tree (make flow-cts),-0.069,-0.117,0.082,,,1818559
grt-01,2026-12-24,4f91727+,global route (stopped at GRT-0116),,,,155,,
grt-02,2026-12-24,4f91727+,global route (lower adjustments; stopped at GRT-0232 in antenna repair),,,,121,,
grt-03,2026-12-24,4f91727+,global route (RAM tie cells at their pins; no repair),-2.548,-105.689,-0.125,0,,1826690
grt-04,2026-12-24,70fb777,global route (slew setup and hold repair on routes),-0.354,-2.842,0.017,0,,1834719
grt-05,2026-12-24,70fb777+,global route (setup repaired again after hold; clock string nets renamed),-0.148,-0.198,0.017,0,,1834782
route-01,2026-12-24,ae1f730,detailed route and final database (OpenRCX extraction),-0.508,-0.715,-0.053,0,0,1835011
grt-06,2026-12-24,4d11699,global route (wire C x1.12 at slow; margins 0.1 ns),-0.446,-1.066,0.030,0,,1848043
route-02,2026-12-24,4d11699,detailed route and final database (per-corner extraction),-0.326,-1.199,-0.032,0,,1848347
close-01,2026-12-24,4d11699+,closing round on route-02 (sizing and hold buffers; touched nets rerouted),-0.144,,0.090,0,,
close-02,2026-12-25,7afc2e9+,closing round trial with placement estimates set up before the extraction (stopped at EST-0104),,,,,,
route-03,2026-12-25,7afc2e9,closing stage and final database (sign-off figures),-0.252,-2.043,0.046,0,1,1845103
place-08,2026-12-25,5385858+,placement (RAM pin cells moved to their pin faces),-0.470,-1.123,,,,1712414
place-09,2026-12-25,d371267,placement (place-08 with global-route margins after stitching),-0.303,-0.776,,,,1712857
cts-05,2026-12-25,d371267+,clock tree (strings end at the RAM pin face; trial on place-08),-0.363,-0.874,0.058,,,1821237
cts-07,2026-12-25,d371267+,clock tree (strings round a RAM's end; u_levels_frame lead 1.129 ns),-0.363,,0.062,,,1821233
cts-08,2026-12-25,6207c06,clock tree (four tap passes; trial on place-08),-0.363,-0.875,0.059,,,1821055
grt-09,2026-12-25,5385858+,global route only (baseline tree; clocks on Metal4 and Metal5),,,,0,,
grt-08,2026-12-25,527d247,global route (no diode on clock nets; trial on cts-08),-0.469,-0.681,-0.046,0,,1836283
close-03,2026-12-25,f856121,closing round on the baseline's routed block (sizing for slew and capacitance; flow extraction),-0.317,-1.496,0.031,0,0,
cts-09,2026-12-25,56d1f31+,clock tree (tree nets taken round the RAMs ahead of the early taps; stopped in the first tap pass),,,,,,
route-04,2026-12-25,cbee844,whole flow of the frozen RTL with the grid strap and port buffer fixes (flow extraction),-0.547,-5.542,0.094,0,,1850919
grt-07,2026-12-25,fc2f6df,placement to global route with the rate and forward transform register stages (placement +0.007),-0.301,-0.534,0.044,0,,1855527
route-05,2026-12-25,726bfae,whole flow with the retimed RTL and the pin-face placement tree and closing round (sign-off: setup and hold met; DRC 0),0.163,0.000,0.048,0,0,1909346
eco-01,2026-12-25,5385858+,kit-update ECO on the clock tree of route-04 (placement estimates),-0.196,-1.248,0.100,,,
eco-02,2026-12-25,5385858+,kit-update ECO on the final database of route-04 (revised rules; flow extraction),-0.605,-5.306,0.056,,,
eco-03,2026-12-25,7ec0439,kit-update ECO on route-05 (revised rules; flow extraction; audit: 0 banned of 295169 instances; 99.28% kept),-0.011,-0.011,0.085,0,,
place-10,2026-12-25,cbbe7bf,placement (pin cells held before global placement; floorplan check: 3 bins over 72%; worst 74.5%),-0.136,,,,,1781694
grt-10,2026-12-25,cbbe7bf,clock tree and global route on place-10 (wire buffers every 150 um; 14 clock pins over 0.150 ns at slow); stopped for the density change,0.062,,0.096,0,,
place-11,2026-12-25,cbbe7bf+,placement trial: global placement to 5% overflow (6 bins over 72%; worst 73.3%),-0.148,,,,,1781772
place-12,2026-12-25,cbbe7bf+,placement trial: dense bins spread on place-10 (0 bins over 72%; worst 71.5%),-0.136,,,,,1781694
place-13,2026-12-25,af3a24b,placement of route-06 (density step: 0 bins over 72%; worst 71.5%),-0.136,,,,,1781694
grt-11,2026-12-25,af3a24b,clock tree and global route of route-06 (594 wire buffers; 13 clock pins over 0.150 ns at slow; no diode on a clock net),0.036,0.000,0.095,0,,1928773
eco-04,2026-12-25,28cedae,kit-update ECO on route-06 (revised rules; flow extraction; audit: 0 banned of 296189 instances; 99.24% kept; 3 mux4_1 pins over 300 fF),0.077,0.000,0.087,0,,
route-06,2026-12-25,af3a24b,whole flow with the density step and 150 um clock wire buffers (sign-off 28cedae: SIGNOFF PASS; DRC 0),0.105,0.000,0.023,0,0,1929210
eco-05,2026-12-25,9a77999,kit-update ECO on route-06 with a buffer after each mux4_1 over 90% of its capacitance limit and three clock wire buffers moved off their detours (revised rules; flow extraction; audit: 0 banned of 296180 instances; 99.24% kept; sign-off run without DRC: setup +0.040 ns; hold +0.021 ns; electrical pass; own clock check 0.146 ns at typical),0.040,0.000,0.056,0,0,
route-07,2026-12-25,9a77999+,closing round of route-06 with the three clock wire buffer moves (stopped on a script error before writing a database; not run again),,,,,,
release-imd,2026-12-26,1aea392,make release on a clean clone: signoff --release of route-06 (SIGNOFF PASS imd: 30 passed; own clock check fails on 1 pin),0.105,0.000,0.023,0,0,1929210
release-imd_eco,2026-12-26,1aea392,make release on a clean clone: signoff --release of eco-05 (SIGNOFF PASS imd_eco: 31 passed; own checks pass; audit pass),0.040,0.000,0.021,0,0,1939976
cts-12,2026-12-26,60cf866+,trunk clock stage on route-06's placement (stopped at STA-0341: script edited while the run read it),,,,,,
cts-13,2026-12-26,60cf866+,trunk clock stage: groups by count only (156 late leaves; stopped in the early-tap passes),,,,,,
cts-14,2026-12-26,60cf866+,trunk clock stage and global route (stem to each branch centre; 13 tree nets over fanout 8; mean register arrival 2.15 to 2.31 ns at slow),0.002,0.000,0.100,0,,2638016
cts-15,2026-12-26,60cf866+,trunk clock stage and global route (fanout split; no dummy loads; 1326 buf_16 from the tree builder's default level buffer),-0.064,,0.096,0,,2637637
cts-16,2026-12-26,60cf866+,trunk clock stage and global route (tree builder levels of buf_8; mean register arrival 2.19 to 2.32 ns at slow; 1773 hold buffers at the tree; no tree net over or round a RAM on the guides),0.002,0.000,0.093,0,,2601026
release-1.0.1-imd,2026-12-26,60cf866,make release on a clean clone with an empty build folder: route-06 rebuilt and signed off with --release (SIGNOFF PASS imd: 29 passed; lock not applicable in the clone; own clock check fails on 1 pin; own power check stopped by its simulator build time-out),0.105,0.000,0.023,0,0,1929210
release-1.0.1-imd_eco,2026-12-26,60cf866,make release on a clean clone with an empty build folder: eco-05 rebuilt and signed off with --release (SIGNOFF PASS imd_eco: 30 passed; lock not applicable in the clone; audit pass),0.040,0.000,0.021,0,0,1939976
route-08,2026-12-26,3a8bbf8,whole frozen flow with the drawn clock distribution on a clean clone to GDS (own clock check passes; flow's final report: hold -0.013 ns at fast on one RAM input; ECO and sign-off not run),0.104,0.000,-0.013,0,,
route-08-partial,2026-12-26,3a8bbf8,"sign-off checks alone on route-08 (--only slack,clocks,power,electrical: hold -0.013 ns at fast on 6 endpoints, clock power 59.50 mW, total 177.08 mW; --only routing,lvs: 41 clock trunk nets open, 54 Min_Area markers); not a sign-off",0.104,0.000,-0.013,0,,
route-09,2026-12-26,656a888,"closing round with the nets of non-default rules redrawn, on route-08's routed database, to GDS; sign-off with --record and the extra DRC rules: 27 passed, rtl failed under load and passed alone (7 of 7); own checks all pass; clock power 59.87 mW, total 177.45 mW",0.106,0.000,0.053,0,0,1900753
eco-06,2026-12-26,656a888,"kit-update ECO on route-09 (ECO extraction: setup +0.043, hold +0.069 ns); sign-off electrical failed on one xnor2_1 output at 2.556 ns against 2.507 ns; run stopped by the kernel for want of memory",0.043,0.000,0.069,0,,
eco-07,2026-12-26,3b1212d,"kit-update ECO on route-09 with slew buffering (4 drivers buffered); ECO extraction: setup -0.044 ns on 5 paths from u_result_store.packet_area[0], moved 106 ps by the reroute; not signed off",-0.044,,0.077,0,,
eco-08,2026-12-26,0b6103d,"kit-update ECO on route-09 with setup sized to 0.15 ns of margin; sign-off --record --only (all but lock and drc): 28 passed; audit pass 0 banned 99.41% kept; own checks all pass; clock power 60.82 mW over the 60 aimed at",0.105,0.000,0.075,0,,1912782
leaf-4,2026-12-26,b648aec,"attempt at clock power: every leaf clock buffer as buf_4 (a change to the clock stage given in runs/imd_clock_power.rst, not in the flow), from route-08 placement to the final database on six threads; clock network 49.22 mW at typical against route-09 61.14 (clock tree report, flow extraction); setup +0.041 ns at slow, under the +0.105 ns of release 1.0, and hold +0.034 ns at fast: not taken",0.041,0.000,0.034,0,0,
release-1.1-imd,2026-12-26,b648aec,"make release on a clean clone with an empty build folder: route-09 rebuilt byte for byte and signed off with --release (SIGNOFF PASS imd: 29 passed; lock not applicable in the clone); own checks all pass (clock 0.099 ns at typical, idle 11.31%); whole run 6 h 0 min",0.106,0.000,0.053,0,0,1900753
release-1.1-imd_eco,2026-12-26,b648aec,"make release on a clean clone with an empty build folder: eco-08 rebuilt byte for byte and signed off with --release (SIGNOFF PASS imd_eco: 30 passed; lock not applicable in the clone; DRC 0); audit pass (0 banned of 294742, 99.41% kept); own checks all pass; clock power 60.82 mW over the 60 aimed at",0.105,0.000,0.075,0,0,1912782
route-10,2026-12-27,ddb99a6,"closing round with leaf clock buffers sized by slack (2369 of 2524 as buf_4; the change given in runs/imd_clock_power.rst) on route-09's routed database, to GDS on eight threads; clock network 48.37 mW at typical against route-09 61.14 (clock tree report, flow extraction); flow's final report setup +0.054 ns at slow (a path the 0.05 ns setup margin left unsized), hold +0.052 ns at fast: not taken, not signed off",0.054,0.000,0.052,0,,
route-11,2026-12-27,b020bbc,"route-10 with the closing round's setup sized to 0.15 ns of margin, on route-09's routed database, to GDS; sign-off with --record and the extra DRC rules: SIGNOFF PASS imd 28 passed (lock not applicable in the clone); clock power 47.35 mW of 164.61 mW; own clock, scan, reset and cell checks pass (clock 0.099 ns at typical, 1884 hold buffers)",0.199,0.000,0.052,0,0,1879256
eco-09,2026-12-27,b020bbc,"kit-update ECO of one round on route-11; sign-off --record --only (all but lock and drc): 28 passed; clock power 48.33 mW of 166.93 mW; setup +0.014 ns at slow, under the +0.040 ns of release 1.0's ECO (a path that the round judged at +0.173 ns on the wires it then redrew); audit pass 0 banned 99.43% kept; own checks all pass: not a release candidate",0.014,0.000,0.071,0,,1891082
eco-10,2026-12-27,407a255,"eco-09 with a second ECO round on its own extraction (run by hand, then renamed into commit 407a255's rule names in the same build folder; 3 cells sized, 43 hold buffers); sign-off --record --only (all but lock and drc): 28 passed; clock power 48.33 mW of 166.94 mW; audit pass 0 banned 99.43% kept; own checks all pass (clock 0.105 ns at typical, 2161 hold buffers, idle 10.94% at slow)",0.135,0.000,0.086,0,,1891407
eco-10-drc,2026-12-27,6040a6e,"signoff run signoff/imd_eco.toml --only drc on eco-10 in the kept folder where it was first built (byte for byte the 815abd1 release run's eco-10), with the kit's extra rules: 862 rules, 0 markers, 3 of 3 items; 1 h 52 min on five jobs beside the release run's flow",,,,,0,
release-815abd1-imd,2026-12-27,815abd1,"make release on a clean clone with an empty build folder: route-11 rebuilt byte for byte and signed off with --release (SIGNOFF PASS imd: 29 passed; lock not applicable in the clone; record 20 of 20); own checks all pass (clock 0.099 ns at typical, idle 11.03%); clock power 47.35 mW of 164.61",0.199,0.000,0.052,0,0,1879256
release-815abd1-imd_eco,2026-12-27,815abd1,"make release on a clean clone with an empty build folder: eco-10 rebuilt byte for byte and signed off with --release (SIGNOFF PASS imd_eco: 30 passed; lock not applicable in the clone; record 21 of 21; DRC 0); audit pass (0 banned of 297951, 99.43% kept); own scan shift check failed on its simulator build's 5-minute time-out, so make release exited non-zero and the run is not a release; other own checks pass; clock power 48.33 mW of 166.94",0.135,0.000,0.086,0,0,1891407
release-1.2-imd,2026-12-27,470f78e,"make release on a clean clone with an empty build folder: route-11 rebuilt byte for byte and signed off with --release (SIGNOFF PASS imd: 29 passed; lock not applicable in the clone; record 20 of 20); own checks all pass (clock 0.099 ns at typical, idle 11.03%); clock power 47.35 mW of 164.61",0.199,0.000,0.052,0,0,1879256
release-1.2-imd_eco,2026-12-27,470f78e,"make release on a clean clone with an empty build folder: eco-10 rebuilt byte for byte and signed off with --release (SIGNOFF PASS imd_eco: 30 passed; lock not applicable in the clone; record 21 of 21; DRC 0); audit pass (0 banned of 297951, 99.43% kept); own checks all pass (scan 8 chains); clock power 48.33 mW of 166.94",0.135,0.000,0.086,0,0,1891407
route-12,2026-12-28,3d9c4e9,"the RTL of 11ccaf9 (result FIFO out of the core reset) through the flow, with the closing round's buffering of drivers that sizing cannot mend; make release in a clean clone started at 11ccaf9 and moved to 3d9c4e9; imd sign-off with --release: 28 passed, record failed (excepted_endpoints 26739 against 27850 recorded for route-11); own checks all pass (clock 0.117 ns at typical, 1574 hold buffers, idle 11.15% at slow); clock power 45.72 mW of 162.72; one placement bin at 74.9% (CI placement check fails)",0.208,0.000,0.056,0,0,1877619
eco-11,2026-12-28,3d9c4e9,"kit-update ECO in two rounds on route-12 (5903 mux2_1 swapped, 164 hold buffers); imd_eco sign-off with --release, run by hand on the run's database: 29 passed, record failed (excepted_endpoints, and eco_moved_pct 0.546 against 0.570); audit pass 0 banned of 297667, 99.45% kept; own checks all pass (clock 0.126 ns at typical, 1738 hold buffers, idle 11.06% at slow); clock power 46.64 mW of 164.98",0.160,0.000,0.093,,0,1889790
route-13,2026-12-28,f2a8ad2,"the RTL of 11ccaf9 with the density step that puts cells into free row gaps (worst bin 70.0%); make flow in a clean clone at a324fa0, make release at f2a8ad2: SIGNOFF PASS imd (29 passed); own checks pass; clock power 45.72 mW of 162.75",0.235,0.000,0.045,0,0,1877539
eco-12,2026-12-28,f2a8ad2,"kit-update ECO in two rounds on route-13 (5903 mux2_1 swapped, 188 hold buffers); SIGNOFF PASS imd_eco (30 passed); audit pass 0 banned of 297619, 99.45% kept; own checks pass; clock power 46.64 mW of 165.01",0.197,0.000,0.097,,0,1889837
