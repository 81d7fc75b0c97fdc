name,figure,value
chest_lane,bench_beam_layer_cycles,20480
chest_lane,bench_solve_cycles,78
chest_lane,cell_area_um2,9203.19
chest_lane,core_area_um2,23688.1
chest_lane,die_area_um2,24358.1
chest_lane,excepted_endpoints,0
chest_lane,exceptions,4
chest_lane,hold_slack_ns,0.002263
chest_lane,period_ns,0.909
chest_lane,power_mw,57.1292
chest_lane,setup_slack_ns,0.02494
chest_lane,synth_cells,45033
chest_lane,timed_endpoints,46552
chest_lane,wire_length_um,371369
