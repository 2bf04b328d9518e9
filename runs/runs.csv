run,level,stage,wns_ps,tns_ps,hold_ps,overflow_tiles_pct,drc,area_um2,commit
slice_place_1,tpf_slice,stopped in detailed placement (FLW-0972),,,,,,,a436e93
slice_place_2,tpf_slice,global placement,-133.7,-5271.5,12.2,2.97,,10490.2,a436e93
slice_place_2,tpf_slice,detailed placement,-127.9,-6529.4,11.7,2.97,,10490.6,a436e93
top_place_1,tpf_top,stopped in the power grid (PDN-0179),,,,,,,5a77f48
top_place_2,tpf_top,stopped in scan stitching,,,,,,,5a77f48
top_place_3,tpf_top,stopped in detailed placement (FLW-0974),,,,,,,5a77f48
top_place_4,tpf_top,global placement,-136.3,-22500.6,12.7,31.17,,90150.3,5a77f48
top_place_4,tpf_top,detailed placement,-163.4,-27012.9,12.8,31.17,,90161.5,5a77f48
top_place_5,tpf_top,detailed placement,-163.4,-27012.9,12.8,31.17,,90161.5,5a77f48
slice_place_3,tpf_slice,global placement,0.0,0.0,,3.46,,,9aeb47f
slice_place_3,tpf_slice,detailed placement,-12.8,-120.1,11.5,3.46,,10072,9aeb47f
top_place_6,tpf_top,global placement,-133.5,-105636.1,,38.52,,,9aeb47f
top_place_6,tpf_top,detailed placement,-212.9,-110073.3,,38.52,,90161,9aeb47f
slice_route_1,tpf_slice,stopped by hand after the clock tree (banks on gated nets),,,,,,,8282fcf
slice_route_2,tpf_slice,stopped by hand in detailed routing (clock tree replaced),,,,,,,8282fcf
slice_route_3,tpf_slice,clock tree and repair,10.1,,12.0,,,,8282fcf
slice_route_3,tpf_slice,global route and repair,-5.3,-14.4,11.3,0,,,8282fcf
slice_route_3,tpf_slice,detailed route,,,,,0,,8282fcf
slice_route_3,tpf_slice,sign-off (SS setup; FF hold),-5.6,-5.6,6.2,,0,10493.5,8282fcf
slice_eco_1,tpf_slice,ECO on a copy of slice_route_3 (sign-off; FF hold),5.6,0,5.8,,0,,36a401c
top_place_7,tpf_top,detailed placement (flow SDC with scan_en on the shift period),0.0,0.0,12.4,20.54,,86251,8957bd7
top_route_1,tpf_top,stopped in clock tree repair (RSZ-0060 with 8352 hold buffers),,,,,,,8957bd7
top_route_2,tpf_top,stopped by hand in global route (overflow after 90 rounds),-205.0,,-13.2,,,,d950de0
top_route_3,tpf_top,clock tree and repair (gates moved near; 6948 hold buffers),-205.0,,-13.2,,,,333c7b6
top_route_3,tpf_top,global route after ten rounds (3573 cells over capacity allowed),,,,,,,333c7b6
top_route_3,tpf_top,stopped by hand in the incremental route after repair,,,,,,,333c7b6
slice_eco_2,tpf_slice,ECO in the built chain (sign-off; FF hold),5.6,0,5.8,,0,10495.3,231bda1
top_layout_1,tpf_top,clock tree and repair (gates moved; 9396 hold buffers),-78.8,,-5.1,,,,4e65110
top_layout_1,tpf_top,global route after forty rounds (12 cells over capacity; no repair after routing),-1180.5,-158323.5,-44.3,,,,4e65110
top_layout_1,tpf_top,detailed route,,,,,0,,4e65110
slice_signoff_2,tpf_slice,whole chain rebuilt; ECO (sign-off SS setup; FF hold),5.6,0,5.8,,0,10495.3,e4f8cf6
top_layout_2,tpf_top,clock tree and repair (same as top_layout_1),-78.8,,-5.1,,,,9b1a35a
top_layout_2,tpf_top,stopped in repair after global route (GRT-0228 with the incremental route opened),-1180.5,-158323.5,-44.3,,,,9b1a35a
top_layout_2,tpf_top,stopped by hand in repair after global route (stock order; -1211.8 ps after 875 iterations),-1211.8,,,,,,bdd1b90
top_layout_3,tpf_top,global route after forty rounds (467 overflow; no repair after routing),-1180.5,-158323.5,-44.3,,,,167df2f
top_layout_3,tpf_top,detailed route,,,,,0,,167df2f
top_signoff_1,tpf_top,sign-off on the flow's GDS merge (SS setup; FF hold),-1098.5,-152600,-46.9,,,6186.6,167df2f
top_gds_1,tpf_top,drc and lvs on the project's GDS merge (pass),,,,,0,,c091fe5
top_signoff_3,tpf_top,sign-off OPEN: 23 passed (SS setup; FF hold),-1098.5,-152600,-46.9,,0,6186.6,c091fe5
top_layout_4,tpf_top,placement with every row in the spine,-127.5,-17994.3,,,,,3e6f487
top_layout_4,tpf_top,clock tree and repair,-76.6,,12.0,,,,703cf23
top_layout_4,tpf_top,global route (0 overflow) and repair on the global routes,-67.6,-9835.4,11.3,0,,,703cf23
top_layout_4,tpf_top,detailed route,,,,,0,,703cf23
top_layout_4,tpf_top,ECO with the slice's eco.tcl on the routed top stopped in its incremental route (GRT-0703); the target was not kept,,,,,,,703cf23
top_signoff_4,tpf_top,sign-off FAIL: 23 passed; rows of passing items still pending (SS setup; FF hold),-77.7,-7780,-17.4,,0,6084.5,703cf23
top_signoff_5,tpf_top,sign-off OPEN: 26 passed; open slack and clocks and electrical (SS setup; FF hold),-77.7,-7780,-17.4,,0,6084.5,cd336f8
clean_signoff_1,both,make signoff from a clean checkout in one piece (244.6 min on eight cores; slice PASS 28; top OPEN 24; own checks as in runs slice_signoff_2 and top_signoff_3),-1098.5,-152600,-46.9,,0,6186.6,5e7fa73
slice_freeze_1,tpf_slice,placement on the outline of RTL freeze (53.3% of the core),,,,,,,c856200
slice_freeze_1,tpf_slice,clock tree (SLVT buffers from a port buffer) and repair,10.1,,12.0,,,,c856200
slice_freeze_1,tpf_slice,global route and repair,8.9,,,0,,,c856200
slice_freeze_1,tpf_slice,detailed route (1 h 31 min on eight threads),,,,,0,,c856200
slice_freeze_1,tpf_slice,ECO with the route opened after the repair stopped on unrouted nets (FLW-0984) after 59 min of detailed route,-1.0,-1.0,5.2,,,,8d8bdfe
slice_freeze_1,tpf_slice,ECO in the old order (10 cells; 17 nets routed again),13.8,0,5.2,,0,,c856200
top_trial_1,tpf_top,placement of the new floorplan on the placed slice's views in a scratch folder (ideal clocks),-156.9,-28937.1,12.4,,,,1083c58
top_trial_2,tpf_top,global route with repair stopped on RSZ-3006 with dont_touch port buffers (scratch folder),,,,0,,,c856200
top_trial_2,tpf_top,clock tree and global route with repair on the routed slice's views (scratch folder),-177.8,-25036.3,11.6,0,,,811a219
ci_run_1,both,.ci/run on a clean clone with an empty HOME passed in about 42 minutes on a loaded machine,,,,,,,6538894
slice_signoff_3,tpf_slice,sign-off FAIL: 27 passed; failed electrical (slew over 0.32 ns at 29 pins) and record (areas of the new outline),14.2,0,4.8,,0,4916.6,c856200
slice_freeze_2,tpf_slice,ECO rebuilt with the extraction-based slew step (11 cells; 18 nets routed again),13.8,0,5.2,,0,4916.8,afd0260
slice_signoff_4,tpf_slice,sign-off FAIL: 27 passed; electrical and record pass but their pending rows were still listed,14.2,0,4.9,,0,4916.8,5576f19
slice_signoff_5,tpf_slice,sign-off PASS: 29 passed,14.2,0,4.9,,0,4916.8,a140de2
top_trial_3,tpf_top,clock tree and global route with repair on slice_freeze_1's views (scratch folder),-18.8,-406.1,12.0,0,,,e498a06
top_freeze_1,tpf_top,global route with repair,-38.7,-136.3,11.7,0,,,e498a06
top_freeze_1,tpf_top,detailed route (0 violations); the ECO then stopped in its incremental route (GRT-0703) at -10.7 ps,-42.7,-423.8,-4.8,,0,,e498a06
top_freeze_1,tpf_top,top ECO of its own (77 cells; routed again from new guides; 0 violations),5.0,0,5.8,,0,5910.0,2e9d168
top_signoff_6,tpf_top,sign-off OPEN: 26 passed; open slack (-27.0 ps SS; output -34.8 ps; hold -0.07 ps FF) clocks (13 pins) electrical (6 pins),-34.8,-169.3,-0.1,,0,5910.0,91562cc
handoff_2,both,make handoff in one piece; handoff-check FAIL on 36 csr port timing entries of the top at each corner,,,,,,,91562cc
ci_run_2,both,.ci/run on a clean clone with an empty HOME passed in 27 minutes,,,,,,,91562cc
handoff_3,both,make handoff-check PASS on the views of handoff_2 (1394 port slacks a top corner; 42 untimed in both),,,,,,,bb31283
top_grt_trial_1,tpf_top,global route of the ECO's placement of top_freeze_1 in a scratch folder: stock layer assignment -23.0 ps (TNS -136.5); resistance-aware -6.1 ps (TNS -20.4); 0 overflow,-6.1,-20.4,4.8,0,,,c1d37a9
top_eco_2,tpf_top,draft of the ECO of 888afeb: ECO stopped before detailed route: the clock slew test took two slice clock pins,-4.9,-23.1,11.0,,,,0db9e5e
top_eco_3,tpf_top,draft of the ECO of 888afeb: ECO stopped before detailed route: the repeater restored on fab_out_ready left the output buffer's enables at -57.3 ps,-30.7,-2585.4,2.8,,,,0db9e5e
top_eco_4,tpf_top,draft of the ECO of 888afeb: ECO stopped before detailed route: fab_out_ready again restored (its wire has two loads),-27.8,-2470.8,2.9,,,,0db9e5e
top_eco_5,tpf_top,ECO through detailed route (172 and 251 new or resized cells; 0 violations); -5.3 ps at its last global routes,-5.3,-24.2,12.0,0,0,,888afeb
top_signoff_7,tpf_top,sign-off stopped after its timing groups: setup -7.4 ps SS (3 endpoints); output setup -26.2 ps (9 of 204); slew at 4 pins; hold passes,-26.2,-114.7,5.8,,0,,888afeb
top_swap_1,tpf_top,74 cells to SLVT on the routed top of top_eco_5: setup -26.56 to +5.42 ps; 4 slew misses to none; hold +6.02 ps,5.4,0,6.0,,0,,8753db7
top_signoff_8,tpf_top,sign-off FAIL only on record (its setup figure moved from runs/signoff.csv): 29 passed; setup +5.1 ps SS; hold +5.8 ps FF,5.1,0,5.8,,0,5933.6,93d3d28
top_swap_2,tpf_top,251 cells to SLVT on paths under 20 ps of setup slack: setup +17.69 ps; hold +6.02 ps; flat setup +1.2 ps SS,17.7,0,6.0,,0,5933.6,b9a8bc5
top_signoff_9,tpf_top,sign-off PASS: 29 passed (recorded); setup +17.3 ps SS; output +20.6 ps; hold +5.8 ps FF,17.3,0,5.8,,0,5933.6,b9a8bc5
handoff_4,both,make handoff from slice_freeze_2 and top_swap_2; handoff-check PASS,,,,,,,b9a8bc5
ci_run_3,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 30 minutes,,,,,,,b9a8bc5
slice_release_1,tpf_slice,clean clone of ffe239a: clock tree with the banks aimed at every register's mean and no spacing rule on clock nets; routed in 28 min 49 s with 0 violations; 19 trunk segments off M5-M6 before the ECO,7.9,,12.0,,0,,ffe239a
slice_release_1,tpf_slice,ECO stopped on unrouted nets (FLW-0984): bank clock buffers moved before the incremental route was opened,,,,,,,d4e59cd
slice_release_1,tpf_slice,ECO with the bank moves ahead of the repair (leads 28.8 to 41.0 ps by estimate; -9.5 to 52.4 ps extracted),8.0,,5.2,,0,,5ed06a6
slice_signoff_6,tpf_slice,sign-off FAIL: setup -39.3 ps into u_bank6 (32 endpoints); hold -3.5 ps (1); 32 slew pins at 0.349 ns; record,-39.3,-373.7,-3.5,,0,4842.1,5ed06a6
slice_release_2,tpf_slice,ECO twice without bank moves: first pass +7.13 ps by estimate and -22.50 ps extracted; second pass 2 cells to +7.37 ps; banks 32.5 to 81.2 ps ahead at SS; 19 trunk segments (14.2 um),7.4,,6.4,,0,4842.3,3ed9a4e
slice_signoff_7,tpf_slice,sign-off FAIL only on record (wire length 288390 um against 297320 recorded): 28 passed; setup +7.2 ps; hold +6.4 ps,7.2,0,6.4,,0,4842.3,3ed9a4e
ci_run_4,both,.ci/run on a clean clone with an empty HOME passed (exit 0),,,,,,,975c161
ci_run_5,both,.ci/run on a clean clone with an empty HOME passed (exit 0),,,,,,,3ed9a4e
slice_signoff_8,tpf_slice,sign-off PASS: 28 passed (recorded); setup +7.2 ps SS; hold +6.4 ps FF; IR 0.74%,7.2,0,6.4,,0,4842.3,3ed9a4e
top_release_1,tpf_top,rebuilt on the slice of slice_release_2: global route -19.0 ps; ECO +1.33 ps at its global routes and 0 DRC; extracted -18.37 ps and hold -0.51 ps; swap stage stopped on its hold check after 304 cells (setup +4.11 ps),-18.4,-406.3,-0.5,,0,,3ed9a4e
ci_run_6,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 25 min,,,,,,,e1c7aac
top_release_2,tpf_top,swaps (304 cells) then second ECO pass: +4.91 ps setup and +6.56 ps hold by its own two-corner estimate; 7 cells; 8 nets routed again with 0 DRC,4.9,,6.6,,0,,8dc3ac3
slice_signoff_9,tpf_slice,sign-off PASS: 29 passed (record passes) in the make signoff of the release clone,,,,,0,,8dc3ac3
top_signoff_10,tpf_top,sign-off FAIL on slack only: hold/func/FF and hold/shift/FF -0.43 fs at one scan input; setup +5.6 ps SS; record passes,5.6,,-0.0,,0,5940.5,8dc3ac3
top_release_3,tpf_top,hold stage at the fast corner alone: 1 buffer; +4.66 ps hold FF and +5.56 ps setup SS by one-corner estimate; 0 DRC; make signoff in the release clone,5.6,,4.7,,0,5940.6,e8dbafc
slice_signoff_10,tpf_slice,sign-off PASS: 29 passed in the make signoff of the release clone; setup +7.2 ps SS; hold +6.4 ps FF,7.2,0,6.4,,0,4842.3,e8dbafc
top_signoff_11,tpf_top,sign-off FAIL on levels and record only: started beside the slice's run it read no slice run (power 28.74 mW); every timing DRC and LVS item passed,5.6,0,4.7,,0,5940.6,e8dbafc
top_signoff_12,tpf_top,sign-off PASS: 30 passed on the same databases after slice_signoff_10; setup +5.6 ps SS; hold +4.7 ps FF; IR 1.23%,5.6,0,4.7,,0,5940.6,0eeb327
own_release_1,both,own checks of the release run: clock trunk fails at both levels (slice 19 and top 246 segments); flat setup at SS -2.3 ps (TNS -4.8 ps); the rest pass,-2.3,-4.8,9.6,,,,e8dbafc
handoff_5,tpf_top,make handoff and make handoff-check on the release databases: PASS 0 failed,,,,,,,0eeb327
ci_run_7,both,.ci/run on a clean clone with an empty HOME passed (exit 0),,,,,,,0eeb327
ci_run_8,both,.ci/run on a clean clone with an empty HOME passed (exit 0),,,,,,,08a0249
ci_run_9,both,.ci/run on a clean clone with an empty HOME passed (exit 0),,,,,,,f8699da
top_inputs_1,tpf_top,scratch run of the input stage on the second pass's result: 26 registers to SLVT and 5 OA211x2 moved; flat setup at SS +3.0 ps from -2.3 ps once extracted; hold -0.3 ps at FF before the hold stage,3.0,0,-0.3,,0,,4a786bd
top_release_4,tpf_top,second pass on the flat input budgets (91022cb) stopped at -5.11 ps (RSZ-0062); input stage (4a786bd) 26 registers to SLVT and 5 OA211x2 moved with 19 nets routed again and 0 violations; hold stage 1 buffer to +4.70 ps at FF alone,10.3,0,4.7,,0,5940.9,4a786bd
slice_signoff_11,tpf_slice,sign-off PASS: 29 passed in the release run (make signoff); setup +7.2 ps SS; hold +6.4 ps FF; IR 0.74%,7.2,0,6.4,,0,4842.3,4a786bd
top_signoff_13,tpf_top,sign-off PASS: 30 passed in the release run (make signoff); setup +10.3 ps SS; hold +4.7 ps FF; IR 1.23%,10.3,0,4.7,,0,5940.9,4a786bd
handoff_6,tpf_top,make handoff and make handoff-check on the release databases (slice_release_2 and top_release_4): PASS 0 failed,,,,,,,4a786bd
own_release_2,both,own checks of the release run: clock trunk fails at both levels (slice 19 and top 246 segments); flat setup +3.0 ps SS and hold +4.7 ps FF; drop shares 1.88% and 1.67% in all; the rest pass,3.0,0,4.7,,,,4a786bd
ci_run_10,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 27 min on the release 1.0 commit,,,,,,,a7e64f7
hold_probe_1,tpf_top,replay of the second ECO pass of top_release_4 on 5_7_swap: the scan input of u_slots.g_slot[62].deadline_reg[15] reads -0.015 ps until repair_timing -hold and +9.676 ps after it (placement estimate left on a net where a hold buffer was tried and taken out); the same in a fast-only session; -0.015 ps after the extraction is read again,,,,,,,ce7923a
slice_trunk_1,tpf_slice,detailed route of slice_release_2's global route with the trunk nets routed first and alone (the trunk pass of 708e9cb): 12 trunk segments off M5 and M6 (19 in release 1.0); 26 min; 0 violations,,,,,0,,708e9cb
slice_trunk_2,tpf_slice,trunk pass alone on slice_release_2's global route with M1 to M4 closed outside windows of 0.3 to 1.0 um around the trunk pins (8abfc4e has 0.9 um at most): 2 trunk segments off M5 and M6; 0 violations,,,,,0,,8abfc4e
slice_trunk_3,tpf_slice,trunk pass in four batches of nets with touching windows: stopped with 685 violations in the second batch,,,,,,,ec0db36
slice_dev_1,tpf_slice,the flow from the tree with the closed-layer trunk pass: the full detailed route reached 20% of its first iteration after 45 min (1 min 20 s without the pass); stopped,,,,,,,8abfc4e
top_cts_1,tpf_top,tree of the release placement with the constraints read after the tree: 113 clock gates moved as in release 1.0; -35.47 ps after repair (release 1.0 -38.52 ps); flat input lag 0 (the top's reference register later than the flat mean),-35.47,,12.0,,,,b12ec7f
ci_run_11,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 34 min beside two flow runs,,,,,,,4fb1c94
slice_dev_2,tpf_slice,the flow from the tree to the final stage with the trunk pass of 708e9cb and the ECO's hold step by extraction: 11 trunk segments off M5 and M6 (16.7 um); setup -2.57 ps at SS on the final netlist and SPEF (u_bank6.u_ram/wd_in[35]); hold +25.7 ps SS; skew 58.2 ps; banks 34.8 to 84.9 ps ahead; no sign-off run,-2.57,,25.7,,0,,708e9cb
slice_dev_3,tpf_slice,the flow without the trunk pass from release 1.0's routed slice through both ECO passes (hold step by extraction: 0 buffers in each) and the final stage: final netlist equal to release 1.0's and SPEF equal but for its date; setup +7.21 ps SS and hold +6.39 ps FF by one sta session; no sign-off run,7.21,,6.39,,,,fcc322e
top_dev_1,tpf_top,the top from the tree on release 1.0's slice with the constraints of b12ec7f and the trunk pass of 708e9cb: 401 trunk segments after routing (363 in release 1.0); flat input lag 10.7 ps on the routed top; first ECO pass -38.8 ps on its global routes (release 1.0 +1.33 ps); -10.3 ps after the swaps (release 1.0 +4.11 ps); the second ECO pass (after the Makefile fix of 2bbdae9) left setup at -10.26 ps on the input paths from fab_out_ready and brought hold from +2.01 to +6.51 ps with 0 buffers from the hold step; the input stage and later stages not run,-10.26,,6.51,,,,2bbdae9
ci_run_12,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 34 min beside two flow runs,,,,,,,f1bb7e4
ci_run_13,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 31 min after the Makefile fix of the second ECO pass's run script,,,,,,,2bbdae9
top_dev_2,tpf_top,the input stage and the hold stage of 72c8210 on the second ECO pass of top_dev_1: before the stage -20.12 ps against the flat input budgets on the extracted top (lag 7.05 ps; the pass itself had read -10.26 ps); 44 registers to SLVT and 15 gates moved beside their loads; after routing the top alone read setup +0.84 ps SS and hold +6.48 ps FF; flat timing with release 1.0's slice read setup -6.43 ps SS (out_data[51] and out_data[18]); the hold stage added 0 buffers; one moved OA211x2 loaded the buffer ahead of out_data[51]'s gate with 10 fF more (+10.8 ps),0.84,,6.48,,,,72c8210
top_dev_3,tpf_top,as top_dev_2 with each move timed by placement estimates on the moved gate's nets and kept only where the summed shortfall of the input paths fell (script not in the repository): 13 of 15 moves kept; the estimate read -2.01 ps against the flat budgets after the moves; after routing the top alone read setup -4.56 ps SS and flat timing -13.69 ps SS at out_data[72] whose gate had stayed; the estimates of the moved nets missed the routed result by up to 12 ps; so the check is not in the flow,-4.56,,6.49,,,,72c8210
top_dev_4,tpf_top,the first ECO pass on the extracted route of clean_signoff_2 with 37 input-path gates moved beside their loads before its repair and placement estimates on their nets (script not in the repository): -8.84 ps after the repair (clean_signoff_2: -28.52 ps); -159.23 ps on the new global routes at the link's input buffer registers; -44.92 ps after the repair on them (clean_signoff_2: -38.18 ps) at out_data[26] [17] [18] and [21]; stopped before its detailed route,-44.92,-3917.9,12.02,,,,72c8210
slice_signoff_12,tpf_slice,sign-off PASS: 28 passed; not applicable: lock (no locked copies beside the clone) frozen antenna rebuilt levels faults; final netlist equal to release 1.0's,7.2,0,6.4,,0,4842.3,72c8210
slice_lock_1,tpf_slice,the lock check alone (--only lock) in the clone of clean_signoff_2 with the locked copies beside it: 2 of 2 items passed,,,,,,,72c8210
top_dev_5,tpf_top,the second ECO pass of clean_signoff_2 again on its swapped top with a retry on DRT-1231 that took the wires off the 110 signal nets of the cells within 2 um of the pin and ran detailed_route again in the same session: the same stop at the same pin; the second route began with 13890 violations and was stopped in its first iteration; not in the flow,-5.38,,5.36,,,,72c8210
top_dev_6,tpf_top,the second ECO pass of clean_signoff_2 again on its swapped top after taking the wires off the 1464 signal nets of the cells within 0.5 um of the 165 pins of the nets to be routed (clock nets aside): 3473 violations after the first route iteration and 227 after the second; stopped in the third with DRT-1231 at the same pin u_link.u_in_buffer.tail[123]/SI; not in the flow,-5.38,,5.36,,,,72c8210
clean_signoff_2,both,make signoff of 72c8210 in a clone with an empty build folder beside trial runs: slice views at 1 h 18 min; slice sign-off PASS (slice_signoff_12) with a final netlist equal to release 1.0's; top first ECO pass at 3 h 42 min (-38.18 ps on its global routes; -29.79 ps and TNS -120.8 ps extracted); swaps extracted -5.41 ps; the second ECO pass stopped at 4 h 03 min with DRT-1231 at u_link.u_in_buffer.tail[123]/SI; make stopped at 4 h 07 min before the top's sign-off and the own checks,,,,,,,72c8210
ci_run_14,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 25 min beside a trial ECO run,,,,,,,298bdb2
ci_run_15,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 22 min,,,,,,,e206d0c
bench_mend_1,tpf_top,signoff --only bench on the first mends with the bench before its new cases: 16 of 16 items pass; seam 8.148 voxels per cycle,,,,,,,2e60eac
function_mend_1,tpf_top,signoff --only lock design bench mutants coverage on the first mends: pass; mutants 29 of 30 and 19 of 20 (survivors 26 and 99 as before),,,,,,,2e60eac
slice_signoff_13,tpf_slice,sign-off PASS: 28 passed in the first make signoff of clean_signoff_3 (stopped after it); figures of release 1.0 with scan_en timed in shift mode,7.2,0,6.4,,0,4842.3,51f5455
bench_mend_2,tpf_top,signoff --only bench on the final mends with the bench's new cases in levels csr and transfer: 16 of 16 items pass; seam 8.415 voxels per cycle; the same cases fail on 7cc22bb,,,,,,,85dc958
function_mend_2,tpf_top,signoff --only lock design bench mutants coverage on the final mends: pass; lines 99.73% and branches 99.59%; mutants 29 of 30 and 19 of 20,,,,,,,85dc958
slice_signoff_14,tpf_slice,sign-off PASS: 28 passed; figures written to runs/signoff.csv (--record): exceptions 3 to 2 and timed endpoints 18146 to 22330 with scan_en timed in shift mode (setup +6.42 ns SS),7.2,0,6.4,,0,4842.3,85dc958
ci_run_16,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 30 min beside the top's flow,,,,,,,8c2f781
own_mend_1,tpf_slice,own checks of the rebuilt slice: scan shift and four-state pass; clock trunk rule 19 segments (14.2 um) as release 1.0; banks 32.5 to 81.2 ps ahead at SS,,,,,,,8c2f781
top_mend_1,tpf_top,rebuild with the mended RTL: tree -69.73 ps and global route -40.9 ps after their repairs; first ECO pass -20.60 ps on its global routes; extracted -31.91 ps after the swaps and the second pass (flow's flat view) and -17.0 ps at the top alone at out_data[2]; input stage stopped after DRT-1231 at u_link.u_in_buffer.out_data[121]/SI; skew stage -8.32 ps by estimate then DRT-1231 at the same pin and a route of every net leaving 26 violations; hold stage 19 buffers and 0 violations; final 39309 cells,2.0,0,3.2,,0,,0362d46
top_dev_7,tpf_top,the skew stage without the registers' SLVT twins on a copy of top_mend_1's second pass on four threads: -28.90 ps before and -13.71 ps after by estimate (TNS -2742 to -275 ps); stopped in its detailed route,-13.71,-275.0,-2.23,,,,b404e61
clean_signoff_3,both,rebuild from an empty build folder in makes of their own: slice views at 49 min; slice sign-off PASS (slice_signoff_14); top final at 03:05 after 5 h 13 min from the start; top sign-off not ended when the records were written,,,,,,,0362d46
ci_run_17,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 31 min beside the top's flow,,,,,,,35c084c
own_mend_1,tpf_top,own checks of the rebuilt top: four-state pass; clock trunk 239 segments (363.4 um); SLVT 14.1%; hold buffers 6.93%; skew 83.9 ps SS; flat setup -11.3 ps SS (miss) and +121.1 ps FF; flat hold +7.7 ps SS and +3.2 ps FF; scan shift pass (21 chains; 23993 flops),-11.3,-130.5,3.2,,,,0362d46
top_signoff_14,tpf_top,sign-off of top_mend_1 on eight jobs: lock design placement size structure grid equiv parasitics electrical slack (39 of 39) corners crossings lvs macros power bench passed; the rest had not ended when the records were written,2.0,,3.2,,,,0362d46
so_clocks_1,tpf_top,signoff run --only clocks on top_mend_1's final database: pass; port register skew 26.1 ps at SS at u_link.u_in_buffer.out_data[27] (limit 45.45 ps),,,,,,,0362d46
top_dev_8,tpf_top,trial of the skew stage (port_skew.tcl of 2d42ea1 with chains of three clock buffers and without the input repairs) on a copy of top_mend_1's second pass on six threads: +13.15 ps by estimate; routed and extracted at the top alone +31.8 ps at out_data[2] and +13.0 ps at the fabric outputs; DRT-1231 retry on 164 nets and 26 violations left,31.8,,,,26,,2d42ea1
so_clocks_2,tpf_top,signoff run --only clocks on top_dev_8's database: fail; port register skew 52.4 ps at SS at u_link.u_out_buffer.out_data[34] with 138 of 1156 port registers over,,,,,,,2d42ea1
ci_run_18,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 35 min beside the top's flow,,,,,,,2d42ea1
top_mend_2,tpf_top,the top's stages from the first ECO pass again: second pass identical to top_mend_1's; skew stage +4.42 ps by estimate with chains of two and 3 gates moved then DRT-1231 retry on 164 nets and 38 violations left; hold stage 107 buffers and 0 violations; final 39463 cells,9.8,0,3.1,,0,,2d42ea1
own_mend_2,tpf_top,own checks of top_mend_2: four-state pass; scan shift pass (21 chains; 23993 flops); clock trunk 245 segments (371.5 um); SLVT 14.3%; hold buffers 7.04%; skew 83.3 ps SS; flat setup +2.8 ps SS and +129.2 ps FF; flat hold +7.1 ps SS and +2.8 ps FF,2.8,0,2.8,,,,2d42ea1
top_signoff_15,tpf_top,sign-off of top_mend_2 on eight jobs with --record: SIGNOFF PASS (29 passed); setup +9.8 ps SS +99.8 ps TT +142.8 ps FF; hold +16.4 ps SS +8.1 ps TT +2.8 ps FF; port register skew 40.1 ps SS; clock slew 36.3 ps TT; IR 1.23% VDD 0.92% VSS; DRC 0 violations,9.8,,2.8,,0,,2d42ea1
handoff_7,both,make handoff and make handoff-check on clean_signoff_3's slice and top_mend_2's top: PASS (0 failed),,,,,,,870d43a
ci_run_19,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 26 min,,,,,,,8b8cb28
ci_run_20,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in about 27.5 min beside clean_signoff_4,,,,,,,3e7bd8f
drt1231_probe,tpf_top,detailed route of copies of top_mend_2's 5_9_eco.odb for four iterations at three threads with a short planted east of the gcell line x 224.58 um (runs/drt1231/dr_probe.tcl): stopped with DRT-1231 at u_link.u_in_buffer.out_data[121]/SI in the third iteration; with the four wires that end without extension on a gcell line inside a pin of their net destroyed first (runs/drt1231/boundary_nets.tcl) it ended with the planted short alone (runs/tpf_drt1231.rst),,,,,,,2d42ea1
slice_signoff_15,tpf_slice,sign-off in the make of clean_signoff_4 on four jobs: SIGNOFF PASS (29 passed; lock and record pass); figures equal slice_signoff_14's; final database and netlist equal clean_signoff_3's byte for byte,7.2,0,6.4,,0,4842.3,3e7bd8f
top_signoff_16,tpf_top,sign-off in the make of clean_signoff_4 on four jobs: SIGNOFF PASS (30 passed; lock and record pass); setup +9.8 ps SS +99.8 ps TT +142.8 ps FF; hold +16.4 ps SS +8.1 ps TT +2.8 ps FF; port register skew 40.1 ps SS; clock slew 36.3 ps TT; IR 1.23% VDD 0.92% VSS; DRC 0 violations,9.8,,2.8,,0,,3e7bd8f
clean_signoff_4,both,release 1.1: make signoff of 3e7bd8f in a clone with an empty build folder in one piece on the Makefile's thread counts: slice views at 58 min; slice sign-off PASS (slice_signoff_15) at 2 h 12 min; top final at 3 h 39 min; top sign-off PASS (top_signoff_16) at 5 h 28 min; slice databases and views equal clean_signoff_3's byte for byte; top databases equal top_mend_2's up to the second ECO pass and as DEF and netlist at the end; own checks not ended when the records were written (runs/tpf_release_1_1.rst),9.8,,2.8,,0,,3e7bd8f
slice_bench_1,tpf_slice,make slice-bench slice-faults in 93 s on four threads: the slice testbench passes its six runs at each of LANES 2 4 and 8 (18 of 18); the listed fault of tpf_slice_front.sv fails all six runs at LANES 8; sustained 0.501 0.904 1.713 fused updates per cycle (runs/tpf_slice_bench.rst),,,,,,,413aa21
ci_run_21,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in 29.8 min: sign-off lock design bench coverage mutants on the top; slice testbench 18 of 18 runs at LANES 2 4 and 8; the listed fault caught; slice placement and checks; early checks at both levels,,,,,,,413aa21
ci_run_22,both,.ci/run on a clean clone with an empty HOME passed (exit 0) in 26.8 min: top bench 16 of 16 with the voxel arithmetic in tb/tpf_voxel_pkg.sv; coverage and mutants pass; slice testbench 18 of 18 runs at LANES 2 4 and 8; the listed fault caught; slice placement and early checks at both levels,,,,,,,b552afb
