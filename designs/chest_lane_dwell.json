{
  "top": "chest_lane",
  "files": [
    "build/dwell/source/rtl/chest_pkg.sv",
    "build/dwell/source/rtl/chest_clock_gate.sv",
    "build/dwell/source/rtl/chest_lane.sv",
    "build/dwell/source/rtl/chest_lane_covariance.sv",
    "build/dwell/source/rtl/chest_lane_ctrl.sv",
    "build/dwell/source/rtl/chest_lane_freq_interp.sv",
    "build/dwell/source/rtl/chest_lane_intake.sv",
    "build/dwell/source/rtl/chest_lane_phase_sum.sv",
    "build/dwell/source/rtl/chest_lane_pilot_buffer.sv",
    "build/dwell/source/rtl/chest_lane_rotate.sv",
    "build/dwell/source/rtl/chest_lane_rotate_sine.sv",
    "build/dwell/source/rtl/chest_lane_tap_store.sv",
    "build/dwell/source/rtl/chest_lane_time_interp.sv",
    "build/dwell/source/rtl/chest_regfile_32x46.sv",
    "build/dwell/source/rtl/chest_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chest_tb",
    "files": [
      "build/dwell/source/rtl/chest_pkg.sv",
      "build/dwell/source/rtl/chest.sv",
      "build/dwell/source/rtl/chest_axil_regs.sv",
      "build/dwell/source/rtl/chest_dispatch.sv",
      "build/dwell/source/rtl/chest_est_out.sv",
      "build/dwell/source/rtl/chest_phase_fit.sv",
      "build/dwell/source/rtl/chest_phase_fit_angle.sv",
      "build/dwell/source/rtl/chest_phase_fit_model.sv",
      "build/dwell/source/rtl/chest_reset_sync.sv",
      "build/dwell/source/rtl/chest_solver.sv",
      "build/dwell/source/rtl/chest_solver_arbiter.sv",
      "build/dwell/source/rtl/chest_solver_core.sv",
      "build/dwell/source/rtl/chest_solver_fma.sv",
      "build/dwell/source/rtl/chest_solver_front.sv",
      "build/dwell/source/rtl/chest_solver_recip.sv",
      "build/dwell/source/rtl/chest_solver_writer.sv",
      "build/dwell/source/rtl/chest_sync.sv",
      "build/dwell/source/tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/dwell/source/tests/cases"
    ],
    "seconds": 60,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload3 +cases=build/dwell/source/tests/cases",
      "+test=workload1 +cases=build/dwell/source/tests/cases",
      "+test=mixed +cases=build/dwell/source/tests/cases",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11 +cases=build/dwell/source/tests/cases",
      "+test=reset_axil +verilator+rand+reset+2 +verilator+seed+12 +cases=build/dwell/source/tests/cases",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13 +cases=build/dwell/source/tests/cases",
      "+test=axil +cases=build/dwell/source/tests/cases",
      "+test=dwell_one +cases=build/dwell/source/tests/cases",
      "+test=dwell_most +cases=build/dwell/source/tests/cases",
      "+test=dwell_all +cases=build/dwell/source/tests/cases",
      "+test=dwell_mixed +cases=build/dwell/source/tests/cases",
      "+test=dwell_workload3 +cases=build/dwell/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/dwell/source/model/chest_model/top.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chest_lane/config.mk",
    "sdc": [
      "constraints/chest_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
