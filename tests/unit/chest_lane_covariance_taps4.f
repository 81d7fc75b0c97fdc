rtl/chest_pkg.sv
models/fakeregfile_32x46.v
rtl/chest_regfile_32x46.sv
rtl/chest_lane_covariance.sv
tests/unit/chest_lane_covariance_tb.sv
tests/unit/chest_lane_covariance_taps4_tb.sv
