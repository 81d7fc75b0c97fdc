rtl/chest_pkg.sv
rtl/chest_phase_fit_angle.sv
rtl/chest_phase_fit_model.sv
rtl/chest_phase_fit.sv
tests/unit/chest_phase_fit_tb.sv
