name,figure,value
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
