run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lane-place-1,smu_lane,place,42.9,0.0,19.7,0.099 (placement),,6891.2,MERGE_SLOTS 16; 43095 cells; die 131.598 x 90.450 um; ideal clocks at SS
lane-route-1,smu_lane,route,17.9,0.0,-16.7 (SS) / -14.7 (FF),,0,7122.4,hold read on estimated wires with a stale reference pin; see lane_route_1.rst
lane-route-2,smu_lane,route,14.3,0.0,27.7 (SS) / 15.6 (FF),,0,7089.1,extracted parasitics; clk_core latency 152.2 ps at SS; core/media gap 4.7 ps
lane-route-3,smu_lane,route (sign-off timing and layout groups),29.7,0.0,14.2 (FF),,0,6350.1,sign-off slack/clocks/electrical/routing/grid/placement/equiv/structure all pass; die 127.062 x 84.510 um; 38786 placed cells
lane-route-4,smu_lane,route (M1 and M2 rails),15.1,0.0,12.4 (FF),,0,6383.9,flow report at SS/FF; sign-off setup +39.9 ps and hold +12.4 ps with slack/electrical/routing/grid/placement/equiv passing; DRC group passes on 36 of 117 windows (V1.S.3 cleared)
top-place-1a,smu_top,place,-1033.6,-1522.1,14.2,11906 (global route),,12745,host pins over the PLB column; clk_core -54.5 ps; lanes 127.062 x 84.510 um as macros; ideal clocks at SS; see top_place_1.rst
top-place-1b,smu_top,place,-1032.5,-1611.4,13.2,448 (global route),,12745,host pins beside the PLB column; clk_core -45.4 ps; clk_host misses on host_in_ready (RTL); die 1097.766 x 182.790 um; 88955 placed cells
lane-signoff-1,smu_lane,sign-off (full run),39.9,0.0,12.4 (FF),,0,6343.7,FAIL: bench/coverage/mutants/power/ir on a bench check of the first media credit (bench since updated) and gatesim on the top's host_tx assertion at 0 ns; 20 groups pass; see lane_signoff_full_1.rst
lane-signoff-2,smu_lane,sign-off (full run),39.9,0.0,12.4 (FF),,0,6343.7,FAIL on gatesim alone (the top's host_tx assertion at 0 ns from random starts); power 15.86 mW at TT over 1800 to 4200 ns; IR drop 0.293% (VSS) against 0.5%; mutants 27 of 30 and 15 of 20; coverage 99.6% lines; DRC also clean with seeds 2 and 3
top-place-2,smu_top,place,-38.9,-319.3,18.7,603 (global route),,,repository flow; lanes' views with scan arcs; host_in_ready released on clk_host; overflow in the channel under the PLB column; see top_place_2.rst
top-place-3,smu_top,place,-25.5,-140.6,20.2,36 (global route),,,rows and taps removed from the channel under the PLB column; kept
top-place-5,smu_top,place,-35.7,-292.4,22.9,626 (global route),,,bank channels widened to 12.96 um; more logic placed in them; taken back
top-place-6,smu_top,place,-36.4,-559.8,23.8,1057 (global route),,,soft blockage over the bank channels; taken back
top-cts-1,smu_top,cts,-81.6,-1391.5,12.0 (SS) / 10.0 (FF),,,13115,designed trunk (H-tree to the lanes); lane pins 387-389 ps late; scan_out of the lanes timed in func; see top_cts_1.rst
top-route-1,smu_top,route (global route),,,,45 gcell edges (GRT-0116),,,stopped at global route in the PLB bank channels; see top_route_1.rst
top-place-7,smu_top,place,-26.3,-160.1,18.0,25 (global route),,12162,rebuild of run 3's floorplan with the lanes' scan_out held at 0 in func; kept
top-cts-2,smu_top,cts,-87.2,-620.6,17.2 (SS) / 9.8 (FF),,,13000,tree of run 7; worst is scan_en (flow only) then PLB reads to lanes 0 and 7 (-65 ps); lane pins 389-391 ps late
top-route-2,smu_top,route (global route),-58.6,-2680.9,-54.6 (SS),3 then 148 gcell edges (GRT-0116),,,first route passed; repair from -538.5 ps added 3771 buffers; second route failed at the PLB column crossing; see top_route_1.rst
lane-signoff-3,smu_lane,sign-off (full run),39.9,0.0,12.4 (FF),,0,6343.7,26 groups pass and record fails on the bench throughput figures (0.314 and 0.312 against 0.328 and 0.332 recorded) after a top RTL change; figures recorded again and --only bench/record passes; power 15.91 mW; IR drop 0.293%
lane-signoff-4,smu_lane,sign-off (full run),39.9,0.0,12.4 (FF),,0,6343.7,SIGNOFF PASS with 27 groups on the lane of lane-route-4; power 15.91 mW at TT; IR drop 0.293% against 0.5%; bench 0.314 beats per cycle
top-route-8,smu_top,route (detailed),-43.0 (global route),-310.1,+10.0 (FF),3 then 148 gcell edges,6894,,tree of placement 7; global route allowed to end with short edges; 12828 hold buffers at global route; see top_route_2.rst
top-route-9,smu_top,route (detailed),-166.3 (global route),-11035.3,+10.0 (FF),4 then 14 gcell edges,10882,,12358 nets over 40 um held to M4-M7; taken back
top-route-10,smu_top,route (detailed),+7.6 (global route),0.0,+10.0 (FF),2 then 0 gcell edges,2476,,rebuilt from synthesis (65103 cells) with one M6 strap pair every 21.6 um over the SRAMs; routed repair skipped (RCX-0943); see top_route_2.rst
top-route-11,smu_top,route (second detailed route),,,,,2476,,high effort and another seed on run 10; no change; not kept
top-signoff-1,smu_top,sign-off (full run; stopped in drc),-223.7,,-77.9 (FF),,,,netlist refused (trunk buffers named as nets); rtl/equiv/structure/crossings/power/ir/gatesim could not run; see top_signoff_1.rst
top-signoff-2,smu_top,sign-off (full run; stopped in the timing audits),-140.3,,-21.0 (FF func) / -36.6 (FF shift),,349 (drc sample) / 2476 (router),,FAIL: crossings (since listed) electrical lvs ir drc; OPEN: size slack routing; 15 groups pass; IR 38.4% VDD; see top_signoff_1.rst
top-route-12,smu_top,route (detailed),-183.4 (extracted),-52801,-0.6,0 gcell edges (second global route),739,,SRAMs off the M5 track through their pins; PLB channels 12.96 um (commit d8906a9); west mask-table banks clean; see top_route_3.rst
top-route-13,smu_top,route (detailed),,,,172 gcell edges (second global route),3031,,run 12 with the M6 straps inside the PLB column thinned to one pair in four; not kept; see top_route_3.rst
top-route-14,smu_top,route (detailed),,,,38 gcell edges (second global route),1445,,run 13 with global routing counting 20% fewer M6 tracks over the column; crowding moved to the host band; not kept
top-route-15,smu_top,route (detailed),,,,3882 gcell edges (second global route),27596,,run 13 without rows in the PLB channels; cells crowded the column's west side; not kept
top-route-16,smu_top,route (stopped),,,,5 gcell edges (second global route),,,run 17 with the M6 thinning of run 13; stopped in its first detailed route at 1972 violations where run 17 had 905 at the same pass
top-route-17,smu_top,route (detailed; routed repair),-24.7 (SS extracted),-856.3,+10.1 (FF),0 gcell edges (second global route),45 (2 after the eco stage),110250.7,commit 6bc3bdb: both root mux inputs behind the clk_core port buffer; 107699 cells; database of top-signoff-3; see top_route_3.rst
top-signoff-3,smu_top,sign-off (full run on route run 17; 3 h 44 min),-34.5,,-16.9 (FF func) / -32.0 (FF shift),,47 (routing),,SIGNOFF FAIL: 21 groups pass incl. crossings clocks sdc constrained exceptions; FAIL levels (stale pending row) record (no --record row); OPEN size electrical slack lvs ir routing drc; IR 39.1% VDD from SRAM grid straps that meet no M7; see top_signoff_3.rst
top-route-18,smu_top,route (stopped in the routed repair),-53.1 (extracted; kept round 11),,-9.3,0 gcell edges (second global route),,,run 17 with the two check SRAMs of each stack 0.48 um apart; stopped to leave memory to sign-off run 3; not kept
top-route-19,smu_top,route (to final),+1.5 (kept round),0.0,+10.1,,2,,SRAMs' own M7 straps in the macro grid; sign-off --only: IR 7.68% VDD / 7.30% VSS; setup -13.3; hold -6.3 func FF / -26.8 shift FF; scratch; see top_route_4.rst
top-route-20,smu_top,route (stopped in the hold stage),-36.5 (kept round 8),-922.7,+7.8,,101,,run 19 with the check gap and a first hold stage that also repaired slews at FF; stopped
top-route-21,smu_top,route (stopped),,,,18507 gcell edges (second global route),,,run 20 with slew repair on the global route (61524 buffers); not kept
top-route-22,smu_top,route (stopped),-169.9 (routed start),-16652.6,+8.8,,563 (first detailed route),,macro-grid M6 every 10.8 um; stopped
top-route-23,smu_top,route (stopped in the hold stage),,,,,3347 (first detailed route),,macro-grid M6 every 5.4 um; stopped
top-route-24,smu_top,route (stopped),,,,,887 (first detailed route),,M6 offset 10 um given by mistake to the die's M6 too (21.6 um pitch); stopped
top-route-25,smu_top,route (to final),-106.2 (kept round 2),-256.4,+4.9,,0,,run 24 with the check gap; sign-off --only: setup -107.0; hold met; 134 slew pins; 5 ports without buffer; not kept
top-route-26,smu_top,route (to final),+0.9 (SS extracted),0.0,+9.6 (FF),0 gcell edges (second global route),2,110230.5,commit 344f61e; 109566 cells; 44281 buffers; hold stage: shift FF -7.2 to +24.4 ps; database of top sign-off run 4
top-route-27,smu_top,route (stopped in the routed repair),-52.3 (kept round 9),-92.8,+10.1,,0 (round 9),,run 26 with the check gap; not kept
top-route-28,smu_top,route (to final),-291.8 (kept round),-23154.9,+3.0,,2,,run 26 with macro-grid M5 straps every 2.7 um over every SRAM; sign-off --only ir: 9.09% VDD / 6.36% VSS; not kept
top-route-29,smu_top,route (stopped in the routed repair),+2.6 (round 7),0.0,+4.2,,,,run 26 with those M5 straps over the mask-table banks alone; stopped
top-signoff-4,smu_top,sign-off (full run on route run 26; 1 h 47 min; --record),-25.5,,+0.5,,2 (routing),,SIGNOFF FAIL: 21 groups pass; OPEN size ir slack electrical routing; FAIL drc lvs record (stale pending rows) levels (no lane run on this build folder); see top_signoff_4.rst
lane-signoff-5,smu_lane,sign-off (full run),+39.9,,+12.4,,0,,SIGNOFF PASS on the lane rebuilt in a new build folder; figures equal run 4 (record 17 of 17); see lane_signoff_full_5.txt
top-signoff-4-levels,smu_top,sign-off (--only levels; own output folder),,,,,,,levels PASS after lane sign-off run 5
top-route-30,smu_top,route (stopped in the hold stage),-153.1 (kept round 2),-1084.3,+3.4,,,,run 26 with every input port buffer held by set_dont_touch; not kept
top-route-31,smu_top,final + sign-off --only ir slack electrical routing,-77.2,-191.5,+1.0,,0,,macro grid per kind (M5 0.312 um every 2.7 um; banks M6 5.4 um and two M7 of each rail); M8 every 10 um; check SRAMs 0.48 um apart; setup false path from scan_in in func; IR 2.47% VDD 2.84% VSS; 128 slew pins; see top_route_5.rst
top-route-32,smu_top,route (stopped in its routed repair),-149.2 (kept round 4),-16266.2,-1.6,,,,run 31 with the PLB read registers moved beside their SRAM pins and the port buffers kept out of buffer removal; not kept
top-route-33,smu_top,final + sign-off --only ir slack electrical routing,-56.9,-371.9,+0.5,,0,,run 31 with M8 every 5.4 um; two M7 straps of each rail over the check SRAMs; port buffers kept out of buffer removal; IR 1.67% VDD 1.29% VSS (pass); routing clean; 64 slew pins; clk_scan without a port buffer; see top_route_5.rst
release-1-lane,smu_lane,make signoff on a clean clone of 0a98239 (lane sign-off --record),+39.9,,+12.4,,0,6343.7,SIGNOFF PASS; see release_1.rst
release-1-top,smu_top,make signoff on a clean clone of 0a98239 (top sign-off --record; 1 h 42 min),-56.9,-371.9,+0.5,,0,14943,SIGNOFF FAIL: 25 groups pass; OPEN slack electrical; FAIL crossings (listed after) clocks (60.47 ps TT); IR 1.67% / 1.29%; flat func SS -61.9 ps; see release_1.rst
top-crossings-1,smu_top,sign-off --only crossings on release run 1's build (commit 81262fc),,,,,,,crossings PASS with the scan inputs listed as static in func
ci-0a98239,both,CI (.ci/run) on a clean clone,,,,,,,9 of 9 steps PASS in 20 min 40 s
top-route-34,smu_top,route to final from release run 1's tree (8 threads; noise buffering off; all gains),-85.3,-215.1,+8.8,,0,,sign-off --only slack electrical: 3 setup endpoints miss (flow read +18.3 ps); 46 slew pins SS; see top_route_6.rst
top-route-35,smu_top,route to final from release run 1's tree (4 threads; as run 34 with area price 10),+21.7,0.0,+8.2,,0,,sign-off --only slack electrical: slack PASS in func and shift at SS TT FF; 43 slew pins SS 3 TT 3 FF; clk_scan without port buffer; flat func SS +21.6 ps hold func FF +7.6 shift FF +0.3; see top_route_6.rst
top-route-36,smu_top,cts to route from release run 1's placement (SRAM leaves BUFx12f; clk_scan port buffer; run 35 settings),-309.6,-126590.7,,,,,stopped in the routed repair at -231.8 ps after two rounds; changes taken back; see top_route_6.rst
top-equivalence-3,smu_top,final equivalence of release run 1 with unreset registers chosen after reset (1800 s; 4 threads),,,,,,,INCONCLUSIVE: no relation between the registers found; see top_route_6.rst
top-route-37,smu_top,route to final from release run 1's tree with the flow of commit 7e2cc00 (route stages at 4 threads),,,,,,,final DEF byte-identical to route run 35 (sha256 e4d22363...); see top_route_6.rst
top-signoff-37,smu_top,sign-off --only routing ir on route run 37,,,,,0,,routing PASS (6 of 6); ir PASS 1.67% VDD 1.29% VSS
top-route-38,smu_top,ECO and final on route run 37's routed database (4 threads; clock leaves sized; clk_scan port buffer; limits on exact extraction),+22.7,0.0,+4.7,,0,,sign-off --only slack electrical: both PASS; 0 slew pins at SS TT FF; worst register clock pin 56.2 ps at TT on sign-off parasitics; flat func SS +26.5 ps hold func FF +4.2 shift FF +0.3; see top_route_7.rst
release-2-lane,smu_lane,make signoff on a clean clone of faba685,+39.9,0.0,+12.4,,0,,SIGNOFF PASS smu_lane (27 passed); outputs equal to release run 1; see release_2.rst
release-2-top,smu_top,make signoff on a clean clone of faba685,+22.7,0.0,+4.7,,0,,SIGNOFF PASS smu_top (29 passed); final DEF equal to route run 38; clock share FAIL (430.4 ps against 420); final equivalence undecided in 900 s; layout equivalence PASS; see release_2.rst
top-equivalence-4,smu_top,RTL against the synthesized netlist (not the final one) in four jobs: reset without and with unreset registers chosen after reset (1500 s and 1800 s); unknown start; moved registers only (4 threads),,,,,,,INCONCLUSIVE in all four: no relation between the registers found; the same 128 constant bits of u_plb.g_queue entry_beat and entry_bank have no partner; see release_2.rst
top-route-39,smu_top,cts to final from release run 2's placement (4 threads; whole lane trunk routed first on M6-M7),,,,,,,session extraction: latest lane pin 395.8 ps at route and 403.5 ps final (run 38: 407.9 and 411.1); lanes 4/5 16 to 19 ps later; ECO exact setup +2.7 ps; see top_route_8.rst
top-route-40,smu_top,cts to route from release run 2's placement (lane trunk on the first strap-free row at 91.53 um),,,,,,,session extraction: latest lane pin 426.2 ps at route; arms with 128 and 100 um of M7; stopped after route; see top_route_8.rst
top-route-41,smu_top,route to final from run 40's tree (whole lane trunk routed first),+23.8,,+2.8,,,,sign-off --only slack electrical: slack PASS; electrical FAIL (57 pins over at SS; ECO repair rounds undone at -17.6 ps); clock share max 411.2 ps; see top_route_8.rst
top-route-42,smu_top,route to final from run 40's tree (arms and pair nets routed first),+19.5,0.0,+1.7,,,,sign-off --only slack electrical: both PASS; clock share max 418.9 ps SS 283.4 ps FF (PASS); flat func FF hold +2.7 ps shift FF +1.2 ps; see top_route_8.rst
release-3-lane,smu_lane,make signoff on a clean clone of 6df4443,+39.9,0.0,+12.4,,0,,SIGNOFF PASS smu_lane (27 passed); outputs equal to release run 2
release-3-top,smu_top,make signoff on a clean clone of 6df4443,+19.5,0.0,+1.7,,0,,SIGNOFF PASS smu_top (29 passed); final DEF equal to route run 42; every project check passes (clock share 418.9 ps; final equivalence with x as any value; row bound proved); see release_3.rst
release-4-lane,smu_lane,make signoff-release on a clean clone of bc0a684,+39.9,0.0,+12.4,,0,,SIGNOFF PASS smu_lane under --release (28 passed; record 17 of 17); outputs equal to release run 3; mutants 29 of 30 and 18 of 20; see release_4.rst
release-4-top,smu_top,make signoff-release on a clean clone of bc0a684,+19.5,0.0,+1.7,,0,,SIGNOFF PASS smu_top under --release (30 passed; record 17 of 17); final DEF equal to release run 3; mutants 28 of 30 and 18 of 20; every project check passes (failed: none); release 1.1
lane-gated-1,smu_lane,sign-off of the gated lane on its derived outline (118.962 x 73.710 um),+36.2,0.0,+11.2,,0,5217.4,SIGNOFF PASS but record (figures moved); power 6.544 mW; clk_core mean 150.4 ps SS; see clock_gating_1.rst
lane-gated-2,smu_lane,sign-off --record of the gated lane on release 1.1's outline,+33.3,0.0,+11.7,,0,5215.9,SIGNOFF PASS smu_lane (27 passed); power 6.654 mW; utilization 47.0% at the floorplan; see power_1.rst
top-gated-route-1,smu_top,derived outline; all load enables gated (283 gates),,,,1658 edges (placement),18130,,detailed route does not close; see top_route_9.rst
top-gated-route-3,smu_top,derived outline; PLB read registers ungated (239 gates),,,,1 edge (placement),524,,stopped after 30 min of detailed route; see top_route_9.rst
top-gated-route-4,smu_top,derived outline; PLB ungated (99 gates),,,,2 edges (placement),18656,,detailed route does not close; see top_route_9.rst
top-gated-route-5,smu_top,derived outline; top ungated,,,,0 (placement),511,,stuck at 511 violations; see top_route_9.rst
top-gated-route-6,smu_top,release 1.1 outline; PLB read registers ungated (239 gates),,,,,1414,,detailed route does not close; see top_route_9.rst
top-gated-route-7,smu_top,release 1.1 outline; top ungated; gated lanes,-11.9 (flow ECO),,,,126,,partial sign-off: setup -7.0 ps; hold -18.7 ps FF; 41 slew pins; power 192.364 mW; see top_signoff_5.rst
top-repair-route-1,smu_top,route (stopped in hold),,,,"17,650 tracks over 115% (route stage)",770,,every repair but the silent requests; exchange after the engine register; see top_route_10.rst
top-repair-place-2,smu_top,place,,,,"10,641 tracks over 115%, 0 edges short",,,RTL of commit 82f6bc6 (before the repairs); see top_route_10.rst
top-repair-place-3,smu_top,place,,,,"15,669 tracks over 115%, 3 edges short",,,every repair but the paired PLB write; see top_route_10.rst
top-repair-place-4,smu_top,place,,,,"29,914 tracks over 115%, 108 edges short",,,every repair but the silent requests; see top_route_10.rst
top-repair-place-5,smu_top,place,,,,"34,958 tracks over 115%, 340 edges short",,,every repair (commit 9d3d8a3); see top_route_10.rst
top-repair-route-6,smu_top,route,,,,"29,722 tracks over 115% (route stage)",,,commit 9d3d8a3 with the exchanged copy unregistered again; stopped at global route; see top_route_10.rst
lane-repair-signoff-1,smu_lane,sign-off,43.4,0.0,11.2,,0,5240.6,make signoff of commit 9d3d8a3; SIGNOFF PASS; see repair_signoff_1.rst
top-repair-signoff-1,smu_top,sign-off,-309.1,-30960,-11.0,,33262,15580,make signoff of commit 9d3d8a3; SIGNOFF FAIL (routing drc lvs slack electrical); see repair_signoff_1.rst
top-repair-place-7,smu_top,place,,,,"13,752 tracks over 115%, 0 edges short",,,one codeword bus (commit 2edc831); see top_route_11.rst
top-repair-route-8,smu_top,route (stopped in routed repair),-115.5,-18893,9.4,"18,213 tracks over 115% (route stage)",1073,,commit 2edc831 with 12.96 um bank channels; see top_route_11.rst
top-repair-route-9,smu_top,route,-142.9,-60648,10.1,"19,559 tracks over 115% (route stage)",21,,commit b624ba5 with 17.28 um bank channels; register tree root arm 539.6 um; see top_route_11.rst
top-repair-route-10,smu_top,route (stopped in routed repair),-422.3,-413766,-273.6,,444,,commit 9f81afb with the register tree root routed first (first extraction after detailed route); see top_route_11.rst
top-repair-route-11,smu_top,route,-10.9,-11,10.1,,0,,route stage of commit b624ba5's tree with the register tree root moved to y = 155 um; see top_route_11.rst
top-repair-signoff-2,smu_top,sign-off,-117.0,-2710,0.0,,963,15805.7,top of commit f105400 on the lane of make signoff of commit 21082c1; SIGNOFF OPEN (routing drc lvs slack electrical); see repair_signoff_2.rst
top-repair-route-12,smu_top,route,-119.9,-6640,7.9,,0,,route stage of release run 10's tree with the typical corner loaded and 13 clock leaves sized before detailed routing (not kept); see top_route_12.rst
top-repair-eco-13,smu_top,routed ECO,-134.1,-4637,4.3,,1457,,ECO alone on release run 10's hold database with further router calls and the routing ECO taking wires off (commit 6267333); see top_route_12.rst
top-repair-eco-14,smu_top,routed ECO,-95.3,-2265,10.9,,0,,ECO alone on release run 10's hold database with the clock leaves widened in their rows (commit fd4fda6); see top_route_12.rst
lane-repair-signoff-3,smu_lane,sign-off,40.9,0.0,8.4,,0,5467.1,make signoff of commit 6267333; SIGNOFF PASS; see repair_signoff_3.rst
top-repair-signoff-3,smu_top,sign-off,15.8,0.0,-3.9,,57,15521,top of commit 1a27045 on the lane of the same run; SIGNOFF FAIL (clocks) and open (routing drc lvs slack electrical); see repair_signoff_3.rst
top-repair-route-15,smu_top,route,,,,32 gcell edges short,6169,,route stage with the west bank channel 21.6 um wide (commit 1a27045 and the lane of repair sign-off run 3); not kept; see top_route_13.rst
top-repair-hold-16,smu_top,hold,,,15.1 (func FF) / 15.2 (shift FF),,35,,hold stage alone on repair sign-off run 3's route database with a 15 ps margin; see top_route_13.rst
top-repair-hold-17,smu_top,hold,,,15.1 (func FF) / 15.2 (shift FF),,16,,hold stage alone as above with a 15 ps margin and the west bank channel kept; see top_route_13.rst
top-repair-hold-18,smu_top,hold,,,10.6 (func FF) / 24.1 (shift FF),,0,,hold stage alone as above with a 25 ps margin and the west bank channel kept (kept in commit 8654fd4); see top_route_13.rst
lane-repair-signoff-4,smu_lane,sign-off,39.9,0.0,10.4,,0,5486.5,make signoff of commit 17ebf88; SIGNOFF PASS; see repair_signoff_4.rst
top-repair-signoff-4,smu_top,sign-off,-17.8,-70.7,,,0,,"top of commit 8654fd4 on the lane of the same run; routing drc lvs clean but failed on stale pending rows; slack and electrical open; stopped before its timing audit ended, no verdict; see repair_signoff_4.rst"
top-route-14-hold,smu_top,hold,,,10.2 (func FF) / 6.4 (shift FF with host outputs 65 ps early),,,,hold stage of commit 91b33c7 on the route database of the fourth sign-off run with the lane trunk in SLVT; see top_route_14.rst
top-route-14-eco,smu_top,eco,-27.2,,,,20,,routed ECO of the same build; 91 pins over a slew or load limit at SS; not signed off; see top_route_14.rst
top-route-14-entries-hold,smu_top,hold,,,10.3 (func FF) / -10.0 (shift FF; every round undone),,,,hold stage of commit c69ce53 (lane clock entries and shared stages in SLVT) on the route database of the fourth sign-off run; see top_route_14.rst
top-route-14-entries-eco,smu_top,eco,-60.0,,,,39,,routed ECO of the same build; 94 pins over a slew or load limit at SS; not signed off; the flow keeps the fourth run's stages; see top_route_14.rst
top-repair-signoff-5,smu_top,sign-off,-17.8,-70.7,0.6 (FF),,0,15390.8,"the fourth run's top build (commit 8654fd4) signed off again to its verdict with signoff/pending of commit 6344550; SIGNOFF FAIL: clocks on its stale pending row only, slack and electrical open; IR sum 2.065%; see repair_signoff_5.rst"
top-route-15-rebuild,smu_top,route,-86.7,-906.9,10.1,,,,"clean clone of commit dddc02d from an empty build folder; first extraction -105.8 ps, as in the fourth sign-off run; see top_route_15.rst"
top-route-15-entries,smu_top,route,6.4,0.0,10.1,,,,"shared clock stages and lane entries in SLVT from the trunk script (19 cells); first extraction -63.7 ps; 102 pins over a limit; kept (commit 1125eb6); see top_route_15.rst"
top-route-15-trunk,smu_top,route,-76.7,-23644.0,10.1,,,,"the lane trunk's repeaters and pair buffers in SLVT too; first extraction -212.7 ps; not kept; see top_route_15.rst"
top-route-15-all-clock,smu_top,route (stopped in global route),-547.4,,,"23,764 tracks over 115%",,,"every clock cell of the top in SLVT; global route's setup repair started at -547.4 ps; stopped; see top_route_15.rst"
top-route-15-grt-slew,smu_top,route (stopped after global route),,,,"28,203 tracks over 115%",,,"repair_design on the global routes with 20% of the slew limit in hand: 29,084 buffers; stopped; see top_route_15.rst"
top-route-15-shift-25,smu_top,route (stopped in routed repair),-66.6,-1365.1,-1.2,,,,"shift hold repaired before the route at 25 ps margin (6,294 hold buffers); first extraction; stopped; see top_route_15.rst"
top-route-15-shift-0,smu_top,route (stopped in routed repair),-126.3,-1473.3,-19.7,,,,"shift hold before the route, margin on the host outputs only (3,320 hold buffers); first extraction; stopped; see top_route_15.rst"
top-route-15-shift-cells,smu_top,route (stopped in routed repair),-175.8,-16340.1,-16.1,,,,"528 delay cells before the host outputs' port buffers before the route; first extraction; stopped; see top_route_15.rst"
top-route-15-hold,smu_top,hold,,,12.8 (func FF) / 19.4 (shift FF),,,,"the fourth run's hold stage on the route of top-route-15-entries; flat shift FF -7.9 ps after the ECO; see top_route_15.rst"
top-route-15-eco,smu_top,eco,1.0,0.0,,,0,,"the fourth run's ECO on that hold stage; 116 pins over a slew or load limit at SS; see top_route_15.rst"
top-route-15-eco-channel,smu_top,eco,0.4,0.0,,,0,,"ECO with the kept channel's nets over the slew limit freed alone; 1 pin over a limit at SS; see top_route_15.rst"
top-route-15-eco-margin,smu_top,eco,11.0,0.0,,,0,,"as above with 10 ps of setup in hand (commit 32b627c); 1 pin over a limit at SS by 1%; see top_route_15.rst"
lane-repair-signoff-6,smu_lane,sign-off,39.9,0.0,10.4,,0,5486.5,"make lane-handoff and signoff run --record on a clean clone of commit b798729; SIGNOFF PASS (27); see repair_signoff_6.rst"
top-repair-signoff-6-partial,smu_top,sign-off (slack and electrical),0.7,0.0,-10.5,,,,"signoff run --only slack,electrical on the top of commit b798729's build; 69 hold endpoints at FF, 4 slew pins at SS; see repair_signoff_6.rst"
top-repair-signoff-6,smu_top,sign-off,-13.1,-13.1,4.3,,0,15428.1,"the same top with the hold cells and slew buffers of commit a25c6df; SIGNOFF OPEN (slack, electrical: 3 slew pins at SS); power 194.9 mW; IR sum 2.065%; see repair_signoff_6.rst"
