# Runs

One row for each run that decided something. WNS and TNS are setup at SS with 5% derates and
38 ps uncertainty; hold is the worse of SS and FF. Placement figures use placement parasitics
and ideal clocks; later stages use propagated clocks. Area is standard-cell area.

| run | RTL | stage reached | WNS ps | TNS ns | hold ps | overflow | DRC | cell area um2 | record |
|---|---|---|---|---|---|---|---|---|---|
| first-place | 55daef1 | detailed placement | -266.8 | -705.1 | -8.2 (FF) | | | 9,401 | [placement.rst](placement.rst) |
| place-2 | 55daef1 with early edits | detailed placement | -237.8 | -622.1 | -12.9 (FF) | | | 9,058 | [placement.rst](placement.rst) |
| trial-a1a2f06 | a1a2f06 | detailed placement | -87.6 | -85.4 | -14.7 (FF) | | | 9,147 | [placement.rst](placement.rst) |
| trial-a1a2f06 | a1a2f06 | clock tree and repair | -182.5 | -185.1 | +7.8 (FF) | | | 10,598 | [placement.rst](placement.rst) |
| trial-a1a2f06 | a1a2f06 | global route, stopped | | | | overflow after 21 iterations | | | [clock_tree.rst](clock_tree.rst) |
| trial2-4144bc5 | 4144bc5 (comments aside) | detailed placement | -25.6 | -0.3 | -13.9 (FF) | | | 9,447 | [placement.rst](placement.rst) |
| r1 | 4144bc5 | detailed placement | -23.8 | -0.07 | -14.0 (FF) | | | 9,756 | [clock_tree.rst](clock_tree.rst) |
| r1 | 4144bc5 | clock tree and repair | -220.3 (reset path), +3.5 core_clk | -1.5 | +1.3 (FF) | | | 11,110 | [clock_tree.rst](clock_tree.rst) |
| r1 | 4144bc5 | global route, stopped | | | | overflow after 6 iterations | | | [clock_tree.rst](clock_tree.rst) |
| r2 | 904cf1a | synthesis, gate simulation | | | | | | 8,119 | [sizing.rst](sizing.rst) |
| t45 | 9304527 (45 entries) | detailed placement | -115.6 | -0.48 | -13.9 (FF) | | | 9,293 | [sizing.rst](sizing.rst) |
| size-49 | a1a2f06, 49 entries | synthesis | | | | | | 8,122 | [sizing.rst](sizing.rst) |
| f1 | 50ce51c (frozen), outline c1cb45e | detailed placement | +61.2 | 0 | -13.6 (FF) | | | 9,319 | [route.rst](route.rst) |
| f1 | 50ce51c | clock tree and repair | +15.2 | 0 | -0.3 (FF) | | | 10,612 | [route.rst](route.rst) |
| f1 | 50ce51c | global route and repair | -9.4 | -0.06 | +9.5 (FF) | 0 | | 10,711 | [route.rst](route.rst) |
| f1 | 50ce51c | detailed route, stopped after the first pass | | | | | 53,133 | | [route.rst](route.rst) |
| f2 | 50ce51c, far registers by square | global route and repair | +2.4 | 0 | +5.7 (FF) | 0 | | 10,720 | [route.rst](route.rst) |
| f3 | 50ce51c, and a buffer at the clock pin | global route and repair | +1.3 | 0 | +10.0 (FF) | 0 | | 10,693 | [route.rst](route.rst) |
| f3 | 50ce51c | detailed route and fill, extracted | -168.1 | -20.6 | -7.9 (FF) | | 0 | 10,693 | [route.rst](route.rst) |
| f3 | 50ce51c | ECO, stopped by congestion in its incremental global route | | | | | | | [route.rst](route.rst) |
| f3 | 50ce51c | first ECO (new nets timed with no wire), rerouted and extracted | -454.0 | -51.2 | -4.9 (FF) | | 0 | | [route.rst](route.rst) |
| f3 | 50ce51c | second ECO (sizing rounds on extracted wires, a3a1bf2), rerouted and extracted | -80.9 | -2.1 | +3.5 (FF) | | 0 | 10,711 before hold repair | [route.rst](route.rst) |
| f3 | 50ce51c | threshold-voltage swap of the ECO database (copy), extracted | -19.9 | -0.02 | +3.5 (FF) | | | | [route.rst](route.rst) |
| f3 | 50ce51c | whole sign-off run on the ECO database (a3a1bf2): SIGNOFF OPEN, slack and electrical open | -80.9 | -2.1 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| f4 | 50ce51c, 0.45 on M2 and 0.35 on M3 | global route, stopped in overflow after 22 extra iterations | | | | overflow | | | [route.rst](route.rst) |
| f3 rebuilt | 50ce51c, flow f4fa652 | `make signoff` from an empty checkout: every stage, threshold-voltage swap, whole sign-off (OPEN) | -19.9 | -0.02 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| f3 final-eco | 50ce51c | last sizing ECO on the swapped database, before routing (extracted wires, 15 cells changed) | +10.3 | 0 | +3.5 (FF) | | | 10,737 | [route.rst](route.rst) |
| f3 final-eco | 50ce51c | its detailed route of 79, then 46 changed nets, every other wire kept; stalled and stopped after five and three iterations in two runs | | | | | 1,527 and 1,627 | | [route.rst](route.rst) |
| f3 final-eco | 50ce51c | third detailed route of the same ECO, stopped after its first iteration to read the violation report: 1,364 of 1,795 on 205 unchanged clock nets | | | | | 1,795 | | [route.rst](route.rst) |
| f3 final-eco | 50ce51c | fourth detailed route of the same ECO, every clock net's guides kept as well, stopped after its first iteration: 1,326 violations still on clock nets, 181 of them nets with the tree's non-default rule | | | | | 1,790 | | [route.rst](route.rst) |
| f3 sized | 50ce51c, flow of 4a79516 before its rounds were named | first round of the last sizing ECO in the flow, nets not routed again without their non-default rule: routed clean in seven iterations; whole sign-off run FAIL (stale pending row for slack), electrical open with 2 slew pins at SS | +2.9 | 0 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| f3 sized, final | 50ce51c, flow 588d687 | two rounds of the last sizing ECO: the first again (byte-identical database), then a second on its extracted wires, which moved a slew driver 37 um; routed clean, whole sign-off run stopped after its timing groups | -128.3 | -6.8 | | | 0 | 10,738 estimated | [route.rst](route.rst) |
| f3 final-eco | 50ce51c, flow 1b51422 | `make signoff` at de17ecd: the one-round last sizing ECO (the same database as the first round), whole sign-off run SIGNOFF OPEN, 27 passed, electrical open with 2 slew pins at SS | +2.9 | 0 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| f3 final | 50ce51c, flow b0bc50c (by hand, then under `make`) | second round of the last sizing ECO on the first's extracted wires: one slew driver sized, 2 nets rerouted clean in five iterations, extracted | +2.9 | 0 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| f3 final | 50ce51c, flow b0bc50c | `make signoff` at b0bc50c: both rounds of the last sizing ECO, whole sign-off run SIGNOFF PASS, 28 passed; own scripts pass | +2.9 | 0 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| f3 final | 50ce51c, commit fe4f819 | `signoff run --release` on the same build: SIGNOFF PASS, 29 passed, record included | +2.9 | 0 | +3.5 (FF) | | 0 | 10,534 | [route.rst](route.rst) |
| x1 | 50ce51c, scripts of f92597a on f3's placement (estimate scaled on every net at global route only) | global route and repair | -40.8 | -0.23 | -72.4 (FF) | 0 | | 10,533 | [closure.rst](closure.rst) |
| attempt 1 | 50ce51c, flow f92597a | `make signoff` from an empty build folder, stopped at the tree stage on x1's result | | | | | | | [closure.rst](closure.rst) |
| x2 | 50ce51c, scripts of 1d5be1d on f3's placement | clock tree and repair | +1.3 | 0 | -1.1 (FF) | | | 10,263 | [closure.rst](closure.rst) |
| x2 | 50ce51c, scripts of 1d5be1d | global route and repair | -8.9 | -0.05 | -12.6 (SS) | 0 | | 10,451 | [closure.rst](closure.rst) |
| attempt 2 | 50ce51c, flow 1d5be1d | `make signoff` from an empty build folder: global route and repair (reports identical to x2) | -8.9 | -0.05 | -12.6 (SS) | 0 | | 10,451 | [closure.rst](closure.rst) |
| attempt 2 | 50ce51c, flow 1d5be1d | detailed route and fill, extracted; stopped in the post-route ECO after 2 h 13 min (driver lookup fault) | -43.3 | -0.14 | -12.7 (SS) | | 0 | 10,451 | [closure.rst](closure.rst) |
| attempt 2 trial | 50ce51c, post-route ECO with the lookup fix and the first form of its slew buffers (before 860e472), by hand on attempt 2's filled database | post-route ECO before routing, estimated; its reroute stopped with DRT-1231 after 26 min | +10.1 | 0 | 0.0 (FF) | | 1,642 at the stop | 10,470 | [closure.rst](closure.rst) |
| attempt 3 trial | 50ce51c, post-route ECO of 2521a0e, by hand on attempt 2's filled database | post-route ECO before routing, estimated (4 slew buffers); its reroute stopped by hand in its second iteration, as attempt 3's detailed route needed the memory | +10.8 | 0 | 0.0 (FF) | | | 10,470 | [closure.rst](closure.rst) |
| attempt 3 | 50ce51c, flow 2521a0e (post-route scripts of aaa53ca) | `make signoff` from an empty build folder: clock tree and repair | +1.5 | 0 | -1.1 (FF) | | | 10,301 | [closure.rst](closure.rst) |
| attempt 3 | 50ce51c, flow 2521a0e | global route and repair | +8.3 | 0 | -1.3 (FF) | 0 | | 10,610 | [closure.rst](closure.rst) |
| attempt 3 | 50ce51c, flow 2521a0e | detailed route: 66 violations after nine iterations, stopped by hand 2 h 38 min after it began as not converging; misses the 5 h | | | | | 66 | | [closure.rst](closure.rst) |
| f3 final | 50ce51c, commit 3080ede | `signoff run --release` on run f3's signed-off build folder, beside r1's detailed route: SIGNOFF PASS, 29 passed, with the three project rows in `signoff/pending` | +2.9 | 0 | +3.5 (FF) | | 0 | 10,534 | [release.rst](release.rst) |
| r1 | 50ce51c, flow b0bc50c (commits 79a3fb4, then 3080ede) | release build, `make signoff` from an empty build folder: every flow stage to the final database and GDS in 5 h 41 min, each database from detailed routing on byte-identical to run f3's; whole sign-off run SIGNOFF PASS, 28 passed; hand-off check and own scripts pass | +2.9 (f3's database) | 0 | +3.5 (FF) | | | 10,534 | [release.rst](release.rst) |
| m1 | c87d31d (the four mends), flow b0bc50c | `make` from an empty build folder: global route and repair, no overflow; detailed routing under way | +0.7 | 0 | +6.6 (FF) | 0 | | 10,665 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow b0bc50c | detailed route (ten iterations to 0 violations), fill, extraction; first ECO under way | -181.1 | -17.99 | -7.7 (FF) | | 0 | 10,665 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow b0bc50c | first ECO: sizing and repair to +30.2 ps on its estimate, 1,799 nets rerouted; the reroute stopped on DRT-1231 after 7 minutes; stage run again from commit 7ecc934 | | | | | | | [mended.rst](mended.rst) |
| m1 | c87d31d, flow c749beb for the ECO | first ECO again: its reroute stopped on DRT-1231 twice more (two pins at 43 minutes, then the second of them); the fourth route was at 60% of its third iteration (25,931 violations) when m1 was stopped by hand, unfinished | | | | | | | [mended.rst](mended.rst) |
| m1 | c87d31d, flow 8593dde for the ECO | first ECO with a whole reroute (every wire removed, 17 iterations to 0 violations in 2 h 19 min, 41.8 GB peak), extracted | -18.0 | -0.16 | +4.8 (FF) | | 0 | 10,719 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow 8593dde | threshold-voltage swap (82 cells to SL), extracted | +14.4 | 0 | +4.8 (FF) | | | 10,719 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow 8593dde | last sizing ECO, first round: one buffer resized, 2 nets rerouted; stopped on `findInst` of an escaped name before its route (mended in 9bdcb37), then in its route on DRT-1231 (retry added in 1fe80d1) | | | | | | 10,719 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow 095b9f1 | the same round's route with the retry and the tree's clock nets kept: three stops on DRT-1231, then 65 iterations ending at 256 violations on the rerouted scan-enable nets; the stage did not fail (test added in 031ac97), stopped by hand in the second round | | | | | 256 | 10,719 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow 6b84355 | last sizing ECO with threshold-voltage swaps first: 52 cells swapped inside the incremental global route, whose end removed the wires of their 162 nets; nothing routed, extracted hold -11.1 ps (SS); the second round's route stopped on DRT-1231, stopped by hand | +15.3 | 0 | -11.1 (SS) | | | 10,719 | [mended.rst](mended.rst) |
| m1 | c87d31d, flow ffbb707 | last sizing ECO, swaps before the incremental route: 52 cells swapped, nothing resized or routed, parasitics equal to the swapped database's; second round changed nothing; GDS | +14.4 | 0 | +4.8 (FF) | | 0 | 10,719 | [mended.rst](mended.rst) |
| m1 | c87d31d, commit ffbb707 | `make signoff`: whole sign-off run SIGNOFF PASS, 28 passed; hand-off check (42), floorplan and scan check, final checks, scan shift and four-state run pass | +14.4 | 0 | +4.8 (FF) | | 0 | 10,516 | [mended.rst](mended.rst) |
| m1 | c87d31d, commit 39e7a32 | `signoff run --release` on m1's signed-off build: SIGNOFF PASS, 29 passed, with the three project rows in `signoff/pending` | +14.4 | 0 | +4.8 (FF) | | 0 | 10,516 | [mended.rst](mended.rst) |
| r3 | c87d31d, commit 39e7a32 | `make signoff` from an empty build folder, for release 1.0: through detailed route, fill and extraction, each database from the tree on and the routed and filled databases byte-identical to m1's; first ECO under way when the machine's working time ended (lost) | -181.1 | -17.99 | -7.7 (FF) | | 0 | 10,665 | [mended.rst](mended.rst) |
| r3 | c87d31d, commit 39e7a32 | `make signoff` resumed by `make` at the first ECO (17 iterations to 0 violations in 2 h 45 min, 41.3 GB peak) and run to its end: eco, swapped, sized and final databases and final netlist byte-identical to m1's, GDS apart from header dates; whole sign-off run SIGNOFF PASS, 28 passed, figures equal to m1's; hand-off check (42), floorplan and scan check, final checks, scan shift and four-state run pass; flow stages sum to 5 h 54 min | +14.4 | 0 | +4.8 (FF) | | 0 | 10,516 | [mended.rst](mended.rst) |
| r3 | c87d31d, commit 3633f9b | `signoff run --release` on r3's build: SIGNOFF PASS, 29 passed, record 18 of 18, with the three project rows in `signoff/pending` | +14.4 | 0 | +4.8 (FF) | | 0 | 10,516 | [mended.rst](mended.rst) |
| r3 | c87d31d, commit e167b6f | release 1.0: `signoff run --release` on r3's build again, with r3's figures in the pending rows: SIGNOFF PASS, 29 passed, record 18 of 18, with the three project rows in `signoff/pending` | +14.4 | 0 | +4.8 (FF) | | 0 | 10,516 | [mended.rst](mended.rst) |
