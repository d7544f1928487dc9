name,figure,value
dtu_lane,bench_box_tests_per_cycle,15.41
dtu_lane,bench_cycles,16468
dtu_lane,bench_window_end_ns,17702.7
dtu_lane,bench_window_start_ns,15.6
dtu_lane,cell_area_um2,6411.09
dtu_lane,core_area_um2,15023.2
dtu_lane,die_area_um2,16124.3
dtu_lane,excepted_endpoints,0
dtu_lane,exceptions,2
dtu_lane,hold_slack_ns,0.010984
dtu_lane,period_ns,1.111
dtu_lane,power_mw,84.6322
dtu_lane,setup_slack_ns,0.008781
dtu_lane,synth_cells,43221
dtu_lane,timed_endpoints,19290
dtu_lane,wire_length_um,303251
dtu_lane_eco,bench_box_tests_per_cycle,15.41
dtu_lane_eco,bench_cycles,16468
dtu_lane_eco,bench_window_end_ns,17702.7
dtu_lane_eco,bench_window_start_ns,15.6
dtu_lane_eco,cell_area_um2,6522.52
dtu_lane_eco,cells_moved_pct,0.0274779
dtu_lane_eco,core_area_um2,15023.2
dtu_lane_eco,die_area_um2,16124.3
dtu_lane_eco,excepted_endpoints,0
dtu_lane_eco,exceptions,2
dtu_lane_eco,hold_slack_ns,0.002075
dtu_lane_eco,period_ns,1.111
dtu_lane_eco,power_mw,84.9281
dtu_lane_eco,setup_slack_ns,0.005141
dtu_lane_eco,synth_cells,43221
dtu_lane_eco,timed_endpoints,19290
dtu_lane_eco,wire_length_um,305839
dtu_top,bench_box_tests_per_cycle,15.41
dtu_top,bench_cycles,16468
dtu_top,bench_window_end_ns,17702.7
dtu_top,bench_window_start_ns,15.6
dtu_top,cell_area_um2,9388.47
dtu_top,core_area_um2,95952.7
dtu_top,die_area_um2,98724.1
dtu_top,excepted_endpoints,4
dtu_top,exceptions,6
dtu_top,hold_slack_ns,-0.405483
dtu_top,max_delays_ns,11.111
dtu_top,period_ns,1.111
dtu_top,power_mw,378.63
dtu_top,setup_slack_ns,-0.436824
dtu_top,synth_cells,48829
dtu_top,timed_endpoints,34958
dtu_top,wire_length_um,858775
