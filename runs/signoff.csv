name,figure,value
delphos_tmo,bench_cycles,160518
delphos_tmo,bench_gpixels_per_s,4
delphos_tmo,bench_latency_cycles,22
delphos_tmo,bench_traffic_end_ns,160446
delphos_tmo,bench_traffic_start_ns,77432.5
delphos_tmo,cell_area_um2,5187.9
delphos_tmo,core_area_um2,34218.2
delphos_tmo,die_area_um2,70819.4
delphos_tmo,excepted_endpoints,3036
delphos_tmo,exceptions,16
delphos_tmo,hold_slack_ns,0.007686
delphos_tmo,max_delays_ns,1
delphos_tmo,period_ns,1
delphos_tmo,power_mw,161.995
delphos_tmo,setup_slack_ns,0.052343
delphos_tmo,synth_cells,22770
delphos_tmo,timed_endpoints,32106
delphos_tmo,wire_length_um,306626
tmo_lane,bench_cycles,160518
tmo_lane,bench_gpixels_per_s,4
tmo_lane,bench_latency_cycles,22
tmo_lane,bench_traffic_end_ns,160446
tmo_lane,bench_traffic_start_ns,77432.5
tmo_lane,cell_area_um2,3559.39
tmo_lane,core_area_um2,8758.67
tmo_lane,die_area_um2,8758.67
tmo_lane,excepted_endpoints,0
tmo_lane,exceptions,4
tmo_lane,hold_slack_ns,0.008997
tmo_lane,period_ns,1
tmo_lane,power_mw,23.5333
tmo_lane,setup_slack_ns,0.046069
tmo_lane,synth_cells,23625
tmo_lane,timed_endpoints,16558
tmo_lane,wire_length_um,111770
