run,level,stage,clock,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,inputs
lane-01,npe_lane,detailed placement,pe_clk,120.7,0,not run,0.0996,not run,2848,17099,"working tree RTL of 05:07 UTC, NEURONS=64"
tile-01,npe_tile,resize (detailed placement failed),core_clk,-241.8,,not run,0.100,not run,,30511,"working tree RTL of about 05:55, lane views of lane-01"
lane-02,npe_lane,detailed placement,pe_clk,131.4,0,not run,,not run,3324,19922,"working tree RTL of about 06:05, NEURONS=80"
tile-02,npe_tile,global placement (failed GPL-0307),,,,not run,,not run,,31410,"working tree RTL of about 06:33, lane views of lane-02, placement regions"
lane-03,npe_lane,detailed placement,pe_clk,152.7,0,not run,0.0987,not run,4022,27838,"working tree RTL of 06:25, NEURONS=80"
tile-03,npe_tile,detailed placement,core_clk,-222.4,-1167.5,not run,0.0996,not run,4242,33554,"working tree RTL of about 06:55, lane views of lane-03, link cells moved after global placement"
tile-04,npe_tile,detailed placement,core_clk,-221.0,-1163.2,not run,0.0996,not run,4241,33552,"inputs of tile-03, incremental placement skipped by the tool"
tile-05,npe_tile,detailed placement,core_clk,-202.9,-9294.8,not run,0.0988,not run,4248,33385,"working tree RTL of about 07:47, lane views of lane-03"
tile-06,npe_tile,detailed placement,core_clk,-65.5,-592.6,not run,not kept,not run,4283,33849,"commit Take each spike's neuron beside the round robin, lane views of lane-03"
tile-07,npe_tile,detailed placement,all,-19.8,-105.5,not run,0.0999,not run,4238,33420,"commit Register the transmit grant, lane views of lane-03"
lane-04,npe_lane,GDS,pe_clk,23.4,0,12.6,0,0,4450,29694,"commit Take both levels through clock tree, routing and GDS; lane RTL of lane-03; scan chains stitched, final report with extracted SPEF"
tile-08,npe_tile,detailed placement,core_clk,-615.5,,not run,,not run,4276,33742,"commit Compile the tile in Icarus...; lane views of lane-04 placed; one-way scan chains"
tile-09,npe_tile,detailed placement,tx_clk,-26.3,-36.7,not run,,not run,4276,33753,"chains that return to their pins; core_clk +0.1"
tile-10,npe_tile,clock tree (global route stopped at pin access),tx_clk,-308.2,,-247.4,,not run,,,"lane views of lane-04 routed; tree builder with own branches; placement parasitics"
signoff-lane-01,npe_lane,whole sign-off: FAIL (gatesim structure crossings record),all,23.4,,12.6,,0,4416,30300,"routed lane of lane-04"
signoff-lane-02,npe_lane,whole sign-off: PASS,all,23.4,,12.6,,0,4416,30300,"routed lane of lane-04, commit List the lane's crossings..."
tile-11,npe_tile,global route (failed GRT-0116),all,-262.0,,-389.4,21 gcells,not run,4270,33678,"lanes on the M3 tracks; placement -15.2 ps core_clk; figures after the tree with placement parasitics"
tile-12,npe_tile,detailed route (failed DRT-0255 at u_pop),all,-276.7,-96349,,0,not run,,,"tree of tile-11; global-route reserve 10% on M6 and M7; figures at global route with both corners in one session"
tile-13,npe_tile,detailed route (failed DRT-0255 at u_evf4 and u_evf5),core_clk,-182.7,,20.2,0,not run,,33806,"table mirrored; no tx_clk padding; figures after the tree at the slow corner alone with placement parasitics"
signoff-tile-01,npe_tile,whole sign-off: FAIL (gatesim ir slack clocks electrical sdc),all,-184.7,,-23.7,,0,4636,32315,"routed tile of tile-14 without the link ECO"
tile-14,npe_tile,GDS,core_clk,-184.7,,-23.7,0,0,4636,33773,"SRAM pins on the M4 tracks; slack from signoff-tile-01, extracted"
eco-01,npe_tile,ECO detailed route (stopped in its second pass),tx_clk,,,,,62 after first pass,,,"tile-14 routed; 41 delay cells and 1 tx_clk padding stage"
tile-15,npe_tile,GDS,core_clk,-161.3,,-10.6,0,0,4677,,"FIFO M5 straps; scan input buffers; tree of 12-sink leaves and 60 um buffers; own transmit and SRAM leaves; setup repair after the tree; design and hold repair on the global routes; slack from signoff-tile-02, extracted"
signoff-tile-02,npe_tile,sign-off without drc: FAIL (gatesim ir goals on stale rows and a partial run) and open (slack clocks electrical),all,-161.3,,-10.6,,not run,4677,32315,"routed tile of tile-15"
synth-lane-01,npe_lane,synthesis at 64 72 80 neurons,,,,,,,3228.8,25782,"NEURONS 64; 72 gives 28,043 and 80 gives 30,300 cells"
synth-tile-01,npe_tile,hierarchical synthesis,,,,,,,,31879,"RTL before the staging select stage; cells by unit"
lane-05,npe_lane,GDS (superseded by lane-06),pe_clk,48.2,0,,0,0,6982,25782,"NEURONS 64; final report slack"
lane-06,npe_lane,GDS,pe_clk,23.6,0,,0,0,6993,25896,"NEURONS 64 with the snapshot fix; final report slack"
signoff-lane-03,npe_lane,sign-off: PASS,all,23.5,,11.8,,0,6993,25896,"routed lane of lane-06"
tile-16,npe_tile,tree step repair (stopped),core_clk,-174.5,,,,,,40084,"staging select stage and six-line buffer; spine; placement -131.2 ps"
tile-17,npe_tile,global route (overflow removal; stopped at the commit),core_clk,-3.6,,3.0,,,,38327,"registered retire and head mask; after the tree step, placement parasitics, own analysis; placement -6.7 ps"
tile-18,npe_tile,global placement and global route probe (stopped),core_clk,,,,110592,,,31556,"two-level event read (d942454), staging region of registers; overflow from a global route of the placed database"
lane-07,npe_lane,GDS,pe_clk,23.5,0,11.8,0,0,6993,25896,"lane-06 built again from d942454 on a new machine; slack from signoff-lane-04"
signoff-lane-04,npe_lane,sign-off: PASS,all,23.5,,11.8,,0,6993,25896,"routed lane of lane-07"
tile-20,npe_tile,placement (stopped),core_clk,-183.3,-13708.4,,6905,,,31556,"staging region with its fan-in gates and an engine column; overflow from a global route of the placed database"
signoff-lane-05,npe_lane,release run: PASS,all,23.5,,11.8,,0,6993,25896,"routed lane of lane-07; signoff run --release"
tile-19,npe_tile,GDS,core_clk,-259.3,,5.4,0,0,69816,31556,"staging placed freely; route repair in the route stage; slack and hold from signoff-tile-03 (SS setup, FF hold)"
signoff-tile-03,npe_tile,sign-off without drc and the function checks: FAIL,all,-259.3,,5.4,,,121054,31556,"routed tile of tile-19 with lane-07"
signoff-tile-04,npe_tile,probe without drc: FAIL,all,-259.3,,5.3,,,121054,31535,"tile-19 with the core_clk tap nets renamed in a scratch session; RTL of 9b5a600"
tile-21,npe_tile,placement (stopped),core_clk,-75.9,-5274.4,,318,,,,"flags unit sharing the write side's pointer (ca2cc3b); pin in the middle, 24 taps, M7 at 5.4 um (6efd04c); overflow from a global route of the placed database"
signoff-lane-06,npe_lane,release run: PASS,all,23.5,,11.8,,0,6993,25896,"routed lane of lane-07; RTL of 6144a98; signoff run --release"
tile-22,npe_tile,GDS,core_clk,-235.9,,4.0,0,0,121054,32910,"flags beside staging (6144a98, d0e2d44); pin in the middle, 24 taps, buffers moved to loads, M7 at 5.4 um; route repair left out; slack and hold from signoff-tile-05 (SS setup, FF hold)"
signoff-tile-05,npe_tile,sign-off without drc and the function checks: FAIL,all,-235.9,,4.0,,,121054,32910,"routed tile of tile-22 with lane-07"
handoff-03,npe_tile,hand-off views: check PASS,all,-235.9,,35.2,,,121054,32910,"make handoff LANE_RUN=lane-07 TILE_RUN=tile-22; 22 files; link sheet from tile-22"
signoff-tile-06,npe_tile,drc alone: items pass (pending row removed),all,,,,,0,121054,,"GDS of tile-22 with lane-07; 246 of 1230 windows; 92013 stock-rule markers not judged"
tile-22r,npe_tile,route repair alone (failed: detailed route crashed),core_clk,-235.9,,4.0,,1559925 after first pass,,,"tile-22 routed; setup repair by the resizer with sizing, cloning and pin swaps; standalone run target"
tile-23,npe_tile,detailed route (stopped: 2449 violations after 6 passes),core_clk,-155.6,,15.0,0,2449,,33170,"credit look-ahead (0560cd3), counter copies moved to the register block, wire estimates x1.2; figures after the tree step with placement parasitics; 2171 violations in one 50 x 25 um window at the moved copies"
tile-24,npe_tile,GDS,core_clk,-68.1,-985.9,4.0,0,0,121054,32910,"tile-22 routed database with 248 cells swapped to a lower threshold voltage on its extracted wires (route_vt_swap.tcl, 7006a8a); slack from signoff-tile-07 (SS setup, FF hold)"
signoff-tile-07,npe_tile,whole sign-off: OPEN (slack electrical),all,-68.1,-985.9,4.0,,0,121054,32910,"routed tile of tile-24 with lane-07; 27 checks pass, drc among them"
handoff-04,npe_tile,hand-off views: check PASS,all,-68.1,,35.2,,,121054,32910,"make handoff LANE_RUN=lane-07 TILE_RUN=tile-24; 22 files; link sheet from tile-24"
tile-25,npe_tile,GDS (database lost before sign-off),core_clk,-20.9,,1.4,,0,121054,,"tile-24 swapped database; route repair run alone (1486441): capture clock delays on 9 leaves, design repair 71 buffers, hold 19 buffers, new detailed route to 0 violations, 10 swaps; figures from the repair and swap sessions at SS, no sign-off run"
make-signoff-01,all,stopped in the top route repair at landing,core_clk,-112.2,,10.1,0,0,,,"clean clone of 6cb5273; lane to GDS 48 min, lane whole run FAIL on record only (setup +23.5, hold +11.8); top routed 0 violations, swaps -161.0 to -112.2 ps at SS; route repair detailed route stopped at 40% of its first pass"
signoff-lane-07,npe_lane,whole sign-off: PASS (26 checks),all,23.5,,11.8,,0,6993,25896,"make-signoff-02: routed lane from a clean clone of b3367c9; --record"
signoff-lane-08,npe_lane,release run: PASS (27 checks),all,23.5,,11.8,,0,6993,25896,"make-signoff-02's lane database; signoff run --release on commit 788eddb"
make-signoff-02,npe_tile,GDS (whole sign-off running at landing),core_clk,0.1,,1.6,0,0,121054,,"clean clone of b3367c9; flow's own timing at SS after the route repair (-8.5 ps) and 6 more swaps, transmit outputs left out; 0 slew misses"
signoff-tile-08,npe_tile,"whole sign-off stopped at landing: slack, electrical, ir PASS; routing FAIL (no wire patch), lvs FAIL (4 M2 wire ends missing from the GDS); drc, mutants not finished",all,0.1,,1.4,0,0,121054,,"make-signoff-02 database; second whole run after the pending rows of slack and electrical were removed"
make-signoff-03,all,"GDS of both levels, both whole runs SIGNOFF PASS",core_clk,0.07,,1.4,0,0,121054,32910,"make-signoff-02's build folder resumed at the route repair (commits 398d849 to 73b7807): the repaired database written before the extraction, 70,908 wire patches kept; lane made again from its floorplan, byte-identical"
signoff-lane-09,npe_lane,whole sign-off: PASS (26 checks),all,23.5,,11.8,,0,6993,25896,"make-signoff-03's lane (byte-identical to make-signoff-02's); --record, figures unchanged"
signoff-lane-10,npe_lane,release run: PASS (27 checks),all,23.5,,11.8,,0,6993,25896,"make-signoff-03's lane database; signoff run --release on commit 73b7807, 3 jobs"
signoff-tile-09,npe_tile,whole sign-off: PASS (28 checks),all,0.07,,1.4,,0,121054,32910,"make-signoff-03's top; --record; setup +0.07 ps at func SS, hold +1.4 ps at TT; drc on 246 windows, lvs, routing pass"
signoff-tile-10,npe_tile,"release run: FAIL on record only (28 checks pass, drc among them)",all,0.07,,1.4,,0,121054,32910,"make-signoff-03's top; signoff run --release, 6 jobs, from 04:10; record compared the figures with a runs/signoff.csv that had been reset in the build clone to the figures before signoff-tile-09 (setup -0.068107 recorded, 5 bench figures missing); main holds signoff-tile-09's figures"
tile-bench-02,npe_tile,"bench and mutants: PASS (bench 12 of 12, mutants 96.7% and 95.0%)",,,,,,,,,"commit bf797f3 (FIFO write times held to the core_clk edge, W5); bad case with u_evf0 write clock inverted fails every bench run"
signoff-tile-11,npe_tile,release run: PASS (29 checks),all,0.07,,1.4,,0,121054,32910,"make-signoff-03's top; signoff run --release on commit b66b953, 4 jobs, against signoff-tile-09's recorded figures"
make-signoff-04,all,stopped at the top's global route (GRT-0116),,,,,7,,,,"clean clone of b66b953; lane byte-identical to make-signoff-03's; top global placement differed (link strip ordered by object handle), overflow 7 on M6 over lane 2 below u_evf2"
signoff-lane-11,npe_lane,whole sign-off: PASS (26 checks),all,23.5,,11.8,,0,6993,25896,"make-signoff-04's lane (6_final.odb byte-identical to make-signoff-03's); --record"
signoff-lane-12,npe_lane,whole sign-off: PASS (26 checks),all,23.5,,11.8,,0,6993,25896,"make-signoff-05's lane (lane inputs unchanged since make-signoff-03); --record"
make-signoff-05,all,"GDS of both levels; lane PASS, top FAIL (setup, clock slew, slew)",core_clk,-33.9,,5.0,0,0,121054,32910,"clean clone of a7116f4; top global route without overflow; signoff setup -33.9 ps at SS, 1 slew pin; own checks: clock insertion and flat timing fail"
tile-26,npe_tile,"GDS (route repair with sizing, leaf copy, slew split); no sign-off run",core_clk,-0.9,,4.5,,0,121054,,"make-signoff-05's 5_2_route_vt.odb; route repair of the working tree of 15:55 UTC: leaf copy, VT repair, sizing to 15 ps margin (189 resized), 68 cells added, 541 nets rerouted, DRT 71.5 min; setup at SS -5.0 ps then -0.9 after 2 swaps; wire14557/A still 332.7 ps; figures from the repair and swap sessions at SS"
tile-27,npe_tile,stopped (EST-0104 in two attempts; tile-28 stopped in detailed route),core_clk,,,,,,,,"make-signoff-05's 5_2_route_vt.odb; sizing ahead of the clock corrections stopped with inconsistent parasitics state; tile-28 (tile-26 order) left +3.0 ps after sizing on its own session, 0 capture delays, 46 slew misses listed, 0 split"
make-signoff-06,all,lost with the machine in the top's route repair,core_clk,-57.2,,,,,,,"clean clone of abddba1, 0565f49 pulled before the route repair; lane 6_final.odb, top 3_3_place_gp.odb and 5_2_route_vt.odb byte-identical to make-signoff-05's; setup figure after the swaps on the extracted wires"
signoff-lane-13,npe_lane,whole sign-off: PASS (26 checks),all,23.5,,11.8,,0,6993,25896,make-signoff-07's lane (6_final.odb byte-identical to make-signoff-05's); --record
make-signoff-07,all,stopped in the top's route repair (a split left net _27879_ without a driver),core_clk,8.4,,2.1,,,,,"clean clone of 0565f49; lane PASS (signoff-lane-13); route repair session figures before its detailed route: setup +8.4 ps, hold 2.1 ps at SS on the extracted wires"
signoff-lane-14,npe_lane,whole sign-off: PASS (26 checks),all,23.5,,11.8,,0,6993,25896,make-signoff-08's lane (6_final.odb byte-identical to make-signoff-05's); --record
signoff-tile-12,npe_tile,"whole sign-off: FAIL (setup/func/SS -0.94 ps, slew wire14557/A 332.7 ps; 26 checks pass, 6 not applicable)",all,-0.94,,4.0,,0,121054,32910,"make-signoff-08's top; --record; drc, lvs, routing, IR 1.61%, clock slew 28.5 ps at TT pass"
make-signoff-08,all,"GDS of both levels; lane PASS, top FAIL (one setup endpoint, one slew pin)",core_clk,-0.94,,4.0,0,0,121054,32910,"clean clone of 7c658f8, end to end; own checks: clock insertion (core_clk 556.5 to 669.2 ps, skew 112.7) and flat timing fail, the rest pass; handoff_check PASS"
tile-29,npe_tile,"GDS and whole sign-off (not recorded): FAIL on electrical (slew wire14557/A 332.7 ps), levels (top run alone), record; slack passes",all,2.03,,4.0,,0,121054,32910,make-signoff-08's folder resumed at its ECO stage with commit e2c5ce2's register swap (discarded_q[2] to SLVT); not a clean run
slew-pass-01,npe_lane,"scratch: slew buffers and a detailed route of the split nets on the routed lane, margin 80 ps",pe_clk,55.5,,13.3,,0,6993,,"make-signoff-09's 5_2_route.odb copied; new session: 256,838 violations at 30% of the first pass, stopped; same session after a full route: 24 then 0 violations; scratch script, not in the tree"
signoff-lane-15,npe_lane,"whole sign-off: FAIL (bench, gatesim, coverage, mutants on the bench's old levels run; crossings: 2 unlisted)",all,55.5,,12.0,,0,6987,25950,"make-signoff-09's lane, clone at eacabf3; --record"
signoff-lane-16,npe_lane,whole sign-off: PASS (26 checks),all,55.5,,12.0,,0,6987,25950,"make-signoff-09's lane, clone fast-forwarded to 668dbc5 (bench, sign-off configuration); --record"
signoff-tile-13,npe_tile,"whole sign-off: FAIL only on electrical: the pending slew row with nothing failing under it",all,5.6,,4.6,,0,120990,33441,"make-signoff-09's top, inside make signoff, bench of 668dbc5; --record; drc, lvs, routing, IR 1.76%, clock slew 47.3 ps at TT pass"
make-signoff-09,all,"GDS of both levels; lane PASS (signoff-lane-16), top's first run FAIL on a stale pending row only",core_clk,5.6,,4.6,0,0,120990,33441,"clean clone of eacabf3, fast-forwarded to 668dbc5 before the sign-off runs; own checks: clock insertion (core_clk 561.8 to 689.4 ps, skew 127.6) and flat timing (pe_clk -5.7 ps) fail, the rest pass; handoff_check PASS"
signoff-tile-14,npe_tile,whole sign-off: PASS (28 checks),all,5.6,,4.6,,0,120990,33441,"make-signoff-09's top again by hand, signoff/pending without the stale slew row; --record"
make-signoff-10 (first start),npe_lane,global route (stopped),pe_clk,-84.5,,,,,,,"clean clone of a2e06cb: lane scan outputs budgeted from the lane's clock pin; chain 0 ended by the north edge, its port buffer drove 81 ps of wire to scan_out[0]"
signoff-lane-17,npe_lane,whole sign-off: PASS (26 checks),all,41.7,,11.4,,0,6987,25950,"make-signoff-10's lane, clone at c6b04b5; --record; worst setup at SS on scan_out[0]"
signoff-tile-15,npe_tile,"whole sign-off: FAIL only on electrical: one pin over the capacitance limit at TT and FF (_37386_/Y, 24.46 fF against 23.04 at FF)",all,0.3,,3.0,,0,120990,33441,"make-signoff-10's top, inside make signoff; --record; drc, lvs, routing, IR 1.61%, clock slew 37.2 ps at TT pass"
make-signoff-10,all,"GDS of both levels; lane PASS (signoff-lane-17), top FAIL on one capacitance pin (signoff-tile-15)",core_clk,0.3,,3.0,0,0,120990,33441,"clean clone of c6b04b5 (lane scan outputs budgeted at the pin, lane chains turn back); own checks: flat timing passes (pe_clk +51.4 ps), clock insertion fails (core_clk 571.5 to 689.6 ps, skew 118.2); the rest pass; handoff_check PASS"
tile-bench-03,npe_tile,"bench, mutants and coverage: PASS at both levels; the three new cases fail on the RTL of d785eee",,,,,,,,,"commits e344ece, f2f6959 (resets read as data outside them) and 8067d2d (bench cases); run by hand against both RTLs"
signoff-lane-18,npe_lane,"whole sign-off: FAIL only on crossings: two reset crossings of f2f6959 without an entry",all,39.1,,10.9,,0,6977,25881,"make-signoff-11's lane, clone at f2f6959; --record"
signoff-lane-19,npe_lane,whole sign-off: PASS (26 checks),all,39.1,,10.9,,0,6977,25881,"make-signoff-11's lane again by hand, clone at 8dc17f1 (crossing entries added); --record"
signoff-tile-16,npe_tile,"whole sign-off: FAIL on slack (hold at FF -2.4 ps, reg_wdata[20] to u_reg.line_word_q[52]) and on the stale pending capacitance row; stopped before its last checks",all,7.1,,-2.4,,,120862,32656,"make-signoff-11's first top, inside make signoff; --record"
make-signoff-11 (first pass),all,"GDS of both levels; lane FAIL on crossings (signoff-lane-18), then PASS (signoff-lane-19); top FAIL on one hold endpoint (signoff-tile-16)",core_clk,7.1,,-2.4,0,0,120862,32656,"clean clone of f2f6959 (reset repairs of e344ece and f2f6959); route stage swaps to +0.2 ps, route repair, ECO swaps to +7.1 ps"
signoff-lane-20,npe_lane,whole sign-off: PASS (26 checks),all,39.1,,10.9,,0,6977,25881,"make-signoff-11's lane, inside make signoff at 685eba5; --record"
signoff-tile-17,npe_tile,whole sign-off: PASS (28 checks),all,7.1,,3.2,,0,120862,32656,"make-signoff-11's top after the ECO stage's hold swaps (input694, input695 to RVT), inside make signoff at 685eba5; --record; drc, lvs, routing, IR 1.58%, clock slew 33.1 ps at TT pass"
make-signoff-11,all,"GDS of both levels; lane PASS (signoff-lane-20), top PASS (signoff-tile-17)",core_clk,7.1,,3.2,0,0,120862,32656,"second pass in the same clone at 685eba5: ECO stage, final report and GDS of the top again; own checks: clock insertion fails (core_clk 549.6 to 669.5 ps, skew 119.9), the rest pass; handoff_check PASS"
signoff-lane-21,npe_lane,whole sign-off: PASS (26 checks),all,39.1,,10.9,,0,6977,25881,"make-signoff-11's lane, inside make-signoff-12's start at d6e481f; --record"
make-signoff-12 (start at d6e481f),npe_tile,"route repair with the clock window step, ECO stage, GDS; own clock insertion FAIL (core_clk 571.7 to 656.8 ps, skew 85.1); top sign-off stopped before it reported",core_clk,1.1,,,0,,120862,32656,"clone of make-signoff-11 at d6e481f; starts at 8c92cea, 77cb814 and e2d7342 stopped by hand or in the route repair (DPL-0033, EST-0104)"
signoff-lane-22,npe_lane,whole sign-off: PASS (26 checks),all,39.1,,10.9,,0,6977,25881,"make-signoff-11's lane, inside make-signoff-12 at 7999de5; --record"
signoff-tile-18,npe_tile,whole sign-off: PASS (28 checks),all,1.1,,4.2,,0,120862,32656,"make-signoff-12's top, inside make signoff at 7999de5; --record; drc, lvs, routing, IR 1.58%, clock slew 33.5 ps at TT pass"
make-signoff-12,all,"GDS of both levels; lane PASS (signoff-lane-22), top PASS (signoff-tile-18)",core_clk,1.1,,4.2,0,0,120862,32656,"clone of make-signoff-11 at 7999de5: ECO stage with the clock swaps, final report and GDS of the top again; own checks all pass, clock insertion core_clk 571.7 to 643.1 ps, skew 71.4, 75.2 across all; handoff_check PASS"
tile-bench-04,npe_tile,"bench, coverage and mutants: PASS at both levels (make ci, 12 passed); the new reset_ref case fails on the tick register without its reset",,,,,,,,,"commit 3366c6b (rst_ref_n in the cycle of a TICK_NOW tick); bad case run by signoff --only bench on a clone with line 58 of npe_tick_gen.sv emptied: reset_ref fails with 24 errors, 11 runs pass"
