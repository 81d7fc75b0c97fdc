rtl/chest_pkg.sv
tests/unit/ICGx2_ASAP7_75t_R.sv
rtl/chest_clock_gate.sv
models/fakeram_256x128.v
rtl/chest_sram_256x128.sv
rtl/chest_lane_pilot_buffer.sv
rtl/chest_lane_tap_store.sv
rtl/chest_lane_freq_interp.sv
rtl/chest_lane_time_interp.sv
rtl/chest_lane_rotate_sine.sv
rtl/chest_lane_rotate.sv
tests/unit/chest_lane_latency_tb.sv
