{
  "top": "chest",
  "files": [
    "rtl/chest_pkg.sv",
    "rtl/chest.sv",
    "rtl/chest_axil_regs.sv",
    "rtl/chest_clock_gate.sv",
    "rtl/chest_dispatch.sv",
    "rtl/chest_est_out.sv",
    "rtl/chest_lane.sv",
    "rtl/chest_lane_covariance.sv",
    "rtl/chest_lane_ctrl.sv",
    "rtl/chest_lane_freq_interp.sv",
    "rtl/chest_lane_intake.sv",
    "rtl/chest_lane_phase_sum.sv",
    "rtl/chest_lane_pilot_buffer.sv",
    "rtl/chest_lane_rotate.sv",
    "rtl/chest_lane_rotate_sine.sv",
    "rtl/chest_lane_tap_store.sv",
    "rtl/chest_lane_time_interp.sv",
    "rtl/chest_phase_fit.sv",
    "rtl/chest_phase_fit_angle.sv",
    "rtl/chest_phase_fit_model.sv",
    "rtl/chest_regfile_32x46.sv",
    "rtl/chest_reset_sync.sv",
    "rtl/chest_solver.sv",
    "rtl/chest_solver_arbiter.sv",
    "rtl/chest_solver_core.sv",
    "rtl/chest_solver_fma.sv",
    "rtl/chest_solver_front.sv",
    "rtl/chest_solver_recip.sv",
    "rtl/chest_solver_writer.sv",
    "rtl/chest_sram_256x128.sv",
    "rtl/chest_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axil_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chest_tb",
    "files": [
      "tb/chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload3",
      "+test=workload1",
      "+test=mixed",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_axil +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=axil"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chest_model/top.py",
  "macros": [
    "chest_lane",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chest/config.mk",
    "sdc": [
      "constraints/chest.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_layer_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}