run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile_place_1,worktree,upb_tile,place,-92.9,-60912.6,-9.8,,,,
tile_place_2,worktree,upb_tile,place,-39.4,-39.4,-7.3,,,,
tile_place_3,worktree,upb_tile,place,-38.8,-42.6,-6.7,,,,
tile_place_4,e6b2716,upb_tile,place,-26.3,-148.7,3.8,,,2431,16252
top_place_1,e6b2716,upb_top,place,-562.3,-700071.9,,,,,
top_place_2,e6b2716,upb_top,place,-416.6,-175134.8,-3098.6,,,68915,90537
top_place_3,e6b2716,upb_top,place,-250.2,-92099.1,19.1,,,68882,90089
tile_place_5,worktree,upb_tile,place,-33.8,-212.6,,,,,
tile_place_6,worktree,upb_tile,place,-58.0,-1132.2,,,,,
tile_place_7,worktree,upb_tile,place,-42.6,-678.5,,,,,
tile_place_8,worktree,upb_tile,place,-66.9,-869.3,,,,,
tile_place_9,worktree,upb_tile,place,-19.3,-53.8,2.7,,,2441,16451
tile_place_10,c33a349,upb_tile,place,-47.5,-57.1,,,,,
tile_place_11,08fc9cf,upb_tile,place,25.6,0.0,-4.6,,,2448,17144
top_place_4,08fc9cf,upb_top,place,-279.4,-64781.4,-2.3,,,12667,87510
top_place_5,worktree,upb_top,place,-326.2,-65400.0,,,,,
tile_grt_1,worktree,upb_tile,global route,-0.6,,,137 edges,,,
tile_grt_2,worktree,upb_tile,global route,-4.5,,,111 edges,,,
tile_grt_3,worktree,upb_tile,global route,11.5,,,34 edges,,,
tile_route_1,worktree,upb_tile,sign-off,10.9,,-0.3,21 edges,0,2537.2,
tile_route_2,848304e,upb_tile,sign-off,8.3,0.0,4.0,17 edges,0,2603.6,
top_place_6,worktree,upb_top,place,-558.5,-111063.6,,,,,
top_place_7,worktree,upb_top,place,-590.8,-124199.8,,,,,
top_place_8,worktree,upb_top,place,-461.9,-280374.8,,,,,
top_place_9,worktree,upb_top,place,-266.8,-60345.8,-3.9,,,12569,86795
top_place_10,worktree,upb_top,place,-294.1,-109042.4,,,,,
top_place_11,worktree,upb_top,place,-237.3,-76790.9,-4.8,,,12619,87277
top_place_12,worktree,upb_top,place,-154.9,-15998.0,,,,,
top_route_1,3baff62,upb_top,route,-95.0,-6706.5,10.6,1187 tracks,0,,
top_route_2,6fae595,upb_top,route,-16.1,-100.6,10.3,4145 tracks,0,,
top_route_3,6164e2e,upb_top,route,1.8,0.0,10.1,5772 tracks,0,,
top_route_4,worktree,upb_top,route,1.9,0.0,13.3,2250 tracks,0,13384.6,94979
top_grt_mouths,worktree,upb_top,grt,-85.3,-2649.7,14.5,2 tracks,,,
top_route_5,ee54dd3,upb_top,route,2.6,0.0,10.2,2 tracks,0,13262.7,93658
top_route_6,worktree,upb_top,route,2.2,0.0,10.2,10 tracks,0,,
top_route_7,worktree,upb_top,route,2.2,0.0,10.2,10 tracks,0,,
top_route_8,e5ce9f3,upb_top,route,30.7,0.0,11.7,0 tracks,0,12949.3,87476
top_route_9,worktree,upb_top,route,,,,16 tracks,222,,
top_route_10,588882f,upb_top,route,21.6,0.0,11.4,4 tracks,0,12844.0,87757
top_route_11,7862fa1,upb_top,grt,,,,8 tracks,,,
top_route_12,0ec5c1e,upb_top,route,1.6,0.0,10.6,1 track,0,12960.2,87767
tile_route_3,0b56774,upb_tile,route,0.7,0.0,8.3,1 edge,0,,
tile_route_4,816f351,upb_tile,route,20.9,0.0,14.9,0 edges,0,2557.9,
top_route_13,71f2768,upb_top,route,40.4,0.0,10.6,2 tracks,8,,
top_route_14,9d7a683,upb_top,route,1.4,0.0,10.6,2 tracks,8,,
top_route_15,c14c8e1,upb_top,route,1.4,0.0,10.6,2 tracks,0,12940.4,89667
top_route_16,8a1082e,upb_top,route,11.9,0.0,10.3,3 tracks,0,13042.5,89695
top_route_17,2a8e0b9,upb_top,grt,-14.1,-179.1,,6 tracks,,,
top_route_18,f0f30ba,upb_top,route,29.1,0.0,10.1,1 track,1,,
top_route_19,worktree,upb_top,grt,-114.5,-1559.0,,1 track,,,
top_route_20,worktree,upb_top,grt,0.0,0.0,,20 tracks,,,
top_route_21,worktree,upb_top,place,,,,,,,
top_route_22,worktree,upb_top,route,29.1,0.0,10.1,1 track,1,,
top_route_23,f711b10,upb_top,route,34.4,0.0,10.3,4 tracks,0,,
tile_place_12,713e19c,upb_tile,place,-20.9,-31.1,1.7,,,2391.8,15725
tile_route_5,59bc809,upb_tile,route,11.7,0.0,11.1,6 tracks,0,2529.5,
top_route_24,36718f1,upb_top,route,19.0,0.0,11.4,3 tracks,1,,
top_route_25,4e43aee,upb_top,route,12.8,0.0,14.8,2 tracks,0,,
top_route_26,22ca958,upb_top,route,42.6,0.0,14.9,0 tracks,0,12225.4,
top_hold_1,02e6d29,upb_top,route,14.8,0.0,10.8,7 tracks,0,12677.0,86849
top_hold_2,worktree,upb_top,route,13.6,0.0,10.7,2 tracks,0,12457.2,84594
top_hold_3,worktree,upb_top,route,11.0,0.0,11.3,4 tracks,0,12279.0,82575
top_hold_4,worktree,upb_top,route,14.1,0.0,11.7,2 tracks,1,,
top_hold_5,worktree,upb_top,route,37.1,0.0,10.5,3 tracks,0,12191.4,81563
top_hold_6,949d69f,upb_top,route,44.0,0.0,10.0,1 track,0,12184.5,80700
tile_grt_4,a0dc54c,upb_tile,global route,-39.5,-58.1,,6 tracks,,2549.6,
tile_grt_5,worktree,upb_tile,global route,27.9,0.0,,4 tracks,,2530.1,
tile_grt_6,worktree,upb_tile,global route,13.7,0.0,,22 tracks,,2552.7,
tile_grt_7,worktree,upb_tile,global route,33.0,0.0,,8 tracks,,2541.8,
tile_grt_8,worktree,upb_tile,global route,-116.2,-271.0,,1 track,,2535.5,
tile_grt_9,3cda019,upb_tile,sign-off,14.0,0.0,10.8,0 tracks,0,2559.4,
tile_route_6,8bad78a,upb_tile,sign-off,17.5,0.0,7.3,0 tracks,0,2517.9,17197
top_route_27,71db120,upb_top,route,23.8,0.0,14.5,3 tracks,,,
top_route_28,880778b,upb_top,route,40.9,0.0,-7.2,0 tracks,,,
top_route_29,worktree,upb_top,global route,-17.7,-17.7,,3 tracks,,,
top_route_30,worktree,upb_top,global route,,,,8 tracks,,,
top_route_31,4c13ba9,upb_top,route,44.5,0.0,12.6,7 tracks,,,
top_route_32,worktree,upb_top,global route,-44.7,-329.3,,6 tracks,,,
top_route_33,9371a6b,upb_top,sign-off,20.5,0.0,11.5,2 tracks,0,12205.4,81211
top_route_34,worktree,upb_top,global route,-28.4,-102.7,,4 tracks,,,
top_route_35,worktree,upb_top,global route,-70.4,-8866.2,,4 tracks,,,
eco_4,5a2ffe8,upb_tile,sign-off,6.5,0.0,7.3,,0,2517.9,17197
eco_4,5a2ffe8,upb_top,flat timing,-3.6,-7.3,5.0,,,,
eco_5,d5292f9,upb_tile,sign-off,6.5,0.0,7.3,,0,2517.9,17197
eco_5,d5292f9,upb_top,sign-off,5.0,0.0,2.2,,0,12034.3,79205
top_route_36,4c3f5c9,upb_top,flat timing,15.6,0.0,10.5,5 tracks,0,12298.7,
eco_6,4c3f5c9,upb_tile,sign-off,6.5,0.0,7.3,,0,2517.9,17197
eco_6,4c3f5c9,upb_top,sign-off,5.0,0.0,4.4,,0,11954.7,78101
