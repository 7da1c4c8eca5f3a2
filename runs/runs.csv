run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
lane_route_1,lane,routed and filled,50.9,0,5.2,0,0,2093.7,51350a0-dirty
lane_route_2,lane,routed and filled,69.0,0,5.0,0,0,2094.7,51350a0-dirty
lane_route_3,lane,routed and filled,62.2,0,11.7,0,0,2149.5,51350a0-dirty
lane_route_4,lane,routed and filled,62.2,0,11.7,0,0,2149.5,51350a0-dirty
lane_route_5,lane,routed and filled,62.2,0,11.7,0,0,2149.5,423f145-dirty
lane_signoff_7d427a3,lane,signed off,62.2,0,11.7,0,0,2149.5,7d427a3
top_place_1,top,detailed placement,-81.5,-417,,,,9156,5b457d9
top_place_2,top,detailed placement,-28.7,-49.8,,,,,7d427a3
top_route_1,top,routed and filled (RTL before re-pipelining),-148.0,-1797,,0,0,,ead8dab-dirty
top_route_2,top,detailed route stopped (310972 violations),,,,0,310972,,bf1d465-dirty
top_route_3,top,global route stopped (577 edges short),,,,577,,,bf1d465-dirty
top_route_4,top,routed and filled,24.9,0,6.2,0,0,11345.9,57235df-dirty
top_route_5,top,routed and filled (chains stitched by clock branch),23.6,0,4.1,0,0,10456.1,46fe63f
top_signoff_46fe63f,top,signed off,23.6,0,4.1,0,0,10456.1,46fe63f
lane_signoff_46fe63f,lane,signed off,62.2,0,11.7,0,0,2149.5,46fe63f
lane_eco_4bace59,lane,ECO routed and signed off,61.6,0,11.1,0,0,2165.0,4bace59
top_eco_4bace59,top,ECO (changed lanes) signed off,23.0,0,4.1,0,0,10456.1,4bace59
lane_signoff_dc234ec,lane,release run signed off,62.2,0,11.7,0,0,2149.5,dc234ec
top_signoff_dc234ec,top,release run signed off,23.6,0,4.1,0,0,10456.1,dc234ec
lane_eco_dc234ec,lane,ECO with scan flag flops; release run signed off,61.7,0,10.4,0,0,2164.9,dc234ec
top_eco_dc234ec,top,ECO (changed lanes); release run signed off,22.3,0,4.1,0,0,10456.1,dc234ec
lane_800_first,lane,routed; sign-off timing at 800 ps,41.7,0,12.7,0,0,2165.3,d51523f
top_800_first,top,routed; sign-off timing at 800 ps (flat hold -6.9 ps at FF),15.3,0,6.2,,,,d51523f
top_800_margin,top,routed with the port hold margin; sign-off timing at 800 ps,10.2,0,8.7,0,0,10565.9,81e12df
top_800_free_running,top,detailed route stopped (1718 violations; free-running port register),,,,,1718,,81e12df-dirty
lane_eco_800,lane,ECO routed (LVT-only repair); sign-off at 800 ps,41.8,0,12.7,0,0,2179.6,5213f8f
lane_signoff_800_cccd79b,lane,signed off at 800 ps (--record),41.7,0,12.7,0,0,2165.3,cccd79b
top_signoff_800_cccd79b,top,signed off at 800 ps (--record),10.2,0,8.7,0,0,10565.9,cccd79b
lane_release_1065282,lane,release run signed off at 943 and 800 ps,41.7,0,12.7,0,0,2165.3,1065282
top_release_1065282,top,release run signed off at 943 and 800 ps,10.2,0,8.7,0,0,10565.9,1065282
lane_eco_release_1065282,lane,ECO; release run signed off at 943 and 800 ps,41.8,0,12.7,0,0,2179.6,1065282
top_eco_release_1065282,top,ECO (changed lanes); release run signed off at 943 and 800 ps,10.2,0,8.7,0,0,10565.9,1065282
lane_metal_stage_545030c,lane,metal-only change: spare cells wired and changed nets routed (stage's reading at 800 ps),34.4,0,13.2,0,0,2179.6,545030c
lane_metal_signoff_943_545030c,lane,metal-only change signed off at 943 ps (--record),154.9,0,13.3,0,0,2179.6,545030c
lane_metal_signoff_800_545030c,lane,metal-only change signed off at 800 ps (--record),41.8,0,13.3,0,0,2179.6,545030c
top_metal_signoff_943_545030c,top,metal-only change (changed lanes) signed off at 943 ps (--record),136.1,0,8.7,0,0,10565.9,545030c
top_metal_signoff_800_545030c,top,metal-only change (changed lanes) signed off at 800 ps (--record),10.2,0,8.7,0,0,10565.9,545030c
lane_release_2454477,lane,release run signed off at 943 and 800 ps,41.7,0,12.7,0,0,2165.3,2454477
top_release_2454477,top,release run signed off at 943 and 800 ps,10.2,0,8.7,0,0,10565.9,2454477
lane_eco_release_2454477,lane,ECO; release run signed off at 943 and 800 ps,41.8,0,12.7,0,0,2179.6,2454477
top_eco_release_2454477,top,ECO (changed lanes); release run signed off at 943 and 800 ps,10.2,0,8.7,0,0,10565.9,2454477
lane_metal_release_2454477,lane,metal-only change; release run signed off at 943 and 800 ps,41.8,0,13.3,0,0,2179.6,2454477
top_metal_release_2454477,top,metal-only change (changed lanes); release run signed off at 943 and 800 ps,10.2,0,8.7,0,0,10565.9,2454477
