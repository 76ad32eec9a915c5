name,figure,value
delphos_tmo,bench_cycles,142731
delphos_tmo,bench_gpixels_per_s,4
delphos_tmo,bench_latency_cycles,22
delphos_tmo,bench_traffic_end_ns,160464
delphos_tmo,bench_traffic_start_ns,77450.5
delphos_tmo,bench_virus_end_ns,140740
delphos_tmo,bench_virus_start_ns,104740
delphos_tmo,cell_area_um2,5262.14
delphos_tmo,core_area_um2,34218.2
delphos_tmo,die_area_um2,70819.4
delphos_tmo,excepted_endpoints,3036
delphos_tmo,exceptions,16
delphos_tmo,hold_slack_ns,0.009995
delphos_tmo,max_delays_ns,1
delphos_tmo,period_ns,1
delphos_tmo,power_mw,183.594
delphos_tmo,setup_slack_ns,0.087538
delphos_tmo,synth_cells,22905
delphos_tmo,timed_endpoints,32106
delphos_tmo,wire_length_um,311661
delphos_tmo_1g1,bench_cycles,143513
delphos_tmo_1g1,bench_gpixels_per_s,4.4053
delphos_tmo_1g1,bench_latency_cycles,22
delphos_tmo_1g1,bench_traffic_end_ns,145249
delphos_tmo_1g1,bench_traffic_start_ns,69860.2
delphos_tmo_1g1,bench_virus_end_ns,127324
delphos_tmo_1g1,bench_virus_start_ns,94635.8
delphos_tmo_1g1,cell_area_um2,5324.24
delphos_tmo_1g1,core_area_um2,34218.2
delphos_tmo_1g1,die_area_um2,70819.4
delphos_tmo_1g1,excepted_endpoints,3096
delphos_tmo_1g1,exceptions,16
delphos_tmo_1g1,hold_slack_ns,0.006065
delphos_tmo_1g1,max_delays_ns,0.908
delphos_tmo_1g1,period_ns,0.908
delphos_tmo_1g1,power_mw,202.534
delphos_tmo_1g1,setup_slack_ns,0.036249
delphos_tmo_1g1,synth_cells,23345
delphos_tmo_1g1,timed_endpoints,32482
delphos_tmo_1g1,wire_length_um,309045
delphos_tmo_1g1_fix,bench_cycles,143513
delphos_tmo_1g1_fix,bench_gpixels_per_s,4.4053
delphos_tmo_1g1_fix,bench_latency_cycles,22
delphos_tmo_1g1_fix,bench_traffic_end_ns,145249
delphos_tmo_1g1_fix,bench_traffic_start_ns,69860.2
delphos_tmo_1g1_fix,bench_virus_end_ns,127324
delphos_tmo_1g1_fix,bench_virus_start_ns,94635.8
delphos_tmo_1g1_fix,cell_area_um2,5640.24
delphos_tmo_1g1_fix,core_area_um2,34218.2
delphos_tmo_1g1_fix,die_area_um2,70819.4
delphos_tmo_1g1_fix,excepted_endpoints,3100
delphos_tmo_1g1_fix,exceptions,16
delphos_tmo_1g1_fix,hold_slack_ns,0.016264
delphos_tmo_1g1_fix,max_delays_ns,0.908
delphos_tmo_1g1_fix,period_ns,0.908
delphos_tmo_1g1_fix,power_mw,204.816
delphos_tmo_1g1_fix,setup_slack_ns,0.057743
delphos_tmo_1g1_fix,synth_cells,23909
delphos_tmo_1g1_fix,timed_endpoints,33510
delphos_tmo_1g1_fix,wire_length_um,313999
delphos_tmo_1g1_hold,bench_cycles,143513
delphos_tmo_1g1_hold,bench_gpixels_per_s,4.4053
delphos_tmo_1g1_hold,bench_latency_cycles,22
delphos_tmo_1g1_hold,bench_traffic_end_ns,145249
delphos_tmo_1g1_hold,bench_traffic_start_ns,69860.2
delphos_tmo_1g1_hold,bench_virus_end_ns,127324
delphos_tmo_1g1_hold,bench_virus_start_ns,94635.8
delphos_tmo_1g1_hold,cell_area_um2,5575.55
delphos_tmo_1g1_hold,core_area_um2,34218.2
delphos_tmo_1g1_hold,die_area_um2,70819.4
delphos_tmo_1g1_hold,excepted_endpoints,3100
delphos_tmo_1g1_hold,exceptions,16
delphos_tmo_1g1_hold,hold_slack_ns,0.013142
delphos_tmo_1g1_hold,max_delays_ns,0.908
delphos_tmo_1g1_hold,period_ns,0.908
delphos_tmo_1g1_hold,power_mw,204.662
delphos_tmo_1g1_hold,setup_slack_ns,0.056191
delphos_tmo_1g1_hold,synth_cells,23337
delphos_tmo_1g1_hold,timed_endpoints,32506
delphos_tmo_1g1_hold,wire_length_um,311392
delphos_tmo_1g1_order,bench_cycles,143513
delphos_tmo_1g1_order,bench_gpixels_per_s,4.4053
delphos_tmo_1g1_order,bench_latency_cycles,22
delphos_tmo_1g1_order,bench_traffic_end_ns,145249
delphos_tmo_1g1_order,bench_traffic_start_ns,69860.2
delphos_tmo_1g1_order,bench_virus_end_ns,127324
delphos_tmo_1g1_order,bench_virus_start_ns,94635.8
delphos_tmo_1g1_order,cell_area_um2,5699.19
delphos_tmo_1g1_order,core_area_um2,34218.2
delphos_tmo_1g1_order,die_area_um2,70819.4
delphos_tmo_1g1_order,excepted_endpoints,3100
delphos_tmo_1g1_order,exceptions,16
delphos_tmo_1g1_order,hold_slack_ns,0.014145
delphos_tmo_1g1_order,max_delays_ns,0.908
delphos_tmo_1g1_order,period_ns,0.908
delphos_tmo_1g1_order,power_mw,204.601
delphos_tmo_1g1_order,setup_slack_ns,0.039546
delphos_tmo_1g1_order,synth_cells,23961
delphos_tmo_1g1_order,timed_endpoints,33518
delphos_tmo_1g1_order,wire_length_um,318367
delphos_tmo_1g1_spare,bench_cycles,143513
delphos_tmo_1g1_spare,bench_gpixels_per_s,4.4053
delphos_tmo_1g1_spare,bench_latency_cycles,22
delphos_tmo_1g1_spare,bench_traffic_end_ns,145249
delphos_tmo_1g1_spare,bench_traffic_start_ns,69860.2
delphos_tmo_1g1_spare,bench_virus_end_ns,127324
delphos_tmo_1g1_spare,bench_virus_start_ns,94635.8
delphos_tmo_1g1_spare,cell_area_um2,5575.55
delphos_tmo_1g1_spare,core_area_um2,34218.2
delphos_tmo_1g1_spare,die_area_um2,70819.4
delphos_tmo_1g1_spare,excepted_endpoints,3096
delphos_tmo_1g1_spare,exceptions,16
delphos_tmo_1g1_spare,hold_slack_ns,0.013028
delphos_tmo_1g1_spare,max_delays_ns,0.908
delphos_tmo_1g1_spare,period_ns,0.908
delphos_tmo_1g1_spare,power_mw,204.664
delphos_tmo_1g1_spare,setup_slack_ns,0.054608
delphos_tmo_1g1_spare,synth_cells,23569
delphos_tmo_1g1_spare,timed_endpoints,32482
delphos_tmo_1g1_spare,wire_length_um,310621
delphos_tmo_line_event,bench_cycles,144024
delphos_tmo_line_event,bench_gpixels_per_s,4
delphos_tmo_line_event,bench_latency_cycles,22
delphos_tmo_line_event,bench_traffic_end_ns,160464
delphos_tmo_line_event,bench_traffic_start_ns,77450.5
delphos_tmo_line_event,bench_virus_end_ns,140740
delphos_tmo_line_event,bench_virus_start_ns,104740
delphos_tmo_line_event,cell_area_um2,5361.55
delphos_tmo_line_event,core_area_um2,34218.2
delphos_tmo_line_event,die_area_um2,70819.4
delphos_tmo_line_event,excepted_endpoints,3096
delphos_tmo_line_event,exceptions,16
delphos_tmo_line_event,hold_slack_ns,0.004549
delphos_tmo_line_event,max_delays_ns,1
delphos_tmo_line_event,period_ns,1
delphos_tmo_line_event,power_mw,183.649
delphos_tmo_line_event,setup_slack_ns,0.066692
delphos_tmo_line_event,synth_cells,23455
delphos_tmo_line_event,timed_endpoints,32482
delphos_tmo_line_event,wire_length_um,323466
tmo_lane,bench_cycles,142731
tmo_lane,bench_gpixels_per_s,4
tmo_lane,bench_latency_cycles,22
tmo_lane,bench_traffic_end_ns,160464
tmo_lane,bench_traffic_start_ns,77450.5
tmo_lane,bench_virus_end_ns,140740
tmo_lane,bench_virus_start_ns,104740
tmo_lane,cell_area_um2,3555.29
tmo_lane,core_area_um2,8758.67
tmo_lane,die_area_um2,8758.67
tmo_lane,excepted_endpoints,0
tmo_lane,exceptions,4
tmo_lane,hold_slack_ns,0.008339
tmo_lane,period_ns,1
tmo_lane,power_mw,28.4303
tmo_lane,setup_slack_ns,0.041588
tmo_lane,synth_cells,23625
tmo_lane,timed_endpoints,16558
tmo_lane,wire_length_um,111376
tmo_lane_1g1,bench_cycles,143513
tmo_lane_1g1,bench_gpixels_per_s,4.4053
tmo_lane_1g1,bench_latency_cycles,22
tmo_lane_1g1,bench_traffic_end_ns,145249
tmo_lane_1g1,bench_traffic_start_ns,69860.2
tmo_lane_1g1,bench_virus_end_ns,127324
tmo_lane_1g1,bench_virus_start_ns,94635.8
tmo_lane_1g1,cell_area_um2,3607.43
tmo_lane_1g1,core_area_um2,8758.67
tmo_lane_1g1,die_area_um2,8758.67
tmo_lane_1g1,excepted_endpoints,0
tmo_lane_1g1,exceptions,4
tmo_lane_1g1,hold_slack_ns,0.009434
tmo_lane_1g1,period_ns,0.908
tmo_lane_1g1,power_mw,31.4872
tmo_lane_1g1,setup_slack_ns,0.044268
tmo_lane_1g1,synth_cells,24339
tmo_lane_1g1,timed_endpoints,16558
tmo_lane_1g1,wire_length_um,112457
tmo_lane_1g1_spare,bench_cycles,143513
tmo_lane_1g1_spare,bench_gpixels_per_s,4.4053
tmo_lane_1g1_spare,bench_latency_cycles,22
tmo_lane_1g1_spare,bench_traffic_end_ns,145249
tmo_lane_1g1_spare,bench_traffic_start_ns,69860.2
tmo_lane_1g1_spare,bench_virus_end_ns,127324
tmo_lane_1g1_spare,bench_virus_start_ns,94635.8
tmo_lane_1g1_spare,cell_area_um2,3672.47
tmo_lane_1g1_spare,core_area_um2,8758.67
tmo_lane_1g1_spare,die_area_um2,8758.67
tmo_lane_1g1_spare,excepted_endpoints,0
tmo_lane_1g1_spare,exceptions,4
tmo_lane_1g1_spare,hold_slack_ns,0.008369
tmo_lane_1g1_spare,period_ns,0.908
tmo_lane_1g1_spare,power_mw,31.8572
tmo_lane_1g1_spare,setup_slack_ns,0.044508
tmo_lane_1g1_spare,synth_cells,24339
tmo_lane_1g1_spare,timed_endpoints,16558
tmo_lane_1g1_spare,wire_length_um,113671
