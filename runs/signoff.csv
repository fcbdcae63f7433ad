name,figure,value
ct_lane,bench_descriptors_per_cycle,1.8665
ct_lane,bench_latency_cycles,12
ct_lane,bench_session_descriptors_per_cycle,0.5
ct_lane,cell_area_um2,3367.73
ct_lane,core_area_um2,11245
ct_lane,die_area_um2,11354.2
ct_lane,excepted_endpoints,2116
ct_lane,exceptions,10
ct_lane,hold_slack_ns,0.007976
ct_lane,max_delays_ns,11.176
ct_lane,period_ns,1.176
ct_lane,power_mw,17.186
ct_lane,setup_slack_ns,0.268646
ct_lane,synth_cells,14835
ct_lane,timed_endpoints,23628
ct_lane,wire_length_um,156348
ct_lane_1ghz,bench_descriptors_per_cycle,1.8665
ct_lane_1ghz,bench_latency_cycles,12
ct_lane_1ghz,bench_session_descriptors_per_cycle,0.5
ct_lane_1ghz,cell_area_um2,3367.73
ct_lane_1ghz,core_area_um2,11245
ct_lane_1ghz,die_area_um2,11354.2
ct_lane_1ghz,excepted_endpoints,2116
ct_lane_1ghz,exceptions,10
ct_lane_1ghz,hold_slack_ns,0.007976
ct_lane_1ghz,max_delays_ns,11
ct_lane_1ghz,period_ns,1
ct_lane_1ghz,power_mw,17.8615
ct_lane_1ghz,setup_slack_ns,0.092646
ct_lane_1ghz,synth_cells,14835
ct_lane_1ghz,timed_endpoints,23628
ct_lane_1ghz,wire_length_um,156348
ct_lane_eco,bench_descriptors_per_cycle,1.8665
ct_lane_eco,bench_latency_cycles,12
ct_lane_eco,bench_session_descriptors_per_cycle,0.5
ct_lane_eco,cell_area_um2,3334.17
ct_lane_eco,core_area_um2,11245
ct_lane_eco,die_area_um2,11354.2
ct_lane_eco,excepted_endpoints,2116
ct_lane_eco,exceptions,10
ct_lane_eco,hold_slack_ns,0.007373
ct_lane_eco,max_delays_ns,11.176
ct_lane_eco,period_ns,1.176
ct_lane_eco,power_mw,17.126
ct_lane_eco,setup_slack_ns,0.088255
ct_lane_eco,synth_cells,14846
ct_lane_eco,timed_endpoints,23616
ct_lane_eco,wire_length_um,152527
perlis_ct,bench_descriptors_per_cycle,1.8665
perlis_ct,bench_latency_cycles,12
perlis_ct,bench_session_descriptors_per_cycle,0.5
perlis_ct,cell_area_um2,7674.9
perlis_ct,core_area_um2,134929
perlis_ct,die_area_um2,135491
perlis_ct,excepted_endpoints,1532
perlis_ct,exceptions,10
perlis_ct,hold_slack_ns,0.007171
perlis_ct,max_delays_ns,11.176
perlis_ct,period_ns,1.176
perlis_ct,power_mw,148.064
perlis_ct,setup_slack_ns,0.209209
perlis_ct,synth_cells,24314
perlis_ct,timed_endpoints,43254
perlis_ct,wire_length_um,1.00984e+06
perlis_ct_1ghz,bench_descriptors_per_cycle,1.8665
perlis_ct_1ghz,bench_latency_cycles,12
perlis_ct_1ghz,bench_session_descriptors_per_cycle,0.5
perlis_ct_1ghz,cell_area_um2,7674.9
perlis_ct_1ghz,core_area_um2,134929
perlis_ct_1ghz,die_area_um2,135491
perlis_ct_1ghz,excepted_endpoints,1532
perlis_ct_1ghz,exceptions,10
perlis_ct_1ghz,hold_slack_ns,0.007171
perlis_ct_1ghz,max_delays_ns,11
perlis_ct_1ghz,period_ns,1
perlis_ct_1ghz,power_mw,155.006
perlis_ct_1ghz,setup_slack_ns,0.033209
perlis_ct_1ghz,synth_cells,24314
perlis_ct_1ghz,timed_endpoints,43254
perlis_ct_1ghz,wire_length_um,1.00984e+06
perlis_ct_eco,bench_descriptors_per_cycle,1.8665
perlis_ct_eco,bench_latency_cycles,12
perlis_ct_eco,bench_session_descriptors_per_cycle,0.5
perlis_ct_eco,cell_area_um2,6882.74
perlis_ct_eco,core_area_um2,134929
perlis_ct_eco,die_area_um2,135491
perlis_ct_eco,excepted_endpoints,1520
perlis_ct_eco,exceptions,10
perlis_ct_eco,hold_slack_ns,0.008746
perlis_ct_eco,max_delays_ns,11.176
perlis_ct_eco,period_ns,1.176
perlis_ct_eco,power_mw,145.682
perlis_ct_eco,setup_slack_ns,0.117814
perlis_ct_eco,synth_cells,23682
perlis_ct_eco,timed_endpoints,43030
perlis_ct_eco,wire_length_um,993946
