run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,synthesis,,,,,,11128,"LANES 8; 40,266 cells; area with macros; estimate met 941 ps"
r02,detail_place,0.0110,0.0,-0.0076,0,,12227,"LANES 8; ideal clocks; hold before the tree; overflow from a trial global route; not routed"
r03,cts,0.0062,0.0,0.0095,,,13005,"SS and FF; estimated wires; hold at FF; port buffers; 7,220 hold buffers"
r03,global_route,0.0300,0.0,0.0100,0,,13142,"estimated on global routes; layer adjustment 0.15"
r03,detail_route,0.0517,0.0,0.0075,0,0,13142,"extracted wires; drc is the router's count"
r03,finish,0.0517,0.0,0.0075,0,0,13142,"fill; drc from the router's check of the whole die"
r03,signoff,0.0955,0.0,0.0088,0,2106,13258,"whole run before the fixes; drc is the deck's markers beyond stock rules; FAIL"
r03,signoff,0.1027,0.0,0.0065,0,0,13142,"affected checks after the fixes; deck on 57 of 285 windows; record open"
r04,signoff,0.1027,0.0,0.0065,0,0,13142,"whole run with --record on the mended layout; 28 passed; record failed on a stale pending row"
r05,signoff,0.1027,0.0,0.0065,0,0,13142,"whole run on the same layout with runs/signoff.csv committed; SIGNOFF PASS, 29 passed"
r06,signoff,,,,0,0,,"grid and drop only, grid of r05 (r06a) and new grid (r06b); drop 1.87% to 0.99% VDD, 1.51% to 0.98% VSS; DRC 0 on 57 of 285 windows"
r07,signoff,0.0404,0.0,0.0070,0,0,12505,"tree by design, chains along the leaves; slack, clocks, electrical, power; hold buffers 8,581 to 2,398; skew 20.6 ps; 56.4 mW"
r08,signoff,0.0463,0.0,0.0096,0,,,"grid of r06 with tree of r07 (r08a: skew 35.8 ps, drop 0.978%); a tap for each SRAM (r08b, 29.8 ps); SRAM wire on its own buffer (r08d, 23.6 ps); slack and clocks"
r09,signoff,0.0463,0.0,0.0096,0,0,12569,"make signoff from a clean checkout of 5e56cee, --record; SIGNOFF PASS, 29 passed, lock N/A (no locked files beside the clone); drop 0.979%/0.947%; skew 23.6 ps; 46,637 cells; 56.2 mW"
r10,signoff,,,,,0,,"seven further draws of the DRC deck (seeds 1 to 7, 57 of 285 windows each) on the released layout; 0 markers beyond stock rules in each"
r11,signoff,0.0463,0.0,0.0096,0,0,12569,"release run: make signoff RELEASE=1 from a clean checkout of 60c085c beside the locked limits; SIGNOFF PASS, 31 passed, faults 6 of 6, rebuilt 4 of 4, record 18 of 18"
r12,bench,,,,,,,"ECO 1 cases on the 1.0 RTL (make eco-tests-on-1.0): workload, tables, cfg_reset, core_reset and both chain seeds fail as intended; FIGURE sort_cycles 2052"
r13,eco,0.0355,0.0,0.0090,0,0,,"ECO 1 stage on the released database (working build): 611 end points re-coned, 1,369 cells added, 894 removed, 0 moved, 2,709 nets rerouted; stage figures on its own extraction"
r14,signoff,0.0460,0.0,0.0096,0,0,12594,"make signoff from a clean checkout of 40e29ab beside the locked limits: ECO 1 layout, --record; SIGNOFF PASS, 31 passed; drop 0.940%/0.908%; 1,352 cells added, 874 removed, 0 moved, 3,795 nets rerouted; 51.9 mW"
r15,signoff,,,,,0,,"seven further draws of the DRC deck (seeds 1 to 7, 57 of 285 windows each) on the ECO 1 layout; 0 markers beyond stock rules in each; union of windows unknown"
r16,signoff,0.0460,0.0,0.0096,0,0,12594,"release run: make signoff RELEASE=1 from a clean checkout of b770084 beside the locked limits; SIGNOFF PASS, 32 passed, faults 2 of 2, rebuilt 4 of 4, record 18 of 18; layout byte for byte that of r14"
r17,signoff,0.0460,0.0,0.0096,0,0,12594,"make release-1.1 from commit 248caf1: release 1.1 cloned from 1a4836e and signed off by its own make; SIGNOFF PASS, 30 passed (lock not applicable in the clone); GDS byte for byte that of r14"
r18,route,0.0517,0.0,0.0084,0,0,,"layout at 800 ps in the working build: scan_en setup out of the layout's timing, high effort, north channel blockages, hold 12 ps before routing, 490 spares, M7 straps; figures at 800 ps in the flow; drop 0.74%/0.77% at 59.3 mW by sign-off's ir check"
r19,signoff,,,,,,,"setup slack lost by 1.0 (102.7 to 46.3 ps) traced to its paths on the layouts of r04 and r09: lane data cells sized by repair for scan_en paths in r04; with those out of r04's repair, +49.0 ps"
r20,signoff,,,,,,,"first make signoff of 2.0 from a clean checkout of be90b54: layout byte for byte that of r18 build i; main configuration stopped after frozen failed (643 pins moved, 626 out of order); finding G11"
r21,signoff,0.1547,0.0,0.0089,0,0,,"make signoff in the working build at ca7b6e5 with the pins of 1.1, --record: main configuration SIGNOFF PASS, 31 passed, faults 8 of 8; the 800 ps configuration cut off by the machine's shutdown, no figure kept"
r22,signoff,0.0137,0.0,0.0089,0,0,,"make signoff from a clean checkout of f6aaf30 beside the locked limits, --record: SIGNOFF PASS at 941 ps (31 passed, faults 8 of 8; setup +154.7 ps) and at 800 ps (28 passed; setup +13.7 ps); scan shift, reset and targets stopped on the included [files] and passed once mended (523cb77); 58.9 mW and drop 0.772% at 800 ps"
r23,signoff,0.0137,0.0,0.0089,0,0,,"release run: make signoff RELEASE=1 from a clean checkout of 24432f4 beside the locked limits; SIGNOFF PASS at 941 ps (32 passed, faults 8 of 8, rebuilt 4 of 4, record 18 of 18) and at 800 ps (29 passed, record 18 of 18); scan shift, reset, targets and spares passed; GDS byte for byte that of r22"
r24,signoff,,,,,0,,"four further draws of the DRC deck (seeds 1 to 4, 57 of 285 windows each) on the layout of r22: 0 markers beyond stock rules in each; 130,154 to 132,596 stock markers; union of windows unknown; 1.1 default draw 46,725 stock markers, the rise all in V4 to V7 AUX.2 rules of the grid vias"
r25,eco,0.0243,0.0,0.0057,0,0,,"trial metal-only fix on the layout of r22 (make spares-trial): six spare pins in groups r0_c0, r2_c3 and r4_c6 moved from tie nets to design nets, 9 nets rerouted with 0 violations, no cell added, removed, resized or moved; hold 5.7 ps at the trial's own spare flop; the bad trial with one moved cell failed"
r26,signoff,0.0137,0.0,0.0089,0,0,,"make signoff-2.0 in a clone of 65fe415 (the 2.1 tree) with the working build's stages, --record: SIGNOFF PASS at 941 ps (30 passed) and 800 ps (27 passed), lock not applicable in that clone and passed on its own; scan shift, reset, targets and spares passed; GDS and DEF byte for byte those of r22, record unchanged"
r27,bench,,,,,,,"cases of ECO 2: reset_mid_table, chain head_reset and strobe_in_sort fail on the 2.0 RTL and pass on the patched RTL; 16 of 16 runs pass on 2.1 at 941 ps, at 800 ps with cfg_clk at 10 ns and 9.2 ns, and in the four-state simulator; faults of H1 and H2 and the eight of 2.0 caught"
r28,eco,,,,0,0,,"ECO stage in the working build: 13 spares in groups r4_c5, r3_c2 and r4_c6, 19 nets rerouted and 13 new, 424.3 um of wire, no cell changed; port masking of scat_ready missed its budget by 122.6 ps at 800 ps (report not kept) and was replaced by two reset inputs on a tie net; trial sign-off on the final layout: equiv, rtl, structure and crossings pass, frozen failed on an except entry that matched nothing"
r29,signoff,0.0137,0.0,0.0089,0,0,,"first make signoff of 2.1 from a clean checkout of 54505d2: SIGNOFF FAIL in both configurations on the design check alone (13 bench runs, at most 12); every other check passed, faults 10 of 10, 32 nets rerouted, no cell changed; ECO layout byte for byte that of r28"
r30,signoff,0.0137,0.0,0.0089,0,0,,"make signoff of 2.1 from a clean checkout of 4065fad beside the locked limits, --record: SIGNOFF PASS at 941 ps (31 passed, faults 10 of 10, 0 cells changed, 32 nets rerouted; setup +154.7 ps) and at 800 ps (28 passed, cfg_clk at 10 ns; setup +13.7 ps); scan shift, reset with ctrl_head and draining, targets and spares passed; 59.3 mW and drop 0.775% at 800 ps"
r31,signoff,,,,,0,,"four further draws of the DRC deck (seeds 1 to 4, 57 of 285 windows each) on the 2.1 layout (GDS 5e348cff..., that of r28 to r30): 0 markers beyond stock rules in each; 130,159 to 132,608 stock markers, 5 to 12 more than the same seeds on 2.0; union of windows unknown"
r32,signoff,0.0137,0.0,0.0089,0,0,,"release run: make signoff RELEASE=1 from a clean checkout of 96f0155 beside the locked limits; SIGNOFF PASS at 941 ps (32 passed, faults 10 of 10, record 18 of 18) and at 800 ps (29 passed, record 18 of 18); scan shift, reset with ctrl_head and draining, targets and spares passed; ECO GDS byte for byte that of r28 to r30"
r33,signoff,0.0463,0.0,0.0096,0,0,,"make release-1.0 from a clone of 0ced648: commit c5f663c rebuilt and signed off by its own make, SIGNOFF PASS (29 passed, rebuilt 4 of 4 against handoff/1.0, faults 6 of 6), scan shift and reset passed; figures those of r09"
r34,signoff,0.0137,0.0,0.0089,0,0,,"make release-2.0 (working tree 272c5d1): commit 24432f4 rebuilt and signed off by its own make, SIGNOFF PASS at 941 ps (30 passed, faults 8 of 8, rebuilt 4 of 4) and at 800 ps (27 passed); lock checked for the clone; GDS byte for byte that of r22"
r35,signoff,0.0137,0.0,0.0089,0,0,,"make release-2.1 (working tree 272c5d1): commit 96f0155 rebuilt and signed off by its own make, SIGNOFF PASS at 941 ps (30 passed, faults 10 of 10, rebuilt 4 of 4) and at 800 ps (27 passed); lock checked for the clone; ECO GDS byte for byte that of r30"
r36,signoff,0.0421,0.0,0.0074,0,0,7390,"trial layout of the next base, make signoff from a clean clone of 2bb3233 with the 2.0 flow unchanged: SIGNOFF FAIL at 941 ps on rebuilt (Liberty views against 2.1's) and record (setup slack and wire better than 2.0's record) only, 30 passed, faults 11 of 11; at 800 ps on record only, 28 passed; setup +183.1 / +42.1 ps at SS, hold +7.4 ps at FF; 46,334 cells, 3,444 hold buffers; scan, reset, targets, spares and version cells passed"
r37,bench,,,,,,,"cases of the base on the 2.1 RTL (make cases-on-2.1 at 2bb3233): K1 a and K1 b fail on 2.1 on their first error lines and pass on the base; K2 passes on both under the base's rule and fails on both under the rule of 2.1's documents; three new faults caught"
r38,analysis,,,,,,,"make analysis on 2.1 (build of r30; the same tables from r35) and on the trial of r36, at 941 and 800 ps: power by group and unit summing to sign-off's totals, gating, held cycles, cells and area by class and stage, SLVT slack, AUX.2 markers against 1.1; SRAM clocks 17.2 mW of 52.5 at 941 ps, largest opportunity SRAM clock gating about 11.7 mW (estimate)"
r39,signoff,0.0421,0.0,0.0074,0,0,7390,"make signoff of the trial layout in the working tree at cfb9ef3 with signoff/pending: SIGNOFF OPEN at 941 ps (30 passed; open: rebuilt, record) and at 800 ps (28 passed; open: record); layout that of r36; scripts passed"
r40,signoff,,,,,0,,"four further draws of the DRC deck (seeds 1 to 4, 57 of 285 windows each) on the trial layout of r36 (GDS 68b1c2db...): 0 markers beyond stock rules in each; 130,032 to 131,755 stock markers; union of windows unknown"
r41,cts,,,,,,,"tree-stage trial of the gated RTL: seven variants of flow/8_cts.tcl from one placement, hold buffers by class (scan, SRAM, ports, functional) and stage; skew bound 12 ps saved 139 buffers at the tree for 50 ps more insertion, delay cells only, and power recovery after setup repair (T4), changed nothing, a 10 ps margin saved 766 at the tree but most came back at global routing and the routed hold at FF fell to +4.8 ps, so the margin stays 12 ps"
r42,signoff,,,,,,,"layout runs R1 to R17 of release 3.0 with --only slack,clocks,power,goals (ir at 800 ps): the 28 gates saved about 0.6 mW of logic power at 941 ps, lane datapath gates cost 0.5 mW (open 99.4% in sign-off's random-start workload) and came out, setup repair of failing paths alone saved about 3,300 cells, skew bounds of 20 to 22 ps cost 0.1 to 0.4 mW; best logic power 17.92 mW (R2, hold at FF +4.8 ps); make equiv-base undecided in three forms"
r43,analysis,,,,,,,"make analysis-3.0 on the build of r44: power by group and unit summing to sign-off's totals, gating, cells and area by class and stage, against the base (r36) and 2.1 (r30)"
r44,signoff,0.0082,0.0,0.0102,0,0,7383,"make signoff RECORD=1 of release 3.0 from a clean clone of 2e8d6ef: SIGNOFF OPEN at 941 ps (30 passed, open: goals power_mw 52.02, logic_power_mw 18.04, cell_area_um2 7,382.9) and at 800 ps (27 passed, open: goals 58.27, 21.25); faults 11 of 11; setup +149.2 / +8.2 ps at SS, hold +10.2 ps at FF; 45,801 cells, 3,122 hold buffers, SLVT 20.5%; scan, reset, targets, spares and version cells passed, make recovery failed on 6 targets (11 of 16 lines); GDS c30cf110... equal to the working tree's"
r46,signoff,,,,,0,,"four draws of the DRC deck (seeds 1 to 4) on the GDS of r44 in the working tree: 0 judged markers in each; 52,587 to 54,672 stock markers, 44,364 to 45,833 of them AUX.2, against 130,678 in the base's default draw"
r45,signoff,0.0082,0.0,0.0102,0,0,7383,"make signoff RELEASE=1 of release 3.0 from a clean clone of bef858e (record of r44): SIGNOFF FAIL under the release bars at 941 ps (31 passed, failed: goals) and 800 ps (28 passed, failed: goals), record 19 of 19 in each; GDS c30cf110... equal to r44's; scripts as in r44"
r47,signoff,,,,,,,"make release-2.1 in the working tree at bef858e, beside r45: SIGNOFF PASS at 941 ps (30 passed) and 800 ps (27 passed), lock checked for the clone, ECO GDS equal to r30's (5e348cff...)"
r48,signoff,,,,,,,"make drop-phases on 3.0 (GDS of r44) and the first compact layout: power and drop at 800 ps at bump column phases 0 to 45 um; 3.0 worst at 45 um, 1.154% / 1.202%; first compact worst at 20 um, 1.410% / 1.477%"
r49,route,,,0.0081,0,0,,"compact tree trial: table 0 three levels up failed the port hold budgets of its views by 8.6 to 18.1 ps; every SRAM two levels up passed at both periods"
r50,route,,,,0,0,,"compact grid, placement, tree and routed-margin trials (16 builds): drop at the worst phase from 1.477% to 1.150%, power at 800 ps from 58.85 to 58.21 mW, spare reach 27.2 um; wider M6, M5 and density 0.76 overflowed; routed setup margin 7 ps"
r51,signoff,-0.0039,-0.0039,0.0104,0,0,7431,"make signoff RECORD=1 from a clean clone of b8dda89: 3.0 SIGNOFF OPEN (goals) at both periods, GDS equal to r44's; compact SIGNOFF PASS at 941 ps, FAIL at 800 ps (setup -3.9 ps on scat_data[17]); make derivative failed on the drop only"
r52,signoff,0.0041,0.0,0.0104,0,0,7431,"make signoff-compact RECORD=1 from a clean clone of 95b88f8: SIGNOFF PASS at 941 ps (30 passed) and 800 ps (30 passed); 46,885 cells; power 51.98 / 58.21 mW; scan, reset, targets, spares and version cells passed; make derivative failed on the drop (1.077% / 1.150%) alone; GDS 47415702..."
r53,signoff,0.0041,0.0,0.0104,0,0,7431,"make signoff-compact RELEASE=1 from a clean clone of 8f9eae6 (record of r52): SIGNOFF PASS under the release bars at 941 ps and 800 ps (31 passed each, record 18 of 18); GDS equal to r52's (47415702...); make derivative failed on the drop alone"
r54,signoff,,,,,0,,"four draws of the DRC deck (seeds 1 to 4) on the GDS of r52 in the working tree: 0 judged markers in each; 60,707 to 61,055 stock markers, 53,183 to 54,188 of them AUX.2"
r55,route,,,,0,0,,"layouts of release 3.1: new compact layout overflowed global route by 1 to 2 M4 edges at reserve 0.05, routed at 0.03 but drew 52.16 / 58.41 mW (goals 52.1 / 58.3); RTL ECO on the routed layouts of 3.0 and 4.0 (1 cell removed, 4 added, 4 pins moved) kept 51.98 / 58.21 mW; sort_end cases fail on the old sorter; 4.0 GDS rebuilt from e2af36d byte for byte"
r56,signoff,0.0041,0.0,0.0096,0,0,7432,"make signoff RECORD=1 from a clean clone of 324e5d6: 4.1 SIGNOFF PASS at 941 and 800 ps (30 passed each), power 51.98 / 58.21 mW, SRAM-input hold +10.3 ps; 3.1 SIGNOFF OPEN on 3.0's goals (30 and 27 passed), hold +6.2 ps; scan, reset, targets, spares and version cells passed on both; make derivative failed on the drop alone, make recovery on 13 of 16 lines"
r57,signoff,0.0041,0.0,0.0096,0,0,7432,"make signoff-compact RELEASE=1 from a clean clone of c38b9a1 (record of r56): 4.1 SIGNOFF PASS under the release bars at 941 and 800 ps (31 passed each, record 18 of 18); GDS equal to r56's (fc337692...); equiv-final EQUIVALENT; make derivative failed on the drop alone"
r58,signoff,0.0041,0.0,0.0104,0,0,7431,"make release-4.0 in the working tree of 7855d96: release 4.0 rebuilt from e2af36d and signed off, SIGNOFF PASS at 941 and 800 ps (30 passed each), lock passed for the clone, GDS equal to the released one (47415702...); its make derivative failed on the drop alone, so the target reports a failed step"
r59,signoff,0.0082,0.0,0.0102,0,0,7383,"make release-3.0 in the working tree of ba44c2c: release 3.0 rebuilt from e2af36d and signed off, SIGNOFF OPEN on its goals at 941 and 800 ps (30 and 27 passed), as in r44; its gds-check-3.0 and the GDS comparison passed (c30cf110...), lock passed for the clone; its make recovery failed on 13 of 16 lines, so the target reports a failed step"
