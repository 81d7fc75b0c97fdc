source constraints/chest_lane.sdc
set_false_path -to [get_pins u_missing/q_reg/D]
