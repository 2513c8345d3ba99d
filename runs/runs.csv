run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
lane-place-1,smu_lane,place,42.9,0.0,19.7,0.099 (placement),,6891.2,MERGE_SLOTS 16; 43095 cells; die 131.598 x 90.450 um; ideal clocks at SS
lane-route-1,smu_lane,route,17.9,0.0,-16.7 (SS) / -14.7 (FF),,0,7122.4,hold read on estimated wires with a stale reference pin; see lane_route_1.rst
lane-route-2,smu_lane,route,14.3,0.0,27.7 (SS) / 15.6 (FF),,0,7089.1,extracted parasitics; clk_core latency 152.2 ps at SS; core/media gap 4.7 ps
lane-route-3,smu_lane,route (sign-off timing and layout groups),29.7,0.0,14.2 (FF),,0,6350.1,sign-off slack/clocks/electrical/routing/grid/placement/equiv/structure all pass; die 127.062 x 84.510 um; 38786 placed cells
lane-route-4,smu_lane,route (M1 and M2 rails),15.1,0.0,12.4 (FF),,0,6383.9,flow report at SS/FF; sign-off setup +39.9 ps and hold +12.4 ps with slack/electrical/routing/grid/placement/equiv passing; DRC group passes on 36 of 117 windows (V1.S.3 cleared)
top-place-1a,smu_top,place,-1033.6,-1522.1,14.2,11906 (global route),,12745,host pins over the PLB column; clk_core -54.5 ps; lanes 127.062 x 84.510 um as macros; ideal clocks at SS; see top_place_1.rst
top-place-1b,smu_top,place,-1032.5,-1611.4,13.2,448 (global route),,12745,host pins beside the PLB column; clk_core -45.4 ps; clk_host misses on host_in_ready (RTL); die 1097.766 x 182.790 um; 88955 placed cells
