name,figure,value
peq_lane,bench_latency_cycles,12
peq_lane,bench_symbols_per_cycle,4
peq_lane,bench_tracker_loop_cycles,15
peq_lane,cell_area_um2,5779.51
peq_lane,core_area_um2,11796
peq_lane,die_area_um2,11886.1
peq_lane,excepted_endpoints,0
peq_lane,exceptions,2
peq_lane,hold_slack_ns,0.000387
peq_lane,period_ns,1
peq_lane,power_mw,37.462
peq_lane,setup_slack_ns,0.035464
peq_lane,synth_cells,61029
peq_lane,timed_endpoints,12674
peq_lane,wire_length_um,246064
peq_lane_eco,bench_latency_cycles,12
peq_lane_eco,bench_symbols_per_cycle,4
peq_lane_eco,bench_tracker_loop_cycles,15
peq_lane_eco,cell_area_um2,6264.76
peq_lane_eco,core_area_um2,11796
peq_lane_eco,die_area_um2,11886.1
peq_lane_eco,excepted_endpoints,0
peq_lane_eco,exceptions,2
peq_lane_eco,hold_slack_ns,0.002789
peq_lane_eco,period_ns,1
peq_lane_eco,power_mw,40.2295
peq_lane_eco,setup_slack_ns,0.01304
peq_lane_eco,synth_cells,61029
peq_lane_eco,timed_endpoints,12674
peq_lane_eco,wire_length_um,249204
peq_top,bench_latency_cycles,12
peq_top,bench_symbols_per_cycle,4
peq_top,bench_tracker_loop_cycles,15
peq_top,cell_area_um2,4040.12
peq_top,core_area_um2,63255.7
peq_top,die_area_um2,63442.2
peq_top,excepted_endpoints,336
peq_top,exceptions,14
peq_top,hold_slack_ns,0.005912
peq_top,max_delays_ns,1
peq_top,period_ns,1
peq_top,power_mw,172.992
peq_top,setup_slack_ns,0.007878
peq_top,synth_cells,38525
peq_top,timed_endpoints,12738
peq_top,wire_length_um,314838
peq_top_eco,bench_latency_cycles,12
peq_top_eco,bench_symbols_per_cycle,4
peq_top_eco,bench_tracker_loop_cycles,15
peq_top_eco,cell_area_um2,4439.54
peq_top_eco,core_area_um2,63255.7
peq_top_eco,die_area_um2,63442.2
peq_top_eco,excepted_endpoints,336
peq_top_eco,exceptions,14
peq_top_eco,hold_slack_ns,0.004995
peq_top_eco,max_delays_ns,1
peq_top_eco,period_ns,1
peq_top_eco,power_mw,184.861
peq_top_eco,setup_slack_ns,0.007788
peq_top_eco,synth_cells,38525
peq_top_eco,timed_endpoints,12738
peq_top_eco,wire_length_um,320238
