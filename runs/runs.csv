run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,design_area_um2,note
bringup_macro_grid,stand-in,floorplan,,,,,,,VDD open at the SRAMs (PSM-0069)
bringup_grid_twice,stand-in,floorplan,,,,,,,pdngen called twice; stopped after 28 min
bringup_partial_blockages,stand-in,detail place,,,,,,,DPL-0033 taps in blockages
bringup_soft_gaps,stand-in,place,65.2,0.0,41.1,,,,bring-up constraints; core_clk WNS
first_placement,181231 cells,detail place,-386.6,-937085.0,24.4,gpl 1.54% tiles,,31769,func slow; core_clk -386.6 host_clk -82.1
tree_trial_1,181231 cells,cts trial,,,,,,,core_clk 493-599 ps skew 106.5 at SS
floorplan_repair_stall,158711 cells,floorplan,-160.0,-86337.4,,,,,stock repair before placement ended after 14 min
second_placement,158711 cells,detail place,-479.0,-1062137.2,23.0,gpl 1.37% tiles,,,func slow; no repair before placement; host_clk -87.5
ci_clean_checkout,167663 cells (commit 6f5d5b7),global place,-478.8,-1006196.1,24.4,,,,func slow ideal clocks; host_clk -89.5; floorplan check 0 failed
tree_trial_2,158711 cells,cts trial,,,,,,,core_clk 431-475 ps skew 43.8; host_clk skew 79.0 at SS
tree_trial_3,158711 cells,cts trial,,,,,,,core_clk 395-437 ps skew 42.1; select gate moved by the tree builder
third_placement,158711 cells,detail place,-482.7,-1037004.0,25.3,,,28576,controllers beside their pins after detail place; host_clk -91.0
tree_trial_4,158711 cells,cts trial,,,,,,,core_clk 404-446 ps skew 42.1; host_clk 321-405 skew 84.7 at SS
ci_flow_final,158932 cells,global place,-478.0,-1210228.0,24.6,,,,make ci-flow in 28:15; host_clk -105.2; SLVT 3.5%
sizing_slots_6,158135 cells,synth,,,,,,,COALESCE_SLOTS 6 against 158932 at 8; ABC area script 154033
integ_placement,163465 cells (RTL of a7ee962),global place,-179.4,-147849.4,,,,,func slow ideal clocks; host_clk +4.3; SLVT 3.8%; utilization 52.6%
first_route,168757 cells (RTL of b1caee5),final,-519.3,,-22.3,0,0,29698,after tree; GDS from make; no sign-off run yet
first_signoff,159324 cells (RTL of c1dbae0),final,-312.3,,-52.2,0,2,,whole sign-off run; setup at SS func; hold at FF; insertion 478.2 ps; skew 85.3 ps
tree_pass_2,RTL of c1dbae0,cts,-258.9,,-27.6,,,,clusters of 40; core insertion 339.0-406.3 ps at SS; 6124 hold buffers at the 4% cap
tree_pass_2_routed,RTL of c1dbae0,final,-336.0,,-113.4,0,0,,sign-off slack only; core skew 158.2 ps and insertion 490.1 ps at SS; tree settings reverted
merged_placement,149064 cells (RTL of 69aaf71),global place,-84.8,-5031.9,,,,27420,func slow ideal clocks; host_clk +10.4
freeze_placement,148756 cells (RTL of 7998425),global place,-39.7,-4965.8,,,,25495,func slow ideal clocks; host_clk -0.1; SLVT 4.0%; utilization 52.0%
rtl_compare_former,148756 cells (RTL of c1ed9c8),synth,,,,,,,rtl check on 1_synth.odb: 6582 of 22630 registers and 44 SRAM inputs differ; 1625 RTL registers unpaired
rtl_compare_arrays,149959 cells (RTL of c1ed9c8),synth,,,,,,,arrays mapped to flops first; rtl check: 6 of 23210 registers differ (u_coalescer.cur_slot one-hot)
rtl_compare_nofsm,149800 cells (RTL of c1ed9c8),synth,,,,,,,arrays first and -nofsm; rtl check: 1 of 23211 registers differs (u_ingress.u_icrc.a_length_ok); SRAM inputs pass
eco_first_route,159324 cells (RTL of c1dbae0),eco before detailed route,-306.9,,8.7,,,,sign-off SPEF at both corners; 2768 hold buffers; slew violations 569 to 1 before routing; detailed route not run
rtl_compare_placed,152138 cells at placement (RTL of 7998425),global place,-80.9,-4521.3,,,,,arrays first and -nofsm; make ci-flow at 4 threads; host_clk -7.6; settings not adopted
second_signoff,165997 cells (RTL of 7998425),final,-300.9,,-44.4,0,6,21937,whole sign-off run; flow of b300d7e; setup at SS func; hold at FF; insertion 499.9 ps; skew 96.5 ps; shift skew 132.5 ps
eco_second_route,167102 cells (RTL of 7998425),eco after detailed route,-193.6,-6833,-2.1,0,39872,,whole sign-off run on the ECO layout; ECO of 2db7ca7 on the flow of b300d7e; hold +9.1 in func; 2 slew pins; drc markers from wire ends at vias; not the sign-off layout
grid_strap_ends,RTL of 7998425,floorplan,,,,,,,make floorplan; grid check 18 short M8 edges before the fix and 0 after; 1026 via stacks on each net before and after; drc item not run
compare_paths_all,146806 cells at synthesis (RTL of 3fd1058),global place,-54.0,-9300.2,,,,,fill match registered alone; one-hot drain select; last_keep lane 0 reset; make ci-flow at 4 threads; host_clk -94.4
compare_paths,146336 cells at synthesis (RTL of d108a10),global place,-42.5,-1138.9,,,,,as compare_paths_all without the last_keep reset; make ci-flow at 3 threads; host_clk -20.3; 130 core endpoints
compare_paths_ci,RTL of 99e9312 with the grid fix,global place,-33.5,-333.8,,,,,clean-checkout CI run of 7c79ceb at 8 threads; host_clk -34.2 (TNS -3915.1) from m_axi_wready
clock_tree_trial,RTL of 4ca9329 (head; controllers fixed at the floorplan),clock tree (make tree-trial),,,,,,,own core and host H-trees; SS func registers core_clk 320.5 to 351.0 ps and host_clk 255.6 to 291.1; shift scan_clk 304.3 to 351.6; placement estimate; NUM_CORES=3
rtl_compare_flow,147854 cells (RTL of b754c8e),synth,,,,,,25408,flow of dfe798e (arrays first and -nofsm); rtl check on 1_synth.odb: every item passes (23182 of 23211 registers proved; 29 on random runs)
rtl_compare_flow_placed,147854 cells at synthesis (RTL of b754c8e),global place,-96.5,-9578.6,,,,25408,flow of dfe798e; make ci-flow at 3 threads; host_clk -60.6 (TNS -3756.3); header select through an OA222x2
host_ready,147307 cells at synthesis (RTL of 418b9d2),global place,-78.8,-2453.8,,,,25425,former synthesis settings from make's command line; make ci-flow at 3 threads; host_clk +18.6 (0 failing)
host_ready_flow,148408 cells at synthesis (RTL of 418b9d2),global place,-80.6,-4495.1,,,,25455,flow of 418b9d2; make ci-flow at 3 threads; host_clk -3.8 (TNS -7.1; 6 endpoints from m_axi_awready); rtl check passes (23186 of 23211 proved); crossings 15 of 15
estimate_correlation,165997 cells (RTL of 7998425),final,-300.9,-65651.1,,,,,extraction at SS func against estimates on the same 100 paths: placement on 4_cts 271.0 ps optimistic on average; global route on 5_1_grt 21.1 (least -252.7); fitted layer values with resistance x1.144 13.3 (least -270.8 TNS -60430); make correlation
outline_controllers,RTL of 4cac836,global place,-40.6,-2211.7,,,,25454.6,make all at 8 threads in a clean checkout; die and core fixed at the freeze outline; starting utilization 51.8%; floorplan check on 3_3_place_gp 0 failed 0 open; controllers 2.63 and 2.60 um from their pins and fixed; host_clk +2.3 ps
tree_in_flow,RTL of 4cac836,clock tree,0.4,,-11.4,,,,run of 7482c29 at 8 threads; tree_measure on 4_cts.odb at SS: func core_clk 305.9 to 339.6 ps skew 33.7; host_clk 269.9 to 294.9; shift scan_clk 331.4 to 368.8 (core root 100.0 ps against 70.8 in func); hold cap reached (3829 buffers)
scan_leg_trial,RTL of 4cac836,clock tree (trial),,,,,,,tree trial on the placement of 7482c29 with the scan_clk legs on their own driver: shift core root 47.7 ps; scan_clk 282.8 to 333.2 ps skew 50.4 at SS; func unchanged
route_repair_start,RTL of 4cac836,global route,-177.3,-71825.5,-63.7,0,,,run of 7482c29; global-route estimate with fitted layer values before repair; 4671 endpoints below the 45 ps margin; no overflow on any layer (28.46% used)
bench_fixes_tree,RTL of a27565b,clock tree,0.05,,-8.3,,,,flow of 9c3d3fb at 6 threads; -51.2 ps after the tree before repair; hold cap reached; stopped before global route to take the scan_clk leg driver
route_repair_setup,RTL of 4cac836,global route (after setup repair),-22.2,-44.8,-63.7,0,,,run of 7482c29 at 14 threads; setup repair on the global-route estimate ended short of the 45 ps margin (RSZ-0062) after about two and a half hours; 1160 hold endpoints then found
clock_range_probe,RTL of 4cac836,global route (probe),-136.9,-74682.5,-63.3,,,,4_cts.odb of 7482c29; global route repeated with set_routing_layers -clock M4-M7; trunk 1.1 of 10.5 mm on M6 and M7; tap spread 65.9 ps; M5-M7 -198.6 ps (tap spread 59.1); M6-M7 -177.3 ps (tap spread 65.2) equals the flow; core_tree_1_1_1_net 149 to 162 um in every range
trunk_reserve_probe,RTL of 4cac836,global route (probe),-63.2,,-17.5,,,,4_cts.odb of 7482c29 with access points written once; M6 reserve 10% instead of 25%; core_tree_1_1_1_net 161.3 -> 87.2 um; tap spread 65.2 -> 22.6 ps; latest register clock 398.9 -> 363.2 ps; reserve 0 gave -47.0 ps but up to nine wires a gcell row over way0
tree_legs_flow,RTL of 2670e16,clock tree,0.05,,-10.3,,,,flow of c10d0d1 at 8 threads from the placement of 4ee9d71; hold cap reached (stuck at -10.3 ps on u_return_fifo.u_read_to_write.stage[0] in shift); tree_measure on 4_cts.odb at SS: func core_clk 307.7 to 337.5 ps skew 29.9; shift scan_clk 284.6 to 330.6 skew 46.0; host_clk 266.0 to 292.3
route_repair_legs,RTL of 2670e16,global route,-142.0,-65246.9,-62.3,0,,,flow of c10d0d1 before repair on the global-route estimate with fitted layer values; core_tree_1_1_1_net 126.0 um against 81.5 um for its southern twin
route_repair_legs_after,RTL of 2670e16,global route (after repair),-11.6,-231.2,-51.7,0,,,flow of c10d0d1; setup repair 1051 moves in 50 minutes (RSZ-0062); hold repair stopped with misses (RSZ-0064) after 383 buffers at u_host.burst_rows[0][101]/SI; 28.07% of routing used
trunk_reserve_flow,RTL of 2670e16,global route (after repair),-1.5,-1.5,5.6,0,,,global route stage of 116e5aa (M6 reserve 10%) on the tree database of c10d0d1 at 6 threads; before repair -83.0 ps (TNS -24567.3) hold -21.3; trunk nets of the north quarters 89.5 and 81.5 um; its detailed route (6 threads) was killed for memory (25 GB) in its second pass beside a sign-off run
hold_tree_probe,RTL of 2670e16,clock tree (probe),,,0.02,,,,4_cts.odb of c10d0d1; hold repair without margin added 103 buffers in one pass; misses at FF func/shift/capture 98/95/98 -> 1/0/1; 8595 hold cells in the database against the 3774 that the repair reported
closure_route,RTL of 2670e16,detailed route,,,,0,0,50262.9,flow of c10d0d1 at 8 threads (final at 14); 56 min 40 s (26.2 GB); 61296 violations after the first pass and 0 after the eighth; 1143202 um of wire; 0 antenna violations; 162256 cells and 9 macros; utilization 54.1%; SLVT 5.0%; flow's own drop 2.09% VDD 2.55% VSS over every M9 pin
closure_route_trees,RTL of 2670e16,final,,,,,,,make clock-tree on 6_final.odb with the flow's SPEF: func SS core_clk 306.5 to 367.7 ps skew 61.2; host_clk 261.0 to 354.8 skew 93.7 (pin slew 156.2); shift SS scan_clk 281.1 to 385.6 skew 104.5; shift FF skew 111.2; 11 failures
closure_signoff,RTL of 2670e16,sign-off,-47.8,-1284.0,-41.8,,0,,make signoff-run at 12 jobs on 6_final.odb of c10d0d1: SIGNOFF FAIL; 22 passed; open slack (106 setup endpoints at SS; hold worst on SI of u_host.burst_rows) clocks (34 clock pins over 60 ps slew at TT) electrical (17 slew pins at FF); ir 1.21% VDD 1.36% VSS and drc clean (116 of 580 windows) failed only on stale pending rows; rtl passes
views_closure,RTL of 2670e16,hand-off views,-47.8,,-41.8,,,,make views at 2 threads on 6_final.odb of c10d0d1 with sign-off's parasitics: 22 min 4 s; every view written and read back; netlist timed at SS func -47.79 ps (u_xlat_way1 wd_in[40]) and FF func hold -41.81 ps (u_host.burst_rows SI); 24 unannotated drivers all without load; SS and FF SPEF are one extraction; read-back again in 7 min 52 s (2.6 GB) without SDC warnings
layout_bad_closure,RTL of 2670e16,final (bad inputs),,,,,,,make layout-bad on 6_final.odb of c10d0d1: 28 min 21 s; every check failed on its damaged input: clock tree skew 238.7 ps; SLVT 36.7%; scan 1 chain; four-state 9 checks; capture 26 checks; pulse at SS 955 checks in 44 windows (one SDF line refused at the tied pin)
reserve_route,RTL of 2670e16,detailed route,,,,0,0,,flow of 116e5aa (M6 reserve 10%) from the tree database of c10d0d1; global route and repair 1 h 43 min at 6 threads (setup -83.0 to -1.5 ps; hold -21.3 to +5.6 ps; 26.35% used); detailed route 1 h 5 min 46 s at 8 threads (25.8 GB); 60548 violations after the first pass and 0 after the seventh; 1115717 um of wire; 0 antenna violations
reserve_trees,RTL of 2670e16,final,,,,,,,make clock-tree on 6_final.odb of the M6 reserve run with the flow's SPEF: 0 failed; func SS core_clk 306.5 to 344.9 ps skew 38.4; host_clk 261.1 to 299.0 skew 37.9 (pin slew 78.5); shift SS scan_clk 279.8 to 326.6 skew 46.8; shift FF skew 59.4
reserve_signoff,RTL of 2670e16,sign-off,-6.7,-78.6,1.1,,0,,make signoff-run at 8 jobs on 6_final.odb of the M6 reserve run: SIGNOFF FAIL; 22 passed; open slack (25 setup endpoints at SS in func and capture; hold passes in every mode) and clocks (23 clock pins over 60 ps at TT; worst 75.8 ps on host_tree_leaf_15_net); ir 1.18% VDD 1.28% VSS; drc clean (116 of 580 windows); electrical passes; ir drc and electrical failed only on stale pending rows; power 122.8 mW at TT (estimate)
tree_without_margin,RTL of 2670e16,global route,-5.7,-7.4,7.3,0,,,flow of 99484e5 (hold without margin first after the tree; M6 reserve) from the placement of c10d0d1 at 6 threads; tree step 50 min 30 s (setup +0.05 ps; hold +3.06 ps; 1953 + 1115 hold cells; no cap); global route and repair 2 h 18 min (setup -55.8 to -5.7 ps; hold -6.7 to +7.3 ps; 2395 endpoints within the 10 ps margin; 1735 buffers); not routed
eco_reserve,RTL of 2670e16,ECO,-4.8,,5.5,,0,,make eco at 6 threads (ECO stage of 22569e9) on the routed layout with the M6 reserve; host_tree_leaf_15_net split (24 registers); 5 repair_design buffers; 8 resizes and 1 pin swap for setup; 259 hold buffers; 557 nets changed; full detailed route on the guides in about 1 h 31 min (held 63 min; 32.1 GB) from 60475 violations to 0; 0 antenna violations; stage's own extraction in the flow's mode: setup -17.6 to -4.8 ps at SS (1 endpoint); hold at FF +1.2 to +5.5 ps
eco_reserve_deck,RTL of 2670e16,ECO sign-off (partial),-4.8,-4.8,,,33271,,signoff run --only slack clocks electrical drc lvs at 12 jobs on the eco variant's 6_final.odb and GDS: setup -4.8 ps at SS on 1 endpoint; hold and electrical pass; lvs passes; drc fails V1.M2.EN.2 33271 M3.S.6 3926 M2.S.6 669 V1.S.3 28 M4.S.2 4 M2.S.2 2 (116 of 580 windows); the full route did not cure the markers of the incremental route
reserve_checks,RTL of 2670e16,final,,,,,,,project checks on 6_final.odb of the M6 reserve run as separate targets: cell-mix pass (160692 cells; SLVT 5.1%; utilization 53.8%); netlist-sims pass; pulse-sim pass 44 windows at SS and FF (SS core 29.7 ps distortion and 440.8 of 470.5 ps; host 24.3 and 419.7 of 444.0; FF core 14.3 and 456.2; host 11.1 and 432.9); views pass in 22 min; layout-bad pass (every damaged input caught)
eco_vt_full_route,RTL of 2670e16,ECO,-26.6,,5.6,,0,,make -o all eco at 8 threads (ECO stage of 1cac4ff) on the routed layout with the M6 reserve; database written ahead of the extraction; host_tree_leaf_15_net split; 8 resizes and 1 pin swap; 587 cells swapped to SLVT on paths within 25 ps; 259 hold buffers; 2084 nets changed; full detailed route on the guides 53.5 min at 32.2 GB to 0 violations; 88 min in all; stage's own extraction: setup 4.2 ps (after repair) and 10.6 ps (before routing) to -26.6 ps after routing (26 endpoints; 31 slew pins); FF hold +5.6 ps
eco_vt_full_route_checks,RTL of 2670e16,ECO sign-off (partial),-26.6,,,,0,,signoff run --only drc lvs clocks slack electrical at 8 jobs on the eco variant: rule deck passes (no V1.M2.EN.2 marker); drc and lvs fail gds/wires on 3 M2 end stubs that the DEF stub filter dropped (filter removed); setup -26.6 ps at SS in func and capture (12 endpoints) u_xlat.fill_entry[0] to u_xlat_way1 wd_in[71]; hold passes; 31 slew pins at FF up to 329 ps; clocks stopped unfinished after 50 min to free memory
eco_changed_nets,RTL of 2670e16,ECO (no layout),,,,,3068,,ECO stage of fd91f68 to c04e62e in the flow variant eco3 on the routed layout with the M6 reserve: changed nets alone rerouted (2084); four runs: out-of-memory kill at 25.5 GB with other jobs running; two stops on DRT-1231 with no net freed (pin name lookup stripped its escapes); fourth run freed net35902 and net26663 (scan enables) and stopped after 30 rounds at 3068 violations (2924 s; 32.9 GB); before routing setup 10.6 ps and FF hold +10.0 ps as in the second ECO
eco_swaps_only,RTL of 2670e16,ECO,-3.3,,2.8,,,,make -o all eco ECO_ROUTE=0 at 8 threads (ECO stage of 715eb90) on the routed layout with the M6 reserve: no net changed and no route; 709 cells swapped LVT to SLVT on paths within 25 ps of setup (0 undone); hold swap 5 cells and 5 undone; stage's own extraction of the unchanged wires: setup -3.3 ps at SS in the flow's mode (10 endpoints) and FF hold +2.8 ps
eco_swaps_only_slack,RTL of 2670e16,ECO sign-off (partial),7.5,,0.9,,,,signoff run --only slack at 3 jobs on the swap-only ECO layout: 54 of 55 items pass; setup +7.5 ps at SS in func and capture (m_axi_wready to u_host.m_axi_wdata[46]); hold +0.9 ps at FF in capture and +2.8 ps in func; the one failure is the stale pending row wpe:slack; clocks and the other checks not run
eco_routed_edits,RTL of 2670e16,ECO (no layout),-8.0,,2.8,,50,,ECO stage of 547c512 and of 715eb90 (ECO_ROUTE = 1; 8 threads) on the routed layout with the M6 reserve: leaf split and 711 SLVT swaps and 2 hold buffers; 6 nets changed and no other net lost its wires; setup -8.0 ps before routing (flow's mode); route attempts 1 and 2 stopped on DRT-1231 at the scan enables of net35902 and net26663; attempts 3 and 4 ended on the same 50 violations (34 shorts on M2 M3 V3 around the split leaf and a hold buffer and test_scan_in[6] and [7]) after taking the wires off the 24 nets they named; the run of 547c512 ended on the same 50; stopped in attempt 5; one earlier run of 715eb90 killed by the out-of-memory killer beside a sign-off run
tree_trial_count_bound,RTL of 2670e16,tree trial,,,,,,,make -o place tree-trial at 4 threads on the placement of the clean-checkout run of 8aa9bdf with TREE_LEAF_SPAN = 0: 704 core and 45 host leaves; slowest leaf host_tree_leaf_15_net 61.6 ps at TT (estimate on M2 to M5; 31 registers over 59.8 um); host clock-pin slew 65.2 ps at SS on the M6 and M7 estimate; clock-tree check 0 failed
tree_trial_leaf_span,RTL of 2670e16,tree trial,,,,,,,same placement with TREE_LEAF_SPAN = 45 (flow of 70fb299): 705 core and 61 host leaves; slowest leaf 32.3 ps at TT (core_tree_leaf_32_net) and slowest host leaf 25.0 ps; host clock-pin slew 29.9 ps at SS; host flop skew 29.4 ps at SS; clock-tree check 0 failed in every mode
clean_70fb299_route,RTL of 2670e16,route,-7.4,,3.1,0,0,,make signoff of 70fb299 from a fresh clone at 8 threads up to the GDS: tree step 47 min (setup +0.64 ps; hold -10.95 ps at the 2.5% cap); global route 1 h 7 min without overflow (setup +0.9 ps; hold +5.6 ps); detailed route 50 min at 25.8 GB to 0 violations; setup -7.4 ps at SS on 6 endpoints and hold +3.1 ps at FF in the flow's mode as the ECO stage read the routed layout; slowest clock leaf 43.7 ps at TT on the flow's SPEF (make leaf-report)
clean_70fb299_eco,RTL of 2670e16,ECO,23.2,,3.1,,,,ECO stage of 70fb299 (ECO_ROUTE = 0) inside make signoff from a fresh clone at 8 threads: 617 cells swapped LVT to SLVT (1 undone) and no hold swap; no net changed; stage's own extraction in the flow's mode: setup +23.2 ps at SS and hold +3.1 ps at FF with 0 failing endpoints; 22 slew violations in the flow's mode not traced
clean_70fb299_signoff,RTL of 2670e16,sign-off,22.4,,-0.14,,0,,signoff run -j 8 --record inside make signoff of 70fb299 from a fresh clone (72 min): SIGNOFF FAIL with 24 passed; clocks passes every item with clock-pin slew 43.65 ps at TT and fails only its stale pending row; electrical fails on 22 pins of net19820 at 333.5 ps at FF (limit 320); slack fails on one hold path at FF in capture by 0.136 ps (apb_pwdata[14]); IR 1.27%; power 123.0 mW
clean_70fb299_layout_checks,RTL of 2670e16,sign-off,,,,,,,project checks on the ECO layout of the 70fb299 run (make -k -j4 clock-tree cell-mix netlist-sims pulse-sim layout-bad; 21 min): clock tree 0 failed in every mode and corner (flop skew at SS 35.3 ps core 42.4 ps host 50.5 ps shift); start utilization 51.8% and SLVT 5.4%; netlist simulations pass; pulse simulation 44 of 44 windows at SS and FF; every bad-input case caught
eco_modes_trial_70fb299,RTL of 2670e16,ECO,23.3,,3.8,,,,mode hold steps (shift then capture then func) on the ECO layout of 70fb299 with the stage's extraction after the path-cell fix: 4 registers swapped in shift and 3 in capture (request_wdata[14] +2.61 to +4.63 ps at FF); func setup +23.3 ps at SS unchanged; the trial before the fix swapped 49 clock and logic cells to LVT in shift and read -9.2 ps of hold at SS
cont_ac58a64_route,RTL of 2670e16,route,1.8,0.0,5.6,0,0,,build of the 70fb299 fresh clone carried on: final slew repair of 86e3417 replayed in its own session on the global-route database (60 slew violations at the 30% margin; 8 resized; 89 buffers on 52 nets; setup +1.8 ps and hold +5.6 ps on the estimate before and after); then the flow's detailed route 58 min at 26.0 GB to 0 violations
cont_ac58a64_eco,RTL of 2670e16,ECO,24.1,,2.7,,,,ECO stage of ac58a64 on that layout: 646 cells to SLVT (1 undone) and no hold swap in the flow's mode; own extraction setup +24.1 ps at SS and hold +2.7 ps at FF with 0 failing endpoints and 0 slew violations; mode steps swapped 1 register in shift and 2 in capture (request_wdata[14] +2.45 to +4.44 ps) and none in func
cont_ac58a64_signoff,RTL of 2670e16,sign-off,23.1,,1.73,,0,,make signoff of ac58a64 on that build (sign-off -j 8 --record in 78 min beside the project checks): SIGNOFF PASS in func shift and capture; setup +23.1 ps at SS; hold +1.73 ps at FF in capture on apb_pwdata[14] and +2.66 ps in func and shift; worst slew 307.4 ps at SS; clock-pin slew 43.69 ps at TT; IR 1.27%; power 123.0 mW; clock tree 0 failed in every mode
fresh_ac58a64_grt,RTL of 2670e16,global route,0.9,0.0,3.5,0,,,make signoff of ac58a64 from a fresh clone at 8 threads (not finished): global-route stage repeats the 70fb299 figures up to hold repair (setup +0.9 ps; hold +5.6 ps) and its final slew repair finds 60 violations and inserts 106 buffers on 60 nets (setup +0.9 ps; hold +3.5 ps on the estimate); detailed route running
rel_d0c19bc_route,RTL of 2670e16,route,-6.7,,2.2,0,0,,make release of d0c19bc from a fresh clone at 8 threads (CI beside it for its first 47 min): placement done 29 min after the start; tree step 1 h 10 min (setup +0.64 ps and hold -10.95 ps at the 2.5% cap as in the 70fb299 run); global route 1 h 35 min without overflow (after hold repair setup +0.9 ps and hold +5.6 ps; final slew repair 60 violations and 106 buffers on 60 nets; hold +3.5 ps on the estimate as in the fresh clone of ac58a64); detailed route 1 h 14 min at 26.0 GB to 0 violations; GDS 4 h 40 min after the start; setup -6.7 ps at SS on 3 endpoints and hold +2.2 ps at FF in the flow's mode as the ECO stage first reads them
rel_d0c19bc_eco,RTL of 2670e16,ECO,19.0,,2.2,,,,ECO stage of the release run (ECO_ROUTE = 0): 644 cells swapped LVT to SLVT (1 undone) and no hold swap; own extraction in the flow's mode setup +19.0 ps at SS and hold +2.2 ps at FF with 0 failing endpoints; mode steps swapped 1 register in shift (u_regs.ind_req_wdata[87] hold 3.59 to 3.95 ps) and 2 in capture (u_regs.request_wdata[14] 2.59 to 4.60 ps and [21] 3.29 to 5.36 ps); the shift step's own timing read setup -498.4 ps at SS after its swap and the stage -815.4 ps after its setup swap with 0 failing endpoints (not traced); sign-off was running when the run was stopped
tree_trial_every_sink,RTL of 2670e16,tree trial,,,,,,,make -o place tree-trial at 3 threads on a fresh placement of the flow of d0c19bc with the clock-tree check of 12ef861 (every sink): func core_clk 89.5 ps at SS and 74.0 ps at FF (SRAM clocks from 248.1 ps); shift scan_clk 108.6 ps at SS and 81.9 ps at FF; 4 failures (func and capture at SS and shift at SS and FF); 56 SRAM inputs below 0 ps of hold at FF in func before repair
tree_trial_sram_lead,RTL of 2670e16,tree trial,,,,,,,same placement with the flow of d5c368c (scan_clk legs balanced to the latest tree; SRAM clocks within 55 ps of the latest register by 14 delay cells on 6 SRAM clocks): func core_clk 48.4 ps at SS and 46.0 ps at FF; shift scan_clk 48.9 ps and 46.5 ps; latest sink 336.7 ps; clock-tree check 0 failed in every mode and corner; 178 SRAM inputs below 0 ps of hold at FF in func before repair (worst -23.6 ps on u_xlat_way1 as before; buffer SRAMs down to -10.2 ps)
sram_lead_tree,RTL of 2670e16,tree,-0.42,,-8.93,,,,make place then make cts of d5c368c at 8 threads in an empty build: placement 40 min; tree step 2 h 10 min; legs 1 core and 2 APB buffers; 14 SRAM clock delay cells; setup -51.68 ps before repair and +0.08 ps after; hold repair 3775 buffers to its 2.5% cap (RSZ-0060) stuck at -7.13 ps on u_coalescer.queue_data[2][174]/SI; end of step setup -0.42 ps and hold -8.93 ps on the placement estimate in the flow's mode
sram_lead_grt,RTL of 2670e16,global route,1.1,0.0,3.1,0,,,make route of d5c368c on the tree step above at 8 threads: global route with its repairs 3 h 4 min; no overflow; before repair setup -119.3 ps (TNS -28320.0 ps) and hold -14.4 ps; slew repair 91 buffers on 51 nets (setup -63.3 ps); setup repair 1783 resizes (1601 of them threshold swaps) 55 pin swaps and 9 clones to +2.4 ps (RSZ-0062); hold repair 940 buffers to +5.2 ps (RSZ-0064); final slew repair 95 buffers on 53 nets; end setup +1.1 ps and hold +3.1 ps on the global-route estimate
bench_stale_middle_last,RTL of 2670e16,bench,,,,,,,signoff run --only bench with the sequence case that resends a Middle and a Last of a closed message: 18 of 18 passed; the model predicts 2 duplicates and 0 events and the counters match the design; with the model judging the opcode order before the PSN the case fails (17 of 18)
sram_lead_droute,RTL of 2670e16,detailed route,,,,,0,,make route of d5c368c continued from the global route above at 8 threads: detailed route 1 h 56 min (peak 25.8 GB); 60287 violations after the first round and 9737 after the second; 0 after the ninth; wire 1116447 um (M6 141913 um and M7 5594 um); make route 5 h 2 min in all
sram_lead_routed_tree,RTL of 2670e16,final,,,,,,,make clock-tree on 6_final.odb and 6_final.spef of the base variant of the layout above (before the ECO stage): 0 failed in every mode and corner; skew over every pin at SS core_clk 75.7 ps (268.8 to 344.4) host_clk 47.3 ps pclk 8.7 ps and scan_clk in shift 75.7 ps; at FF 51.6 29.3 and 57.9 ps; SRAM clocks about 20 ps earlier than on the tree trial
workload_streams_records16,RTL of c62f8c3 with tests/cases/workload/records16.patch,bench,,,,,,,make workload-streams-bad (16 write records): 16 streams of the specification's workload; ingress_beat_pct 99.91 to 99.99 in 14 streams and 99.88 (stream 12) and 99.85 (stream 15) below the 99.9 target; LATENCY_MAX 10 on stream 12 and 21 on stream 15 and 8 on the others; the check fails as it must
workload_streams_records20,RTL of c62f8c3,bench,,,,,,,make workload-streams (20 write records): ingress_beat_pct 99.99 in each of 16 streams; LATENCY_MAX 8 in 15 streams and 21 in stream 15 (commit crossing full for about 16 cycles behind 16-beat bursts; listed); 4 min with the Verilator build
function_records20,RTL of c62f8c3,function,,,,,,,signoff run --only lock design bench coverage mutants at -j 4 (20 min): pass; bench 18 of 18 with ingress_beat_pct 99.99 and commit_latency_max_cycles 8; lines 98.855% and branches 98.417%; mutants 28 of 30 (1 proved equivalent) and 17 of 20; survivors 9 26 93 103 106
interleave_6_slots,RTL of c62f8c3,bench,,,,,,,make interleave (probe outside CI; seeds 1 to 4 per size): six QPs round robin; 256 to 1024-byte packets aligned or not keep every write whole except 960-byte aligned (2 more bursts than windows per run and 0.986 to 0.988 beats a cycle); 1536 and 2048 bytes at random offsets up to 7 and 34 more bursts and 0.904 and 0.889 beats a cycle at the lowest; first probe run discarded (messages placed off the flow's base)
function_lru_case,RTL of c62f8c3,function,,,,,,,signoff run --only lock design bench coverage mutants at -j 4 (17 min) on the bench with the pressure close required to take the least recently used write first and the 4-byte packet stream: pass; bench 18 of 18 (RTL simulation 24.0 s); lines 98.855% and branches 98.417%; mutants 28 of 30 and 18 of 20; survivors 9 26 103 106; number 93 caught by coalesce
rec20_place,RTL of c62f8c3,placement,,,,,,,make cts of c62f8c3 at 8 threads in an empty build with the flow of d5c368c: synthesis 156419 cells (12 min); floorplan counts 54.0% at the fixed outline (cells 21651.4 um2 with 24138 flops as scan flops) where 52% would give a die of 291.588 x 194.392 um; placement done 57 min after the start
rec20_tree,RTL of c62f8c3,tree,0.05,,-8.23,,,,tree step of the layout run of c62f8c3 at 8 threads (3 h 20 min): legs 1 core and 2 APB buffers; 15 SRAM clock delay cells at 17.9 ps; setup -106.03 ps before repair and +0.05 ps after (57 min); hold repair 4000 buffers to its 2.5% cap (RSZ-0060) at -8.72 ps on u_return_fifo.u_read_to_write.stage[3]; tree_measure.tcl on 4_cts.odb: 0 failed in every mode and corner; skew over every pin at SS core_clk 50.1 ps (288.8 to 338.9) host_clk 34.8 ps and scan_clk 50.7 ps; at FF 42.1 and 44.0 ps
function_mutant_cases,RTL of c62f8c3,function,,,,,,,signoff run --only lock design bench coverage mutants at -j 4 on the bench with shared_cut_case (icrc) superseded_fault_case (xlat) and queued_claim_case (reset_core): pass; bench 18 of 18 (RTL simulation 20.1 s); lines 98.855% and branches 98.417%; mutants 29 of 30 (1 proved equivalent) and 20 of 20; survivor 9; 26 caught by reset_core 103 by icrc and 106 by xlat
small_packets,RTL of c62f8c3,bench,,,,,,,make small-packets (probe outside CI; seeds 1 to 4 per row; one QP; WRITE Only over IPv4 back to back in consecutive windows): beats accepted 70.64% for 4 bytes at window offset 510 and 100% for 36 bytes at 496 and 64 bytes at 480 and 4 bytes at 200 in every seed; 2 4 and 8 QPs in turn read the same; with records16.patch 68.65 96.28 100 100; the earlier table (58 to 62 78 94 and 90 to 100) not reproduced
rec20_tree_repeat,RTL of c62f8c3,tree,0.05,,-8.23,,,,make route of c62f8c3 at 8 threads from an empty build with the flow of d5c368c: synthesis 5 min 41 s and placement 25 min in all; the tree step repeated every figure of rec20_tree (setup -106.03 ps before repair and +0.05 ps after; hold repair 4000 buffers to its cap at -8.7 ps; hold -8.23 ps) in 1 h 42 min (setup repair 26 min)
hold_modes,RTL of c62f8c3,tree,,,,,,,make hold-modes on the tree trial of the same placement (placement estimate; clock wires on M6 and M7; SS and FF): endpoints below 0: func 1599 (TNS -14012 ps) shift 1681 (-16111 ps) capture 1616 (-14073 ps) flow 1631 of which 5 in no sign-off mode (-28 ps); hold to find over the three modes 16111 ps and 14137 ps without the unconditional D and SI arcs (runs/hold_modes.rst)
rec20_grt,RTL of c62f8c3,global route,6.6,0.0,2.1,0,,,global route of the same run (1 h 32 min at 8 threads; pin access 7 min and routing 2 min): no overflow with 28.41% of the resources used (M2 51.74% and M6 23.79%) and 1494925 um of wire; repair hook from setup -112.3 ps (TNS -42228.1 ps) and hold -16.4 ps on the estimate: slew 159 buffers on 76 nets; setup 1982 resizes (1825 threshold swaps) 99 buffers 34 pin swaps and 3 clones to +6.6 ps (RSZ-0062 against the 45 ps margin); hold 342 buffers to +2.5 ps; final slew 133 buffers on 79 nets; ends at setup +6.6 ps and hold +2.1 ps
rec20_droute,RTL of c62f8c3,detailed route,,,,,0,,detailed route of the same run (1 h 10 min at 8 threads; peak 26.4 GB): violations 65154 10460 7836 323 11 1 1 then 0; 1201329 um of wire and 1958493 vias; final report 12 min with the flow's IR estimate 2.23% VDD and 1.81% VSS at SS
rec20_signoff_first,RTL of c62f8c3,sign-off,22.1,,1.5,,0,,make signoff on the swap-only ECO layout (764 cells to SLVT; ECO extraction setup +22.1 ps with 120 slew violations): SIGNOFF FAIL on electrical only (slew 120 pins over at FF 52 at TT 29 at SS in every mode; worst 374.3 ps at _233872_/A1 on net24418 of 167 loads); 27 checks passed; make clock-tree 0 failed with 61.5 ps over every pin at SS
rec20_eco_split,RTL of c62f8c3,eco,16.1,,1.5,,0,,ECO stage of cd14cb3 on the same routed layout: slew splits of 8 nets by 12 BUFx8 SLVT buffers (loads over 288 ps); 682 cells to SLVT; route of 20 changed nets in 24 min (321 8 5 then 0 violations; peak 34.5 GB); own extraction setup +16.1 ps at SS and hold +1.5 ps at FF with 0 slew violations
rec20_signoff,RTL of c62f8c3,sign-off,16.1,,1.55,,0,,make signoff of cd14cb3 on the ECO layout with the slew splits: SIGNOFF PASS (28 passed; not applicable: frozen antenna rebuilt levels faults record) in 1 h 25 min; slew 0 pins over (worst 287.7 ps at FF); hold +1.55 ps at FF in every mode; IR 1.92% VDD; power 125.9 mW at TT; make clock-tree 0 failed: over every pin at SS 61.5 ps core_clk and scan_clk 43.6 ps host_clk; latest pin 336.8 ps
