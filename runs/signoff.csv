name,figure,value
chest,bench_beam_layer_cycles,20480
chest,bench_solve_cycles,78
chest,cell_area_um2,5041.9
chest,core_area_um2,135706
chest,die_area_um2,242063
chest,excepted_endpoints,16
chest,exceptions,6
chest,hold_slack_ns,0.001777
chest,max_delays_ns,0.909
chest,period_ns,0.909
chest,power_mw,244.981
chest,setup_slack_ns,0.029817
chest,synth_cells,25381
chest,timed_endpoints,21276
chest,wire_length_um,930802
chest_dwell,bench_beam_layer_cycles,20480
chest_dwell,bench_solve_cycles,78
chest_dwell,cell_area_um2,5051.85
chest_dwell,core_area_um2,135706
chest_dwell,die_area_um2,242063
chest_dwell,eco_cells,133
chest_dwell,excepted_endpoints,16
chest_dwell,exceptions,6
chest_dwell,hold_slack_ns,0.001722
chest_dwell,max_delays_ns,0.909
chest_dwell,period_ns,0.909
chest_dwell,power_mw,244.714
chest_dwell,setup_slack_ns,0.030059
chest_dwell,synth_cells,25429
chest_dwell,timed_endpoints,21276
chest_dwell,wire_length_um,935321
chest_lane,bench_beam_layer_cycles,20480
chest_lane,bench_solve_cycles,78
chest_lane,cell_area_um2,8675.74
chest_lane,core_area_um2,22914
chest_lane,die_area_um2,23573
chest_lane,excepted_endpoints,0
chest_lane,exceptions,4
chest_lane,hold_slack_ns,0.006376
chest_lane,period_ns,0.909
chest_lane,power_mw,29.1763
chest_lane,setup_slack_ns,0.030007
chest_lane,synth_cells,44710
chest_lane,timed_endpoints,46566
chest_lane,wire_length_um,392474
chest_lane_dwell,bench_beam_layer_cycles,20480
chest_lane_dwell,bench_solve_cycles,78
chest_lane_dwell,cell_area_um2,8676.16
chest_lane_dwell,core_area_um2,22914
chest_lane_dwell,die_area_um2,23573
chest_lane_dwell,eco_cells,4
chest_lane_dwell,excepted_endpoints,0
chest_lane_dwell,exceptions,4
chest_lane_dwell,hold_slack_ns,0.006376
chest_lane_dwell,period_ns,0.909
chest_lane_dwell,power_mw,29.176
chest_lane_dwell,setup_slack_ns,0.030006
chest_lane_dwell,synth_cells,44829
chest_lane_dwell,timed_endpoints,46566
chest_lane_dwell,wire_length_um,392613
