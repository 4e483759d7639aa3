run,label,stage reached,wns ps,tns ps,hold wns ps,overflow,drc count,area um2,cells,wall time
cts1,free branch split and delay chains after the gates,cts (stopped in repair),-926.2,-647059.9,,,,,,
cts2,stock balancing with SRAMs on leaf nets,cts (stopped before repair),,,,,,,,
cts3,SRAMs behind own buffers,cts (stopped in repair),-182.3,-60010.4,,,,,,
cts4,cloned leaf gates and balanced ungated group,cts,2.5,0.0,12.4,,,10467.4,82530,
place1,first full RTL at RQ_DEPTH 16,place,-5.9,-49.7,-14.5,,,10954.8,83863,
place2,RQ_DEPTH 12 and owed read,place,-4.2,-115.9,-14.7,,,9214.0,70880,
grt1,global route with incremental repair,global route (repair lost in GRT-0228),-54.5,-14253.5,5.2,0,,10467.4,82530,
place3,frozen RTL without the reset term at the gates,place,-3.7,-23.5,-14.8,,,9106.9,69511,
route1,detailed route of grt1 (previous RTL),detailed route (ended at 60% of its first iteration with the session),,,,0,,,,
cts5,cts4 tree on the frozen RTL,cts (database not written: STA-0341),1.6,0.0,14.9,,,,,
place4,place3 on the fixed outline (202.5 x 162.0 um),place,1.1,0.0,,,,,69511,
cts6,cts5 scripts run to the end on place4,cts,1.6,0.0,12.3,,,,80462,57 min tree (4 threads)
skew1,leaf trim on global-route parasitics and scan enable buffering,skew,2.5,0.0,12.3,,,,80906,
grt2,global route of skew1,global route,-74.1,-18498.1,1.9,0,,,80906,
power1,idle power on the placed netlist (whole idle run as window),idle power: 20.89% (FAIL),,,,,,,,
power2,idle power on the placed netlist (quiet window),idle power: 9.37% (PASS),,,,,,,,
grt3,trial: repair on global routes and a full reroute (outside the flow),global route,-23.0,-1434.5,12.3,,,,,
route2,detailed route of grt2 on 8 threads,detailed route (stopped in the second iteration),,,,0,25316 after the first iteration,,,
route3,detailed route of grt2 on 12 threads (two iterations),finish and GDS,-68.5,-18181.7,-1.3,0,4166,,,"two router iterations, over 2 h for the second (12 threads)"
place5,synthesis with RTL register names (word-by-word arrays),place,2.9,0.0,,,,,69124,
grt4,trial: track reserve falling from 0.55 on M2 to 0.15 on M5-M7 (outside the flow),global route,-56.1,,,0,,,,
power3,idle power and IR at the shifted offset on route3 (routed; extracted),idle power 10.23% (PASS); IR shifted 1.53% (PASS),,,,,,,,
grt5,synthesis with RTL names: tree; leaf trim; global route with two repair rounds,global route,-11.6,-80.4,11.8,0,,,82942,"tree 70 min, leaf trim 17 min, global route 57 min (4 threads)"
route4,detailed route of grt5 on 14 threads (one iteration); finish and GDS,finish and GDS,-5.0,-11.9,5.4,0,20675,,,first router iteration 69 min (14 threads)
signoff1,whole signoff run on route4 (both modes; recorded),signoff,-123.2 (shift),,0.4,,13232 router markers,10668,,"42 min (signoff run, 11 jobs)"
views1,hand-off views of route4 (make views),views,,,,,,,,
mutants2,bench with reset checks: design bench coverage gatesim mutants (signoff --only) on commit 1f6475e,bench,,,,,,,,
bench3,lock design bench coverage mutants (signoff --only) on commit b0ddb01,bench,,,,,,,,18.6 min (4 jobs)
place6,make signoff from an empty build folder: density 0.47; chains by clock net,place,,,,,,,70755,"synthesis 517 s, floorplan 25 s, global placement 1263 s, stitch 21 s, placement 280 s (8 threads)"
cts8,tree of place6,cts,0.1,0.0,-18.0,,,,,78 min (8 threads)
skew3,leaf trim of cts8,skew,0.1,0.0,12.1,,,,,18 min (8 threads)
preview1,router preview of place6: plain global route; two router iterations (outside the flow),detailed route (two iterations),,,,0,2345,,,"iteration 0 30 min, iteration 1 28 min (4 threads)"
grt6,global route of skew3 with two repair rounds; the second reroute lost setup,global route,-96.2,-20751.6,11.1,0,,,83723,80 min (8 threads)
route5,full detailed route of grt6 on 12 threads (make signoff); stopped early in the second iteration,detailed route (stopped),,,,0,19667 after the first iteration,,,first iteration 62 min (12 threads); 11.9 CPU hours
route6,one router iteration of grt6 (release layout); finish without the ECO; GDS,finish and GDS,-52.8,-5119.8,3.7,0,19667,,79072,"detailed route 3790 s (12 threads), finish 277 s, GDS 28 s"
views3,hand-off views of route6 and their read-back,views,,,,,,,,"views 16 min, read-back 6 min"
signoff2,"signoff run on route6 (release run; both modes): SIGNOFF FAIL, record failed; routing drc lvs slack electrical open",signoff,-52.8 (func); -54.0 hold (shift),-5120,-54.0 (shift),,849 shorts; 13 drc rules; 39 routing items,,,"63 min (8 jobs, beside the own checks and views)"
ndr1,router preview of grt6 with the tree's non-default rules taken off (diagnostic; iterations 0 and 1),detailed route (two iterations),,,,0,17843 after the first iteration; 2262 after the second,,,"first iteration 18.6 min, second 18.0 min (12 threads); 3.3 and 3.2 CPU hours"
grt7,global route without the tree's non-default rules; best of two repair rounds kept (round 1),global route,-16.3,-172.4,9.8,0,,,,2996 s (8 threads)
route7,full detailed route of grt7 (make signoff); swap ECO (35 cells to SLVT) and cell ECO (2 buffers); finish; GDS,finish and GDS,14.0,0.0,2.0,0,0,10394.8,78997,"detailed route 2742 s (12 threads), extraction 43 s, swap ECO 147 s, cell ECO 2321 s, finish 246 s, GDS 23 s"
views4,hand-off views of route7 and their read-back,views,,,,,,,,"views about 16 min, read-back about 6 min"
signoff3,"signoff run on route7 inside make signoff (both modes): SIGNOFF FAIL; routing drc lvs slack electrical record fail only on stale pending rows; constrained fails on cfg_rst_n",signoff,+14.0 (func SS),0.0,+3.1 (func FF),,0 shorts; 0 judged drc markers; 0 router violations,10394.8,78997,46 min (8 jobs)
signoff4,"signoff run on route7 after the shift waiver fix and the pending update: SIGNOFF PASS (28 passed); own rule check fails (100 trunk segments)",signoff,+14.0 (func SS),0.0,+3.1 (func FF),,0 shorts; 0 judged drc markers; 0 router violations,10394.8,78997,54 min (6 jobs)
route8,"trunk trial (C4): trunk repeaters spread 10 um, trunk guides moved to M6/M7; skew to detailed route on the release tree; rule check 31 trunk segments",detailed route,+12.7 (extracted; before swap),0.0,+5.0 (FF),0,0,,,"skew 1163 s, global route 3185 s (8 threads), detailed route 3315 s (12 threads), beside the clean run"
route9,"trunk trial (C4) with the 20 um edge distance: skew and global route on the release tree; every trunk guide on M6/M7 in the kept round",global route,-7.9,-24.8,+14.4 (FF),0,,,,"skew 1157 s, global route 2,820 s (8 threads, at low priority beside the release run); 0 overflow"
release-1.2,"make signoff from an empty build folder on 0f34640 (trunk spread with edge rule, guides moved up, ECO retry); nothing beside it",signoff,+10.9,0.0,+1.3 (FF),0,0,,79327,"to GDS 13,161 s (3 h 39 min); cts 3,593, global route 3,173, detailed route 3,139, eco 175 s; SIGNOFF FAIL (clocks: slew 62.2 ps at TT on one pin); rule check 29 trunk segments"
release-1.3,"make signoff from an empty build folder (detailed route on 9284721, then the clock repair stage of c3b1153; first repair version replaced in the same build); sign-off run again at 235f670 without pending rows",signoff,+11.0,0.0,+0.5 (FF),0,0,,79327,"to GDS 7,232 s (2 h 1 min) on the replaced machine; cts 1,865, global route 1,521, detailed route 1,417, clock_route 668 s; clock slew 62.2 to 54.3 ps at TT; trunk 29 to 0 shapes; verdict in runs/release-1.3.rst"
release-1.4 build 1,"one unbroken make signoff from an empty build folder on 1757560; nothing beside it",signoff,+15.7,0.0,+1.3 (FF),0,0,,79327,"to GDS 8,689 s (2 h 25 min); cts 2,143, global route 1,609, detailed route 1,242, clock_route 1,192, eco 622 s; SIGNOFF FAIL (electrical: 2 pins 320.3 and 320.1 ps against 320 ps slew at SS); verdict in runs/release-1.4.rst"
release-1.4 build 2,"one unbroken make signoff from an empty build folder on ae93170 (ECO driver resizing); nothing beside it",signoff,+12.3,0.0,-0.3 (FF),0,0,,79327,"to GDS 8,079 s (2 h 15 min); cts 1,916, global route 1,295, detailed route 1,295, clock_route 820, eco 1,106 s; SIGNOFF FAIL (slack: hold -0.3 ps at FF on ftl_data[126], flow read +2.8 ps); verdict in runs/release-1.4.rst"
release-1.4 build 2 continued,"build 2 continued at 2959268 (ECO hold margin of 8 ps): ECO, finish, GDS and sign-off again",signoff,+12.3,0.0,+5.2 (FF),0,0,,79329,"eco 1,274 s, finish 153 s; 2 hold buffers; SIGNOFF PASS (28 passed), every own check PASS; verdict in runs/release-1.4.rst"
release-1.4 reference-register trial,"build 2 layout with the SPEF read before the SDC: swap stage, ECO, finish, GDS by hand, then sign-off; beside build 3",signoff,+12.3,0.0,+8.4 (FF),0,0,,,"eco_vt 113 s, eco 1,276 s, finish 167 s; flow FF hold +1.2 ps before the ECO (+2.8 ps with the SDC first); 3 hold buffers; SIGNOFF PASS (29 passed); verdict in runs/release-1.4.rst"
release-1.4 build 3,"one unbroken make signoff from an empty build folder on 97bf103 (flow of 2959268); beside the reference-register trial and release 1.5 build 1",signoff,+11.0,0.0,+6.2 (FF),0,0,,79329,"to GDS 9,475 s (2 h 38 min) on a shared machine; cts 2,289, global route 1,682, detailed route 1,520, clock_route 774, eco 1,255 s; 2 hold buffers; SIGNOFF PASS (28 passed), every own check PASS; verdict in runs/release-1.4.rst"
release-1.5 build 1,"one unbroken make signoff from an empty build folder on d347633 (SPEF read before the SDC in the timing ECOs); beside release 1.4 build 3 and its release sign-off",signoff,+15.6,0.0,+9.7 (FF),0,0,,79330,"to GDS 10,538 s (2 h 56 min) on a shared machine; cts 2,546, global route 1,757, detailed route 1,716, clock_route 1,216, eco 1,205 s; 3 hold buffers; flow FF hold 10.1 ps against sign-off 9.7 ps; SIGNOFF PASS (28 passed), every own check PASS; verdict in runs/release-1.5.rst"
release-1.6 build 1,"one unbroken make signoff from an empty build folder on ac192c3 (trunk routed first and held, no mirroring); beside the repeat runs","signoff (FAIL: routing, drc)",+11.8,0.0,+8.5 (FF),0,"0 router; 13 sign-off routing markers, 3 drc",,79251,"stages to GDS 9,626 s, GDS 2 h 41 min after the start, on a shared machine; cts 2,225, global route 1,505, trunk route 184, detailed route 1,482, clock_route 779, eco 1,151 s; 1 hold buffer; SIGNOFF FAIL (26 passed; routing, drc), every own check PASS; verdict in runs/release-1.6.rst"
release-1.6 build 2,"one unbroken make signoff from an empty build folder on ac6296d (clean route with the trunk FIXED after the ECO); machine otherwise idle","signoff (FAIL: routing, drc)",+11.9,0.0,+8.7 (FF),0,"0 router; 2 sign-off routing markers, 1 drc",,79251,"GDS 2 h 42 min after the start; cts 1,965, global route 1,797, trunk route 159, detailed route 1,255, clock_route 716, eco 1,077, route_clean 769 s; outputs to 5_4_eco.odb equal to build 1 byte for byte; SIGNOFF FAIL (26 passed; routing, drc), every own check PASS; verdict in runs/release-1.6.rst"
release-1.6 patch trial,"build 2's folder copied; make gds -o route-clean with the route_patch stage of 7347f63, then signoff run without --record and the own checks but the floorplan check",signoff,+11.9,0.0,+8.7 (FF),0,0,,79251,"route_patch 472 s: one patch on each of 2 trunk nets, 0 trunk wires or vias changed; SIGNOFF PASS (29 passed), own checks PASS; not one unbroken build; verdict in runs/release-1.6.rst"
release-1.6 release build,"one unbroken make signoff from an empty build folder on f4dd65a (flow of 7347f63, with route_clean and route_patch); beside the rtl2 build",signoff,+11.9,0.0,+8.7 (FF),0,0,,79251,"GDS 3 h 25 min after the start on a shared machine; cts 2,312, global route 1,868, detailed route 1,948, clock_route 1,163, eco 1,366, route_clean 853, route_patch 468 s; every output equal to builds 1 and 2 and the patch trial byte for byte; SIGNOFF PASS (28 passed), every own check PASS; verdict in runs/release-1.6.rst"
rtl2 first pick,"make signoff of 17718f8 (sweep pending vectors with a 128-bit priority chain), stopped in the tree stage",place,-325.5,,,,,,,"placement repair from -623.7 ps to -325.5 ps, 756 violating endpoints; worst u_sweep.force_stale through 50 NAND3/NOR3 gates; verdict in runs/rtl2.rst"
rtl2 scan pointer,"make signoff of 4dfbcbf (pending forces drained by a scan pointer), stopped in the tree stage",place,+0.6,,,,,,,"placement repair from -279.5 ps to +0.6 ps; dropped because a lone force waited up to 127 cycles; verdict in runs/rtl2.rst"
rtl2 pick tree,"make signoff of 33b13bf (mended RTL, pending forces picked by a two-level tree) from an empty build folder; beside release 1.6's release build",trunk_route (FAIL),-3.1,-7.6,+14.4 (FF),,,,,"global route kept round 2; trunk route 0 violations but 36 shapes off M6/M7 on clknet_1_0_0_clk and clknet_leaf_2_clk (pin-to-pin hops below M6); a trial with the trunk's layers restricted to M6/M7 stopped on DRT-0255; verdict in runs/rtl2.rst"
rtl2 trunk windows,"trunk route alone on the pick-tree build's 5_1_grt.odb with M2 to M5 closed outside windows round the trunk pins (e459ecd), three window settings",trunk_route,,,,,0,,,"0.25 um: 12 violations under M6 strap pairs, stopped; 0.9 um with walls at the gaps' middle: 1 M2 short where a wall crossed a third pin; 0.9 um with walls clear of every trunk pin: 0 violations, 0 shapes off M6/M7, 265 s; verdict in runs/rtl2.rst"
rtl2 signed off,"make signoff of e459ecd in the pick-tree build's folder (stages to the global route from 33b13bf, same inputs)",signoff,+22.3,0.0,+8.6 (FF),0,0,10908,83818,"trunk_route to gds 6,036 s of stage time (21:21:01 to 23:02); detail route 1,545, clock_route 985, eco 1,391, route_clean 876, route_patch 417 s; SIGNOFF PASS (28 passed), every own check PASS; not a release build; verdict in runs/rtl2.rst"
