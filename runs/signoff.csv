name,figure,value
wce_link,bench_flits_per_kcycle,1000
wce_link,bench_steady_end_ns,6587
wce_link,bench_steady_start_ns,1587
wce_link,cell_area_um2,3086.51
wce_link,core_area_um2,5286.12
wce_link,die_area_um2,5447.55
wce_link,excepted_endpoints,2172
wce_link,exceptions,41
wce_link,hold_slack_ns,0.006672
wce_link,max_delays_ns,1
wce_link,period_ns,1
wce_link,power_mw,11.5229
wce_link,setup_slack_ns,0.039594
wce_link,synth_cells,15645
wce_link,timed_endpoints,30115
wce_link,wire_length_um,80412.5
wce_top,bench_flits_per_kcycle,999
wce_top,bench_steady_end_ns,6586
wce_top,bench_steady_start_ns,1586
wce_top,cell_area_um2,3658.85
wce_top,core_area_um2,42556.6
wce_top,die_area_um2,43074.1
wce_top,excepted_endpoints,720
wce_top,exceptions,13
wce_top,hold_slack_ns,0.000427
wce_top,max_delays_ns,1
wce_top,period_ns,1
wce_top,power_mw,177.111
wce_top,setup_slack_ns,0.082494
wce_top,synth_cells,23540
wce_top,timed_endpoints,35838
wce_top,wire_length_um,460553
