run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,placed_cells
first_place,07a5221,detailed placement,-37.5,-406.4,21.3,,,48374,8458,42151
first_route,3a1f42e,sign-off,9.8,0.0,-3.4,26,0,51271,11796,68281
hold_margin,e7627ab,sign-off,12.1,0.0,4.9,9,0,51271,12380,74842
hold_causes,4b3c103,routed (flow only),11.3,0.0,10.1,,,51271,,58155
ram_early,79dd65b,sign-off slack,23.1,0.0,-0.6,327,,51271,10724,54976
routed_repair,b55346e,sign-off slack,23.9,0.0,8.1,360,,51271,10752,55382
single_broadcast,b55346e,sign-off slack,39.8,0.0,7.5,327,,51271,10649,55766
closure,f140daa,sign-off record run,26.4,0.0,8.7,203,,51271,10711,55976
release_1_0,fd946f6,sign-off,26.4,0.0,8.7,203,0,51271,10711,55976
release_1_0_1,f1a4537,sign-off with --release,26.4,0.0,8.7,203,0,51271,10711,55976
record_1_1,66a5ef6,sign-off record run,32.2,0.0,8.6,164,0,51271,10484,52842
release_1_1,66a5ef6,sign-off with --release,32.2,0.0,8.6,164,0,51271,10484,52842
spares_after_place,trial,sign-off slack check,10.0,0.0,7.7,,,51271,,
record_base_1_2,eeabf98,sign-off record run,32.2,0.0,8.6,164,0,51271,10699,54861
base_1_2,30b34d5,sign-off with --release,32.2,0.0,8.6,164,0,51271,10699,54861
eco_ratio_inputs,trial,sign-off slack check,-26.8,-26.8,,,,51271,10699,54861
record_1_2,4deab9c,sign-off record run,32.2,0.0,8.6,164,0,51271,10699,54861
release_1_2,c5410b0,sign-off with --release,32.2,0.0,8.6,164,0,51271,10699,54861
r12_at_833,c5410b0,sign-off slack check at 0.833 ns,-43.8,-3022.0,8.6,,,51271,10699,54861
g12_copies1,trial,global route (flow),3.8,0.0,,,,51271,,
g12_copies3,trial,global route (flow),23.7,0.0,,,,51271,,
g12_noungated,trial,sign-off slack and clocks,32.3,0.0,9.3,,,51271,,
record_1_3,0372a97,sign-off record run,32.3,0.0,9.3,,0,51271,10800,55744
release_1_3,0372a97,sign-off with --release,32.3,0.0,9.3,,0,51271,10800,55744
sq_first_route,53e2933,detailed route (flow),,,,,5,48220,,
sq_columns_grt,417a32d,global route (flow),19.6,0.0,9.9,1,,48220,,
sq_rows_grt,trial,global route (flow),4.2,0.0,3.4,8,,48220,,
sq_rows_routed,trial,sign-off slack and clocks,36.2,0.0,9.3,,0,48220,,
ir_place_columns,53e2933,sign-off IR at placement (error),,,,,,48220,,
record_1_4,905a5b6,sign-off record run,30.5,0.0,9.1,,0,48220,10625,53666
sq_copies1,trial,global route (flow),26.6,0.0,3.5,2,,48220,,
release_1_4,905a5b6,sign-off with --release,30.5,0.0,9.1,,0,48220,10625,53666
r128_first,trial,sign-off slack and clocks (A and B),35.8,0.0,5.9,,,51271,,
r128_route_A,trial,sign-off slack clocks power ir,35.4,0.0,8.7,,,51271,,
r128_route_B,trial,sign-off slack clocks power ir (clocks fail),33.2,0.0,7.9,,,51271,,
r128_x6b,trial,sign-off slack and clocks,30.2,0.0,8.6,,,51271,,
r128_leaves,trial,routed (flow),,,,,,51271,,
r128_copies1,trial,global route (flow),39.1,0.0,8.6,3,,51271,,
r128_across,trial,sign-off slack clocks power ir routing,45.5,0.0,9.4,6,0,51271,,
record_1_5,dea9610,sign-off record run,39.4,0.0,7.1,,0,51271,10607,53326
start_1g2,8b833e8,sign-off slack of release_1_3's layout at 752 ps,-48.7,,9.3,,,51271,,
g133_shipped,trial,sign-off slack and clocks,22.9,0.0,6.2,,,51271,,
g133_cut1,trial,routed (flow) and idle power,,,,,,51271,,
g133_ports,trial,sign-off slack and clocks,18.3,0.0,8.8,,,51271,,
g133_lanes,trial,routed (flow) and idle power,,,,,,51271,,
g133_lean,trial,routed (flow) and idle power,,,,,,51271,,
g133_all1,trial,sign-off slack clocks electrical,19.3,0.0,9.0,,,51271,,
g133_all2,92017d2,sign-off slack and clocks,13.6,0.0,8.7,177,,51271,11096,58137
g133_all3,trial,sign-off slack and clocks,4.1,0.0,8.4,,,51271,,
g133_copies1,trial,global route (flow),-15.5,-38.0,,,,51271,,
g133_copies3,trial,global route (flow),16.1,0.0,,,,51271,,
g133_spares_port,trial,routed (flow) and idle power,,,,,,51271,,
g133_spares_before,trial,sign-off slack and clocks,30.1,0.0,9.3,,,51271,,
g133_spares_after,trial,sign-off slack and clocks,29.6,0.0,8.1,,,51271,,
port_timing,705f6ba,RTL probe simulation (port outcomes and description times),,,,,,,,
take_held,f1b1883,RTL probe simulation (take of the end entry behind a held list),,,,,,,,
