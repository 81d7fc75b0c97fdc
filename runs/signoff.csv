name,figure,value
chest_lane,bench_beam_layer_cycles,20480
chest_lane,bench_solve_cycles,78
chest_lane,cell_area_um2,9304.75
chest_lane,core_area_um2,23739.2
chest_lane,die_area_um2,24409.9
chest_lane,excepted_endpoints,0
chest_lane,exceptions,4
chest_lane,hold_slack_ns,0.006821
chest_lane,period_ns,0.909
chest_lane,power_mw,56.9945
chest_lane,setup_slack_ns,0.019257
chest_lane,synth_cells,46332
chest_lane,timed_endpoints,46552
chest_lane,wire_length_um,381576
