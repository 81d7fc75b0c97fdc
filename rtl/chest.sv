module chest
  import chest_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axil_clk,
  input  logic                   axil_rst_n,

  input  logic [PILOT_W-1:0]     pil_data,
  input  logic                   pil_valid,
  output logic                   pil_ready,
  input  logic [DSC_W-1:0]       dsc_data,
  input  logic                   dsc_valid,
  output logic                   dsc_ready,

  output logic [LANES*EST_W-1:0] est_data,
  output logic [LANES-1:0]       est_valid,

  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_ready_rst_n;
  logic core_rst_n;
  logic axil_ready_rst_n;
  logic axil_logic_rst_n;

  chest_reset_sync u_reset_sync (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_n            (rst_n),
    .axil_rst_n       (axil_rst_n),
    .test_mode        (test_mode),
    .core_ready_rst_n (core_ready_rst_n),
    .core_rst_n       (core_rst_n),
    .axil_ready_rst_n (axil_ready_rst_n),
    .axil_logic_rst_n (axil_logic_rst_n)
  );

  // dispatcher
  logic [LANES-1:0]   lane_dsc_valid;
  logic [DSC_W-1:0]   lane_dsc_data;
  logic [LANES-1:0]   lane_pil_valid;
  logic [PILOT_W-1:0] lane_pil_data;
  logic [LANES-1:0]   sts_ready;
  logic               dsc_taken;

  chest_dispatch u_dispatch (
    .clk            (clk),
    .ready_rst_n    (core_ready_rst_n),
    .rst_n          (core_rst_n),
    .dsc_data       (dsc_data),
    .dsc_valid      (dsc_valid),
    .dsc_ready      (dsc_ready),
    .pil_data       (pil_data),
    .pil_valid      (pil_valid),
    .pil_ready      (pil_ready),
    .lane_ready     (sts_ready),
    .lane_dsc_valid (lane_dsc_valid),
    .lane_dsc_data  (lane_dsc_data),
    .lane_pil_valid (lane_pil_valid),
    .lane_pil_data  (lane_pil_data),
    .dsc_taken      (dsc_taken)
  );

  // lanes
  logic [LANES-1:0]                sts_busy;
  logic [LANES-1:0]                sts_done;
  logic [LANES-1:0]                sts_sat;
  logic [LANES-1:0]                slv_req;
  logic [LANES-1:0]                slv_grant;
  logic [LANES-1:0][NSB_BITS-1:0]  slv_nsb;
  logic [LANES-1:0]                slv_rd;
  logic [4:0]                      slv_rd_addr;
  logic [LANES-1:0][BIN_W-1:0]     slv_cov;
  logic [LANES-1:0]                slv_wr;
  logic [6:0]                      slv_wr_addr;
  logic [TAPSET_W-1:0]             slv_wr_data;
  logic [LANES-1:0]                slv_done;
  logic [LANES-1:0][SUM_W-1:0]     fit_sum;
  logic [LANES-1:0][2:0]           fit_present;
  logic [LANES-1:0][11:0]          fit_pos;
  logic [LANES-1:0][2:0]           fit_dwell;
  logic [LANES-1:0]                fit_wr;
  logic [MODEL_W-1:0]              fit_model;
  logic [LANES-1:0]                lane_est_valid;
  logic [LANES*EST_W-1:0]          lane_est_data;

  chest_lane u_lane0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[0]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[0]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[0]),
    .sts_busy    (sts_busy[0]),
    .sts_done    (sts_done[0]),
    .sts_sat     (sts_sat[0]),
    .slv_req     (slv_req[0]),
    .slv_grant   (slv_grant[0]),
    .slv_nsb     (slv_nsb[0]),
    .slv_rd      (slv_rd[0]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[0]),
    .slv_wr      (slv_wr[0]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[0]),
    .fit_sum     (fit_sum[0]),
    .fit_present (fit_present[0]),
    .fit_pos     (fit_pos[0]),
    .fit_dwell   (fit_dwell[0]),
    .fit_wr      (fit_wr[0]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[0]),
    .est_data    (lane_est_data[0*EST_W +: EST_W])
  );

  chest_lane u_lane1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[1]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[1]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[1]),
    .sts_busy    (sts_busy[1]),
    .sts_done    (sts_done[1]),
    .sts_sat     (sts_sat[1]),
    .slv_req     (slv_req[1]),
    .slv_grant   (slv_grant[1]),
    .slv_nsb     (slv_nsb[1]),
    .slv_rd      (slv_rd[1]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[1]),
    .slv_wr      (slv_wr[1]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[1]),
    .fit_sum     (fit_sum[1]),
    .fit_present (fit_present[1]),
    .fit_pos     (fit_pos[1]),
    .fit_dwell   (fit_dwell[1]),
    .fit_wr      (fit_wr[1]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[1]),
    .est_data    (lane_est_data[1*EST_W +: EST_W])
  );

  chest_lane u_lane2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[2]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[2]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[2]),
    .sts_busy    (sts_busy[2]),
    .sts_done    (sts_done[2]),
    .sts_sat     (sts_sat[2]),
    .slv_req     (slv_req[2]),
    .slv_grant   (slv_grant[2]),
    .slv_nsb     (slv_nsb[2]),
    .slv_rd      (slv_rd[2]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[2]),
    .slv_wr      (slv_wr[2]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[2]),
    .fit_sum     (fit_sum[2]),
    .fit_present (fit_present[2]),
    .fit_pos     (fit_pos[2]),
    .fit_dwell   (fit_dwell[2]),
    .fit_wr      (fit_wr[2]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[2]),
    .est_data    (lane_est_data[2*EST_W +: EST_W])
  );

  chest_lane u_lane3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[3]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[3]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[3]),
    .sts_busy    (sts_busy[3]),
    .sts_done    (sts_done[3]),
    .sts_sat     (sts_sat[3]),
    .slv_req     (slv_req[3]),
    .slv_grant   (slv_grant[3]),
    .slv_nsb     (slv_nsb[3]),
    .slv_rd      (slv_rd[3]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[3]),
    .slv_wr      (slv_wr[3]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[3]),
    .fit_sum     (fit_sum[3]),
    .fit_present (fit_present[3]),
    .fit_pos     (fit_pos[3]),
    .fit_dwell   (fit_dwell[3]),
    .fit_wr      (fit_wr[3]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[3]),
    .est_data    (lane_est_data[3*EST_W +: EST_W])
  );

  chest_lane u_lane4 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[4]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[4]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[4]),
    .sts_busy    (sts_busy[4]),
    .sts_done    (sts_done[4]),
    .sts_sat     (sts_sat[4]),
    .slv_req     (slv_req[4]),
    .slv_grant   (slv_grant[4]),
    .slv_nsb     (slv_nsb[4]),
    .slv_rd      (slv_rd[4]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[4]),
    .slv_wr      (slv_wr[4]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[4]),
    .fit_sum     (fit_sum[4]),
    .fit_present (fit_present[4]),
    .fit_pos     (fit_pos[4]),
    .fit_dwell   (fit_dwell[4]),
    .fit_wr      (fit_wr[4]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[4]),
    .est_data    (lane_est_data[4*EST_W +: EST_W])
  );

  chest_lane u_lane5 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[5]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[5]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[5]),
    .sts_busy    (sts_busy[5]),
    .sts_done    (sts_done[5]),
    .sts_sat     (sts_sat[5]),
    .slv_req     (slv_req[5]),
    .slv_grant   (slv_grant[5]),
    .slv_nsb     (slv_nsb[5]),
    .slv_rd      (slv_rd[5]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[5]),
    .slv_wr      (slv_wr[5]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[5]),
    .fit_sum     (fit_sum[5]),
    .fit_present (fit_present[5]),
    .fit_pos     (fit_pos[5]),
    .fit_dwell   (fit_dwell[5]),
    .fit_wr      (fit_wr[5]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[5]),
    .est_data    (lane_est_data[5*EST_W +: EST_W])
  );

  chest_lane u_lane6 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[6]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[6]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[6]),
    .sts_busy    (sts_busy[6]),
    .sts_done    (sts_done[6]),
    .sts_sat     (sts_sat[6]),
    .slv_req     (slv_req[6]),
    .slv_grant   (slv_grant[6]),
    .slv_nsb     (slv_nsb[6]),
    .slv_rd      (slv_rd[6]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[6]),
    .slv_wr      (slv_wr[6]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[6]),
    .fit_sum     (fit_sum[6]),
    .fit_present (fit_present[6]),
    .fit_pos     (fit_pos[6]),
    .fit_dwell   (fit_dwell[6]),
    .fit_wr      (fit_wr[6]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[6]),
    .est_data    (lane_est_data[6*EST_W +: EST_W])
  );

  chest_lane u_lane7 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'b0000),
    .scan_out    (),
    .dsc_valid   (lane_dsc_valid[7]),
    .dsc_data    (lane_dsc_data),
    .pil_valid   (lane_pil_valid[7]),
    .pil_data    (lane_pil_data),
    .sts_ready   (sts_ready[7]),
    .sts_busy    (sts_busy[7]),
    .sts_done    (sts_done[7]),
    .sts_sat     (sts_sat[7]),
    .slv_req     (slv_req[7]),
    .slv_grant   (slv_grant[7]),
    .slv_nsb     (slv_nsb[7]),
    .slv_rd      (slv_rd[7]),
    .slv_rd_addr (slv_rd_addr),
    .slv_cov     (slv_cov[7]),
    .slv_wr      (slv_wr[7]),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .slv_done    (slv_done[7]),
    .fit_sum     (fit_sum[7]),
    .fit_present (fit_present[7]),
    .fit_pos     (fit_pos[7]),
    .fit_dwell   (fit_dwell[7]),
    .fit_wr      (fit_wr[7]),
    .fit_model   (fit_model),
    .est_valid   (lane_est_valid[7]),
    .est_data    (lane_est_data[7*EST_W +: EST_W])
  );

  // registered copies of the lane outputs for the shared units
  logic [LANES-1:0]                lane_req;
  logic [LANES-1:0][NSB_BITS-1:0]  lane_nsb;
  logic [LANES-1:0][BIN_W-1:0]     lane_cov;
  logic [LANES-1:0][SUM_W-1:0]     lane_sum;
  logic [LANES-1:0][2:0]           lane_present;
  logic [LANES-1:0][11:0]          lane_pos;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_req <= '0;
    end else begin
      lane_req <= slv_req;
    end
  end

  always_ff @(posedge clk) begin
    lane_nsb <= slv_nsb;
    lane_cov <= slv_cov;
    lane_sum <= fit_sum;
    lane_present <= fit_present;
    lane_pos <= fit_pos;
  end

  // solver
  logic [3:0] cfg_load_shift;
  logic [3:0] cfg_pivot_shift;
  logic       solve_max_clear;
  logic [7:0] solve_max;
  logic       solver_busy;
  logic       grant;
  logic [2:0] grant_lane;

  chest_solver u_solver (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_req        (lane_req),
    .lane_nsb        (lane_nsb),
    .lane_cov        (lane_cov),
    .dsc_valid       (lane_dsc_valid),
    .dsc_nprb        (lane_dsc_data[DSC_NPRB_LSB +: NPRB_BITS]),
    .slv_grant       (slv_grant),
    .slv_rd          (slv_rd),
    .slv_rd_addr     (slv_rd_addr),
    .slv_wr          (slv_wr),
    .slv_wr_addr     (slv_wr_addr),
    .slv_wr_data     (slv_wr_data),
    .slv_done        (slv_done),
    .cfg_load_shift  (cfg_load_shift),
    .cfg_pivot_shift (cfg_pivot_shift),
    .solve_max_clear (solve_max_clear),
    .solve_max       (solve_max),
    .busy            (solver_busy),
    .grant           (grant),
    .grant_lane      (grant_lane)
  );

  // phase fit
  logic fit_busy;

  chest_phase_fit u_phase_fit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .grant        (grant),
    .grant_lane   (grant_lane),
    .fit_sum      (lane_sum),
    .fit_present  (lane_present),
    .fit_pos      (lane_pos),
    .fit_wr       (fit_wr),
    .fit_model    (fit_model),
    .busy         (fit_busy)
  );

  // estimate row
  chest_est_out u_est_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lane_est_valid (lane_est_valid),
    .lane_est_data  (lane_est_data),
    .est_valid      (est_valid),
    .est_data       (est_data)
  );

  // registers
  chest_axil_regs u_axil_regs (
    .axil_clk         (axil_clk),
    .axil_ready_rst_n (axil_ready_rst_n),
    .axil_rst_n       (axil_logic_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .cfg_load_shift   (cfg_load_shift),
    .cfg_pivot_shift  (cfg_pivot_shift),
    .solve_max_clear  (solve_max_clear),
    .lane_busy        (sts_busy),
    .lane_ready       (sts_ready),
    .lane_sat         (sts_sat),
    .lane_done        (sts_done),
    .dsc_taken        (dsc_taken),
    .solver_busy      (solver_busy || fit_busy),
    .solve_max        (solve_max)
  );

endmodule
