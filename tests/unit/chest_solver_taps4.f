rtl/chest_pkg.sv
rtl/chest_solver_fma.sv
rtl/chest_solver_recip.sv
rtl/chest_solver_front.sv
rtl/chest_solver_core.sv
rtl/chest_solver_writer.sv
rtl/chest_solver_arbiter.sv
rtl/chest_solver.sv
tests/unit/chest_solver_tb.sv
tests/unit/chest_solver_taps4_tb.sv
