run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,core_area_um2,cell_area_um2,placed_cells
first_place,07a5221,detailed placement,-37.5,-406.4,21.3,,,48374,8458,42151
first_route,3a1f42e,sign-off,9.8,0.0,-3.4,26,0,51271,11796,68281
hold_margin,e7627ab,sign-off,12.1,0.0,4.9,9,0,51271,12380,74842
