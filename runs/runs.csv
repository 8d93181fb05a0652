run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
trial_synthesis,2026-12-23,before ee0ddca,synthesis,-80.6,-18229.5,,,,6235.0,42179,COLUMNS=2; slow corner; ideal clocks and fan-out wires; layout estimate met by 2 ps; SLVT 5.9%; placed estimate 50500
cts_leaf_hang,2026-12-24,before 88b6d04,cts,0.0,0.0,0.4,,,13891,49023,slow setup +6.5 ps; insertion 282.1 ps; skew 30.2 ps; 75.5 ps edge at a macro buffer 66.7 um from its feed
cts_chain_hang,2026-12-24,before 88b6d04,cts,0.0,0.0,-0.4,,,,48731,clock check failed: skew 116.6 ps; north codebook clocked at 173.0 ps through six buffers
cts_halfway_hang,2026-12-24,before 88b6d04,cts,0.0,0.0,0.1,,,13888,49052,slow setup +5.6 ps; insertion 281.8 ps; skew 30.0 ps; 4599 hold buffers
route_first,2026-12-24,before 88b6d04,route,0.0,0.0,3.0,0,391,13966,49938,slow setup +10.6 ps; 340 markers at the 1R1W pin edge; via pads 19 nm from its supply stripes
route_pins_on_m5,2026-12-24,before 88b6d04,route,0.0,0.0,0.5,0,21,13930,49573,slow setup +15.8 ps; 15 markers at the north codebook pin corner; 4 at abutting power macros
route_layer_adjustment,2026-12-24,before 88b6d04,route,,,,47,,,,a quarter of each layer held back; stopped before detailed routing; dropped
route_corner_adjustment,2026-12-24,before 88b6d04,route,,,,92,,,,30% held back at codebook pin corners; stopped before detailed routing; dropped
route_delay_cells,2026-12-24,before 88b6d04,route,0.0,0.0,0.5,0,1,,49197,slow setup +18.8 ps; HB delay cells for hold: 3366 hold cells in place of 4599
route_new_rtl,2026-12-24,before 88b6d04,final,0.0,0.0,1.1,0,2,14366,51064,slow setup +15.4 ps; new RTL; M1 corner spacing at delay cell pins; GDS written
route_mend_rounds,2026-12-24,before 88b6d04,route,0.0,0.0,1.1,0,0,,51064,rerouting the marked cells' nets cleared the markers but left 3 opens; final extraction stopped (RCX-0577)
route_mend_undo,2026-12-24,before 88b6d04,final,0.0,0.0,1.1,0,1,14366,51064,a reroute round that leaves opens is taken back; one M1 corner-spacing marker at a delay cell pin
route_delay_cell_padding,2026-12-24,before 88b6d04,final,0.0,0.0,1.1,0,3,14367,51044,a free site beside each delay cell; three M1 corner-spacing markers; dropped
signoff_full_1,2026-12-24,88b6d04,signoff,0.0,0.0,7.7,0,51,14366,51064,"whole sign-off: SIGNOFF FAIL; setup +27.0 ps SS, hold +7.7 ps FF; insertion 233 ps, skew 27 ps; IR VDD 2.05%; DRC 51 (M5.W.3 50, V0.M1.AUX.3 1); 1 router marker; 2 ports without buffer; power 45.0 mW"
eco_forced_margin,2026-12-24,before 0864ad7,eco,0.0,0.0,1.1,0,1,,52560,repair path forced on the routed design: 1496 hold cells for ends under the 10 ps margin; hold unchanged; now pads missed ends only
eco_forced_missed_only,2026-12-24,before 0864ad7,eco,0.0,0.0,1.1,0,1,14366,51064,repair path forced again: no hold violation found; design unchanged; 2.5 min
final,2026-12-24,before 0864ad7,final,0.0,0.0,1.1,0,1,14366,51064,slow setup +15.4 ps; fast hold +1.1 ps; insertion 266.2 ps; skew 30.3 ps; one M1 corner-spacing marker; GDS with empty macro cells
fixes_final,2026-12-24,before f09602a,final,0.0,0.0,7.0,0,0,14430,51652,buffer_ports on 170 data ports; signals on M2-M7; M7 straps 5.4 um per rail; M8 and M9 straps 2.0 um; macro straps centred on their supply stripes; slow setup +2.2 ps on rst_n to s_axis_tready; skew 39.3 ps
signoff_fixes,2026-12-24,before f09602a,signoff,0.0,0.0,8.6,0,0,14430,51652,"--only drc,routing,ir,electrical,slack: all items pass but the five stale pending rows; IR VDD 1.18% (8.29 mV), VSS 1.07%; DRC 0 judged (56 windows), 123712 stock-rule markers; setup +31.1 ps SS; rst_n to s_axis_tready +40.0 ps"
signoff_full_2,2026-12-24,f09602a,signoff,0.0,0.0,8.6,0,0,14432,51652,"whole sign-off: SIGNOFF OPEN (record only); setup +31.1 ps SS, hold +8.6 ps FF; insertion 252 ps, skew 35 ps; IR VDD 1.18%; DRC 0; router 0; power 45.2 mW"
signoff_full_3,2026-12-24,f09602a,signoff,0.0,0.0,8.6,0,0,14432,51652,whole sign-off with --record: SIGNOFF PASS; same layout and figures as signoff_full_2; runs/signoff.csv written
closure_clock_limit,2026-12-24,74f174a,final,0.0,0.0,1.6,0,0,14439,51810,"clock-path limit 68 ps in both SDCs; slowest tree edge 54.9 ps SS (68.3 ps before); slow setup +20.9 ps at the router's extraction; 3 min 10 s from synthesis"
closure_judge,2026-12-24,74f174a,signoff,0.0,0.0,8.6,0,,14439,51810,"--only slack,electrical,clocks,goals -j 6: slack, electrical and clocks pass, goals not judged without their checks; setup +25.7 ps SS; 9 min 16 s"
closure_hooks,2026-12-24,37403eb,final,0.0,0.0,1.6,0,0,14439,51810,"tool options behind tools/layout_hooks.tcl; same floorplan, placement, tree, routing and SPEF as closure_clock_limit"
signoff_record_4,2026-12-24,70f8b77,signoff,0.0,0.0,8.6,0,0,14439,51810,"make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS, 29 passed; own scripts pass; IR VDD 1.28%; power 45.2 mW; 27 min 28 s; runs/signoff.csv written"
release_1_0,2026-12-24,8df093f,signoff,0.0,0.0,8.6,0,0,14439,51810,"make signoff SIGNOFF_FLAGS=--release from a clean clone with an empty HOME: SIGNOFF PASS, 29 passed, lock not applicable in that folder; own scripts pass; layout and views equal to signoff_record_4; 30 min 59 s"
release_1_0_lock,2026-12-24,8df093f,signoff,0.0,0.0,8.6,0,0,14439,51810,"make signoff SIGNOFF_FLAGS=--release from a clean clone beside the locked limits, empty HOME: SIGNOFF PASS, 30 passed, lock included; own scripts pass; same figures as release_1_0; 30 min 25 s"
eco_1_1,2026-12-24,fc47fee,signoff,0.0,0.0,8.6,0,0,14439,51811,"signoff run signoff/bega_bse_eco.toml --record on the ECO layout: SIGNOFF PASS, 30 passed; frozen: 3 cells added, 2 removed, 0 moved, 9 nets rerouted; worst scan_en shift slack +7486 ps setup (SS), +52.3 ps hold (FF); 25 min 44 s"
release_1_1,2026-12-24,a4aa925,signoff,0.0,0.0,8.6,0,0,14439,51811,"make signoff SIGNOFF_FLAGS=--release from a clean clone beside the locked limits, empty HOME: SIGNOFF PASS for bega_bse (30 passed) and bega_bse_eco (31 passed, frozen and goals met); 12 own-script parts pass; 55 min 35 s"
baseline_1_2,2026-12-24,e964ebc,signoff,0.0,0.0,8.8,0,0,14407,51381,"folded 1.1 sources through the 1.0 flow, outline and pins kept: SIGNOFF FAIL only on rebuilt (1.1 Liberty) and record (wire length +2.3%); setup +37.1 ps; 4724 delay cells; cells 16.959 mW of 45.312 mW; 24 min 25 s"
recovery_run3,2026-12-24,before a9c24ff,final,0.0,0.0,-0.9,0,0,14243,48783,"flow timing; margin 6 ps, chains by clock leaf, macro clock 50 ps early, table gated: 2149 delay cells, 7958.4 um2 of cells, setup +22.2 ps"
recovery_run4,2026-12-24,before d14e1b0,final,0.0,0.0,-1.6,0,0,14202,48323,"flow timing; no hold repair at the tree stage, 48 scan-enable pins per buffer: 2029 delay cells, 7917.1 um2"
recovery_run11,2026-12-24,7b3e10f,signoff,0.0,0.0,7.4,0,0,14182,48078,"96 scan-enable pins per buffer, recovery after routing: 1927 delay cells, 7897.4 um2, cells 10.768 mW; SIGNOFF FAIL electrical: scan-enable pin slew 454 ps over 320 ps"
recovery_run18,2026-12-24,d14e1b0,signoff,0.0,0.0,8.6,0,0,14172,47877,"candidate: RVT before hold repair, 48 pins per buffer; --record run SIGNOFF PASS 29 passed; 1613 delay cells, 7886.9 um2, cells 10.854 mW of 39.194 mW, setup +19.5 ps; 24 min"
release_1_2,2026-12-24,3827b01,signoff,0.0,0.0,8.6,0,0,14172,47877,"make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock, empty HOME: SIGNOFF PASS, 30 passed, goals and record included; 8 own-script parts pass; final DEF equal to the candidate's; 28 min 56 s"
fast_baseline_tree,2026-12-24,ba95a64,cts,-62.1,-867.5,-53.3,,,14119,46450,"bega_bse_fast at 909 ps, tree before setup repair (scratch copy of the tree stage); one-corner classes: 46 failing, array-column multiply 42 of them; ranker and valid copies not within 100 ps"
fast_baseline_cts,2026-12-24,ba95a64,cts,0.0,0.0,-53.4,,,14119,46450,"after setup repair and recovery: worst register path +0.4 ps (one corner); flow's two-corner report -26.0 ps on rst_n to s_axis_tready only; 224 hold misses before padding; LVT 31.0% RVT 59.3% SLVT 9.7%"
fast_run1,2026-12-24,ba95a64,signoff,0.0,0.0,8.2,0,0,14232,48065,"released flow at 909 ps: --record run SIGNOFF PASS 29 passed, setup +16.1 ps; 1675 delay cells; stepped recovery blocked by the flow's -25.0 ps on the port path; LVT 28.3% RVT 60.0% SLVT 11.7%"
fast_run2,2026-12-24,before ad63f24,eco,,,,2,,,,"recovery judged without the port path; ECO setup repair left 2 gcell edges 2 tracks over, stage stopped"
fast_run3,2026-12-24,ad63f24,signoff,0.0,0.0,8.2,0,0,14232,48065,"recovery and ECO judged without the port path: 2827 more cells to RVT after routing; timing-only sign-off passes, setup +14.7 ps; LVT 23.0% RVT 65.8% SLVT 11.2%"
fast_record3,2026-12-24,ad63f24,signoff,0.0,0.0,8.2,0,0,14232,48065,"--record run of run 3: SIGNOFF PASS 29 passed, setup +14.7 ps (ranker), 1675 delay cells, cells 12.526 mW of 43.017 mW, IR 1.19/1.09%; all 9 own-script parts pass; 37 min"
release_1_3,2026-12-24,90027f8,signoff,0.0,0.0,8.2,0,0,14232,48065,"make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock, empty HOME: SIGNOFF PASS for bega_bse (30 passed, DEF equal to release 1.2's) and bega_bse_fast (30 passed, setup +14.7 ps, hold +8.2 ps); every own script passed on both; 78 min"
wide_run1,2026-12-25,before 72e6e50,final,0.0,0.0,0.7,0,225,,47453,"first wide arrangement; paired filtered-power macros 0.064 and 0.016 um apart: 225 metal-spacing markers between their obstructions; flow setup +8.2 ps"
wide_run2,2026-12-25,72e6e50,signoff,0.0,0.0,9.8,0,0,7887.4,47754,"pairs 0.5 um apart; sign-off failed electrical on one pin (delay cell 39 um from codebook 0 wd_in[68], 330.9 ps slew); setup +27.6 ps; write registers 39 and 49 um from their macros"
wide_run3,2026-12-25,before 0af124f,final,,,,0,0,,,"input cone of each macro in a 10 um band along its pin edge: registers beside the macros; 1862 delay cells, 532 at the codebook inputs; macro chains 20 to 35 ps after their aim"
wide_run4,2026-12-25,before 0af124f,final,,,,0,0,,,"macro clocks aimed at their launch registers, chains from a branch 1.5 to 3.5 stages ahead: clock script failed, skew 90.0 ps at SS and 12 tree pins over 68 ps"
wide_run5,2026-12-25,0af124f,final,0.0,0.0,0.3,0,0,,47820,"the same aim, chains 1 to 3 stages ahead: clock script passes, skew 73.6 ps; 1447 delay cells; flow setup +23.4 ps"
wide_record,2026-12-25,0af124f,signoff,0.0,0.0,5.2,0,0,7885.7,47820,"--record run: SIGNOFF PASS 29 passed, setup +32.9 ps, hold +5.2 ps FF, cells 10.567 mW of 38.928 mW, IR 1.46/1.37%; all 8 own-script parts pass; 30 min"
release_1_4,2026-12-25,0d1e3ce,signoff,0.0,0.0,5.2,0,0,7885.7,47820,"make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock, empty HOME: SIGNOFF PASS for bega_bse (30 passed, DEF equal to release 1.2's), bega_bse_fast (30 passed, DEF equal to release 1.3's) and bega_bse_wide (30 passed, setup +32.9 ps, hold +5.2 ps); every own script passed on each; 99.6 min"
d128_run1,2026-12-25,9358b9c,cts,0.0,0.0,,0,,,45977,"first arrangement (macro 0 R0 north-east, macro 1 MX south-east), bega_bse's clock settings: placement classes pass, congestion 12.09% no overflow; chains to the filtered-power macros 30.5 and 22.3 ps after their aim, 68.4 ps edge at macro 0's clock pin; wd_in hold -4.2 and -4.9 ps at the tree"
d128_run2,2026-12-25,before 4f8139e,cts,,,,,,,,"chains from a branch 1 to 3 stages ahead: macro 1 on its aim, macro 0 35.4 ps late over an 81 um chain"
d128_run3,2026-12-25,before 4f8139e,cts,,,,,,,,"run 2 with each macro aimed at its own launch registers: aims within 5 ps of bega_bse's, the same late chains; dropped"
d128_run4,2026-12-25,before 4f8139e,cts,,,,0,,,,"orientations swapped (macro 0 MX, macro 1 R0): chains short but 17 to 20 ps late, valid fan-out -6.8 ps and filter reads -12.8 ps at placement, codebook 0 clock 40 ps late; dropped"
d128_run5,2026-12-25,before 4f8139e,cts,,,,,,,,"late chains hung again from an earlier branch: both on their aim, macro 0's chain 84.6 um with a 72.5 ps edge at its pin; clock script fails"
d128_run6,2026-12-25,4f8139e,final,0.0,0.0,-2.4,0,0,7834.3,47146,"run 5 with a second buffer beside a pin over 60 um away: chains on their aim, every tree pin within 68 ps, every macro input +3.2 ps or more before repair; flow setup +7.2 ps, flow hold -2.4 ps only on rst_n to s_axis_tready; skew 77.6 ps; 1273 delay cells"
d128_record,2026-12-25,4f8139e,signoff,0.0,0.0,9.2,0,0,7834.3,47146,"--record run: SIGNOFF PASS 29 passed, setup +23.0 ps, hold +9.2 ps FF, worst macro input +13.3 ps, cells 10.713 of 33.426 mW, IR 1.03/0.95%; every own-script part passes; 26 min"
release_1_5,2026-12-25,54561c5,signoff,0.0,0.0,9.2,0,0,7834.3,47146,"make signoff SIGNOFF_FLAGS=--release from a clean clone beside the lock, empty HOME: SIGNOFF PASS for bega_bse, bega_bse_fast and bega_bse_wide (30 passed each, DEFs equal to releases 1.2, 1.3 and 1.4) and bega_bse_256x128 (30 passed, setup +23.0 ps, hold +9.2 ps, DEF equal to its record run); every own script passed on each; 122.8 min"
d128_clean_place,2026-12-25,54561c5,placement,,,,,,,43500,"R9-2: make place LEVEL=bega_bse_256x128 in a clean clone with an empty HOME, 47 s; netlist 3a540c2e4ba63e9b as the release run printed it, placed DEF ea2e306fd14b634f, both equal to CI's clone of 562677b; now views/bega_bse_256x128.build.sha256"
pair_mutants_before,2026-12-25,f5d14a2,function,,,,,,,,"R9-1: make pair-mutants with the benches of release 1.5 (locked and replay): 23 of 28 hand mutants caught; survivors load_always, ce_always, enables_no_reset, wrapper_address_bit0_inv, wrapper_ce_1; 70 s"
pair_mutants_after,2026-12-25,f5d14a2,function,,,,,,,,"R9-1: with the macro-access bench (reset_beats, table_blocks): 28 of 28 caught; 106 s"
d128_function_pair,2026-12-25,f5d14a2,function,,,,,,,,"signoff --only lock,design,bench,mutants,coverage with the macro-access bench: PARTIAL, 5 passed; mutants 29/30 and 19/20 (17/20 by the locked bench alone); coverage 100% lines, 99.4% branches"
d128_seeds_pair,2026-12-25,f5d14a2,function,,,,,,,,"signoff --only mutants --seed 2 and 3, before and after the macro-access bench: seed 2 27/30 and 18/20 both; seed 3 27/30 and 18/20 before, 28/30 and 19/20 after (write_next and reset_report caught)"
survivor_runs,2026-12-25,04a73b2,function,,,,,,,,"replay-bench runs reset_restart, report_full +hold_until_full=1 and long_occasion in all four configurations: derivative seed 2 28/30 and 19/20 (was 27/30, 18/20), seed 3 28/30 and 20/20 (was 28/30, 19/20); bega_bse default draw 29/30 and 19/20, 417 s; survivors 2, 14, 103 with reasons, 28 needs 2^20 PRBs"
long_saturation,2026-12-25,f97d3db,function,,,,,,,,"R10-1: make long-runs, case long_saturation (192938010 beats, 2^20 PRBs of power 2^31 at shift 0) on the RTL, 4 threads pinned, 15-core machine: bega_bse clean BENCH PASS 39 s, mutant 28 (normalized[51] out of the saturation test) BENCH FAIL on report 0 104 s; bega_bse_256x128 clean PASS 45 s, mutant FAIL on report 0 32 s; 232 s in all"
long_bench_function,2026-12-25,070994f,function,,,,,,,,"signoff --only lock,design,bench,mutants,coverage with +beat_limit in the replay bench: bega_bse PARTIAL 5 passed 378 s, bega_bse_256x128 PARTIAL 5 passed 415 s; default draw 29/30 and 19/20 (17/20 by the locked bench alone), coverage 100% lines 99.4% branches, as before"
