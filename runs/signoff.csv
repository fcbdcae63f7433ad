name,figure,value
ct_lane,bench_descriptors_per_cycle,1.8665
ct_lane,bench_latency_cycles,12
ct_lane,bench_session_descriptors_per_cycle,0.5
ct_lane,cell_area_um2,3319.38
ct_lane,core_area_um2,11239
ct_lane,die_area_um2,11348.1
ct_lane,excepted_endpoints,2076
ct_lane,exceptions,10
ct_lane,hold_slack_ns,0.007577
ct_lane,max_delays_ns,11.176
ct_lane,period_ns,1.176
ct_lane,power_mw,24.6702
ct_lane,setup_slack_ns,0.106701
ct_lane,synth_cells,14798
ct_lane,timed_endpoints,23534
ct_lane,wire_length_um,155166
