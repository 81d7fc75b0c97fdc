rtl/chest_pkg.sv
tests/unit/ICGx2_ASAP7_75t_R.sv
rtl/chest_clock_gate.sv
models/fakeregfile_32x46.v
rtl/chest_regfile_32x46.sv
rtl/chest_lane_covariance.sv
tests/unit/chest_lane_covariance_tb.sv
tests/unit/chest_lane_covariance_taps4_tb.sv
