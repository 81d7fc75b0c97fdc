name,figure,value
chest,bench_beam_layer_cycles,20480
chest,bench_solve_cycles,78
chest,cell_area_um2,5204.58
chest,core_area_um2,140429
chest,die_area_um2,249559
chest,excepted_endpoints,16
chest,exceptions,6
chest,hold_slack_ns,0.010197
chest,max_delays_ns,0.909
chest,period_ns,0.909
chest,power_mw,470.081
chest,setup_slack_ns,0.016116
chest,synth_cells,25804
chest,timed_endpoints,21176
chest,wire_length_um,906600
chest_lane,bench_beam_layer_cycles,20480
chest_lane,bench_solve_cycles,78
chest_lane,cell_area_um2,9195.24
chest_lane,core_area_um2,23688.1
chest_lane,die_area_um2,24358.1
chest_lane,excepted_endpoints,0
chest_lane,exceptions,4
chest_lane,hold_slack_ns,0.006411
chest_lane,period_ns,0.909
chest_lane,power_mw,57.3453
chest_lane,setup_slack_ns,0.027183
chest_lane,synth_cells,45033
chest_lane,timed_endpoints,46552
chest_lane,wire_length_um,372640
