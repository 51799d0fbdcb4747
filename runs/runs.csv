run,date,commit,level,stage,wns_ps,tns_ps,worst_hold_ps,overflow,drc,area_um2,utilization_pct
tile_place_1,2026-12-21,uncommitted,tile,global,-418.1,-251239.6,-51.5,n/a,n/a,3481.8,57.16
tile_place_2,2026-12-21,uncommitted,tile,place,-1.4,-12.3,-32.7,n/a,n/a,3488.7,57.28
tile_place_3,2026-12-21,uncommitted,tile,place,-2.0,-15.5,-32.9,n/a,n/a,3491.7,57.33
tile_place_4,2026-12-21,uncommitted,tile,place,-0.8,-0.9,-33.5,n/a,n/a,3480.7,57.15
tile_place_5,2026-12-21,uncommitted,tile,place,-20.9,-55.8,-33.5,n/a,n/a,3468.8,56.95
top_place_1,2026-12-21,uncommitted,top,place,-485.1,-8655.8,30.1,n/a,n/a,4721.6,7.32
top_place_2,2026-12-21,uncommitted,top,place,-218.7,-134134.2,32.1,n/a,n/a,4614.4,7.07
top_place_3,2026-12-21,uncommitted,top,place,-306.0,-349.2,7.0,n/a,n/a,4854.7,7.44
top_place_4,2026-12-21,uncommitted,top,place,-2.0,-5.5,13.5,n/a,n/a,4828.6,7.40
tile_route_1,2026-12-21,uncommitted,tile,cts,6.2,0.0,7.9,n/a,n/a,3682.0,60.45
tile_route_2,2026-12-21,uncommitted,tile,route,2.5,0.0,7.0,0,0,3685.9,60.51
tile_signoff_1,2026-12-21,1d15c7b,tile,signoff,2.5,0.0,7.0,0,0,3685.9,60.99
top_place_5,2026-12-21,uncommitted,top,place,-1.5,-2.9,3.0,n/a,n/a,n/a,n/a
top_cts_1,2026-12-21,uncommitted,top,cts,10.3,0.0,-129.2,n/a,n/a,n/a,n/a
top_cts_2,2026-12-21,4beea95,top,cts,1.8,0.0,7.9,n/a,n/a,111637.6,65.18
top_place_6,2026-12-21,uncommitted,top,place,-8.3,-9.0,37.4,n/a,n/a,110863.7,60.35
top_cts_3,2026-12-21,uncommitted,top,cts,-15.5,-15.5,-34.2,n/a,n/a,111690.4,60.80
top_route_1,2026-12-21,uncommitted,top,groute,8.1,0.0,9.6,0,n/a,111716.4,60.81
top_route_2,2026-12-22,9de868a,top,route,n/a,n/a,n/a,0,8981,n/a,n/a
top_route_3,2026-12-22,ab89a17,top,cts,10.9,0.0,4.3,n/a,n/a,111640.4,60.77
top_route_3,2026-12-22,ab89a17,top,groute,10.0,0.0,8.3,0,n/a,111670.8,60.79
top_route_3,2026-12-22,ab89a17,top,route,32.2,0.0,-6.9,0,0,111670.8,60.79
top_cts_4,2026-12-22,uncommitted,top,groute,-26.3,-26.3,8.3,0,n/a,n/a,n/a
top_cts_5,2026-12-22,uncommitted,top,groute,-57.6,-57.6,9.0,0,n/a,n/a,n/a
tile_route_3,2026-12-22,uncommitted,tile,groute,0.7,0.0,8.8,0,n/a,3671.8,60.40
tile_route_3,2026-12-22,uncommitted,tile,route,13.4,0.0,4.7,0,0,3671.8,60.40
tile_signoff_4,2026-12-22,uncommitted,tile,signoff,11.5,0.0,3.6,0,0,3671.8,60.40
top_route_4,2026-12-22,uncommitted,top,groute,9.2,0.0,23.6,0,n/a,112183.1,61.06
tile_route_4,2026-12-22,fc9f61d,tile,groute,2.9,0.0,15.1,0,n/a,3761.6,61.88
tile_route_4,2026-12-22,fc9f61d,tile,route,8.4,0.0,13.8,0,0,3761.6,61.88
tile_signoff_5,2026-12-22,fc9f61d,tile,signoff,10.3,0.0,14.8,0,0,3761.6,61.88
top_route_5,2026-12-22,fc9f61d,top,groute,9.4,0.0,19.3,0,n/a,112174.4,61.06
top_route_5,2026-12-22,fc9f61d,top,route,35.8,0.0,2.6,0,0,112174.4,61.06
top_signoff_3,2026-12-22,d23c5f5,top,signoff,35.9,0.0,2.6,0,n/a,112174.4,61.06
top_signoff_4,2026-12-23,1c432c6,top,signoff,35.9,0.0,2.6,0,0,112174.4,61.23
tile_route_5,2026-12-23,80ca96e,tile,groute,2.7,0.0,15.0,0,n/a,3759.5,61.85
tile_route_5,2026-12-23,80ca96e,tile,route,8.2,0.0,11.0,0,0,3759.5,61.85
tile_signoff_6,2026-12-23,985fbdb,tile,signoff,8.2,0.0,11.1,0,0,3759.5,61.85
top_cts_6,2026-12-23,57a4506,top,cts,10.6,0.0,13.2,n/a,n/a,112070.6,61.00
top_cts_6,2026-12-23,57a4506,top,groute,-106.1,-106.1,15.0,0,n/a,112079.4,61.01
top_route_6,2026-12-23,6f9c90a,top,cts,11.2,0.0,15.2,n/a,n/a,112385.3,61.17
top_route_6,2026-12-23,7471f72,top,groute,-23.2,-25.3,14.8,0,n/a,112395.7,61.18
tile_signoff_7,2026-12-23,b33ad88,tile,signoff,2.6,0.0,10.4,0,0,3765.5,61.95
tile_signoff_9,2026-12-23,9e2759b,tile,signoff,10.1,0.0,13.4,0,0,3778.1,62.15
top_route_7,2026-12-23,f615be7,top,groute,-18.3,-18.3,10.9,0,n/a,112539.2,61.26
top_route_7,2026-12-23,f615be7,top,cts,10.8,0.0,10.3,n/a,n/a,112524.5,61.25
top_route_8,2026-12-23,c75c90a,top,groute,-18.3,-18.3,10.9,0,n/a,112540.0,61.26
top_signoff_5,2026-12-23,daf8071,top,route,25.3,0.0,-18.0,0,0,112540.0,61.26
top_signoff_5,2026-12-23,db0be12,top,eco_func,25.3,0.0,6.2,n/a,0,112541.5,61.26
top_signoff_5,2026-12-23,db0be12,top,eco_shift,772.8,0.0,11.1,n/a,0,112541.6,61.26
top_signoff_6,2026-12-23,b524733,tile,signoff,10.1,0.0,13.4,0,0,3778.1,62.15
top_signoff_6,2026-12-24,cea4a9e,top,route,32.4,0.0,-14.4,0,0,112532.1,61.25
top_signoff_6,2026-12-24,cea4a9e,top,eco_clock,32.4,0.0,-14.4,n/a,0,112532.9,61.25
top_signoff_6,2026-12-24,cea4a9e,top,eco_func,32.4,0.0,10.4,n/a,0,112534.9,61.26
top_signoff_6,2026-12-24,cea4a9e,top,eco_shift,775.3,0.0,11.3,n/a,0,112535.4,61.26
top_signoff_6,2026-12-24,cea4a9e,top,signoff,32.4,0.0,6.8,0,0,112535.4,61.26
top_signoff_7,2026-12-24,8035fd6,top,eco_func,31.9,0.0,10.5,n/a,0,112535.2,61.26
top_signoff_7,2026-12-24,8035fd6,top,eco_shift,773.5,0.0,10.5,n/a,0,112535.5,61.26
top_signoff_7,2026-12-24,8035fd6,top,signoff,31.9,0.0,10.5,0,0,112535.5,61.26
top_signoff_8,2026-12-24,a73c696,top,eco_clock,31.9,0.0,-4.3,n/a,0,112532.5,61.25
top_signoff_8,2026-12-24,a73c696,top,eco_func,31.9,0.0,10.1,n/a,0,112533.5,61.25
top_signoff_8,2026-12-24,a73c696,top,eco_shift,773.5,0.0,10.1,n/a,0,112533.6,61.25
top_signoff_8,2026-12-24,a73c696,top,signoff,31.9,0.0,10.1,0,0,112533.6,61.25
top_outline_1,2026-12-24,uncommitted,top,groute_func,4.2,0.0,10.4,0,n/a,112417.9,63.13
top_signoff_9,2026-12-24,43dd3c6,tile,signoff,10.1,0.0,13.4,0,0,3778.1,62.15
top_signoff_9,2026-12-24,43dd3c6,top,groute_func,4.2,0.0,10.4,0,n/a,112417.9,63.13
top_signoff_9,2026-12-24,43dd3c6,top,route,27.7,0.0,-28.3,n/a,0,112418.8,63.13
top_signoff_9,2026-12-24,43dd3c6,top,eco_clock,n/a,n/a,n/a,n/a,1,n/a,n/a
top_signoff_9,2026-12-24,uncommitted,top,eco_clock,28.9,0.0,-11.1,n/a,0,112417.4,63.12
top_signoff_9,2026-12-24,uncommitted,top,eco_func,n/a,n/a,n/a,n/a,1,n/a,n/a
top_signoff_9,2026-12-24,fea6f45,top,eco_shift,782.3,0.0,10.0,n/a,0,n/a,n/a
top_signoff_9,2026-12-24,fea6f45,top,signoff,28.9,0.0,10.0,0,0,6414.4,n/a
top_signoff_10,2026-12-25,2b78d02,tile,signoff,10.1,0.0,13.4,0,0,3778.1,62.15
top_signoff_10,2026-12-25,2b78d02,top,groute_func,-14.1,-61.0,11.2,0,n/a,112417.7,63.13
top_signoff_10,2026-12-25,2b78d02,top,route,17.5,0.0,-29.0,n/a,0,112418.7,63.13
top_signoff_10,2026-12-25,2b78d02,top,eco_clock,17.5,0.0,-11.6,n/a,0,112417.6,63.13
top_signoff_10,2026-12-25,2b78d02,top,eco_func,17.5,0.0,10.3,n/a,0,112418.7,63.13
top_signoff_10,2026-12-25,2b78d02,top,eco_shift,782.4,0.0,10.3,n/a,0,112419.0,63.13
top_signoff_10,2026-12-25,2b78d02,top,signoff,17.5,0.0,10.3,0,0,112419.0,63.13
tile_eco_1,2026-12-25,1cbaa0c,tile,groute,-8.6,-9.4,11.3,0,n/a,3782.2,62.14
tile_eco_1,2026-12-25,1cbaa0c,tile,route,-7.3,-7.3,10.1,0,0,3782.2,62.14
tile_eco_1,2026-12-25,1cbaa0c,tile,eco,6.8,0.0,10.1,0,0,3782.2,62.14
top_signoff_11,2026-12-25,1b1339c,tile,signoff,7.7,0.0,10.3,0,0,3782.2,62.14
top_signoff_11,2026-12-25,1b1339c,top,signoff,28.1,0.0,10.4,0,0,112528.6,63.19
