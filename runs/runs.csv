level,run,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit
wce_link,synth_1,synth,full_rate,,,,,,2395.9,15645,54ffbfd
wce_link,place_1,global_place,full_rate,-519.9,-28236.9,38.2,,,2808.9,15912,54ffbfd
wce_link,place_1,detail_place,full_rate,0.0,0.0,37.7,,,2810.2,15920,54ffbfd
wce_link,place_2,global_place,full_rate,0.0,0.0,39.5,,,2763.6,15669,54ffbfd
wce_link,place_2,detail_place,full_rate,0.0,0.0,37.9,,,2764.1,15673,54ffbfd
wce_link,place_2,detail_place,half_rate,0.0,0.0,37.9,,,2764.1,15673,54ffbfd
wce_link,place_2,detail_place,scan_shift,0.0,0.0,6.2,,,2764.1,15673,54ffbfd
wce_link,tree_trial_slvt,tree_trial,full_rate,0.0,0.0,6.1,,,2940.5,16727,54ffbfd
wce_link,tree_trial_lvt,tree_trial,full_rate,0.0,0.0,2.2,,,2941.2,16772,54ffbfd
wce_link,route_1,cts_repair,full_rate,0.0,0.0,8.0,,,2978.2,17782,b76ef09
wce_link,route_1,global_route,full_rate,0.0,0.0,8.0,0,,2981.1,17821,b76ef09
wce_link,route_1,detail_route,full_rate,,,,0,0,2981.1,17821,b76ef09
wce_link,route_1,signoff,full_rate,0.0,0.0,4.8,0,0,2981.1,17821,b76ef09
wce_link,route_1,signoff,scan_shift,0.0,0.0,-41.2,0,0,2981.1,17821,b76ef09
wce_link,route_2,scan_repair,scan_shift,0.0,0.0,8.0,,,3006.9,18175,b76ef09
wce_link,route_2,global_route,full_rate,0.0,0.0,8.0,0,,3009.7,18214,b76ef09
wce_link,route_2,detail_route,full_rate,,,,0,0,3009.7,18214,b76ef09
wce_link,route_2,signoff,full_rate,0.0,0.0,5.1,0,0,3009.7,18214,b76ef09
wce_link,route_2,signoff,scan_shift,0.0,0.0,-20.8,0,0,3009.7,18214,b76ef09
wce_top,synth_1,synth,full_rate,,,,,,3000.0,22711,54ffbfd
wce_top,route_1,detail_place,full_rate,0.0,0.0,-111.8,,,3401.0,22847,54ffbfd
wce_top,route_1,global_route,full_rate,,,,159094,,3401.0,22847,54ffbfd
wce_top,route_2,detail_place,full_rate,0.0,0.0,-31.7,,,3377.9,22585,b76ef09
wce_top,route_2,global_route,full_rate,,,,17463,,3377.9,22585,b76ef09
wce_top,route_3,detail_place,full_rate,0.0,0.0,-29.5,,,3371.7,22469,d5c30bc
wce_top,route_3,global_route,full_rate,,,,114,,3371.7,22469,d5c30bc
wce_top,route_4,detail_place,full_rate,0.0,0.0,-28.7,,,3370.9,22468,d5c30bc
wce_top,route_4,global_route,full_rate,,,,39,,3370.9,22468,d5c30bc
wce_top,route_4b,global_route,full_rate,,,,0,,3370.9,22468,d5c30bc
wce_top,synth_5,synth,full_rate,,,,,,3083.3,23540,36179bb
wce_top,route_5,detail_place,full_rate,0.0,0.0,-28.8,,,3446.9,23202,36179bb
wce_top,route_5,detail_place,half_rate,0.0,0.0,-28.8,,,3446.9,23202,36179bb
wce_top,route_5,detail_place,scan_shift,0.0,0.0,-28.8,,,3446.9,23202,36179bb
wce_top,route_5,global_route,full_rate,,,,0,,3446.9,23202,36179bb
wce_link,route_3,scan_repair,scan_shift,0.0,0.0,8.0,,,3007.2,18180,b76ef09
wce_link,route_3,global_route,full_rate,0.0,0.0,8.0,0,,3010.1,18220,b76ef09
wce_link,route_3,detail_route,full_rate,,,,0,0,3010.1,18220,b76ef09
wce_link,route_3,signoff,full_rate,0.0,0.0,5.1,0,0,3010.1,18220,b76ef09
wce_link,route_3,signoff,half_rate,0.0,0.0,5.1,0,0,3010.1,18220,b76ef09
wce_link,route_3,signoff,scan_shift,0.0,0.0,-2.0,0,0,3010.1,18220,b76ef09
wce_top,route_6,detail_place,full_rate,0.0,0.0,-28.8,,,3447.8,23209,140477c
wce_top,route_6,detail_place,half_rate,0.0,0.0,-28.8,,,3447.8,23209,140477c
wce_top,route_6,detail_place,scan_shift,0.0,0.0,-28.8,,,3447.8,23209,140477c
wce_top,route_6,global_route,full_rate,,,,0,,3447.8,23209,140477c
wce_link,route_4,signoff,full_rate,0.0,0.0,4.3,0,0,3011.3,18238,831a49a
wce_link,route_4,signoff,half_rate,0.0,0.0,4.3,0,0,3011.3,18238,831a49a
wce_link,route_4,signoff,scan_shift,0.0,0.0,4.3,0,0,3011.3,18238,831a49a
wce_link,route_5,signoff,full_rate,0.0,0.0,2.9,0,0,3003.9,18413,ffd4917
wce_link,route_5,signoff,half_rate,0.0,0.0,2.9,0,0,3003.9,18413,ffd4917
wce_link,route_5,signoff,scan_shift,0.0,0.0,2.9,0,0,3003.9,18413,ffd4917
wce_top,route_7,cts_repair,full_rate,0.0,0.0,8.0,,,,24039,e40f43e
wce_top,route_7,global_route,full_rate,0.0,0.0,8.0,0,,,24642,e40f43e
wce_top,route_8,cts_repair,full_rate,0.0,0.0,8.0,,,,24087,e40f43e
wce_top,route_8,global_route,full_rate,0.0,0.0,-14.3,0,,,24669,e40f43e
wce_top,route_9,detail_place,full_rate,0.0,0.0,13.0,,,,23337,b1481f0
wce_top,route_9,cts_repair,full_rate,0.0,0.0,8.0,,,,24194,b1481f0
wce_top,route_9,global_route,full_rate,,,,16,,,,b1481f0
wce_link,route_6,signoff,scan_shift,0.0,0.0,-11.7,0,0,3081.9,,5e9b32a
wce_link,route_7,signoff,full_rate,0.0,0.0,6.7,0,0,3086.5,19511,5e9b32a
wce_top,route_10,cts_repair,full_rate,0.0,0.0,8.0,,,,,92622af
wce_top,route_10,global_route,full_rate,0.0,0.0,-20.9,0,,,,92622af
wce_top,route_11,cts_repair,full_rate,0.0,0.0,8.0,,,29278.5,24353,5e9b32a
wce_top,route_11,global_route,full_rate,0.0,0.0,8.0,0,,29320.7,24684,5e9b32a
wce_top,route_11,detail_route,full_rate,0.0,0.0,-1.6,0,0,,,5e9b32a
wce_top,route_11,signoff,scan_shift,0.0,0.0,-58.7,0,,,,5e9b32a
wce_top,route_12,global_route,full_rate,,,,7619,,,,5e9b32a
wce_top,route_12,global_route,full_rate,0.0,0.0,8.0,0,,29352.9,24964,1e8df7a
wce_top,route_12,detail_route,full_rate,0.0,0.0,-0.6,0,0,,,1e8df7a
wce_top,route_12,signoff,scan_shift,0.0,0.0,-28.5,0,0,3630.1,,1e8df7a
wce_top,route_13,eco,full_rate,0.0,0.0,6.4,0,0,29369.9,25185,b18eb21
wce_top,route_13,signoff,full_rate,0.0,0.0,-13.6,0,0,3647.2,,b18eb21
wce_top,route_14,eco,full_rate,0.0,0.0,6.4,0,0,29378.4,25333,b18eb21
wce_top,route_14,signoff,full_rate,0.0,0.0,-14.6,0,0,3655.6,,b18eb21
wce_top,route_15,cts_repair,full_rate,0.0,0.0,8.0,,,29279.9,24350,b18eb21
wce_top,route_15,global_route,full_rate,0.0,0.0,2.0,0,,29443.2,25637,b18eb21
wce_top,route_15,shift_eco,scan_shift,0.0,0.0,8.0,0,,29448.8,25731,b18eb21
wce_top,route_15,eco,full_rate,0.0,0.0,7.2,0,0,29453.8,25770,b18eb21
wce_top,route_15,hold_eco,full_rate,,,,,11,,,b18eb21
wce_top,route_15,signoff,full_rate,0.0,0.0,1.1,0,0,3731.0,,b18eb21
wce_link,route_8,signoff,full_rate,0.0,0.0,6.5,0,0,3086.5,19511,d36c61d
wce_top,b1,outline_53_groute,full_rate,,,,35981,,,,f9385a5
wce_top,b2,outline_53_groute,full_rate,,,,24071,,,,f9385a5
wce_top,b3,outline_53_groute,full_rate,,,,7189,,,,f9385a5
wce_top,b4,outline_53_groute,full_rate,,,,2578,,,,f9385a5
wce_top,route_16,global_route,full_rate,0.0,0.0,-8.9,0,,29373.3,25026,c9b915d
wce_top,route_16,detail_route,full_rate,,,,0,0,,,c9b915d
wce_top,route_16,shift_eco,scan_shift,0.0,0.0,8.0,0,,29377.3,25092,c9b915d
wce_top,route_16,eco,full_rate,0.0,0.0,5.2,0,0,29381.6,25127,c9b915d
wce_top,route_16,hold_eco,full_rate,,,7.1,0,0,29381.6,25127,c9b915d
wce_top,route_16,signoff,full_rate,0.0,0.0,7.1,0,0,3658.9,,c9b915d
wce_top,route_16,signoff,scan_shift,0.0,0.0,0.4,0,0,3658.9,,c9b915d
wce_top,route_17,hold_eco,scan_shift,,,28.7,0,0,29381.6,25127,ec020e3
wce_top,route_17,signoff,full_rate,0.0,0.0,7.1,0,0,3658.9,,ec020e3
wce_top,route_17,signoff,scan_shift,0.0,0.0,0.4,0,0,3658.9,,ec020e3
wce_link,release_1.0,signoff,full_rate,0.0,0.0,6.5,0,0,3086.5,19511,9cf742b
wce_top,release_1.0,global_route,full_rate,0.0,0.0,-12.4,0,,29357.7,24899,9cf742b
wce_top,release_1.0,detail_route,full_rate,,,,0,0,,,9cf742b
wce_top,release_1.0,shift_eco,scan_shift,0.0,0.0,8.0,0,,29364.6,25013,9cf742b
wce_top,release_1.0,eco,full_rate,0.0,0.0,5.2,0,0,29369.8,25049,9cf742b
wce_top,release_1.0,hold_eco,full_rate,,,5.4,0,0,,,785f8e5
wce_top,release_1.0,hold_eco,scan_shift,,,5.4,0,0,,,785f8e5
wce_top,release_1.0,signoff,full_rate,0.0,0.0,5.4,0,0,3648.3,25052,2e44b0f
wce_top,release_1.0,signoff,scan_shift,0.0,0.0,5.4,0,0,3648.3,25052,2e44b0f
wce_link,release_1.1,global_route,full_rate,0.0,0.0,8.0,0,,3099.8,19596,1615bd4
wce_link,release_1.1,signoff,full_rate,0.0,0.0,8.0,0,0,3105.7,19697,e07dcbc
wce_top,release_1.1,global_route,full_rate,0.0,0.0,-0.6,0,,29427.6,25260,1615bd4
wce_top,release_1.1,detail_route,full_rate,,,,0,0,,,1615bd4
wce_top,release_1.1,shift_eco,scan_shift,0.0,0.0,8.0,0,,29433.3,25356,1615bd4
wce_top,release_1.1,eco,full_rate,-11.7,-19.9,6.0,0,0,29436.8,25388,1615bd4
wce_top,release_1.1,hold_eco,full_rate,,,5.4,0,0,,,1615bd4
wce_top,release_1.1,hold_eco,scan_shift,,,5.4,0,0,,,1615bd4
wce_top,release_1.1,setup_eco,full_rate,0.0,0.0,5.4,0,,29437.0,25391,8e2c221
wce_top,release_1.1,signoff,full_rate,0.0,0.0,5.4,0,0,3714.2,25373,8e2c221
wce_top,release_1.1,signoff,scan_shift,0.0,0.0,5.4,0,0,3714.2,25373,8e2c221
wce_link,release_1.2,global_route,full_rate,0.0,0.0,8.0,0,,3095.0,19563,befb6ff
wce_link,release_1.2,signoff,full_rate,0.0,0.0,6.5,0,0,3102.3,19687,8ae4823
wce_top,release_1.2,global_route,full_rate,0.0,0.0,-1.0,0,,29387.6,24866,befb6ff
wce_top,release_1.2,detail_route,full_rate,,,,0,0,,,befb6ff
wce_top,release_1.2,shift_eco,scan_shift,0.0,0.0,8.0,0,,29394.1,24977,befb6ff
wce_top,release_1.2,eco,full_rate,0.0,0.0,5.5,0,0,29398.6,25009,befb6ff
wce_top,release_1.2,hold_eco,full_rate,,,5.5,0,0,,,befb6ff
wce_top,release_1.2,hold_eco,scan_shift,,,5.5,0,0,,,befb6ff
wce_top,release_1.2,setup_eco,full_rate,0.0,0.0,5.5,0,,29398.6,25009,befb6ff
wce_top,release_1.2,signoff,full_rate,0.0,0.0,5.5,0,0,3675.8,24991,befb6ff
wce_top,release_1.2,signoff,scan_shift,0.0,0.0,5.5,0,0,3675.8,24991,befb6ff
wce_link,release_1.3,global_route,full_rate,0.0,0.0,8.0,0,,3095.0,19563,26f7fa2
wce_link,release_1.3,signoff,full_rate,0.0,0.0,6.5,0,0,3102.3,19687,26f7fa2
wce_top,release_1.3,global_route,full_rate,0.0,0.0,2.5,0,,29384.9,24844,26f7fa2
wce_top,release_1.3,detail_route,full_rate,,,,0,0,,,26f7fa2
wce_top,release_1.3,shift_eco,scan_shift,0.0,0.0,8.0,0,,29390.8,24946,26f7fa2
wce_top,release_1.3,eco,full_rate,0.0,0.0,8.0,0,0,29394.9,24979,26f7fa2
wce_top,release_1.3,hold_eco,full_rate,,,6.9,0,0,,,26f7fa2
wce_top,release_1.3,hold_eco,scan_shift,,,6.9,0,0,,,26f7fa2
wce_top,release_1.3,setup_eco,full_rate,0.0,0.0,6.9,0,,29394.9,24980,26f7fa2
wce_top,release_1.3,slew_eco,full_rate,0.0,0.0,6.9,0,0,29395.4,24982,d404aa0
wce_top,release_1.3,signoff,full_rate,0.0,0.0,6.9,0,0,3672.7,24964,d404aa0
wce_top,release_1.3,signoff,scan_shift,0.0,0.0,6.9,0,0,3672.7,24964,d404aa0
wce_link,release_1.4,global_route,full_rate,0.0,0.0,8.0,0,,3095.0,19563,86381fe
wce_link,release_1.4,signoff,full_rate,0.0,0.0,6.5,0,0,3102.3,19687,86381fe
wce_top,release_1.4,global_route,full_rate,0.0,0.0,-0.9,0,,29510.1,26097,86381fe
wce_top,release_1.4,shift_eco,scan_shift,0.0,0.0,8.0,0,,29516.6,26205,86381fe
wce_top,release_1.4,eco,full_rate,0.0,0.0,5.3,0,0,29520.0,26243,86381fe
wce_top,release_1.4,hold_eco,full_rate,,,5.4,0,0,,,6ef5aec
wce_top,release_1.4,hold_eco,scan_shift,,,5.4,0,0,,,6ef5aec
wce_top,release_1.4,setup_eco,full_rate,0.0,0.0,5.4,0,,29520.5,26251,6ef5aec
wce_top,release_1.4,hold_eco,full_rate,,,5.2,0,0,,,600df70
wce_top,release_1.4,hold_eco,scan_shift,,,5.2,0,0,,,600df70
wce_top,release_1.4,setup_eco,full_rate,0.0,0.0,5.2,0,,29521.0,26253,600df70
wce_top,release_1.4,slew_eco,full_rate,0.0,0.0,5.2,0,0,29521.0,26253,600df70
wce_top,release_1.4,signoff,full_rate,0.0,0.0,5.2,0,0,3798.3,26253,600df70
wce_top,release_1.4,signoff,scan_shift,0.0,0.0,0.8,0,0,3798.3,26253,600df70
