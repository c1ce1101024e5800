name,figure,value
wce_link,bench_flits_per_kcycle,999
wce_link,bench_steady_end_ns,6586
wce_link,bench_steady_start_ns,1586
wce_link,cell_area_um2,3102.26
wce_link,core_area_um2,5286.12
wce_link,die_area_um2,5447.55
wce_link,excepted_endpoints,2172
wce_link,exceptions,41
wce_link,hold_slack_ns,0.006496
wce_link,max_delays_ns,1
wce_link,period_ns,1
wce_link,power_mw,11.5537
wce_link,setup_slack_ns,0.019385
wce_link,synth_cells,15715
wce_link,timed_endpoints,30115
wce_link,wire_length_um,81218.6
wce_top,bench_flits_per_kcycle,999
wce_top,bench_steady_end_ns,6586
wce_top,bench_steady_start_ns,1586
wce_top,cell_area_um2,3798.25
wce_top,core_area_um2,42556.6
wce_top,die_area_um2,43074.1
wce_top,excepted_endpoints,720
wce_top,exceptions,13
wce_top,hold_slack_ns,0.000774
wce_top,max_delays_ns,1
wce_top,period_ns,1
wce_top,power_mw,177.701
wce_top,setup_slack_ns,0.060912
wce_top,synth_cells,23593
wce_top,timed_endpoints,35814
wce_top,wire_length_um,462865
