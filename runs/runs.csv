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
