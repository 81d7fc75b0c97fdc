source constraints/chest_lane.sdc
unset_output_delay -clock clk [get_ports est_valid]
