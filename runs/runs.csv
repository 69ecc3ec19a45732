run,level,stage reached,WNS placed (ns),TNS placed (ns),WNS global route (ns),TNS global route (ns),hold,global-route overflow,DRC,design area (um2),utilization,record,note
head-1,ssv_head,global route,-1.40,-2.51,-1.91,-992.19,not timed,0,not routed,1265374,59%,head_place_supply_and_setup.rst,first run on the RTL; CI check found 14098 supply pins on no net
head-2,ssv_head,global route,0.00,0.00,-2.45,-471.59,not timed,0,not routed,1265083,58%,head_place_supply_and_setup.rst,repair_timing after detailed placement; global_connect
head-3,ssv_head,global route,0.00,0.00,-0.07,-0.08,not timed,0,not routed,1266501,58%,head_place_detours.rst,repair at global route; checks passed
top-1,ssv_top,synthesis,,,,,,,,,,top_synthesis.rst,floorplan stopped on black-box parameters (STA-0171)
head-4,ssv_head,global route,0.00,0.00,-0.38,-1.47,not timed,0,not routed,1244521,59%,head_north_region.rst,newer RTL; north region 40% of the free height; stopped after repair because its script was edited while it ran
head-5,ssv_head,global route,-0.45,-2.27,-4.31,-1051.66,not timed,4028,not routed,,,head_north_region.rst,north region 25% of the free height; repair at global route stopped after 28 minutes
head-6,ssv_head,global route,0.00,0.00,0.00,0.00,not timed,0,not routed,1252666,58%,head_north_region.rst,north region back to 40%; before repair at global route -2.21 / -53.08; checks passed
top-2,ssv_top,global route,-0.09,-0.09,,,not timed,17548,not routed,9445076,92%,top_strip.rst,48 um under the display-list SRAMs; stopped in repair at global route
top-3,ssv_top,global route,0.00,0.00,0.00,0.00,not timed,0,not routed,9440365,88%,top_grid_taps.rst,strip 351.5 um; worst slack +0.02 placed; check found 66 taps a rail on each edge
top-4,ssv_top,global route,0.00,0.00,0.00,0.00,not timed,0,not routed,9439247,88%,top_grid_taps.rst,ring sides 30 um; worst slack +0.03 placed and +0.001 after repair at global route (-0.25 / -10.04 before); checks passed
head-7,ssv_head,global route,0.00,0.00,0.00,0.00,not timed,0,not routed,1252666,58%,ci_checks.rst,make ci-head from an empty build folder in 5 min 18 s on 8 threads; worst slack +0.30 placed and +0.009 after repair at global route; checks and signoff --early passed
top-5,ssv_top,global route,0.00,0.00,0.00,0.00,not timed,0,not routed,9439247,88%,top_grid_taps.rst,final scripts on the newer top RTL; worst slack +0.03 placed and +0.001 after repair at global route (-0.25 / -10.04 before; an earlier run of the same netlist gave +0.012 and -0.24 / -9.61); checks and signoff --early passed
head-8,ssv_head,clock tree,0.00,0.00,,,+0.07 slow,348,not routed,1381846,64%,head_clock_tree.rst,chains stitched (682 flops); tree with both corners and no dummy loads: skew 2.41 ns and 1677 hold buffers; global route of the routing stage stopped on overflow (GRT-0116)
head-9,ssv_head,clock tree,,,,,+0.07 slow,798,not routed,1354107,63%,head_route.rst,tree at the slow corner alone: skew 1.03 ns and 305 hold buffers; global route crossed the SRAMs on Metal4 and stopped (GRT-0116)
head-10,ssv_head,clock tree,0.00,0.00,0.00,0.00,+0.07 slow,1083,not routed,1378962,63%,head_route.rst,newer RTL with 8408 flops (chains of 701); Metal2 to Metal4 closed over the SRAMs; placed global route clean (-1.94 / -40.04 before its repair); skew 1.20 ns and 695 hold buffers; routing stage stopped on overflow over SRAM 0 (GRT-0116)
top-6,ssv_top,global route,0.00,0.00,0.00,0.00,not timed,0,not routed,9450291,88%,top_clock_tree.rst,48 chains with 192 lockup latches; five clock tree attempts in scratch stopped or ran out of hold buffers (RSZ-0060)
head-11,ssv_head,detailed route (stopped),0.00,0.00,-0.95,-11.39,-0.45 fast at global route,379,381 after 18 passes (173 after 12),1378962,63%,head_route.rst,scratch copy of the routing stage on the tree of head-10: overflow allowed and no repair at global route; 144 Metal4 shorts
head-12,ssv_head,global route,+0.17,0.00,-0.07,-0.40,not timed,0,not routed,1275222,59%,placed_final.rst,commit 3b3e6de; chains stitched (12 of 700 to 701 flops); -2.38 / -60.08 at global route before its repair; checks passed
top-7,ssv_top,global route,-0.01,-0.01,+0.02,0.00,not timed,0,not routed,9596768,88%,placed_final.rst,commit 3b3e6de; 48 chains of 758 to 760 flops with 192 lockup latches; -0.47 / -12.96 at global route before its repair; checks passed
head-13,ssv_head,placement (stopped),,,,,not timed,,not routed,,,head_route_channels.rst,channels beside SRAM 0 thinned by a partial blockage of 30%; detailed placement failed on 2 cells (DPL-0036)
head-14,ssv_head,placement (stopped),,,,,not timed,,not routed,,,head_route_channels.rst,partial blockage set from the placer's target density; detailed placement failed on 13 cells (DPL-0036)
head-15,ssv_head,placement (stopped),,,,,not timed,0,not routed,,,head_route_channels.rst,inner 60% of the channels beside SRAM 0 kept free; incremental global route after repair stopped (GRT-0228)
head-16,ssv_head,global route (stopped),0.00,0.00,-0.48,-0.63,not timed,0,not routed,1276255,59%,head_route_channels.rst,full global route after each repair; routing stage's hold repair stopped on hold buffers held as dont_touch (RSZ-3009)
head-17,ssv_head,detailed route (stopped),0.00,0.00,-0.48,-0.63,-0.57 fast at global route,0,0,1378313 at the tree,63% at the tree,head_route_channels.rst,delay cells held by name; one tree: skew 1.25 ns and 409 hold buffers; routing stage global route clean (35.96%); about 4000 hold buffers at global route left -0.72 ns setup; detailed route clean; antenna round stopped (DPL-0036)
head-18,ssv_head,detailed route,0.00,0.00,-0.48,-0.63,-0.36 fast,0,0,1378313 at the tree,63% at the tree,head_route_channels.rst,region clock trees and early SRAM clocks: skew 0.91 ns and 168 hold buffers at the tree stage; -1.24 / -38.51 at the routing stage's global route and -0.91 / -10.13 after its repair; -2.36 / -59.77 after detailed route (flow extraction)
top-8,ssv_top,detailed route (stopped),,,,,,0,0,9645269 at the tree,89% at the tree,top_route.rst,abstract from the head's tree stage; tree built with 516 hold buffers and -0.08 ns; antenna round after detailed route stopped (DPL-0036)
top-9,ssv_top,detailed route,-0.78,-5.81,-0.11,-0.80,-0.17 fast,0,0,9662522,89%,top_route.rst,clock selectors and chains placed by script; 743 hold buffers at the tree stage (-0.50 ns after its repair); -0.03 ns after repair at global route; -0.90 / -259.44 after detailed route (flow extraction)
head-19,ssv_head,timing repair on the routed database,,,,,-0.19 fast,0,0,,,signoff_first_pass.rst,repair stage on head-18's routes from global-route estimates (first tries stopped on DRT-1010 and left the resizer on wire load models); -2.36 / -59.77 before and -1.65 / -29.48 after (flow extraction); first whole sign-off run
top-10,ssv_top,timing repair on the routed database,,,,,-0.16 fast,0,0,,,signoff_first_pass.rst,repair stage on top-9's routes; -0.90 / -259.44 before and -0.83 / -219.81 after (flow extraction); first whole sign-off run found 49 shorts at the heads' edges (LVS)
head-20,ssv_head,timing repair on the routed database,,,,,-0.19 fast,0,0,,,signoff_first_pass.rst,repair with 20% slew and capacitance margin (108 buffers in 99 nets); -1.61 / -27.08 after (flow extraction)
top-11,ssv_top,timing repair on the routed database,,,,,-0.22 fast,0,0,,,signoff_first_pass.rst,head abstract blocking Metal1 to Metal5 over the whole outline; clock root with 16 loads split in two; -1.71 / -560.86 after detailed route and -1.81 / -545.26 after repair with 20% margin (flow extraction)
head-21,ssv_head,routing stage global route (stopped),+0.32,0.00,-0.10,-0.16,not timed,GRT-0232 after hold repair,not routed,1287417 placed,59% placed,head_region_balance.rst,scratch flow not committed: clock regions timed on a global route at the tree stage with a delay cell ahead of the north and south roots and a 0.8 ns flow slew limit; -0.40 at the routing stage's global route; hold repair there (1922 then 1689 endpoints) filled the routing and was stopped
top-12,ssv_top,timing repair on the routed database,+0.10,0.00,-0.02,-0.08,-0.13 fast,0,0,9696215,89%,top_stagger_trees.rst,commit d5169fd: kept registers and steps of 16/19/12/18 cells; -0.17 after the repair (flow extraction); not streamed
top-13,ssv_top,timing repair on the routed database,+0.10,0.00,-0.04,-0.10,-0.06 fast,0,0,9695301,89%,top_stagger_trees.rst,commit d5169fd with the heads' reset synchronizers on the chains; -0.08 after the repair; sign-off run stopped after timing: func setup -7.12 ns into the scan-output latches
top-14,ssv_top,timing repair on the routed database,+0.06,0.00,-0.00,-0.00,-0.10 fast,0,0,9678675,89%,top_stagger_trees.rst,files of commit 83d0d4f with steps of 15/17/9/17 cells (not committed); -0.17 after the repair; whole sign-off run: shift setup -0.90 ns and func -0.60 ns at slow; antenna on 2 nets
top-15,ssv_top,timing repair on the routed database,-0.01,-0.01,0.00,0.00,-0.16 fast,0,0,9678303,89%,top_stagger_trees.rst,files of commit de9caee without the split at the widest gap; -0.14 after the repair; tck leaves split at the median mixed TAP flops and port latches (1.17 ns clock slew at typ)
top-16,ssv_top,timing repair on the routed database,-0.01,-0.01,0.00,0.00,-0.46 fast,0,0,9678435,89%,top_stagger_trees.rst,commit de9caee from the tree stage on (placement of top-15); tck leaves split at the widest gap; -0.17 after the repair; the final layout of the top
head-22,ssv_head,repair on the extracted parasitics,,,-0.99,-6.54,+0.07 (flow),0,0,1429325,66%,head_band_tree.rst,separate build from the placement of head-20 with 3 to 4 threads; region tree buffers moved back off the far side of an SRAM (78 of 1989); 0.8 ns flow slew limit; no flow hold repair from scan_en and test_mode; repair stage on extracted parasitics run three times (the third with buffers at 50 SRAM pins); +0.59 setup after it (flow extraction)
head-23,ssv_head,timing repair on the routed database,,,-1.24,-38.51,-0.19 fast,0,0,1413715,65%,clean_rebuild.rst,make signoff NUM_THREADS=8 in a fresh clone of commit f81ef9e; identical to head-20 in every flow and sign-off figure
top-17,ssv_top,timing repair on the routed database,0.00,0.00,-12.08,-397.55,-0.15 fast,0,0,9679122,89%,clean_rebuild.rst,make signoff NUM_THREADS=8 in a fresh clone of commit f81ef9e; the flow's -12 ns is the tck to reg_clk bound on the register port's read data outputs (flow constraints only); distributor -0.17 behind it
head-24,ssv_head,global route of the routing stage (stopped),,,,,not timed,1329,not routed,,,head_route_metal2.rst,20 chains with a lockup latch at each end; flow of commit 66a91af from synthesis; the 0.8 ns slew limit at placement gave 463 nets across SRAM 0; GRT-0116 with 1111 on Metal4 over SRAMs 1 and 2
head-25,ssv_head,repair on the extracted parasitics,-0.18,-0.75,-0.80,-7.01,+0.09 fast (flow),0,0,1431578,66%,head_route_metal2.rst,flow of commit 3bc6c34 with NUM_THREADS=8; slew limit from the tree on; hold repair in every mode after the tree (1014 cells); Metal2 at 0.45 from the tree on; flow's last slack per mode: func slow setup +0.317 and hold +0.249; fast hold +0.090
top-18,ssv_top,repair on the extracted parasitics,-0.08,-0.35,-0.18,-1.58,+0.047 fast (flow),0,0,9700298,89%,top_chains_broadcast.rst,80 chains; registered distributor broadcast; steps of 12/16/9/12 cells; top built against head-25; flow constraints with the tck to reg_clk bound from the scan-in latches and no setup through the heads' scan outputs; ECO stage with full global route; flow's last slack: func slow setup -0.481 (distributor context update) and every mode's hold positive
head-26,ssv_head,electrical round after the repair on the extracted parasitics,-0.18,-0.75,-0.65,-6.73,+0.037 fast (flow),0,0,1429876,66%,closure_rebuild.rst,make signoff NUM_THREADS=7 in a fresh clone of commit dab99db; constraints read between two loads of the parasitics; electrical round sized 15 buffers; flow's last slack per mode equals sign-off's: func slow setup -0.154 (one path through ten sg13g2_buf_1) and hold +0.037 at fast
top-19,ssv_top,electrical round after the repair on the extracted parasitics,0.00,0.00,-0.25,-3.60,+0.100 fast (flow),0,0,9715474,89%,closure_rebuild.rst,same make signoff; distributor of commit 72a54df; hold repair in every mode at eco_start (90 cells); flow's last slack per mode equals sign-off's: func slow setup -0.353 (head_bist_addr into head 0 through 13 hold cells) and every hold and removal met
head-26e,ssv_head,electrical round of commit 646a61d on the final database of head-26 (by hand),,,,,+0.037 fast (sign-off),,0,,66%,closure_rebuild.rst,13 buffers on paths within the setup margin sized to 4 and 16 nets routed again with 4 threads; whole sign-off on commit 93b66b1 with 8 threads: SIGNOFF PASS with setup +0.156 ns and hold +0.037 ns; not built by make
top-19c,ssv_top,electrical round after the repair on the extracted parasitics (by hand from the eco_start database of top-19),,,,,+0.096 fast (flow),,0,,,top_clock_trunk.rst,ECO stage of commit 978e4a2 holding the 803 routed clock nets; core clock trunk net14896 1009 um of wire (6251 um in top-19); flow's last slack: func slow setup +0.861 and hold +0.316 slow / +0.096 fast with head-26's views; not streamed or signed off
head-27,ssv_head,sign-off,,,,,+0.037 fast (sign-off),0,0,,,release_run.rst,first make signoff NUM_THREADS=7 of commit ad9b6c6 in a fresh clone (flow from 3c32f5e to the routed stage and 978e4a2 from the ECO stage on; stage inputs equal in content); whole sign-off SIGNOFF PASS with setup +0.156 ns and hold +0.037 ns; the build folder was lost with its machine before the run ended
top-20,ssv_top,final stage (views and GDS not finished),,,,,+0.102 fast (flow),0,0,,,release_run.rst,same make signoff; routed database byte-identical to top-19's; eco_start 140 hold cells; the ECO held 803 of 803 clock nets; flow's last timing met every mode (func slow setup +0.719 ns; hold +0.317 slow and +0.102 fast); the machine stopped during the views and nothing of the run after that is known
head-28,ssv_head,sign-off,-0.18,-0.75,-0.65,-6.73,+0.037 fast (sign-off),0,0,1430000,66%,release_run.rst,release 1.0: make signoff NUM_THREADS=7 of commit 7b057da in a fresh clone with an empty build folder; identical to head-27 in every sign-off figure; whole sign-off SIGNOFF PASS (28 checks) with setup +0.156 ns and hold +0.037 ns; signoff run --release SIGNOFF PASS (29 checks)
top-21,ssv_top,sign-off,0.00,0.00,-0.25,-3.60,+0.102 fast (sign-off),0,0,9704946,89%,release_run.rst,release 1.0: same make signoff; routed stage as top-19 and flow timing as top-20; whole sign-off SIGNOFF FAIL on electrical alone (head 0's reset synchronizer 633.6 fF against 600 fF at slow on a 5.9 mm route) with equiv and rtl open on their tool rows; setup +0.719 ns and hold +0.102 ns; signoff run --release SIGNOFF FAIL (electrical and the two tool rows)
top-21e,ssv_top,electrical round of commit 54c9ce9 on the final database of top-21 (by hand),,,,,,,0,,89%,release_run.rst,"the synchronizer's output buffered by one sg13g2_buf_8 and its two nets routed again with 4 threads (467 um of wire where there were 5.9 mm); whole sign-off on the same checkout: 27 checks pass with electrical, setup +1.179 ns and hold +0.102 ns, equiv and rtl open on their tool rows, record failing against the checkout's older figures; not built by make"
top-22a,ssv_top,ECO stage (stopped),,,,,,1,,,,electrical_rebuild.rst,make signoff NUM_THREADS=7 of commit 9550c9c in the release's build folder; the head's electrical round buffered one register output so the head's views changed; the top's ECO stage added 58 buffers and 227 hold cells and its full global route stopped with GRT-0116 (one overflow in the strip at 50 congestion iterations)
head-29,ssv_head,sign-off,,,,,+0.037 fast (sign-off),0,0,1430023,66%,electrical_rebuild.rst,same build folder; repair stage and electrical round of commit 54c9ce9 on the release's ECO database (33 cells sized and g_band[0].u_sram.rdata[49] buffered); earlier stages are head-28's; whole sign-off SIGNOFF PASS (28 checks) with setup +0.156 ns and hold +0.037 ns as head-28
top-22,ssv_top,sign-off,,,,,+0.105 fast (sign-off),0,0,9705871,89%,electrical_rebuild.rst,make signoff NUM_THREADS=7 of commit 7ec91fc on head-29 with the ECO's full global route at 100 congestion iterations; ECO 79 buffers and 215 hold cells with 803 of 803 clock nets held; the electrical round buffered three register outputs (head 0's reset synchronizer at 1.21 pF before); whole sign-off SIGNOFF OPEN (27 checks pass; equiv and rtl open on their tool rows) with setup +1.287 ns and hold +0.105 ns
head-30,ssv_head,sign-off,,,,,+0.037 fast (sign-off),0,0,1430023,66%,clean_signoff.rst,"make signoff NUM_THREADS=7 of commit 58ba67f from a clean checkout; routed, ECO and final databases byte for byte as head-28's and head-29's; whole sign-off SIGNOFF PASS (28 checks), --release SIGNOFF PASS (29 checks), setup +0.156 ns and hold +0.037 ns"
top-23,ssv_top,sign-off,,,,,+0.099 fast (sign-off),0,0,9704960,89%,clean_signoff.rst,"make signoff NUM_THREADS=7 of commit 58ba67f from a clean checkout on head-30; routed database byte for byte as top-21's; ECO 41 buffers and 226 hold cells with 801 clock nets held, from the routing stage's own parasitics (run top-22 had started from an earlier ECO's); the electrical round sized 36 buffers up and buffered one register output; whole sign-off SIGNOFF OPEN (27 checks pass; equiv and rtl open on their tool rows) with setup +1.349 ns and hold +0.099 ns"
head-31,ssv_head,sign-off,,,,,+0.037 fast (sign-off),0,0,1430023,66%,release_1_1_build.rst,"make signoff NUM_THREADS=7 of commit 2d6fa30 from a clean checkout; synthesized netlist byte for byte as commit efa2a9e's; final LEF view with antenna figures on 251 pins (7 inputs unloaded); whole sign-off SIGNOFF PASS (28 checks), --release SIGNOFF PASS (29 checks), setup +0.156 ns and hold +0.037 ns as head-30"
top-24,ssv_top,sign-off,,,,,-0.041 fast (sign-off); capture removal -0.478 fast,0,0,9745969,89%,release_1_1_build.rst,"make signoff NUM_THREADS=7 of commit 2d6fa30 from a clean checkout on head-31; 80 scan input gates; routing stage needed 50 extra global-route iterations and gave clknet_3_0_1_top_clk 6,195 um for 298 um between its pins, held by the ECO; ECO 156 antenna violations with the head's figures and 230 diodes; whole sign-off SIGNOFF FAIL (26 pass; slack -1.163 ns setup, clocks 1.970 ns port skew, electrical 14 slew pins over); equiv and rtl pass"
head-32,ssv_head,sign-off,,,,,+0.037 fast (sign-off),0,0,1430023,66%,build_83fa4b3.rst,make signoff NUM_THREADS=7 of commit 83fa4b3 from a clean checkout; final database byte for byte run head-31's; SIGNOFF PASS (28) and --release PASS (29)
top-25,ssv_top,sign-off,,,,,+0.098 fast (sign-off),0,0,9705448,89%,build_83fa4b3.rst,"make signoff NUM_THREADS=7 of commit 83fa4b3 from a clean checkout on head-32; Metal3 derated 0.3 at the top; routing stage 4 extra iterations, no clock-net detour; SIGNOFF FAIL only on the three stale pending rows (slack, clocks, electrical pass underneath), setup +0.763 ns slow"
head-33,ssv_head,sign-off,,,,,+0.037 fast (sign-off),0,0,1430023,66%,release_1_1.rst,"release 1.1: make signoff NUM_THREADS=7 of commit 2d1e3ec from a clean checkout on an empty build folder; final database byte for byte run head-32's; whole sign-off SIGNOFF PASS (28 checks), --release SIGNOFF PASS (29 checks)"
top-26,ssv_top,sign-off,,,,,+0.098 fast (sign-off),0,0,9705448,89%,release_1_1.rst,"release 1.1: make signoff NUM_THREADS=7 of commit 2d1e3ec from a clean checkout on head-33; final database byte for byte run top-25's; whole sign-off SIGNOFF PASS (29 checks), --release SIGNOFF PASS (30 checks); setup +0.763 ns slow; every own check passes"
head-34,ssv_head,global route of the routing stage (stopped),0.00,0.00,-3.69,-453.64,not timed,6738,not routed,1284840,59%,repaired_rtl_build.rst,"first build of the repaired RTL (commits 466e458 and 25437d7) from a clean checkout, NUM_THREADS=7; placement-stage global route overflowed by 2,487 (release 1.1 head on this machine: 0); routing stage stopped with GRT-0116, 5,869 of the overflow on gcells over the SRAMs"
top-27,ssv_top,placement (stopped in scan stitching),0.00,0.00,0.00,0.00,not timed,0,not routed,9637632,88%,repaired_rtl_build.rst,"first build of the repaired RTL; placement stopped at the scan-input gate check (19 gates buffered to their head pins); the figures are of the same stage run again by hand with the stitching of commit 7634f38, which removed the 19 buffers and passed scripts/check_floorplan.py"
head-35,ssv_head,global route of the routing stage (by hand),0.00,0.00,-2.95,-96.49,not timed,0,not routed,,,repaired_rtl_build.rst,"release 1.1 head (commit 2d1e3ec) built again on this machine to its tree stage with NUM_THREADS=7, then the routing stage's global route with the flow's layer adjustments by hand: no overflow, against 6,738 for head-34; the placement-stage global route also had none (demand 413,431 against 491,075)"
head-36,ssv_head,tree stage; routing-stage global route by hand,0.00,0.00,-0.84,-12.15,+0.100 fast (flow),0,not routed,1277169,59%,repaired_rtl_build.rst,"repaired RTL (netlist of head-34) with the placement of commit c2a9038, read-data registers held beside their SRAM pins through global placement, NUM_THREADS=7; placement-stage global route overflow 213 (none in the side channels), routing-stage global route no overflow; tree stage setup +0.432 ns slow; detailed routing not run"
head-37,ssv_head,sign-off,-0.21,-1.60,-0.56,-4.68,+0.076 fast (sign-off),0,0,1427093,65%,release_1_2.rst,"release 1.2: make signoff NUM_THREADS=7 of commit 3604fe5 from a clean checkout on an empty build folder; repaired RTL with the read-data placement; routing stage setup -1.890 ns (recovery) and 734 slew misses before the ECO and repair stages; whole sign-off SIGNOFF PASS (28 checks), --release SIGNOFF PASS (29 checks); setup +0.281 ns slow"
top-28,ssv_top,sign-off,0.00,0.00,-0.37,-25.95,+0.069 fast (sign-off),0,0,9693228,89%,release_1_2.rst,"release 1.2: make signoff NUM_THREADS=7 of commit 3604fe5 from a clean checkout on head-37; stitching without buffers behind the scan-input gates; whole sign-off SIGNOFF PASS (29 checks), --release SIGNOFF PASS (30 checks); setup +0.892 ns slow; every own check passes"
head-38,ssv_head,sign-off,0.00,0.00,-0.53,-3.04,+0.078 fast (sign-off),0,0,1421528,65%,release_1_3.rst,"first make signoff of the mended RTL, NUM_THREADS=7, fresh clone of commit 531e787 on an empty build folder (tests of f670cad before sign-off); routing stage setup -2.525 ns (recovery), ECO stage -0.394 ns; whole sign-off SIGNOFF FAIL on clocks (171.09 ps at typ against 150 at two flops of symbol counter 23) and electrical (A_BM[24] of band SRAM 0 at 0.631 ns against 0.595 ns, slow); setup +0.348 ns slow"
top-29,ssv_top,sign-off (stopped),0.00,0.00,0.00,0.00,not judged,0,not judged,,,release_1_3.rst,"first make signoff of the mended RTL on head-38; ECO stage setup +0.325 ns (flow); sign-off run stopped after antenna failed (net14316 at scan_head_lockup_65/D, Metal3 ratio 735.99 against 200), since the head had failed as well"
head-39,ssv_head,sign-off,0.00,0.00,-0.53,-3.04,+0.075 fast (sign-off),0,0,1421597,65%,release_1_3.rst,"release 1.3: the same make restarted at commit 386c3e3 (electrical round mended), head from its repair stage on; two clock pins and one SRAM input driver buffered by the round; whole sign-off SIGNOFF PASS (28 checks); setup +0.347 ns slow (recovery), hold +0.075 ns fast, 46.53 mW"
top-30,ssv_top,sign-off,0.00,0.00,0.00,0.00,+0.095 fast (sign-off),0,0,9695852,89%,release_1_3.rst,"release 1.3: the same make restarted at commit 386c3e3 on head-39, top from its ECO stage on; the electrical round buffered the latch input left over an antenna ratio; whole sign-off SIGNOFF PASS (29 checks); setup +0.287 ns slow, 218.08 mW"
head-40,ssv_head,"repair (in detailed route at 05:14, 3 violations after 16 passes)",-0.53,-3.04,-0.74,-8.14,not judged,0,not judged,1406414,65%,antenna_diodes.rst,"diodes beside the band SRAMs' pins and the read-data registers (flow/diodes.tcl), NUM_THREADS=7, fresh clone on an empty build folder, flow of commit effb2b6; first routing stage stopped with EST-0104 (diodes placed after the placement estimate); routing stage setup -3.139 ns slow (recovery on the reset tree), ECO stage func setup +0.224 ns, hold -0.124 ns fast; own GDS antenna count of the routed database: place18577/A 269.7 on Metal3; later stages added second diodes beyond reach (78, 140, 154)"
top-31,ssv_top,routed (waiting for the head's views),0.00,0.00,-0.36,-6.06,not judged,0,not judged,9694800,89%,antenna_diodes.rst,"diodes beside the heads' and list SRAMs' pins and the cells that they drive (flow/diodes.tcl), on run head-40's tree-stage abstract; routing stage func setup +0.381 ns slow, hold -0.065 ns fast; own GDS antenna count of the routed database with the head's routed GDS: no net across a macro edge over 200, place12373/A 418.5 on Metal3"
head-41,ssv_head,sign-off (fails electrical),-0.53,-3.04,-0.74,-8.14,+0.082 fast (flow),0,not judged,1429319,66%,antenna_stage.rst,"run head-40's ECO-stage database carried on at commit d607292 (NUM_THREADS=12 for the repair stage, 14 after it): repair stage 342 cells and 808 nets routed again, 33 diodes of repair_antennas; electrical round 39 cells sized, 5 outputs buffered; antenna stage: count of the repaired layout nothing over 220, two inputs at 200.3 and 200.4 given a diode; make antenna-gds-head: no gate over 200, pass; whole sign-off not ended when the runs stopped (23 of 24 reported checks pass, slack 78 of 78); electrical fails on A_DOUT[0] to A_DOUT[3] of band SRAM 0 (127.7 fF against 64 fF)"
top-32,ssv_top,ECO (stopped),0.00,0.00,-0.36,-6.06,not judged,0,not judged,9694800,89%,antenna_stage.rst,"run top-31's routed database carried on at commit d607292 with NUM_THREADS=8 against run head-41's views; stopped in the ECO stage's detailed route, no final layout"
head-42,ssv_head,"sign-off (not ended; electrical fails only on a stale pending row)",-0.53,-3.04,-0.78,-21.89,+0.094 fast (flow),0,not judged,1428285,66%,antenna_clean_build.rst,"clean build: fresh clone on an empty build folder, make -j2 head-eco top-route NUM_THREADS=7 at commit 614d5e9, then the repair stage on at commit 6be145a with NUM_THREADS=14 (two earlier tries of the repair stage stopped: electrical round TypeError at 9e6212a, RSZ-3009 at 5597052); 20 read-data registers given their own size back; antenna stage: one input at 200.3 given a diode; make antenna-gds-head: no gate over 200, pass; make scan-head: pass; whole sign-off (-j 5) had reported 27 checks by 19:56, 26 passing (slack 78 of 78, lvs, drc, clocks, gatesim), electrical failing only on the pending row of run head-41's miss; mutants not reported"
top-33,ssv_top,antenna stage (stopped),0.00,0.00,-0.37,-6.14,not judged,0,not judged,9694593,89%,antenna_clean_build.rst,"clean build: routed at commit 614d5e9 with NUM_THREADS=7; ECO stage (func setup +0.160 ns, hold +0.098 ns in the flow) and repair stage (+0.08 ns, +0.10 ns after the electrical round) with NUM_THREADS=8 against run head-42's views; stopped in the antenna stage's count; no final layout"
