name,figure,value
dtu_lane,bench_box_tests_per_cycle,15.41
dtu_lane,bench_cycles,16468
dtu_lane,bench_window_end_ns,17702.7
dtu_lane,bench_window_start_ns,15.6
dtu_lane,cell_area_um2,6505.63
dtu_lane,core_area_um2,15023.2
dtu_lane,die_area_um2,16124.3
dtu_lane,excepted_endpoints,0
dtu_lane,exceptions,2
dtu_lane,hold_slack_ns,0.003252
dtu_lane,period_ns,1.111
dtu_lane,power_mw,84.5649
dtu_lane,setup_slack_ns,-0.000221
dtu_lane,synth_cells,43987
dtu_lane,timed_endpoints,19290
dtu_lane,wire_length_um,313866
