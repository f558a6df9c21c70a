run,date,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
synthesis_a20071f,2026-12-23,a20071f,synthesis,,,,,,9115.7,60490,"13772 registers; synthesis estimate meets 1000 ps with 0 ps to spare"
placement_a20071f,2026-12-23,a20071f,detailed placement,22.8,0.0,-6.6,0,not run,10810.4,66211,"south band 12.96 um; ideal clocks; SLVT 3.0%; 8.2% of the die over 100% of routable fill"
placement_a20071f_band27,2026-12-23,a20071f,detailed placement,88.0,0.0,-5.8,0,not run,10760.9,66065,"south band 27.0 um, adopted; ideal clocks; SLVT 3.3%; 6.2% of the die over 100% of routable fill"
synthesis_05eeb61,2026-12-23,05eeb61,synthesis,,,,,,9108.1,60402,"13764 registers; synthesis estimate meets 1000 ps with 2 ps to spare"
placement_05eeb61_m2,2026-12-23,05eeb61,detailed placement,64.5,0.0,-8.0,0,not run,10701.1,65370,"signals on M2-M7, pin channels 7.0 um; ideal clocks; SLVT 1.0%; 9.1% of the die over 100% of routable fill"
placement_05eeb61_channel,2026-12-23,05eeb61,detailed placement,87.6,0.0,-8.0,0,not run,10719.6,65454,"pin channels 10.8 um; ideal clocks; SLVT 0.4%; 9.6% of the die over 100% of routable fill"
placement_05eeb61_routability,2026-12-23,05eeb61,detailed placement,92.9,0.0,-8.0,0,not run,10801.1,66152,"pin channels 10.8 um and routability-driven placement, adopted; ideal clocks; SLVT 0.9%; 6.4% of the die over 100% of routable fill"
synthesis_3858f12,2026-12-23,3858f12,synthesis,,,,,,9205.7,61018,"14104 registers; synthesis estimate meets 1000 ps with 16 ps to spare"
placement_3858f12,2026-12-23,3858f12,detailed placement,102.6,0.0,-8.0,0,not run,10999.7,67530,"adopted settings; ideal clocks; SLVT 1.6%; 8.0% of the die over 100% of routable fill; early sign-off partial with all five groups passing"
synthesis_2417c1f,2026-12-23,2417c1f,synthesis,,,,,,9210.1,61034,"14120 registers; synthesis estimate meets 1000 ps with 8 ps to spare"
placement_2417c1f,2026-12-23,2417c1f,detailed placement,120.0,0.0,-8.0,0,not run,10962.9,67204,"ECO room of 20 sites beside 15 flops; ideal clocks; SLVT 0.9%; 7.0% of the die over 100% of routable fill"
placement_25530ae,2026-12-23,25530ae,detailed placement,127.0,0.0,-8.0,0,not run,,,"59226 cells at synthesis; equivalence proved after a failed run whose RTL changed during the run; 9.0% of the die over 100% of routable fill"
placement_25530ae_select,2026-12-23,25530ae,detailed placement,158.2,0.0,-8.0,0,not run,10970.4,65569,"read select register fenced into the hub, adopted; ideal clocks; SLVT 1.3%; 8.0% of the die over 100% of routable fill"
placement_2b07a29,2026-12-24,2b07a29,detailed placement,128.1,0.0,-8.1,0,not run,10840.6,64693,"ready flop's input 812.2 ps from the set registers, over the 700 ps budget; ideal clocks"
placement_93d7298,2026-12-24,93d7298,detailed placement,97.8,0.0,-7.9,0,not run,10569.0,61890,"registered match bits per tracker entry; ready flop's input 348.2 ps from the set registers, 578.0 ps from opd_req_valid, 791.3 ps from the load/unload beat map; ideal clocks"
cts_25530ae_first,2026-12-23,25530ae,clock tree,21.6,0.0,6.5,,,,,"banks hung on the nearest leaf, whose slew reached 330 ps after routing; 13,264 hold cells"
cts_25530ae,2026-12-23,25530ae,clock tree,7.6,0.0,6.5,,,,,"a clock buffer for each bank, adopted; 12,657 hold cells; skew 14.1 ps by the tree builder, 62.4 ps by the timer"
route_25530ae_first,2026-12-23,25530ae,detailed route,37.6,0.0,2.6,0,2264,,,"router vias on the bank pins that hold an M5 track"
route_25530ae,2026-12-24,25530ae,detailed route,34.9,0.0,2.5,0,0,12305.0,82277,"M5 obstructions over 1,260 bank pins, adopted; extracted at SS and FF"
signoff_first,2026-12-24,25530ae,sign-off,31.7,0.0,2.6,0,165,12305.0,82277,"SIGNOFF FAIL with 19 checks passed; DRC M6.W.2 on grid vias; scan enable slew and 12 port buffers; IR drop 1.38%"
route_25530ae_buffers,2026-12-24,25530ae,detailed route,35.2,0.0,3.4,0,0,,82098,"14 input buffers and the scan enable repaired for slew, adopted; worst SE slew 227 ps at SS"
signoff_electrical,2026-12-24,25530ae,sign-off,28.9,0.0,3.3,0,,,82098,"--only electrical,slack on the rebuilt layout; slew passes; rst_n and reg_rst_n still without buffers"
route_25530ae_resets,2026-12-24,25530ae,detailed route,45.5,0.0,2.3,0,0,,,"the resets buffered at their pins; not signed off"
freeze_b1c42e4,2026-12-24,b1c42e4,sign-off (routed and filled),36.0,0.0,4.5,0,0 new-rule markers,17016,56893 at synthesis,"frozen RTL; box 198.72 um with 4.32 um steps and 0.6 um M8 straps; whole sign-off in both modes: slack at SS and FF, IR 1.59%, DRC, LVS, gatesim (separate run) pass; mutants 24 of 30 open; clocks, sdc, constrained, exceptions of this run not finished at the time of recording"
refactor_77f61e4,2026-12-24,b1c42e4,sign-off inputs (routed and filled),38.2,0.0,3.1,,0,17016,,"flow/stage.tcl factoring rerun from the frozen netlist at 10 threads; every stage's DEF and database byte for byte equal to run freeze_b1c42e4"
cts_tree_order,2026-12-24,b1c42e4,clock tree,23.0,0.0,7.0,,,,,"chains restitched leaf by leaf in tree order: 1,288 leaf changes, 6,060 delay cells after the tree against 13,463"
cts_clusters32,2026-12-24,b1c42e4,clock tree,16.3,0.0,7.0,,,,,"sink clusters of 32 within 50 um: 6,376 delay cells, insertion unchanged; not adopted"
cts_bufx16,2026-12-24,b1c42e4,clock tree,3.6,0.0,6.2,,,,,"BUFx16f root and stages: 6,057 delay cells, insertion unchanged; not adopted"
cts_gate_clones,2026-12-24,b1c42e4,clock tree,23.0,0.0,7.0,,,,,"gate cloning allowed: identical to cts_tree_order"
cts_bank_grandparent,2026-12-24,b1c42e4,clock tree,12.8,0.0,7.0,,,,,"banks one stage higher: 5,246 delay cells; not adopted"
cts_bank_gate,2026-12-24,b1c42e4,clock tree,26.8,0.0,7.0,,,,,"banks from the net of their write gate: 4,193 delay cells, adopted"
route_tree_order,2026-12-24,b1c42e4,detailed route,,,,8101,602,,,"leaf-by-leaf chains, 56 mm of scan wiring; router stopped with 602 violations"
route_tiles216,2026-12-24,b1c42e4,detailed route,34.7,0.0,7.1,,0,,,"21.6 um tiles, 45 mm of scan wiring, 2,242 leaf changes; routed clean, 6,886 delay cells"
route_tiles108,2026-12-24,b1c42e4,detailed route,,,,,541,,,"10.8 um tiles, 35 mm of scan wiring; router stopped with 541 violations, also with a time limit"
route_padding,2026-12-24,b1c42e4,detailed route,,,,,522,,,"ECO room padding in every stage; router stopped with 522 violations in the strip beside the hub"
route_repair_rounds,2026-12-24,b1c42e4,detailed route,11.1,0.0,5.8,,0,,,"two repair rounds took the 522 violations to 0; worst setup ls_req_valid to hold_bank_mask"
clock_hold,2026-12-24,b1c42e4,detailed route (filled),32.5,0.0,6.1,,0,16354,72494,"setup repaired with 20 ps margin on global routes, two repair rounds; 7,860 delay cells against 15,952; adopted"
mutants_patience4,2026-12-24,b1c42e4,mutants,,,,,,,,"patience 4 changes nothing: the command tries no survivor for unused differences on a design this large; 24 of 30"
eco_a_8ef31d7,2026-12-24,8ef31d7,ECO A (routed and filled),6.7,0.0,1.7,0,0,17020,82499,"ECO A on the frozen layout; 48 cells added, 38 removed, 62 resized, 16 moved; equivalence to its synthesis, frozen, equiv, placement and routing pass; slack from the flow's reports, sign-off slack not run"
eco_b_8ef31d7,2026-12-24,8ef31d7,ECO B (routed and filled),13.3,0.0,0.9,0,0,17022,82507,"ECO B on the layout with ECO A; 28 cells added, 20 removed (two renamed flops among them), 12 resized, 3 moved; equivalence to its synthesis, frozen, equiv, placement and routing pass; slack from the flow's reports, sign-off slack not run"
signoff_76060e6_first,2026-12-24,b1c42e4,sign-off (routed and filled),34.7,0.0,6.8,0,0,11658,72494,"whole run from a clean checkout stopped by the kernel for memory during the clock audits, with a partial ECO run beside it; every finished check passed but mutants"
signoff_76060e6,2026-12-24,b1c42e4,sign-off (routed and filled),34.7,0.0,6.8,0,0,11658,72494,"SIGNOFF OPEN, 26 passed, mutants 25 of 30 open; recorded in runs/signoff.csv; own checks: clock-pin slew 91.5 ps at TT and west band 61.5% fail"
eco_rebuilt_base,2026-12-24,69d6c20,ECO A then ECO B (routed and filled),16.0,0.0,6.1,0,0,,,"on the base of signoff_76060e6; A 48 added 80 resized 17 moved, B 29 added 19 resized 4 moved; partial sign-off passed frozen, equiv, rtl, slack; electrical failed on reg_wdata[2], mended by an input buffer, not signed off again"
slew_trial1_e1da9c7,2026-12-24,b1c42e4,global route,-19.2,-27.9,-13.2,,not run,,,"clock slew trial 1: every tree wire bounded to 50 um; 14 stages, insertion 357 to 370 ps at SS; reset input path missed setup and hold; stopped in detailed route (runs/clock_slew.rst)"
slew_trial2_e1da9c7,2026-12-24,b1c42e4,finish,49.5,0.0,4.4,0,0,,,"clock slew trial 2: clock wires over 80 um buffered; worst tree pin 84.8 ps at TT; west band 59.2%; flow figures"
slew_trial3_e1da9c7,2026-12-24,b1c42e4,global route,-77.1,-3753.6,6.7,,not run,,,"clock slew trial 3: wires over 60 um buffered after the bank buffers; stopped by the route stage's gate"
slew_trial4_aed9a00,2026-12-24,b1c42e4,finish,42.4,0.0,5.5,0,0,,75365,"clock slew trial 4, kept: trial 2 and drivers of nets over 55 um sized up; worst tree pin 67.9 ps at TT; west band 56.1%; flow figures; the clean build of aed9a00 gave the same DEF"
slew_trial5_e1da9c7,2026-12-24,b1c42e4,finish,48.6,0.0,0.1,0,0,,,"clock slew trial 5: trial 4 and feed buffers to far bank buffers; worst tree pin 98.9 ps at TT on a longer route of a bank write gate's net; set aside"
eco_trial4_54f9b38,2026-12-24,69d6c20,ECO A then ECO B (routed and filled),14.6,0.0,4.1,0,0,,,"on the base of slew trial 4; without repeaters ECO A resized 437 and added 254 cells (over budget), with few-cell repair it stalled at -9.9 ps; with repeaters for far new loads A 59 added 60 resized 6 moved (+10.7 ps), B 35 added 11 resized 0 moved (+14.6 ps); both frozen checks pass; ready flop input 710.4 and 703.9 ps"
signoff_aed9a00,2026-12-24,b1c42e4,sign-off (routed and filled),36.0,0.0,4.7,0,0,11707,,"whole sign-off of the layout of slew trial 4 from a clean checkout: SIGNOFF FAIL, clocks failed port skew 59.1 ps against 50 ps (wire buffers on the tree), mutants open, 25 passed; the layout of record stays that of 76060e6 (runs/clock_slew.rst)"
eco_1860fa6,2026-12-24,69d6c20,sign-off of ECO A then ECO B (routed and filled),31.9,0.0,6.8,0,0,11666,,"whole sign-off of opm_eco on the base of record: SIGNOFF FAIL, 27 passed, only mutants failed (25 of 30, no pending row at run time); A 59 added 67 resized, B 35 added 1 resized, 0 moved; own checks: scan pass, west band 61.5% and ready flop 788.5/779.6 ps fail"
rebuild_087491c,2026-12-24,b1c42e4,route,,,,,,,,"base rebuilt from synthesis in a clean clone of 087491c at 10 threads: detailed placement and route DEF byte for byte equal to the layout of record; start of trials 6 to 8"
slew_trial6_087491c,2026-12-24,b1c42e4,global route (stopped),-253.5,,,,,,,"clock slew trial 6: trial 4 and the tree evened out by skew after the wire buffers; clk skew 146.0 to 109.0 ps against an aim of 30 ps, port registers 63 to 72 ps apart at the tree stage; stopped by the route stage's gate"
slew_trial7_087491c,2026-12-24,b1c42e4,finish,28.6,0.0,3.6,0,0,,,"clock slew trial 7: west band relief alone; west band 56.1%, port registers within 18.9 ps of their mean at SS, worst tree pin 110.5 ps at TT"
slew_trial8_087491c,2026-12-24,b1c42e4,finish,31.0,0.0,3.1,0,0,,71913,"clock slew trial 8, kept: trial 7, drivers of clock nets over 55 um sized up and BUFx12f bank buffers; west band 56.0%, port registers within 21.4 ps of their mean at SS, worst tree pin 93.1 ps at TT; the clean build of dfee66d gave the same DEF"
eco_ready_087491c,2026-12-24,69d6c20,ECO A then ECO B (routed and filled),17.4,0.0,6.2,0,0,,,"ready path straightened on the base of record: ECO A 60 added 68 resized 0 moved (+10.1 ps), B 35 added 9 resized 0 moved (+17.4 ps); ready flop input 661.9 and 653.7 ps against 788.5 and 779.6; both frozen checks pass"
eco_trial8_7b7c662,2026-12-24,69d6c20,ECO A then ECO B (routed and filled),20.1,0.0,3.1,0,0,,,"on the base of trial 8: ECO A 60 added 41 resized 3 moved (+20.2 ps), B 35 added 0 resized 0 moved (+20.1 ps); ready flop input 669.3 and 663.5 ps; both frozen checks pass"
signoff_7b7c662,2026-12-25,b1c42e4,sign-off (routed and filled),34.5,0.0,4.8,0,0,11572,71897,"whole sign-off of the base from a clean checkout of dfee66d built and 7b7c662 run (make signoff): SIGNOFF OPEN, 26 passed, only mutants open (25 of 30, tool row); own checks pass but clock tree pin slew (93.1 ps at TT); west band 56.0%"
signoff_7b7c662_eco,2026-12-25,69d6c20,sign-off of ECO A then ECO B (routed and filled),34.4,0.0,4.8,0,0,11579,71931,"whole sign-off of opm_eco in the same make signoff: SIGNOFF FAIL, 23 passed, clocks, sdc, constrained and exceptions ran past the clock audit's 60-minute time-out, mutants open (tool row); A 60 added 41 resized 3 moved, B 35 added 0 resized 0 moved; own checks pass but tree pin slew 95.1 ps; ready flop 669.3 and 663.5 ps"
slew_trial9_cb1720b,2026-12-25,b1c42e4,finish,12.5,0.0,5.1,,0,,,"clock slew trial 9, set aside: 73 long clock nets on a rule of twice the width on M4 to M7, which the router kept at the least width; worst tree pin 95.0 ps at TT"
slew_trial10_cb1720b,2026-12-25,b1c42e4,finish,45.6,0.0,5.4,,0,,,"clock slew trial 10, set aside: copies of clock gates allowed in the tree builder (253 copies); tracker gate roots unchanged; worst tree pin 100.5 ps at TT, 59 pins over 60 ps"
slew_trial11_cb1720b,2026-12-25,b1c42e4,finish,24.1,0.0,7.0,,0,,,"clock slew trial 11, not adopted: tree builder's way between tree cells bounded to 100 um; insertion 314.8 to 330.7 ps; worst tree pin 77.2 ps at TT, 14 pins over 60 ps; port registers within 22.4 ps of their mean at SS"
signoff_eco_cb1720b,2026-12-25,69d6c20,sign-off of ECO A then ECO B (routed and filled),34.4,0.0,4.8,0,0,11579,71931,"whole sign-off of opm_eco on the layout of signoff_7b7c662 (make eco-signoff at cb1720b, patience 2): SIGNOFF FAIL, 23 passed; clocks, sdc, constrained and exceptions passed their items and failed only on their stale pending rows; mutants open (tool row); led to the rows being removed at 1aca327"
signoff_eco_1aca327,2026-12-25,69d6c20,sign-off of ECO A then ECO B (routed and filled),34.4,0.0,4.8,0,0,11579,71931,"whole sign-off of opm_eco alone on the layout of signoff_7b7c662 (make eco-signoff at 1aca327, patience 2): SIGNOFF OPEN, 27 passed, only mutants open (25 of 30, tool row); clock slew 36.2 ps, port skew 20.2 ps; own checks pass but tree pin slew (95.1 ps)"
release_8cb1528,2026-12-25,b1c42e4,release run of the base (routed and filled),,,,0,0,,71897,"signoff run --release on the layout of signoff_7b7c662: SIGNOFF FAIL, 27 passed, only mutants failed (25 of 30, tool row, which a release does not allow open); record check 17 of 17 within 2%; the ECO revision's release run was not started"
rebuild_3fec59a,2026-12-25,b1c42e4,finish and ECO B (rebuilt from placement),31.0,0.0,3.1,,,,71897,"flow's own figures (ECO B 20.1 ps setup); tree stage onward rebuilt after the script repairs; tree, route and final DEF, netlists and SPEF of the base, ECO A and ECO B byte for byte equal to those of signoff_7b7c662 and signoff_eco_1aca327, GDS equal apart from write times; no sign-off run"
ci_3fec59a,2026-12-25,b1c42e4,CI (make ci from a clean clone with an empty HOME),,,,,,,,"7 passed, 0 failed in about 15 minutes; function checks with lock passed and mutants open under the tool row"
release_eco_3fec59a,2026-12-25,69d6c20,release run of ECO A then ECO B (routed and filled),34.4,0.0,4.8,0,0,11579,71931,"signoff run signoff/opm_eco.toml --release in a clean clone of 3fec59a with the locked limits beside it: SIGNOFF FAIL, 29 passed, only mutants failed (25 of 30, tool row); lock passed; frozen 11 of 11; record 18 of 18; own checks pass but tree pin slew (95.1 ps)"
release_eco_a_3fec59a,2026-12-25,69d6c20,ECO A alone (routed and filled),,,,,,,,"signoff run signoff/opm_eco_a.toml --only frozen,equiv in the same clone: frozen 11 of 11 and equiv 6 of 6 passed"
release_3fec59a,2026-12-25,b1c42e4,release run of the base (routed and filled),34.5,0.0,4.8,0,0,11572,71897,"signoff run signoff/opm.toml --release in the same clone after the ECO revision's run: SIGNOFF FAIL, 28 passed, only mutants failed (25 of 30, tool row); lock passed; record 17 of 17; own checks pass but tree pin slew (93.1 ps); SLVT 5.9%"
split_trial1,2026-12-25,b1c42e4,clock tree (working build),16.0,0.0,5.1,,,,,"clock gates split by region with small groups joined to the nearest copy (317 gates); global-route estimate 128.7 ps at TT on clknet_3_4__f_clk; port registers up to 35.5 ps from their mean at SS; set aside"
split_trial2,2026-12-25,b1c42e4,clock tree (scratch at 4 threads),7.1,0.0,6.0,,,,,"small groups join a copy only within one region side (352 gates); estimate 120.7 ps at TT at clkbuf_0_clk/A, 9 pins over 60 ps"
split_trial3,2026-12-25,b1c42e4,clock tree (scratch at 4 threads),12.6,0.0,5.7,,,,,"as split_trial2 with tree cells at most 100 um apart; estimate 79.7 ps at TT at clkbuf_0_clk/A, 3 pins over 60 ps"
split_trial4,2026-12-25,b1c42e4,clock tree (scratch at 4 threads),17.1,0.0,5.8,,,,,"as split_trial2 with tree cells at most 60 um apart; estimate 54.3 ps at TT and 65.1 ps at SS; port registers within 13.0 ps of their mean at SS; the same DEF at 10 threads"
split_trial5,2026-12-25,b1c42e4,finish (working build),32.5,0.0,6.2,0,0,,,"as split_trial4 with the clock-path limit of 63 ps (340 gates); extracted 47.3 ps at TT, 65.8 ps at SS at clkbuf_bank_6/Y, 5 bank buffer outputs over 63 ps at SS; port registers within 11.6 ps at SS"
split_trial6,2026-12-25,b1c42e4,finish (working build),28.7,0.0,6.4,0,0,,74399,"BUFx16f bank buffers; 47.4 ps at TT, 62.8 ps at SS at clkbuf_bank_3/A behind a BUFx6f leaf buffer, 0.2 ps within the limit"
split_trial7,2026-12-25,b1c42e4,finish (working build),46.3,0.0,6.7,0,0,,73532,"drivers of the nets that feed bank buffers sized up (scripts of 17bb283); 42.2 ps at TT, 53.9 ps at SS, 40.1 ps at FF; port registers within 9.3 ps of their mean at SS; ready flop 600.6 ps, ECO A 634.4 ps, ECO B 615.0 ps; ECO frozen checks 11 of 11 each"
equiv_split,2026-12-25,b1c42e4,equivalence of the stitched netlist,,,,,,,,"split netlist against the RTL with registers free: no answer after 1800 s, as it stood and with cloned gates allowed (4588 registers without partner); synthesized netlist against the RTL and stitched netlist against the synthesized one with cloned gates allowed: both passed"
ci_54900d8,2026-12-25,b1c42e4,CI (make ci from a clean clone with an empty HOME),,,,,,,,"7 passed, 0 failed in 13 minutes; both equivalence steps passed on the stitched netlist with the regional gate copies"
signoff_5899f17,2026-12-25,b1c42e4,whole sign-off of the base (routed and filled),44.7,0.0,6.7,0,0,11844,73532,"make signoff in a clean clone of 5899f17 with the locked limits beside it: SIGNOFF OPEN, 27 passed, only mutants open (25 of 30, tool row); lock 3 of 3; runs/signoff.csv recorded; port skew 9.1 ps; power 158.55 mW; own checks all pass, tree pins 42.2 ps TT, 53.9 ps SS, 40.1 ps FF"
signoff_eco_a_5899f17,2026-12-25,69d6c20,ECO A alone (routed and filled),,,,,,,,"signoff run signoff/opm_eco_a.toml --only frozen,equiv in the same clone: frozen 11 of 11 and equiv 6 of 6; 59 added, 10 resized, 5 moved, 38 removed"
signoff_eco_5899f17,2026-12-25,69d6c20,whole sign-off of ECO A then ECO B (routed and filled),36.5,0.0,6.7,0,0,11850,73567,"make signoff in the same clone: SIGNOFF OPEN, 28 passed, only mutants open (25 of 30, tool row); frozen 11 of 11 (ECO B 34 added, 0 resized, 0 moved, 20 removed); own checks all pass, tree pins 42.7 ps TT, 53.9 ps SS; ready flop 634.4 ps (A), 615.0 ps (B)"
ci_7e30ede,2026-12-25,b1c42e4,CI (make ci from a clean clone with an empty HOME),,,,,,,,"7 passed, 0 failed in 15 minutes, beside the base's sign-off run"
mutants_1cba450,2026-12-25,b1c42e4,mutants alone (sign-off command 1.6d),,,,,,,,"signoff run signoff/opm.toml --only mutants -j 4 on the working build of 1cba450, own output folder, 508 s: 25 of 30 caught, the same five survivors, and again 'survivors were not tried for differences that no output uses: the design is too large'; the tool row stays"
release_1cba450,2026-12-25,b1c42e4,release run of the base (routed and filled),44.7,0.0,6.7,0,0,11844,73532,"make signoff SIGNOFF_FLAGS=--release in a clean clone of 1cba450 with the locked limits beside it, layout byte-equal to signoff_5899f17: SIGNOFF FAIL, 28 passed, only mutants failed (25 of 30, tool row, which a release does not allow open); lock 3 of 3; record 17 of 17; own checks all pass, tree pins 42.2 ps TT, 53.9 ps SS, 40.1 ps FF"
release_eco_a_1cba450,2026-12-25,69d6c20,ECO A alone (routed and filled),,,,,,,,"signoff run signoff/opm_eco_a.toml --only frozen,equiv in the same clone: frozen 11 of 11 and equiv 6 of 6; 59 added, 10 resized, 5 moved, 38 removed"
release_eco_1cba450,2026-12-25,69d6c20,release run of ECO A then ECO B (routed and filled),36.5,0.0,6.7,0,0,11850,73567,"same make signoff: SIGNOFF FAIL, 29 passed, only mutants failed (25 of 30, tool row); lock 2 of 2; frozen 11 of 11 (ECO B 34 added, 0 resized, 0 moved, 20 removed); record 18 of 18; own checks all pass, tree pins 42.7 ps TT, 53.9 ps SS; ready flop 634.4 ps (A), 615.0 ps (B)"
rebuild_9f20120,2026-12-26,b1c42e4,rebuild of both revisions from synthesis,,,,,,,,"make gds eco-gds at 10 threads in the working build after the stage procedures were shared: every stage's DEF and netlist and the final DEF, netlist, SPEF and GDS of the base, ECO A and ECO B byte-equal to release_1cba450's clone, in 7.5 minutes"
ci_77f6c9c,2026-12-26,b1c42e4,CI (make ci from a clean clone with an empty HOME),,,,,,,,"7 passed, 0 failed in 16 minutes; the stitched netlist's two equivalence steps passed and the proof against the RTL failed on its held ready flop, as it must"
rebuild_357dcce,2026-12-26,b1c42e4,rebuild of both revisions from synthesis,,,,,,,,"make gds eco-gds at 10 threads in the working build after the Liberty list moved to flow/libraries.tcl: synthesized netlists of base, ECO A and ECO B, every stage's DEF and netlist and the final DEF, netlist, SPEF and GDS byte-equal to release_1cba450's clone; equivalence, equivalence-bad, eco-equivalence and eco-equivalence-bad as expected"
ci_268361a,2026-12-26,b1c42e4,CI (make ci from a clean clone with an empty HOME),,,,,,,,"7 passed, 0 failed in 16 minutes, after the Liberty list moved to flow/libraries.tcl; the proof against the RTL failed on its held ready flop, as it must"
model_83a4e2b,2026-12-26,85ca75d,ordering models (make model at 3 threads),,,,,,,,"ECO A run without request hold, loads ordered at their issue edge, one reread of a waiting request's rows: 6,446,790 states, no error in 369 s; without the read budget and with the unload limit one edge short it fails, as it must; whole target 20 min 43 s"
signoff_70a0262,2026-12-26,f3dd43c,whole sign-off (base; ECO revision stopped),32.5,0.0,6.5,0,0,,,"base SIGNOFF PASS with 28 passed and mutants 26 of 30 on the RTL whose command holding flops had no reset; own check check-xprop failed on the final netlist (opd_req_ready unknown in 390 of 432 cycles after the minimum power-up resets), so the flops took their reset again in c4a3d0a and the ECO half was stopped"
signoff_b4e79c5,2026-12-26,c4a3d0a,whole sign-off (base),41.7,0.0,6.0,0,0,11851.6,72835,"SIGNOFF OPEN, 27 passed, only mutants open under its tool row (25 of 30, control 18 of 20); every own check passed; port skew 13.5 ps, IR 1.59%, power 158.2 mW; ECO A's frozen check then failed on four clock buffers left without sinks, so the ECO half was stopped"
ci_b4e79c5,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME and THREADS=4),,,,,,,,"9 passed, 0 failed in 13 minutes, the handshake reset check and its two failing cases among them"
signoff_eco_aa8b7e4,2026-12-26,c4a3d0a,whole sign-off (ECO revision),41.1,0.0,6.0,0,0,11769.0,72137,"SIGNOFF OPEN, 28 passed, only mutants open under its tool row (25 of 30, control 18 of 20); ECO A frozen 11 of 11 (33 added, 0 resized, 3 moved, 733 removed) and equivalence 6 of 6; ECO B 30 added, 0 resized, 0 moved, 28 removed; stage 133, 139 with traffic, 141 and 140 with aimed unloads and loads; own checks: floorplan chain balance failed (945 to 961 flops), ready path failed on the missing load/unload path and passed after b718411"
handoff_aa8b7e4,2026-12-26,c4a3d0a,hand-off views of both revisions,,,,,,,,"make handoff handoff-check handoff-eco handoff-eco-check passed; models 61.63 to 686.12 ps (base, SS largest at wb_ready) and 61.68 to 683.12 ps (ECO); constraints equal to the project's at 6,628 entries; handoff-check-bad failed on every broken input"
ci_313619c,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME),,,,,,,,"9 passed, 0 failed in 8 minutes at the default thread count, the handshake reset check and its two failing cases among them"
ci_d9e31bf,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME),,,,,,,,"9 passed, 0 failed in 9 minutes, after the handshake failing cases took the ECO patch command and frozen_except.py read each DEF once"
mutants_c94cec5,2026-12-26,c4a3d0a,mutants alone (sign-off command 1.6d),,,,,,,,"signoff run signoff/opm.toml --only mutants -j 4 on the working build of c94cec5, own output folder, 405 s: 25 of 30 caught (bar 26), the same five survivors, and again 'survivors were not tried for differences that no output uses: the design is too large'; the tool row stays"
signoff_eco_ba2ae02,2026-12-26,c4a3d0a,ECO revision sign-off (make eco-signoff) with the chain balance,40.3,0,2.1,0,0,11769,,"SIGNOFF OPEN, 28 passed, only mutants open; the core chains hold 953 to 961 flops and every own check passed, but hold at FF fell to +2.1 ps on the donor chain's closing scan hop u_hazard.g_entry[5].row_q[79] to g_entry[3].row_q[82], which the stage had left unbuffered above 2 ps"
signoff_eco_c483440,2026-12-26,c4a3d0a,ECO revision sign-off (make eco-signoff) with the chain balance and scan hops buffered below 7 ps,41.1,0,5.3,0,0,11770,72146,"SIGNOFF OPEN, 28 passed, only mutants open; ECO A alone frozen 11/11 and equiv 6/6; A 42 added, 0 resized, 3 moved, 733 removed; B 30 added, 0 resized, 0 moved, 28 removed; chains 953 to 961 flops, every own check passed (ready path 614.0 ps A, 607.8 ps B); hold at FF +5.3 ps on ls_req_addr[7]; wrote the opm_eco rows of runs/signoff.csv"
handoff_2780a36,2026-12-26,c4a3d0a,hand-off views of both revisions,,,,,,,,"make handoff handoff-check handoff-eco handoff-eco-check handoff-check-bad (4 threads) on the layouts of c483440 passed; models 61.63 to 686.12 ps (base, unchanged) and 61.68 to 683.13 ps (ECO); constraints equal to the project's at 6,628 entries; handoff-check-bad failed on every broken input"
release_aa15d04,2026-12-26,c4a3d0a,release run of the base (release 1.2),41.7,0,6.0,0,0,11852,72835,"clean clone of aa15d04 with the locked limits beside it, layouts byte-equal to the record runs; SIGNOFF FAIL, 28 passed, only mutants failed ('the design is too large' again); lock 3 of 3, record 17 of 17; every own check passed"
release_eco_a_aa15d04,2026-12-26,c4a3d0a,ECO A alone (frozen and equiv) in the release clone,,,,,,,,"frozen 11 of 11 and equiv 6 of 6 passed; 42 added, 0 resized, 3 moved, 733 removed"
release_eco_aa15d04,2026-12-26,c4a3d0a,release run of the ECO revision (release 1.2),41.1,0,5.3,0,0,11770,72146,"SIGNOFF FAIL, 29 passed, only mutants failed; lock 2 of 2, record 22 of 22; ECO B 30 added, 0 resized, 0 moved, 28 removed; every own check passed (chains 953 to 961)"
ci_f436a76,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME),,,,,,,,"9 passed, 0 failed in 9 minutes at the default thread count, on the commit that records the release runs of release 1.2"
ci_34b37e6,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME),,,,,,,,"9 passed, 0 failed in 8 minutes at the default thread count, after the scan chain walk moved into the stage procedures"
mutants_d6dcb0b,2026-12-26,c4a3d0a,mutants alone (sign-off command 1.6d installed anew),,,,,,,,"signoff run signoff/opm.toml --only mutants -j 4 on a clean checkout of d6dcb0b, own output folder, 397 s: 25 of 30 caught (bar 26), the same five survivors 11, 17, 19, 21 and 29, control survivors 91 and 97, and again 'survivors were not tried for differences that no output uses: the design is too large'; the tool row stays"
mutants_eco_d6dcb0b,2026-12-26,c4a3d0a,mutants alone on the patched RTL (sign-off command 1.6d installed anew),,,,,,,,"signoff run signoff/opm_eco.toml --only mutants -j 4 on a clean checkout of d6dcb0b, own output folder, 416 s: 25 of 30 caught (bar 26), the same five survivors with the base's 29 numbered 28, and again 'survivors were not tried for differences that no output uses: the design is too large'; the tool row stays"
ci_d7ceca6,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME),,,,,,,,"11 passed, 0 failed in 9 minutes at the default thread count, the four-state reset check on the RTL and the synthesized netlist and its two failing cases among them"
ci_db944b4,2026-12-26,c4a3d0a,CI (make ci from a clean clone with an empty HOME),,,,,,,,"11 passed, 0 failed in 10 minutes at the default thread count, after both reset checks took one simulation procedure with its time limit"
