run,level,stage reached,setup WNS SS (ns),setup TNS SS (ns),hold WNS FF (ns),global route overflow (edges),router DRC,cell area (um2),figures from,record
lane-1,ccu_lane,GDS and sign-off,0.143,0.000,0.012,1,0,1273.7,sign-off,lane_first_route.rst
lane-2,ccu_lane,GDS and sign-off (recorded),0.160,0.000,0.015,1,0,1309.6,sign-off,lane_routed_hold.rst
lane-3,ccu_lane,GDS and sign-off (recorded),0.108,0.000,0.016,2,0,1570.9,sign-off,lane_twelve_contexts.rst
top-1,ccu_top,4_cts,-0.021,-0.074,-0.242,,,5468.5,flow after CTS repair,top_clock_tree_fences.rst
top-2,ccu_top,5_1_grt (failed),0.018,0.000,0.010,13203,,,flow after CTS repair,top_crossbar_overflow.rst
top-3,ccu_top,5_2_route (1665 violations),,,,52,1665,,router log,top_partition_abstract.rst
top-4,ccu_top,GDS and sign-off,0.133,0.000,0.012,34,0,6249.1,sign-off,top_routed.rst
top-5,ccu_top,GDS and sign-off (recorded),0.094,0.000,0.010,20,0,5335.0,sign-off,top_routed.rst
top-6,ccu_top,"GDS and sign-off (FAIL: ir 19.0%, port buffer, untimed lockup inputs)",0.054,0.000,0.011,,0,5309.7,sign-off,top_routed.rst
lane-4,ccu_lane,GDS and sign-off (OPEN: mutants),0.095,0.000,0.016,,0,1571.2,sign-off,lane_twelve_contexts.rst
top-7,ccu_top,GDS and sign-off --only ir (FAIL: 3.24% VDD; 5.07% VSS),0.122,0.000,0.012,17,0,,flow final report,top_bump_feed.rst
top-8,ccu_top,GDS and sign-off --only ir (1.39% VDD; 1.35% VSS; partitions drew no current),0.122,0.000,0.012,20,0,,flow final report,top_bump_feed.rst
lane-5,ccu_lane,GDS and sign-off (recorded; OPEN: mutants),0.156,0.000,0.015,1,0,1613.3,sign-off,flop_vt.rst
top-9,ccu_top,GDS and sign-off (recorded; FAIL: ir 2.36%),0.111,0.000,0.012,23,0,5492.1,sign-off,flop_vt.rst
top-10,ccu_top,GDS and sign-off --only ir (FAIL: 2.11% VDD),,,,,,,flow final report,top_bump_feed.rst
top-11,ccu_top,GDS and sign-off --only ir (FAIL: 2.05% VDD),,,,,,,flow final report,top_bump_feed.rst
top-12,ccu_top,GDS and sign-off --only ir (1.13% VDD; 1.01% VSS),0.120,0.000,0.012,39,0,,flow final report,top_bump_feed.rst
lane-6,ccu_lane,GDS and sign-off (recorded; PASS),0.144,0.000,0.016,1,0,1623.3,sign-off,lane_signoff_pass.rst
top-13,ccu_top,GDS and sign-off (recorded; OPEN: mutants),0.121,0.000,0.012,39,0,5610.7,sign-off,top_signoff_open.rst
lane-7,ccu_lane,5_2_route (repair from the tools hook; DEF identical to before),0.134,0.000,0.016,1,0,1623.3,flow route report,eco_stage.rst
top-14,ccu_top,5_2_route (repair from the tools hook; DEF identical to before),0.120,0.000,0.012,39,0,5610.7,flow route report,eco_stage.rst
lane-8,ccu_lane,5_3_eco trial with a 22 ps hold margin (scratch folder; kept check FAIL: scan_in[4] rewired),0.134,0.000,0.023,,0,,flow ECO report,eco_stage.rst
lane-9,ccu_lane,GDS and sign-off --only slack and electrical (ECO stage repaired nothing),0.144,0.000,0.016,1,0,1623.3,sign-off,eco_stage.rst
top-15,ccu_top,GDS and sign-off --only slack and electrical (ECO stage repaired nothing),0.121,0.000,0.012,39,0,5610.7,sign-off,eco_stage.rst
bench-rel-1,ccu_lane,"sign-off --only design,bench,coverage,mutants (main bench alone 23 of 30; partition monitors not committed)",,,,,,,sign-off,bench_mutants.rst
bench-rel-2,ccu_top,"sign-off --only design,bench,coverage,mutants (25 of 30)",,,,,,,sign-off,bench_mutants.rst
lane-10,ccu_lane,"release 1.0: GDS and sign-off --release (FAIL: mutants 23 of 30)",0.144,0.000,0.016,1,0,1623.3,sign-off,release_1_0.rst
top-16,ccu_top,"release 1.0: GDS and sign-off --release (FAIL: mutants 25 of 30, levels)",0.121,0.000,0.012,39,0,5610.7,sign-off,release_1_0.rst
lane-11,ccu_lane,"5_3_eco trial with a 22 ps hold margin, kept wiring held (scratch folder; kept check PASS), final, GDS and sign-off --only routing,drc,slack,electrical",0.144,0.000,0.022,,0,,sign-off,eco_hold_wiring.rst
top-17,ccu_top,"5_3_eco trial with a 22 ps hold margin, kept wiring held (scratch folder; kept check PASS, no new router violation)",0.120,0.000,0.022,,187,,flow ECO report,eco_hold_wiring.rst
lane-12,ccu_lane,5_3_eco at the committed margins (layout unchanged),0.134,0.000,0.016,,0,,flow ECO report,eco_hold_wiring.rst
top-18,ccu_top,5_3_eco at the committed margins (layout unchanged),0.120,0.000,0.012,,187,,flow ECO report,eco_hold_wiring.rst
bench-fast-1,ccu_lane,"sign-off --only design,bench,coverage,mutants, bench with falling-edge drives (23 of 30 main bench alone)",,,,,,,sign-off,bench_mutants.rst
bench-fast-2,ccu_top,"sign-off --only design,bench,coverage,mutants, bench with falling-edge drives (24 of 30; survivor 12)",,,,,,,sign-off,bench_mutants.rst
bench-fast-3,ccu_lane,"sign-off --only design,bench,coverage,mutants, bench with the near-root job (23 of 30 main bench alone)",,,,,,,sign-off,bench_mutants.rst
bench-fast-4,ccu_top,"sign-off --only design,bench,coverage,mutants, bench with the near-root job (25 of 30)",,,,,,,sign-off,bench_mutants.rst
lane-13,ccu_lane,"release 1.1: GDS and sign-off --release (FAIL: mutants 23 of 30)",0.144,0.000,0.016,1,0,1623.3,sign-off,release_1_1.rst
top-19,ccu_top,"release 1.1: GDS and sign-off --release (FAIL: mutants 25 of 30, levels)",0.121,0.000,0.012,39,0,5610.7,sign-off,release_1_1.rst
lane-14,ccu_lane,"make signoff of 418bb3a repeated from an empty build folder (FAIL: mutants 23 of 30; bench 27.4 s)",0.144,0.000,0.016,1,0,1623.3,sign-off,top_strap_spacing.rst
top-20,ccu_top,"make signoff of 418bb3a repeated from an empty build folder (FAIL: mutants 25 of 30, levels; bench 29.5 s; router's own count 187 strap markers)",0.121,0.000,0.012,39,0,5610.7,sign-off,top_strap_spacing.rst
top-21,ccu_top,"M8 and M9 straps 1.7 um wide with the offset moved by 0.15 um: GDS (router's own count 0); sign-off stopped, since the straps' centre lines moved off the bump points (make check-bumps failed)",,,,39,,,router,top_strap_spacing.rst
top-22,ccu_top,"M8 and M9 straps 1.7 um wide and 1 um apart on the old centre lines: GDS and sign-off --only placement to clocks (10 passed; router's own count 0)",0.121,0.000,0.012,39,0,5610.4,sign-off,top_strap_spacing.rst
top-23,ccu_top,"top-22's layout: sign-off --only power,ir, again without the partition's own run (power 30.7 mW, partitions left out)",,,,,,,sign-off,top_strap_spacing.rst
lane-tb-1,ccu_lane,"sign-off --only design,bench,coverage,mutants with the partition's own bench, first version (26 of 30, 19 of 20; bench 4.3 s)",,,,,,,sign-off,bench_mutants.rst
lane-tb-2,ccu_lane,"sign-off --only design,bench,coverage,mutants, hook bursts onto one bank's roots (26 of 30, 19 of 20)",,,,,,,sign-off,bench_mutants.rst
lane-tb-3,ccu_lane,"sign-off --only design,bench,coverage,mutants, the top bench's Filter hook graphs (27 of 30, 19 of 20)",,,,,,,sign-off,bench_mutants.rst
lane-tb-4,ccu_lane,"sign-off --only design,bench,coverage,mutants, races removed for the four-state simulator (26 of 30, 19 of 20)",,,,,,,sign-off,bench_mutants.rst
lane-tb-5,ccu_lane,"sign-off --only design,bench,coverage,mutants, random tile bases and held crossbar credits (27 of 30, 19 of 20; coverage 100%; bench 4.25 s)",,,,,,,sign-off,bench_mutants.rst
lane-tb-6,ccu_lane,"sign-off --only gatesim, bench of lane-tb-1 (20 of 20 passed)",,,,,,,sign-off,bench_mutants.rst
lane-tb-7,ccu_lane,"sign-off --only gatesim, bench of lane-tb-4 (20 of 20 passed)",,,,,,,sign-off,bench_mutants.rst
lane-tb-8,ccu_lane,"sign-off --only gatesim, bench of lane-tb-5 (20 of 20 passed)",,,,,,,sign-off,bench_mutants.rst
lane-tb-9,ccu_lane,"sign-off --only bench at a load average of about 16 (bench 5.0 s)",,,,,,,sign-off,bench_mutants.rst
lane-15,ccu_lane,"sign-off --record --only bench,power on the partition's own bench (workload 33,642 cycles, 16.26 mW)",,,,,,,sign-off,bench_mutants.rst
lane-tb-10,ccu_lane,"sign-off --only design,bench,coverage,mutants,gatesim, histogram seeds drawn before new() (27 of 30, 19 of 20; gatesim 20 of 20; bench 3.97 s)",,,,,,,sign-off,bench_mutants.rst
bench-time-1,ccu_top,"sign-off --only design,bench,coverage,mutants, bench edges as four always blocks and light jobs after resets (25 of 30, 19 of 20; bench 16.3 s)",,,,,,,sign-off,bench_time.rst
bench-time-2,ccu_top,"sign-off --only design,bench,coverage,mutants, light jobs of 1,536 to 2,047 vertices (25 of 30, 19 of 20; bench 16.8 s)",,,,,,,sign-off,bench_time.rst
bench-time-3,ccu_lane,"sign-off --only mutants, the partition's draw through the faster top bench and the earlier partition bench (27 of 30, 19 of 20)",,,,,,,sign-off,bench_time.rst
bench-time-4,ccu_top,"sign-off --only gatesim, bench of bench-time-2 (24 of 24 passed)",,,,,,,sign-off,bench_time.rst
bench-time-5,ccu_top,"sign-off --only design,bench,coverage,mutants, light job's draws before new() (25 of 30, 19 of 20; bench 17.0 s)",,,,,,,sign-off,bench_time.rst
bench-time-6,ccu_lane,"sign-off --only mutants, the partition's draw through the bench of bench-time-5 (top bench alone 23 of 30, 18 of 20)",,,,,,,sign-off,bench_time.rst
bench-time-7,ccu_top,"sign-off --only gatesim, bench of bench-time-5 (24 of 24 passed)",,,,,,,sign-off,bench_time.rst
rerun-idle-1,ccu_top,"the 12 bench commands of sign-off's build, before and after, load average under 1 (a round not used in the record)",,,,,,,simulator,bench_time.rst
rerun-idle-2,ccu_top,"the 12 bench commands of sign-off's build, before and after, load average under 1",,,,,,,simulator,bench_time.rst
rerun-idle-3,ccu_top,"the 12 bench commands of sign-off's build, before and after, load average under 1",,,,,,,simulator,bench_time.rst
rerun-idle-4,ccu_top,"the 12 bench commands of sign-off's build, before and after, load average under 1 (20.1 s and 12.4 s)",,,,,,,simulator,bench_time.rst
rerun-loaded-1,ccu_top,"the 12 bench commands beside 15 CPU-bound processes (a round not used in the record)",,,,,,,simulator,bench_time.rst
rerun-loaded-2,ccu_top,"the 12 bench commands beside 15 CPU-bound processes (29.8 s and 18.7 s)",,,,,,,simulator,bench_time.rst
bench-time-8,ccu_top,"sign-off --only design,bench,coverage,mutants,gatesim, every random tile's base and histogram seed drawn before new() (25 of 30, 19 of 20; gatesim 24 of 24; bench 18.0 s)",,,,,,,sign-off,bench_time.rst
top-24,ccu_top,"sign-off --record --only bench,placement,routing,slack,power,size,constrained,exceptions,sdc on the layout with the narrower straps (9 passed; power with the partitions' 15.57 mW)",0.121,0.000,0.012,39,0,5610.4,sign-off,release_1_2.rst
lane-16,ccu_lane,"whole sign-off without the release bars on the partition's own bench (PASS; mutants 27 of 30, 19 of 20; bench 4.9 s)",0.144,0.000,0.016,1,0,1623.3,sign-off,release_1_2.rst
top-25,ccu_top,"sign-off --record --only power,ir with lane-16's 16.26 mW per partition (95.78 mW; drop 1.25% VDD, 1.13% VSS)",,,,,,,sign-off,release_1_2.rst
lane-17,ccu_lane,"release 1.2: GDS and sign-off --release on the partition's own bench (PASS: mutants 27 of 30, 19 of 20)",0.144,0.000,0.016,1,0,1623.3,sign-off,release_1_2.rst
top-26,ccu_top,"release 1.2: GDS and sign-off --release (FAIL: mutants 25 of 30; levels passes)",0.121,0.000,0.012,39,0,5610.4,sign-off,release_1_2.rst
spread-1,both,"estimate spread on release 1.2's ECO databases: hold at FF on placement and global-route estimates against extraction, endpoints under 30 ps (p99 placement 5.9 / 3.6 ps, global route 4.2 / 6.7 ps, partition / top)",,,,,,,flow,power_area_recovery.rst
flat-spread-1,both,"flat timing of release 1.2 against each level alone, hold at FF, endpoints under 20 ps: flat at most 2.8 ps (top) and 1.8 ps (partition) worse",,,,,,,flow,power_area_recovery.rst
top-27,ccu_top,"global route repair on release 1.2's clock tree database with the placer's crosstalk cures off: no buffer and no resize (3,632 buffers and 2,219 resizes with them on)",,,,,,,flow,power_area_recovery.rst
lane-18,ccu_lane,"flow to GDS: cures off, chains ordered after the tree, hold margins by stage, setup margin 20 ps (10,028 placed, 540 hold buffers)",0.144,0.000,0.007,,,,flow,power_area_recovery.rst
top-28,ccu_top,"flow to GDS on lane-18: as lane-18 (27,380 placed, 3,608 hold, 1,981 repair; setup at SS falls to 73 ps on fab_out_ready paths without the cures' upsizing)",0.073,0.000,0.006,,,,flow,power_area_recovery.rst
top-29,ccu_top,"setup margin 115 ps, hold repair kept off it (27,802 placed, 3,479 hold)",0.127,0.000,0.006,,,,flow,power_area_recovery.rst
lane-19,ccu_lane,"no hold repair at the clock tree stage (571 hold buffers)",0.140,0.000,0.006,,,,flow,power_area_recovery.rst
top-30,ccu_top,"no hold repair at the clock tree stage (27,017 placed, 3,511 hold, 1,373 of them on input ports)",0.150,0.000,0.007,,,,flow,power_area_recovery.rst
top-31,ccu_top,"groups walked with 2 um for each ps of later clock (4,267 hold, 1,968 on input ports; 401 scan-input chain ends against 496; not a gain)",0.134,0.000,0.007,,,,flow,power_area_recovery.rst
top-32,ccu_top,"probe on top-31's clock tree database: hold repair that pads only endpoints under the margin (2,500 hold buffers at global route against 4,267; BUFx2 alone 5,088)",,,,,,,flow,power_area_recovery.rst
lane-20,ccu_lane,"hold repair pads only missed endpoints (9,955 placed, 397 hold; hold at FF 2.5 ps and at SS 18.8 ps, over 10 ps under release 1.2)",0.186,0.000,0.002,,,,flow,power_area_recovery.rst
top-33,ccu_top,"hold repair pads only missed endpoints (26,836 placed, 2,271 hold; hold at SS 16.4 ps on scan inputs)",0.143,0.000,0.003,,,,flow,power_area_recovery.rst
top-33-nearest,ccu_top,"as top-33 with the groups walked nearest first (2,675 hold, 371 scan-input chain ends)",0.125,0.000,0.003,,,,flow,power_area_recovery.rst
quiet-1,both,"hold at FF with the extracted couplings taken out: release 1.2 +13.0 / +10.1 ps, lane-20 and top-33 layouts -6.3 / -2.4 ps (partition / top)",,,,,,,flow,power_area_recovery.rst
lane-21,ccu_lane,"SS hold floor 31 ps, routed hold margin 6 ps, setup margin 125 ps (10,050 placed, over 10,000)",0.283,0.000,0.006,,,,flow,power_area_recovery.rst
top-34,ccu_top,"SS hold floor 25 ps, routed hold margin 5 ps (26,467 placed, 2,291 hold; hold at SS 25.1 ps)",0.153,0.000,0.005,,,,flow,power_area_recovery.rst
lane-22,ccu_lane,"partition placed without timing weights (9,804 placed, 241 repair, 369 hold); sign-off --only power 16.256 mW",0.175,0.000,0.008,,,,flow,power_area_recovery.rst
top-35,ccu_top,"top placed without timing weights (25,952 placed, input-port hold 1,616; setup at SS 123.7 ps); not kept",0.124,0.000,0.005,,,,flow,power_area_recovery.rst
top-36,ccu_top,"lane-22 with the top of top-34: sign-off --only power, own power 30.565 mW against 30.74",0.133,0.000,0.005,,,,sign-off,power_area_recovery.rst
top-37,ccu_top,"placement draws registers together (clock power): own power 30.446 mW",0.136,0.000,0.006,,,,sign-off,power_area_recovery.rst
top-38,ccu_top,"trees without BUFx16f below the root, BUFx8 at the SRAM clock pins: own power 30.284 mW",0.145,0.000,0.005,,,,sign-off,power_area_recovery.rst
top-39,ccu_top,"timing-driven placement with its buffers removed before the port buffers (25,848 placed); not kept",0.131,0.000,0.005,,,,flow,power_area_recovery.rst
lane-23,ccu_lane,"flow as landed: top-37 and top-38 together, ECO repairs hold at FF with couplings out (9,778 placed, 328 hold); sign-off --only power 16.191 mW",0.206,0.000,0.006,,,,flow,power_area_recovery.rst
top-40,ccu_top,"flow as landed on lane-23 (25,913 placed, 2,529 hold, 2,213 repair); sign-off --only power, own power 30.153 mW",0.136,0.000,0.005,,,,sign-off,power_area_recovery.rst
lane-23-record,ccu_lane,"sign-off --record on lane-23 (PASS; hold 4.1 ps at FF and 26.2 ps at SS on input ports, more than 10 ps under release 1.2)",0.220,0.000,0.004,,0,1529.5,sign-off,power_area_recovery.rst
top-40-record,ccu_top,"sign-off --record on top-40, stopped: electrical failed on 9 pins over the 0.32 ns slew limit at SS (0.359 ns at rebuffer876/A)",,,,,,,sign-off,power_area_recovery.rst
lane-24,ccu_lane,"sign-off --record: wires over 100 um buffered, routed hold margin 8 ps, SS floor 38 ps (PASS; 9,984 placed, 516 hold; 16.22 mW)",0.175,0.000,0.007,9,0,1542.0,sign-off,power_area_recovery.rst
top-41,ccu_top,"sign-off --record on lane-24 (OPEN on mutants alone; 25,780 placed, 2,271 hold, 2,378 repair; 94.93 mW, own 30.07 mW)",0.159,0.000,0.005,16,0,4576.9,sign-off,power_area_recovery.rst
lane-25,ccu_lane,"release 1.3: GDS and sign-off --release (PASS: mutants 27 of 30, 19 of 20; 9,984 placed, 16.22 mW)",0.175,0.000,0.007,9,0,1542.0,sign-off,release_1_3.rst
top-42,ccu_top,"release 1.3: GDS and sign-off --release (FAIL: mutants 25 of 30; levels passes; 25,780 placed, 94.93 mW)",0.159,0.000,0.005,16,0,4576.9,sign-off,release_1_3.rst
top-43,ccu_top,"GDS; synthesis gates 927 register bits behind 163 clock gates (flow figures; sign-off --only power: own power 29.34 mW; 25,505 placed, 3,123 hold, 2,008 repair)",0.164,0.000,0.005,,0,,flow,power_area_recovery.rst
top-44,ccu_top,"GDS and sign-off: added clock gates and RVT registers (FAIL on levels, before the partition's own run of the rebuilt GDS, and on record, whose figures moved; OPEN on mutants alone; own power 29.08 mW; 24,614 placed, 2,156 hold, 2,171 repair)",0.126,0.000,0.004,7,0,4458.5,sign-off,power_area_recovery.rst
lane-26,ccu_lane,"sign-off --record on the unchanged partition, GDS rebuilt (PASS; figures as lane-24)",0.175,0.000,0.007,9,0,1542.0,sign-off,power_area_recovery.rst
top-45,ccu_top,"sign-off --record on lane-26 (OPEN on mutants alone; 24,614 placed, 2,156 hold, 2,171 repair; 93.94 mW, own 29.08 mW)",0.126,0.000,0.004,7,0,4458.5,sign-off,power_area_recovery.rst
top-46,ccu_top,"sign-off --record on lane-26 after the ECO stage's port hold scene (OPEN on mutants alone; 24,616 placed, 2,158 hold, 2,171 repair; 93.94 mW, own 29.08 mW; flat label_ready hold at FF +7.9 ps)",0.125,0.000,0.004,7,0,4458.7,sign-off,power_area_recovery.rst
lane-27,ccu_lane,"release 1.3 from commit 1d9963d: GDS and sign-off --release (PASS); make signoff failed on the hand-off SDC check of the top (fab_out_data untimed in shift by the open timer)",0.175,0.000,0.007,9,0,1542.0,sign-off,release_1_3.rst
top-47,ccu_top,"release 1.3 from commit 1d9963d: GDS and sign-off --release (FAIL: mutants 25 of 30; levels passes; 24,616 placed, 93.94 mW)",0.125,0.000,0.004,7,0,4458.7,sign-off,release_1_3.rst
lane-28,ccu_lane,"release 1.3: GDS and sign-off --release (PASS: mutants 27 of 30, 19 of 20; 9,984 placed, 16.22 mW)",0.175,0.000,0.007,9,0,1542.0,sign-off,release_1_3.rst
top-48,ccu_top,"release 1.3: GDS and sign-off --release (FAIL: mutants 25 of 30; levels passes; 24,616 placed, 93.94 mW, own 29.08 mW); every own check passes",0.125,0.000,0.004,7,0,4458.7,sign-off,release_1_3.rst
top-49,ccu_top,"floorplan only: band sized on the row's width at half density gives 298.08 x 149.04 um (44,426 um2), over the 44,000 um2 allowed; not placed",,,,,,,flow,top_compact_outline.rst
top-50,ccu_top,"global route: band across the die's width at half density, 280.80 x 140.40 um; crossbar overflow at 111% and hold misses at FF left; rejected",0.053,0.000,-0.010,542,,4214.1,flow,top_compact_outline.rst
top-51,ccu_top,"global route: band at 40% density, 293.76 x 146.88 um (43,147 um2); staging RAM clock pins latest at 607.9 ps (estimate)",0.162,0.000,0.007,81,,,flow,top_compact_outline.rst
top-52,ccu_top,"global route: BUFx12f on each SRAM clock pin; crossbar registers latest at 612.5 ps behind a tree buffer above the table",0.133,0.000,0.005,44,,,flow,top_compact_outline.rst
top-53,ccu_top,"final: rows above the table closed; latest clk_core sink 587.7 ps, over the 585 ps target (FIFO words of clk_core 290 um from its port)",0.148,0.000,0.006,151,0,,flow,top_compact_outline.rst
top-54,ccu_top,"final: tree skew limit 20 ps; latest sink 595.6 ps, over the limit, 2,863 hold buffers; taken back",0.128,0.000,0.005,,0,,flow,top_compact_outline.rst
top-55,ccu_top,"final: fabric region at the foot of the east region; latest sink 576.4 ps; 24,668 placed; sign-off power 94.21 mW, own 29.33 mW over the 29.08 mW target",0.158,0.000,0.005,112,0,4535.9,flow and sign-off power,top_compact_outline.rst
top-56,ccu_top,"final: leaves allowed 45 ps of slew (power attempt); leaves 379 to 312 but latest sink 595.5 ps; taken back",0.096,0.000,0.005,,0,,flow,top_compact_outline.rst
top-57,ccu_top,"final: fabric region under its pins, clk_core FIFO words free (power attempt); own 29.09 mW, overflow 553 edges, latest sink 604.5 ps; taken back",0.131,0.000,0.005,553,0,,flow and sign-off power,top_compact_outline.rst
top-58,ccu_top,"final: fabric region under its pins, FIFO words at the foot (power attempt); own 29.01 mW, latest sink 589.9 ps, 25,449 placed (3.4% over); taken back",0.156,0.000,0.006,302,0,,flow and sign-off power,top_compact_outline.rst
top-59,ccu_top,"final: top-55 again on the final files, same layout; top sign-off run for review",0.158,0.000,0.005,112,0,4535.9,flow,top_compact_outline.rst
lane-29,ccu_lane,"sign-off --record on the layout of the compact top's build (PASS; figures unchanged: 9,984 placed, 16.22 mW)",0.175,0.000,0.007,9,0,1542.0,sign-off,top_compact_outline.rst
top-60,ccu_top,"sign-off --record on top-59 (OPEN: mutants 25 of 30 alone; 43,147 um2 die, 24,668 placed, power 29.34 mW with the partitions as their Liberty states)",0.159,0.000,0.005,112,0,4535.9,sign-off,top_compact_outline.rst
lane-30,ccu_lane,"release 1.4, first build of 10cdc49: GDS and sign-off --release (PASS: mutants 27 of 30, 19 of 20; 9,984 placed, 16.22 mW); make signoff then stopped at the worst-path listing",0.175,0.000,0.007,9,0,1542.0,sign-off,release_1_4.rst
top-61,ccu_top,"release 1.4, first build of 10cdc49: GDS and sign-off --release (FAIL: mutants 25 of 30 alone; 24,668 placed, own 29.34 mW), the layout of top-59",0.159,0.000,0.004,112,0,4535.9,sign-off,release_1_4.rst
top-62,ccu_top,"final: setup repair on the failing paths' cells alone (power attempt); own 29.39 mW, 25,148 placed (2.2% over); taken back",0.132,0.000,0.005,,0,,flow and sign-off power,top_compact_outline.rst
lane-31,ccu_lane,"final: leaves allowed 45 ps of slew, for top-63; figures not read; taken back",,,,,,,flow,top_compact_outline.rst
top-63,ccu_top,"final: leaves allowed 45 ps of slew at both levels (power attempt); own 29.02 mW, latest sink 589.5 ps, 24,525 placed; taken back",0.162,0.000,0.005,,0,,flow and sign-off power,top_compact_outline.rst
top-64,ccu_top,"final: leaves allowed 45 ps at the top alone, tree buffers over 60 ps sized up (power attempt); own 29.15 mW; a rebuild of the same files differed (24,957 placed, setup +95.4 ps, latest sink 591.7 ps); taken back",0.143,0.000,0.006,,0,,flow and sign-off power,top_compact_outline.rst
lane-32,ccu_lane,"release 1.4: GDS and sign-off --release from a clean checkout of 1bfba19 (PASS: mutants 27 of 30, 19 of 20; 9,984 placed, 16.22 mW)",0.175,0.000,0.007,9,0,1542.0,sign-off,release_1_4.rst
top-65,ccu_top,"release 1.4: GDS and sign-off --release from a clean checkout of 1bfba19 (FAIL: mutants 25 of 30 alone; 43,147 um2 die, 24,668 placed, own 29.34 mW)",0.159,0.000,0.004,112,0,4535.9,sign-off,release_1_4.rst
top-66,ccu_top,"final: clock gates kept out of SLVT and a scene bounding the clock crossings, read before the tree was built (1,097 registers sized up at the tree stage; power attempt); own 29.51 mW, latest sink 592.1 ps; taken back",0.163,0.000,0.006,,,,flow and sign-off power,top_compact_outline.rst
top-67,ccu_top,"final: top-66 with 45 ps leaves and the tree's slow drivers sized up (power attempt); own 29.06 mW, latest sink 583.4 ps; taken back",0.148,0.000,0.005,,,,flow and sign-off power,top_compact_outline.rst
top-68,ccu_top,"final: crossing scene read after the tree is built; own 28.99 mW, 24,325 placed, latest sink 585.5 ps (0.5 ps over); taken back",0.151,0.000,0.005,,,,flow and sign-off power,top_compact_outline.rst
top-69,ccu_top,"final: top-68 with a setup floor of 318 ps at FF on both clocks; FF 302 ps at the tree stage, SS setup +118.9 ps; taken back",0.119,0.000,0.005,,,,flow,top_compact_outline.rst
top-70,ccu_top,"final: mean targets 518 and 515 ps, at four and six threads; same chain and DEF as top-68",0.151,0.000,0.005,,,,flow,top_compact_outline.rst
top-71,ccu_top,"final: clk_core target 505 ps; latest sink 556.4 ps but a port register at 493.3 ps, under 495; taken back",0.167,0.000,0.005,,,,flow,top_compact_outline.rst
top-72,ccu_top,"tree stage: the two clocks built in two calls; registers at 830 ps of slew; taken back",,,,,,,flow,top_compact_outline.rst
top-73,ccu_top,"tree stage: 45 ps as a clock-path transition limit on clk_core; builder aimed at 34.5 ps with 524 leaves; taken back",,,,,,,flow,top_compact_outline.rst
top-74,ccu_top,"final: BUFx8 as the chain's last buffer, clk_core target 515 ps; own 29.00 mW, latest sink 575.8 ps, flat FF setup +307.4 ps (under its bar); taken back",0.145,0.000,0.006,,,,flow and sign-off power,top_compact_outline.rst
top-75,ccu_top,"final: top-74 with a 315 ps setup floor on clk_fab at FF; own 29.02 mW, latest sink 579.7 ps, 24,933 placed, flat FF setup +319.3 ps; the release's layout",0.146,0.000,0.006,,0,,flow and sign-off power,top_compact_outline.rst
lane-33,ccu_lane,"GDS and sign-off --release from a clean checkout of 57e76d2 (PASS; layout of lane-29)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_4.rst
top-76,ccu_top,"GDS and sign-off --release from a clean checkout of 57e76d2 (FAIL: mutants 25 of 30 and rebuilt, the committed hand-off views being those of top-65; layout of top-75, own 29.02 mW)",0.144,0.000,0.005,,0,4485.9,sign-off,release_1_4.rst
lane-34,ccu_lane,"release 1.4: GDS and sign-off --release from a clean checkout of 68e6828 (PASS: mutants 27 of 30, 19 of 20; 9,984 placed, 16.22 mW)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_4.rst
top-77,ccu_top,"release 1.4: GDS and sign-off --release from a clean checkout of 68e6828 (FAIL: mutants 25 of 30 alone; 43,147 um2 die, 24,933 placed, own 29.02 mW, latest clk_core sink 579.7 ps)",0.144,0.000,0.005,,0,4485.9,sign-off,release_1_4.rst
top-78,ccu_top,"release 1.4 rebuilt from the frozen RTL and flow as the ECO's start: final DEF and database byte for byte those of top-77",0.144,0.000,0.005,,0,4485.9,flow and start check,hist_samples_eco.rst
eco-1,ccu_top,"functional ECO (sample count) to GDS and sign-off (FAIL: mutants 25 of 30, rebuilt with stale views, levels without a partition run, no record row; latest clk_core sink 590.1 ps from a new register placed at its logic)",0.145,0.000,0.005,,0,4508.5,sign-off,hist_samples_eco.rst
eco-2,ccu_top,"functional ECO to the final database with new registers among their clock net's sinks (latest sink 579.7 ps; flat FF hold +3.54 ps on an out_fifo scan input)",0.146,0.000,0.006,,0,,flow and flat timing,hist_samples_eco.rst
eco-3,ccu_top,"functional ECO with a buffer on that scan input, sign-off --record (FAIL: mutants; hold at FF +3.2 ps on a new scan hop into hist_last[7])",0.145,0.000,0.003,,0,4507.4,sign-off,hist_samples_eco.rst
eco-4,ccu_top,"functional ECO with chains joined before legalization and the hold guards of eco/hold_guard.txt, sign-off --record (OPEN: mutants 25 of 30; own 29.023 mW)",0.145,0.000,0.005,,0,4507.5,sign-off,hist_samples_eco.rst
lane-35,ccu_lane,"release 1.5: GDS and sign-off --release from a clean checkout of d959e66 (PASS: mutants 27 of 30, 19 of 20; layout and views of lane-34)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_5.rst
eco-5,ccu_top,"release 1.5: release 1.4 rebuilt and the functional ECO to GDS and sign-off --release of ccu_top_eco from a clean checkout of d959e66 (FAIL: mutants 25 of 30 alone; 191 cells added, 10 removed, 24 resized, 466 nets rerouted; own 29.023 mW)",0.145,0.000,0.005,,0,4507.5,sign-off,release_1_5.rst
eco-6,ccu_top,"ECO power recovery of SLVT logic alone (250 swaps to RVT or LVT) to the final database, sign-off --only power,timing,frozen (93.8814 mW against 93.8813 in release 1.4: 5.4 uW saved, no more than the patch added)",0.145,0.000,0.005,,0,4507.5,sign-off,hist_samples_eco.rst
eco-7,ccu_top,"ECO power recovery with registers and latches, ranked by eco-5's power table (250 swaps), sign-off --only power,timing,frozen (93.8761 mW)",0.145,0.000,0.005,,0,4507.5,sign-off,hist_samples_eco.rst
lane-36,ccu_lane,"release run of 0c59130 from a clean checkout (PASS; layout and views of lane-34)",0.175,0.000,0.007,,0,1542.0,sign-off,hist_samples_eco.rst
top-79,ccu_top,"release 1.4 rebuilt as the ECO's start in the release run of 0c59130: final DEF that of top-77",0.144,0.000,0.005,,0,4485.9,flow and start check,hist_samples_eco.rst
eco-8,ccu_top,"release run of 0c59130 from a clean checkout, layout of eco-7 (FAIL: mutants 25 of 30 alone; 93.876 mW, but output setup at SS 184.0 ps against 244.7 and port budgets up to 61 ps lower; not released)",0.145,0.000,0.005,,0,4507.5,sign-off,hist_samples_eco.rst
eco-9,ccu_top,"ECO power recovery with every cell on a port's paths kept (250 swaps), sign-off --only power,timing,frozen,placement (93.8763 mW; output setup at SS 245.3 ps; port budgets within 0.3 ps of eco-5)",0.145,0.000,0.005,,0,4507.5,sign-off,hist_samples_eco.rst
lane-37,ccu_lane,"release 1.5: GDS and sign-off --release from a clean checkout of 61ebe86 (PASS: mutants 27 of 30, 19 of 20; layout and views of lane-34)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_5.rst
top-80,ccu_top,"release 1.4 rebuilt as the ECO's start in the release run of 61ebe86: final DEF that of top-77",0.144,0.000,0.005,,0,4485.9,flow and start check,release_1_5.rst
eco-10,ccu_top,"release 1.5: release 1.4 rebuilt, the functional ECO and its power recovery to GDS and sign-off --release of ccu_top_eco from a clean checkout of 61ebe86 (FAIL: mutants 25 of 30 alone; 191 cells added, 10 removed, 271 resized, 466 nets rerouted; own 29.012 mW; layout of eco-9)",0.145,0.000,0.005,,0,4507.5,sign-off,release_1_5.rst
eco-11,ccu_top,"sign-off --record of ccu_top_eco on the release build of 61ebe86, renewing runs/signoff.csv (OPEN: mutants 25 of 30 alone; 93.8763 mW)",0.145,0.000,0.005,,0,4507.5,sign-off,release_1_5.rst
lane-38,ccu_lane,"working build of the new machine: partition rebuilt, layout and views of lane-34 byte for byte, GDS and sign-off (PASS)",0.175,0.000,0.007,,0,1542.0,sign-off,status_packets.rst
top-81,ccu_top,"new run of the top on d042d95 (release 1.5's sample count and the three status mends in the RTL), pin placer: GDS and sign-off, bench and mutants (25 of 30); 517 of 545 signal pins moved, not released",0.136,0.000,0.002,,0,4578.8,sign-off,status_packets.rst
top-82,ccu_top,"sign-off --record on the build of top-81, renewing runs/signoff.csv (OPEN: mutants 25 of 30 alone; 93.898 mW), superseded by top-84",0.136,0.000,0.002,,0,4578.8,sign-off,status_packets.rst
top-83,ccu_top,"pins of release 1.4 laid from flow/ccu_top/pins.txt: GDS; check-insertion FAIL, clk_core 607.5 ps at SS over 595 ps at u_sequencer.retired[14]",0.130,0.000,0.005,,0,,flow and insertion check,status_packets.rst
top-84,ccu_top,"pins of release 1.4 and clock drivers sized up to BUFx16f: GDS and sign-off --record, renewing runs/signoff.csv (OPEN: mutants 25 of 30 alone; insertion 588.9 ps; 94.021 mW, own 29.156 mW)",0.147,0.000,0.005,,0,4631.2,sign-off,status_packets.rst
lane-39,ccu_lane,"first release build of 1.6: GDS and sign-off --release from a clean checkout of 2d32746 (PASS; layout and views of lane-34)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_6.rst
top-85,ccu_top,"first release build of 1.6 from a clean checkout of 2d32746: final DEF that of top-84; sign-off --release FAIL on the mutant row and on rebuilt (the SDCs' derate lines in another order)",0.147,0.000,0.005,,0,4631.2,sign-off,release_1_6.rst
lane-40,ccu_lane,"release 1.6: GDS and sign-off --release from a clean checkout of 1662d24 (PASS: mutants 27 of 30, 19 of 20; layout and views of lane-34)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_6.rst
top-86,ccu_top,"release 1.6: new run of the top with release 1.4's pins to GDS and sign-off --release from a clean checkout of 1662d24 (FAIL: mutants 25 of 30 alone; final DEF that of top-84; 94.021 mW, own 29.156 mW)",0.147,0.000,0.005,,0,4631.2,sign-off,release_1_6.rst
top-87,ccu_top,"DONE mend, new run of the top with release 1.4's pins, one ECO round: GDS and sign-off on the working build (OPEN: mutants 25 of 30; failed levels and record, having no run of the partition beside it; FF hold 2.4 ps; flat FF hold 2.41 ps)",0.151,0.000,0.002,,0,4670.2,sign-off,done_order.rst
top-88,ccu_top,"ECO stage repeats its round until every margin is met (two rounds): GDS and sign-off --record, renewing runs/signoff.csv (OPEN: mutants 25 of 30 alone; insertion 580.1 ps; flat FF hold 4.47 ps; 94.239 mW)",0.151,0.000,0.004,,0,4670.3,sign-off,done_order.rst
lane-41,ccu_lane,"release 1.7: GDS and sign-off --release from a clean checkout of 5886787 (PASS: mutants 27 of 30, 19 of 20; layout and views of lane-34)",0.175,0.000,0.007,,0,1542.0,sign-off,release_1_7.rst
top-89,ccu_top,"release 1.7: new run of the top with the DONE mend and release 1.4's pins to GDS and sign-off --release from a clean checkout of 5886787 (FAIL: mutants 25 of 30 alone; final DEF that of top-88; 94.239 mW)",0.151,0.000,0.004,,0,4670.3,sign-off,release_1_7.rst
