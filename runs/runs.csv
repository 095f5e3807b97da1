run,level,commit,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
tile-001,rir_tile,b732642,placement,-22.7,-174.2,,,,3169,"first full-size placement: 16,513 cells synthesized, core 66.9 x 67.0 um at 68%, ideal clocks"
top-001,rir_top,b732642,placement,32.0,0.0,19.8,,,51345,"first full-size placement with the placed tile's views: 15,958 cells synthesized, outline 374.8 x 187.4 um, ideal clocks"
top-002,rir_top,b732642,global route (failed),2.1,0.0,8.0,38035,,,"M7 straps 10.8 um a net over the tile's M5 pairs, column pitch 75.6 um; spine 44.8 um left 0.7 um between the spine SRAMs and the tile pin edges; figures after the clock tree, placed tile views"
top-003,rir_top,b732642,global route,-13.8,-137.1,7.9,8544,,52451,"spine 54 um: overflow over the bin SRAMs and at the tile pin edges; raster SRAM clock pins on a shared leaf at 433 ps slew; placed tile views"
top-004,rir_top,b732642,detailed route,39.5,0.0,-9.8,134,0,52301,"spine 64 um, outline 405.0 x 202.5 um, SRAM clocks behind their own buffers; hold misses on scan-in paths and SRAM inputs; placed tile views, tile cell empty in the GDS"
top-005,rir_top,b732642,GDS,40.2,0.0,-7.4,134,0,,"repair on the routed wires: 9 hold misses left (APB inputs, SRAM inputs); placed tile views, tile cell empty in the GDS"
top-006,rir_top,b732642,GDS,6.1,0.0,7.2,96,0,,"routed tile views and tile GDS merged; tiles clocked 300 ps ahead of the top's registers; one ICG enable at -17.6 ps at global route, closed by the routed repair"
top-007,rir_top,b732642,GDS,17.0,0.0,9.1,117,0,52373,"as top-006 with the team's routed repair hook and repair settings; global route -24.8 ps on the same ICG enable; whole sign-off run on this database"
tile-002,rir_tile,764b7b7,clock tree,-31.0,-1447.2,2.9,,,,"clock tree with the stock price of repair: skew-bounded RVT tree (318 buffers, 250-263 ps), repair stopped on its price of area; the stage-6 to 7 squarer path loses 40 ps to clock-gate branches and derates"
tile-003,rir_tile,764b7b7,signoff,8.2,0.0,7.6,0,0,3422,"area per period 20 in repair: -12.9 ps after the tree, -7.1 at global route, +8.2 routed (sign-off 8.169 ps setup, 9.686 ps hold); 0 overflow, 0 router DRC; RVT/LVT only, no SLVT"
ci-001,both,0b845f4,GDS,17.0,0.0,9.1,,0,,"make ci from a clean clone with an empty HOME: 19 steps passed in 19 min 51 s; tile routed +8.2/+7.6 ps and top +17.0/+9.1 ps, the same as tile-003 and top-007"
ci-002,both,fb75b5c,GDS,17.0,0.0,9.1,,0,,"make ci from a clean clone after the clock tree bounds moved into tools/: 19 steps passed in 13 min 31 s; tile +8.2/+7.6 ps and top +17.0/+9.1 ps as before"
tile-004,rir_tile,a9c4571,signoff,8.2,0.0,7.6,0,0,3422,"rebuilt from a clean build folder on a new machine with the settings of tile-003: every stage figure repeats (placed -22.7, tree -12.9, global route -7.1, routed +8.2/+7.6 ps); rebuilt at 2ea663f with the same figures and signed off whole: SIGNOFF PASS, setup +8.17, hold +9.69 ps, IR 0.52%, 16.0 mW"
top-008,rir_top,a9c4571,signoff,5.4,0.0,7.1,119,0,51283,"class-register clock gate opened for every accepted word and the final DEF written from the final database: the gate enable +199.7 placed, +50.7 after the tree, +35.5 ps at global route (was -24.8); worst routed path into u_tile_4/seg_data[14]; 76 M7 bands in the final DEF; rebuilt at 2ea663f with the same figures and signed off whole (26 min on 8 threads): SIGNOFF PASS, setup +5.37, hold +7.21 ps, IR 1.39%, 226.2 mW; figures recorded"
lanes3-trial,rir_tile,c5df47f,synthesis,,,,,,3699,"trial synthesis of the tile at LANES = 3 from a scratch copy of rir_tile.sv, same script and 4 threads: 22,687 cells (4,814 flops, 42 clock gates), 37% over LANES = 2 (16,513 reproduced by the same command); synthesis estimate 19 ps short of 678 ps"
tile-005,rir_tile,a9c4571,GDS,7.8,0.0,3.5,0,0,,"clock tree trial in a build folder of its own: LVT tree buffers without BUFx4, leaf clusters of 30, gate copies allowed; SS insertion 231.5-247.2 down to 209.7-223.8 ps, FF unchanged, no gate copied; routed setup -0.4 and hold -4.1 ps against tile-004, so not kept"
release-1,both,37859ba,signoff,5.4,0.0,7.2,,0,,"make signoff SIGNOFF_FLAGS=--release from a clean clone, 37.5 min on 8 threads: SIGNOFF PASS at rir_tile (+8.17/+9.69 ps, 0.52%, 16.0 mW) and rir_top (+5.37/+7.21 ps, 1.39%, 226.2 mW) with the release bars, all 16 own checks passed, figures as tile-004 and top-008; make handoff RUN=release-1 passed"
ci-003,both,102d76b,GDS,5.4,0.0,7.1,,0,,"make ci from a clean clone with an empty HOME: 21 steps passed in 9 min 33 s (clock-tree check added at both levels); tile +8.2/+7.6 ps and top +5.4/+7.1 ps as in release-1"
tile-006,rir_tile,aa5f6af,GDS,6.0,0.0,6.7,0,0,,"16 spare groups (240 cells) after global placement, release 1.0 repair targets; accumulators into stage 7 lost 2.2 ps of setup (gated branches' early and late arrivals under the derates)"
tile-007,rir_tile,aa5f6af,GDS,5.3,0.0,10.6,0,0,,"as tile-006 with repair targets 10 (setup) and 9 (hold) before routing: hold mended, setup not, since the routed repair kept 2 ps"
tile-008,rir_tile,aa5f6af,GDS,6.6,0.0,9.1,0,0,,"and stage 7 clocked through one BUFx4 after its gate (+15 ps on the required time, lost again on the routed wires)"
tile-009,rir_tile,aa5f6af,signoff,13.0,0.0,9.1,0,0,3523,"and the routed repair keeping 8 (setup) and 6 (hold): sign-off +13.006/+12.224 ps, 16.38 mW, every check but record passed; the top on it read 1.426% of drop"
tile-010,rir_tile,c5e8ffe,signoff,12.4,0.0,7.9,0,0,3511,"kept: targets 5/7 before routing, 8/5 after; sign-off +12.379/+10.124 ps, 16.18 mW, SIGNOFF PASS with --record"
tile-011,rir_tile,c5e8ffe,GDS,5.6,0.0,7.1,0,0,,"as tile-010 without the late stage 7: setup under the floor, not kept"
tile-012,rir_tile,c5e8ffe,GDS,13.7,0.0,7.2,0,0,,"as tile-010 with hold targets 6 and 4: sign-off hold +9.4 ps under the floor, 16.19 mW, not kept"
tile-013,rir_tile,c5e8ffe,GDS,12.3,0.0,4.9,0,0,,"as tile-010 with power recovery after the tree: ran as a full repair with 1,123 hold buffers, not kept"
top-009,rir_top,aa5f6af,signoff,15.7,0.0,10.6,0,0,4800,"18 spare groups (270 cells) at the APB, status and load-engine centres and a 55 um cover, hold targets 9 and 7, on tile-009: sign-off +13.6/+10.1 ps, drop 1.426%, every check but levels (tile record) passed"
top-010,rir_top,c5e8ffe,signoff,22.7,0.0,9.2,0,0,4654,"on tile-010: SIGNOFF PASS with --record, +22.70/+7.60 ps, drop 1.408%, 227.5 mW; flat hold +7.57 ps under the 1.0 floor; a trial with 0.8 um M7 straps in a build of its own read +2.0 ps of setup, not kept"
top-011,rir_top,3c08423,signoff,11.1,0.0,10.7,0,0,4743,"hold repaired to 11 ps before and after routing: sign-off --only slack +11.05/+11.34 ps, figures recorded with --only placement,routing,power,slack,ir (4,743 um2, 227.56 mW, drop 1.408%)"
eco-top,rir_top,a9e27f7,ECO,11.0,0.0,10.8,0,0,,"trial-id-revision, metal-only on top-011 in a build of its own: 18 spares rewired, 0 cells added, moved or removed, 36 nets rerouted (36 in the frozen check), frozen, equiv and slack passed, +11.00/+11.23 ps in sign-off, 305 s"
eco-tile,rir_tile,a9e27f7,ECO,12.4,0.0,7.9,0,0,,"trial-tile-gates, all-layer on tile-010 in a build of its own: 4 cells added, 0 moved or removed, 8 nets rerouted (8), frozen, equiv and slack passed, +12.38/+10.12 ps in sign-off, 173 s; with ECO_MOVE_TEST=1 the frozen check failed on first[0] moved by a site"
release-2,both,960b57c,signoff,11.1,0.0,10.7,,0,,"make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF PASS at rir_tile and rir_top, every own check passed but the Liberty check (u_tile_7/coef_data[45] hold +2.36 ps, unlisted)"
release-3,both,7a44639,signoff,11.1,0.0,10.7,,0,,"release 1.1: make signoff SIGNOFF_FLAGS=--release from a clean clone, 40.5 min on 8 threads: SIGNOFF PASS at rir_tile (+12.38/+10.12 ps, 0.53%, 16.18 mW) and rir_top (+11.05/+11.34 ps, 1.41%, 227.56 mW) with the release bars, all 16 own checks passed (flat +10.54/+10.16 ps), figures as tile-010 and top-011; make handoff RUN=release-3 passed"
ci-005,both,0d2e787,GDS,11.1,0.0,10.7,,0,,"make ci from a clean clone with an empty HOME: 23 steps passed in 10 min 10 s (spare cases and the ECO tests added); tile +12.4/+7.9 ps and top +11.1/+10.7 ps as in release-3"
base-1.0-rebuild,both,37859ba,GDS,,,,,,,"release 1.0 rebuilt at 4 threads in a build of its own, to show the base check failing: make check-base fails on both levels (cells and nets differ); a rebuild of release 1.1 at 4 threads gives release-3's DEFs and passes"
saturated-1,rir_top,4f60968,ECO,-5.5,-5.5,10.8,0,0,,"change saturated, three new registers, CLEAR straight into the sticky register: 49 spares, 85 nets rerouted; sign-off slack -5.458 ps (CLEAR across 266 um), equiv failed on u_sum.saturated (a random-only match), 19 pins over the slew limit"
saturated-2,rir_top,14d0520,ECO,-103.5,-113.6,-0.1,0,0,,"clear_delayed added, two-net resubstitution, detour 1.3: 29 spares, 56 nets rerouted, equiv, electrical, crossings, structure and frozen passed; setup -103.5 ps on the clamp into the sticky register"
saturated-5,rir_top,33bf0a6,ECO,-2.0,-2.0,0.0,0,0,,"clamp flags per lane at g12, sticky and clear_delayed at g16 and g02: the tap on lane 0's INVx1 clamp copy took intensity[0][6] from +43.8 to -2.0 ps"
saturated-6,rir_top,33bf0a6,ECO,10.0,0.0,0.0,0,0,,"that INVx1 copy left untapped: setup +10.0 ps, hold 0.0 ps on the scan link into clamp_flag[1] (its clock leaf 44 ps after its neighbour's)"
saturated-7,rir_top,33bf0a6,ECO,10.3,0.0,10.9,0,0,,"new flops stitched beside a flop on an ungated leaf and sharing it: setup +10.3 ps, hold +10.9 ps (flow), sign-off +10.344/+11.212 ps; 35 spares, 70 nets rerouted, 390 s; the first whole sign-off failed parasitics, power and ir on escaped names, fixed in eco_apply.tcl"
ci-006,both,151a7d6,GDS,10.3,0.0,10.9,,0,,"make ci from a clean clone with an empty HOME: 33 steps passed in 23.7 min, run at low priority beside release-4 (base fingerprint, the change built from the base with its checks and frozen/equiv/slack sign-off, and its function checks added)"
release-4,both,151a7d6,signoff,10.3,0.0,10.9,,0,,"release 1.2: make signoff SIGNOFF_FLAGS=--release from a clean clone, 56 min on 8 threads: base fingerprint passed, change saturated applied (447 s), SIGNOFF PASS at rir_tile (+12.38/+10.12 ps) and rir_top-saturated (+10.34/+11.21 ps, 1.41%, 227.58 mW) with the release bars, all 19 own checks passed (flat +10.23/+10.16 ps, masks M2-M7 and V1-V6 only, 48 of 79 DRC windows under the rerouted wiring drawn); make handoff RUN=release-4 passed"
ci-007,both,d82f2a2,GDS,10.3,0.0,10.9,,0,,"make ci from a clean clone with an empty HOME on the landing commit, alone on the machine: 33 steps passed in 19.5 min"
tile1600-001,rir_tile_1600,c573a2f,global route,13.6,0.0,7.3,0,,,"1.6 GHz trial, SLVT free in synthesis and the layout's repairs: 16,561 cells synthesized (19.2% SLVT); SLVT 23.0% placed, 33.0% after the tree, 40.7% at global route, over the 32% cap"
top1600-001,rir_top_1600,c573a2f,global route,2.4,0.0,11.6,71,,,"1.6 GHz trial on tile1600-001's views, SLVT free: 15,845 cells synthesized (10.7% SLVT), 21.1% SLVT at global route; pix_ready into the output clock gate +2.35 ps, broadcast into u_tile_7 +2.86 ps"
tile1600-002,rir_tile_1600,c573a2f,signoff,9.66,0.0,7.16,0,0,3754,"no new SLVT in the layout's repairs, threshold stage after routing: SLVT 13.1% placed, 6.7% after the tree, 5.4% routed, 2.9% after the swap-back (RVT 40.2% to 75.2%); whole sign-off: every check passed but the record, drop 0.577%, 18.94 mW"
top1600-002,rir_top_1600,437b4e3,signoff,-107.2,,3.87,443,0,4942,"on tile1600-002, spare radius 55 um: sign-off failed slack (a scan link across the spine into u_output.credit_return/SI -107.2 ps, scan_in into edge_data SI -28.7 ps, broadcast -2.0 ps), the spare distance (60.0 um) and the bench's clear_race run; drop 1.648%, 258.4 mW"
top1600-003,rir_top_1600,437b4e3,GDS,13.5,0.0,4.4,,0,,"spare radius 50 um in a build of its own (6 threads): 23 groups, 345 spares (1.92%), farthest cell 48.0 um; the stage's own timer read +2.5 ps where the flow's report read +13.5 ps"
top1600-004,rir_top_1600,437b4e3,GDS,-4.0,-41.8,10.0,,0,,"and the scan links timed at the core period in the layout flow: sign-off --only slack -2.6 ps on 13 ends (poly_data into edge_data, scan_in[3] into a held SI), each padded for hold that sign-off finds met by 41 ps at FF"
top1600-005,rir_top_1600,2bed079,GDS,15.0,0.0,12.8,,0,,"and the threshold stage speeding the paths under 15 ps first: 94 steps towards SLVT, then RVT 64.3% to 91.3% (SLVT 0.3%); the stage's timer +15.0 ps, hold at FF +12.8 ps"
ci-008,all,0081586,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, at low priority beside release-5, with the grade's third lane: 54 steps passed and one failed in 31.8 min (the grade's routing gate read the flow's routed report from before the threshold stage, -4.0 ps; the gate now reads the stage's timing)"
release-5,all,0081586,signoff,10.6,0.0,11.9,,0,,"release 1.3: make signoff SIGNOFF_FLAGS=--release from a clean clone, 104.8 min on 8 threads: both fingerprints passed, SIGNOFF PASS at rir_tile, rir_top-saturated and rir_tile_1600 (+9.66/+7.16 ps, 0.58%, 18.94 mW); rir_top_1600 +10.59/+11.89 ps, 1.65%, 258.72 mW, failed only bench/coverage/mutants/gatesim (the locked bench's clear_race run) and record (one unrecorded figure); every own check of both grades passed; both hand-offs passed"
ci-009,all,15b4f83,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, alone on the machine: 55 steps passed in 30.4 min; the grade's lane took 12 min and the 1.475 GHz lane 30 min on 5 threads each, so the lanes now take 7 and 3 threads"
ci-010,all,bfbec3f,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, alone, with 7 threads in the 1.475 GHz layout lane and 3 in the grade's: 55 steps passed in 32.5 min, longer than ci-009's 30.4 min, so the split went back to 5 and 5"
tile1600-003,rir_tile_1600,dcc337c,GDS,10.0,0.0,6.2,,0,,"repairs read the constraints again on global-route and routed wires; threshold stage on the routed report's SPEF at a 10 ps margin: RVT 70.1%, LVT 26.3%, SLVT 3.5%; sign-off --only slack +9.96/+10.71 ps (the flow's final report before it was one corner a session)"
tile1600-004,rir_tile_1600,dcc337c,GDS,10.0,0.0,10.6,,0,,"and the input hold trim after the repair on global routes (3 buffers out): sign-off --only slack +9.90/+10.69 ps; the stage within -0.17 to +0.11 ps of sign-off on its ten worst endpoints by either reading (runs/grade-1600/003)"
tile1600-005,rir_tile_1600,dcc337c,views,10.0,0.0,10.6,,0,,"the same layout, its final report one corner a session and its views from that report's SPEF: minimum period at SS 629.08 to 615.09 ps; port paths within 0.01 ps of sign-off"
top1600-006,rir_top_1600,dcc337c,GDS,9.8,0.0,9.7,,0,,"repairs read the constraints again on global-route and routed wires (the tree step's reference register lay 12 ps early at SS on global routes); stage on the routed report's SPEF at 10 ps: polygon inputs 481 to 374 buffers, hold at FF 32.0 ps in the flow's final report"
top1600-007,rir_top_1600,dcc337c,GDS,10.0,0.0,10.3,,0,,"and the tree step leaving the inputs' hold to the repair on global routes: polygon inputs 422 buffers, hold 37.7 ps, the tree step's setup -51.9 ps on pix_ready; dropped"
top1600-008,rir_top_1600,dcc337c,GDS,7.0,0.0,8.5,,0,,"as 006 and the hold buffer next to each input's first gate taken out on global routes where every corner keeps 11 ps without it (66 out): polygon inputs 352 buffers, hold 15.9 ps; sign-off --only slack failed min_period at the tiles' clock pins by 4.08 ps (tile view 629.08 ps, from the router's extraction)"
top1600-009,rir_top_1600,dcc337c,GDS,8.5,0.0,11.2,,0,,"as 008 on tile1600-005's views (49 out): polygon inputs 383 buffers, setup +8.53, hold +21.89 ps; sign-off --only slack +8.53/+11.21 ps, equal to the flow's final report at every port group; the stage +2.03 ps above sign-off on the worst input path, so the top's margin becomes 12.5 ps"
release-6,all,0c6534e,signoff,12.4,0.0,10.1,,0,,"make signoff SIGNOFF_FLAGS=--release from a clean clone, 98 min on 8 threads: both fingerprints passed, SIGNOFF PASS at rir_tile and rir_top-saturated; rir_tile_1600 failed only record (cell area and wire length moved over 2%, since recorded) and so rir_top_1600 failed levels, with bench, coverage, mutants and gate-level runs passing at 625 ps; own checks failed: the grade's Liberty check (views and flat timing on two extractions) and the top's clock bounds; the flow's final report equal to sign-off at the top's port groups"
ci-011,all,dba45cf,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, at low priority beside release-7: 56 steps passed and one failed in 25.9 min; the race ran at 625 and 678 ps (4 and 5 s); the grade top's clock check failed two fast skew bounds (37.1 and 41.3 ps against 33 and 36 ps) on the release's tree, re-based in d089279"
release-7,all,dba45cf,signoff,,,,,0,,"make signoff SIGNOFF_FLAGS=--release from a clean clone; stopped 27 minutes in, in the 1.475 GHz tile's sign-off, after CI run ci-011 showed that the grade top's clock check would fail two fast skew bounds on its tree (re-based in d089279); the grade's layouts up to then equalled release-6's"
ci-012,all,d089279,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, at low priority beside release-8: 57 steps passed in 24.3 min, the race at 625 and 678 ps among them, and the grade top's clock check on the re-based bounds"
release-8,all,d089279,signoff,12.4,0.0,10.1,,0,,"release 1.3.1: make signoff SIGNOFF_FLAGS=--release from a clean clone, 96.6 min on 8 threads (the first 24 beside ci-012): both fingerprints passed, SIGNOFF PASS at rir_tile, rir_top-saturated, rir_tile_1600 (+10.46/+10.69 ps, 0.54%, 18.62 mW) and rir_top_1600 (+12.39/+10.14 ps, 1.62%, 255.48 mW); all 49 steps passed, every own check of both grades among them; flat +10.54/+10.70 ps; both hand-offs passed; the grade's layouts equal release-6's"
base-1.3.1,all,d089279,signoff,12.4,0.0,10.1,,0,,"release 1.3.1 rebuilt: make signoff SIGNOFF_FLAGS=--release THREADS=8 from a fresh clone with an empty build folder, 181.6 min beside the trials of this job: all steps passed, SIGNOFF PASS at all four configurations, both fingerprints; its sign-off runs are the before of run record grade-1600 004 (power split and cells by origin)"
tile1600-006,rir_tile_1600,2fccfdf,GDS,10.5,0.0,,,,,"trial, settings uncommitted: RVT tree of BUFx4 to BUFx24, root BUFx24, leaf clusters of 64 within 60 um at a 50 ps slew aim; registers 230.8-249.8 ps at SS, 310 buffers; 18.709 mW (power-only run)"
tile1600-007,rir_tile_1600,2fccfdf,GDS,10.5,0.0,,,,,"trial, settings uncommitted: 006 with every clock gate split into copies of up to 64 registers as ICGx8DC (the stage 7 gate whole); registers 208.5-258.7 ps, skew 50.2 ps, 208 buffers; 18.647 mW, clock 2.27 mW"
tile1600-008,rir_tile_1600,2fccfdf,GDS,10.5,0.0,,,,,"trial, settings uncommitted: 007 with the stage 7 gate split too and each copy delayed; registers 217.6-274.3 ps, skew 56.7 ps; power not run"
tile1600-009,rir_tile_1600,2fccfdf,GDS,10.5,0.0,,,,,"trial, settings uncommitted: 007 with the upper tree by hand (root, six branch buffers, gates and buffers of free register groups at level two, trees built below them only); registers 209.8-272.4 ps, skew 62.5 ps; 18.847 mW, clock 3.19 mW"
tile1600-010,rir_tile_1600,2fccfdf,GDS,10.5,0.0,6.7,,,,"trial, settings uncommitted: 006 in LVT; registers 195.2-219.0 ps, skew 23.9 ps, 337 buffers; 18.753 mW"
tile1600-011,rir_tile_1600,2fccfdf,GDS,10.5,0.0,,,,,"trial, settings uncommitted: 006 with the router's power recovery on the global routes (port paths held) and up to 20 rounds of input hold trim: the recovery changed no cell, the second trim round took no buffer"
tile1600-012,rir_tile_1600,2fccfdf,GDS,10.5,0.0,,,,,"trial, settings uncommitted: 006 with the repairs' area priced at 8%: 2,875 repair buffers; 18.120 mW"
tile1600-013,rir_tile_1600,2fccfdf,GDS,10.5,0.0,10.7,,,,"trial, settings uncommitted: 006 with area priced at 3%: 2,187 repair buffers; 17.563 mW"
tile1600-014,rir_tile_1600,78a50ff,signoff,10.4,0.0,10.5,,0,3539,"LVT tree of 010 and area priced at 3%, the release 1.4 settings: registers 194.8-218.7 ps at SS (skew 23.8), 111.6-126.8 ps at FF (15.2), 337 buffers; sign-off +10.44/+10.51 ps, 17.526 mW, figures recorded; the layout equals the trial's byte for byte"
tile1600-015,rir_tile_1600,2fccfdf,GDS,10.5,0.0,8.3,,,,"trial, settings uncommitted: 014 with area priced at 1.2%: 17.519 mW, hold +8.3 ps after the threshold stage"
top1600-010,rir_top_1600,2fccfdf,route,-13.2,-13.2,9.6,,,,"trial, settings uncommitted: tile pins off the tree and on an LVT trunk, RVT tree of five sizes, tile of tile1600-006; the threshold stage stopped at -12.9 ps: u_output.u_output_gate's enable from pix_ready"
top1600-011,rir_top_1600,2fccfdf,GDS,12.0,0.0,11.9,,,,"trial, settings uncommitted: LVT tree, LVT trunk every 110 um, aim +2.5 ps, gates under 25 ps moved by a BUFx4, tile of tile1600-014; registers 397.4-455.1 ps, tiles' 408.4-438.5 ps, top minus tiles -8.4/-15.1 ps (FF out of bounds); sign-off slack passed"
top1600-012,rir_top_1600,2fccfdf,cts,,,,,,,"trial, settings uncommitted: 011 with aim +10 ps and a BUFx2 for gates, trunk at 110 um and at one long hop; stopped after the tree step: the long hop read the pins 17 ps later, and the wait loop delayed both sides"
top1600-013,rir_top_1600,78a50ff,signoff,12.2,0.0,7.6,,0,4831,"release 1.4 settings: registers 409.4-452.1 ps at SS, tiles' 409.3-441.5 ps, top minus tiles +2.5/-7.6 ps, chip skew 42.8/27.2 ps, 582 buffers; sign-off +12.19/+7.55 ps (hold at apb_pwdata), figures recorded; flat +10.50/+8.13 ps; stage correlation 10 + 0.61 ps"
release-9a,all,9e85121,synthesis,,,,,,,"make signoff SIGNOFF_FLAGS=--release from a fresh clone; stopped 3 minutes in, because the cell origin of the grade's top would fail on the tile trunk's buffers (fixed in 630088f); the stopped script went on to later steps, which wrote a sign-off folder of the tile"
release-9b,all,630088f,signoff,,,,,,,"make signoff SIGNOFF_FLAGS=--release from a fresh clone, started beside ci-013; stopped after 49 minutes: the tile's sign-off refused an out folder that held the files of release-9a's stopped steps, and so the changed top's power would have counted the tile from Liberty; every flow step and both fingerprints had passed"
ci-013,all,630088f,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, at low priority beside release-9b and release-9: 58 steps passed in 42.7 min; the 1.475 GHz lane set the time, the grade's lane (the new trees, both levels through routing and their checks) took 25 min"
release-9,all,ef55568,signoff,12.2,0.0,7.6,,0,,"release 1.4: make signoff SIGNOFF_FLAGS=--release THREADS=8 from a fresh clone, 156.2 min: all 53 steps passed, both fingerprints, SIGNOFF PASS at rir_tile, rir_top-saturated, rir_tile_1600 (+10.44/+10.51 ps, 0.74%, 17.53 mW) and rir_top_1600 (+12.19/+7.55 ps, 1.53%, 246.74 mW); every own check of both grades and the power split and cells by origin of every level; the grade's layouts equal tile1600-014's and top1600-013's"
handoff-001,all,486f0ab,signoff,,,,,,,"release-9's hand-offs timed from their own files in OpenSTA against sign-off by group of paths, setup at SS and hold at FF, both modes (run record hand-off 001): release 1.2's missed on 140 groups (tile setup read 8.60 against 12.38 ps, top 6.52 against 10.34 ps; the router's timer read the top at -29.70 ps), the grade's on its port groups by 0.79 to 2.88 ps (one reference register for both corners)"
handoff-002,all,486f0ab,signoff,10.7,0.0,11.2,,,,"on release-9's build: make record on the tile, the top and the changed top (each SPEF equal to sign-off's after the header), the changed top's sign-off timing on the tile's views of record (+10.673/+11.212 ps, recorded), Liberty check (four listed hold pins, +2.09 to +2.46 ps), both hand-offs with constraints resolved for each corner, every group of both hand-offs equal to sign-off to 0.000 ps"
ci-014a,all,6816f6b,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, alone; stopped after 34 min: the record steps ran with the checks' thread count, which the synthesis stage's hash holds, so the tile's record rebuilt the tile and the top's rebuilt the top (fixed in 18342c4); every step that had ended had passed"
ci-014,all,18342c4,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, with nothing else running: 62 steps passed in 35.8 min (aim 30); the change's chain set the time (tile flow 312 s, top flow 485 s, base fingerprint 64 s, the change 748 s, its sign-off 536 s), with each level's checks and record beside it; the floorplan checks took 3 and 24 s (209 and 360 s in ci-014a)"
release-10,all,53a2c6b,signoff,12.2,0.0,7.6,,0,,"release 1.4.1: make signoff SIGNOFF_FLAGS=--release THREADS=8 RUN=release-10 from a fresh clone, 205.4 min: all 58 steps passed, both fingerprints, SIGNOFF PASS at rir_tile (+12.379/+10.124 ps), rir_top-saturated on the tile's views of record (+10.673/+11.212 ps; release-9 +10.344), rir_tile_1600 (+10.435/+10.507) and rir_top_1600 (+12.194/+7.554); SPEF of record equal to sign-off's on the tile and the changed top; Liberty check with four listed pins; both hand-offs timed against sign-off, every group 0.000 ps"
reset-repair-1,rir_top,d1ce2c6,ECO,,,,,,,"trial, patches uncommitted: saturated and the reset repair in one patch on release 1.1's layout, the load sequence without its DONE state and LOAD_PENDING from three terms; stopped at the patch: 74 spare gates, four OAI21 and one AOI21 short"
reset-repair-2,rir_top,d1ce2c6,ECO,,,,,,,"trial, patches uncommitted: the sequence kept and started on the load record, state[0] rebuilt from the sequence's leaves; stopped at the patch: a NAND2 at group g00 needs read_address[7] over 202 um with no repeater chain"
reset-repair-3,rir_top,d1ce2c6,ECO,,,,,,,"trial, patches uncommitted: the record entering the sequence's reset branch, resubstitution terms within 60 um; stopped at the patch: 38 gates, a clamp flag's driver fanned out to AOI21 spares across 486 um"
reset-repair-4,rir_top,d1ce2c6,route,-3.5,-3.5,,,,,"trial, patches uncommitted: made on release 1.2's layout (base saturated), the core reset on the clamp flags and SATURATED: 27 spares; setup -3.5 ps at u_sum.clamp_flag[0] (two gates behind the clamp)"
reset-repair-5,rir_top,d1ce2c6,route,-82.0,,,,,,"trial, patches uncommitted: the clamp flags rebuilt with their inverters in front; the new NAND2 tapped lane 0's clamp net: setup -82.0 ps at load_active, -26.5 ps at intensity[0][6]"
reset-repair-6,rir_top,60fa361,route,-88.9,,,,,,"trial, patches uncommitted: the clamp flags as saturated made them, one register holding SATURATED, the record through the request's synchronizer; the AND into SATURATED went to group g02: setup -88.9 ps at u_sum.saturated"
top-eco-003,rir_top,ff74c84,ECO,4.4,0.0,10.8,0,0,,"reset-repair as committed (saturated_enable beside u_sum.saturated): 32 spares, 65 nets rerouted; setup +4.4 ps at u_sum.saturated; its synthesis read the tiles' RTL too; release 1.5's first fingerprint, on a machine since replaced"
top-eco-004,rir_top,0360d9a,ECO,4.4,0.0,10.8,0,0,,"the same change with the level's own RTL list in its synthesis, after release 1.2's change had failed to rebuild on the whole list: the same spares and figures, two patch nets routed otherwise; sign-off stopped after its drop check with every step that it reached passed, setup +4.4 ps against the change's 5 ps target"
top-eco-005,rir_top,4d73544,signoff,10.7,0.0,11.1,0,0,,"the enable taken into release 1.2's AOI21 at u_sum.saturated's D (absorb): 32 spares, 65 nets rerouted, 400 s; flow +10.3/+10.8 ps (u_tile_6/seg_data[7] as in release 1.2), patched pins' hold at FF 23.1 ps or more; sign-off alone, recorded: SIGNOFF PASS, +10.666/+11.140 ps, 1.41% drop, 227.59 mW, all nine goals; the final netlist equivalent to the RTL in 10 s; every own check passed with the change's clock bounds; release 1.5's fingerprint"
top1600-014,rir_top_1600,4be0a44,signoff,11.5,0.0,11.7,,0,,"release 1.5's grade top: the grade's flow on the saturated and reset-repair patches, spare radius 52 um (22 groups, 330 spares); final report +11.5/+11.7 ps; sign-off alone, recorded: SIGNOFF PASS, +11.506/+11.749 ps, 1.53% drop, 246.72 mW; renderer registers 389.6 to 439.2 ps at SS, skew over both levels 49.7/31.1 ps; every own check of the grade passed, flat +10.50/+10.51 ps"
tile-signoff-1.5,rir_tile,69d7164,signoff,12.4,0.0,10.1,,0,,"rir_tile signed off again on the rebuilt build beside release 1.5's tops (the tile does not change): SIGNOFF PASS, +12.379/+10.124 ps, figures equal to the record"
tile1600-signoff-1.5,rir_tile_1600,69d7164,signoff,10.4,0.0,10.5,,0,,"rir_tile_1600 signed off again on the rebuilt build (the tile does not change): SIGNOFF PASS, figures equal to the record"
ci-015,all,69d7164,GDS,,,,,0,,"make ci from a clean clone with an empty HOME, at low priority beside the last 18 minutes of release 1.5's top sign-off and the hand-offs: 64 steps passed in 32.6 min; release 1.2's change rebuilt on 5 threads and matched its fingerprint, release 1.5's change (523 s) matched its fingerprint, and its final netlist proved equivalent in 11 s"
handoff-003,all,eae37db,signoff,,,,,,,"release 1.5's hand-offs written from this build (make handoff and the grade's, run release-1.5-levels, README uncommitted in the tree) and timed from their own files in OpenSTA against the four sign-off runs: every group of rir_tile and rir_top agrees at SS and FF (0.000 ps) at both grades"
release-1.5-bars,all,18c94f5,signoff,10.7,0.0,11.1,,0,,"signoff run --release -j 8 on this build, one level at a time after the hand-offs: SIGNOFF PASS at rir_tile (5 min), rir_top-reset-repair (31 min, 31 steps, record included), rir_tile_1600 (4 min) and rir_top_1600 (31 min); not the whole make signoff from a clean checkout"
release-11a,all,749963c,signoff,10.7,0.0,11.1,,0,,"release 1.5: make signoff SIGNOFF_FLAGS=--release THREADS=8 RUN=release-11 from a fresh clone with an empty build, 115 min, all 60 steps passed with the same figures as release-11; superseded because the clone did not lie beside the locked limits, so every sign-off reported lock not applicable and the lock was not compared"
release-11,all,da8efb0,signoff,10.7,0.0,11.1,,0,,"release 1.5: make signoff SIGNOFF_FLAGS=--release THREADS=8 RUN=release-11 from a fresh clone with an empty build, 129 min: all 60 steps passed; fingerprints of releases 1.1, 1.2 and 1.5; SIGNOFF PASS with lock compared at rir_tile (+12.379/+10.124 ps), rir_top-reset-repair (+10.666/+11.140 ps), rir_tile_1600 (+10.435/+10.507) and rir_top_1600 (+11.506/+11.749); both hand-offs timed against sign-off, every group agrees"
