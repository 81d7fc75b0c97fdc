rtl/chest_pkg.sv
rtl/chest_lane_intake.sv
rtl/chest_lane_phase_sum.sv
tests/unit/chest_lane_intake_tb.sv
