module chest_lane
  import chest_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  input  logic                dsc_valid,
  input  logic [DSC_W-1:0]    dsc_data,
  input  logic                pil_valid,
  input  logic [PILOT_W-1:0]  pil_data,

  output logic                sts_ready,
  output logic                sts_busy,
  output logic                sts_done,
  output logic                sts_sat,

  output logic                slv_req,
  input  logic                slv_grant,
  output logic [NSB_BITS-1:0] slv_nsb,
  input  logic                slv_rd,
  input  logic [4:0]          slv_rd_addr,
  output logic [BIN_W-1:0]    slv_cov,
  input  logic                slv_wr,
  input  logic [6:0]          slv_wr_addr,
  input  logic [TAPSET_W-1:0] slv_wr_data,
  input  logic                slv_done,

  output logic [SUM_W-1:0]    fit_sum,
  output logic [2:0]          fit_present,
  output logic [11:0]         fit_pos,
  output logic [2:0]          fit_dwell,
  input  logic                fit_wr,
  input  logic [MODEL_W-1:0]  fit_model,

  output logic                est_valid,
  output logic [EST_W-1:0]    est_data
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // the top's reset copy, retimed once more
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // input registers
  logic                dsc_valid_q;
  logic [DSC_W-1:0]    dsc_data_q;
  logic                pil_valid_q;
  logic [PILOT_W-1:0]  pil_data_q;
  logic                slv_grant_q;
  logic                slv_rd_q;
  logic [4:0]          slv_rd_addr_q;
  logic                slv_wr_q;
  logic [6:0]          slv_wr_addr_q;
  logic [TAPSET_W-1:0] slv_wr_data_q;
  logic                slv_done_q;
  logic                fit_wr_q;
  logic [MODEL_W-1:0]  fit_model_q;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      dsc_valid_q <= 1'b0;
      pil_valid_q <= 1'b0;
      slv_grant_q <= 1'b0;
      slv_rd_q <= 1'b0;
      slv_wr_q <= 1'b0;
      slv_done_q <= 1'b0;
      fit_wr_q <= 1'b0;
    end else begin
      dsc_valid_q <= dsc_valid;
      pil_valid_q <= pil_valid;
      slv_grant_q <= slv_grant;
      slv_rd_q <= slv_rd;
      slv_wr_q <= slv_wr;
      slv_done_q <= slv_done;
      fit_wr_q <= fit_wr;
    end
  end

  // the descriptor bus is shared by all lanes, so only this lane's strobe loads it
  always_ff @(posedge clk) begin
    if (dsc_valid) begin
      dsc_data_q <= dsc_data;
    end
    pil_data_q <= pil_data;
    slv_rd_addr_q <= slv_rd_addr;
    slv_wr_addr_q <= slv_wr_addr;
    slv_wr_data_q <= slv_wr_data;
    fit_model_q <= fit_model;
  end

  // control
  logic                    in_start;
  logic [NPRB_BITS-1:0]    in_nprb;
  logic                    in_occ;
  logic [1:0]              in_dmrs_count;
  logic [NSB_BITS-1:0]     in_nsb;
  logic                    wr_side;
  logic                    cov_clearing;
  logic                    cov_sat;
  logic                    ctrl_req;
  logic [NSB_BITS-1:0]     ctrl_nsb;
  logic [2:0]              ctrl_present;
  logic [11:0]             ctrl_pos;
  logic [2:0]              ctrl_dwell;
  logic                    out_start;
  logic                    out_side;
  logic [NPRB_BITS-1:0]    out_nprb;
  logic [1:0]              out_dmrs_count;
  logic [3:0]              out_pos0;
  logic [3:0]              out_pos1;
  logic [3:0]              out_pos2;
  logic                    out_taps_done;
  logic                    out_done;
  logic                    ctrl_ready;
  logic                    ctrl_busy;
  logic                    ctrl_done;

  // LS stream
  logic                    ls_valid;
  logic [PILOT_W-1:0]      ls_data;
  logic [1:0]              ls_sym;
  logic [INDEX_BITS-1:0]   ls_index;
  logic [SUBBAND_BITS-1:0] ls_subband;
  logic [4:0]              ls_offset;
  logic                    ls_first;
  logic                    ls_last_sym;
  logic                    ls_last;

  chest_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .dsc_valid      (dsc_valid_q),
    .dsc_data       (dsc_data_q),
    .in_start       (in_start),
    .in_nprb        (in_nprb),
    .in_occ         (in_occ),
    .in_dmrs_count  (in_dmrs_count),
    .wr_side        (wr_side),
    .ls_valid       (ls_valid),
    .ls_last        (ls_last),
    .in_nsb         (in_nsb),
    .cov_clearing   (cov_clearing),
    .slv_grant      (slv_grant_q),
    .slv_rd         (slv_rd_q),
    .slv_rd_addr    (slv_rd_addr_q),
    .slv_done       (slv_done_q),
    .slv_req        (ctrl_req),
    .slv_nsb        (ctrl_nsb),
    .fit_present    (ctrl_present),
    .fit_pos        (ctrl_pos),
    .fit_dwell      (ctrl_dwell),
    .out_start      (out_start),
    .out_side       (out_side),
    .out_nprb       (out_nprb),
    .out_dmrs_count (out_dmrs_count),
    .out_pos0       (out_pos0),
    .out_pos1       (out_pos1),
    .out_pos2       (out_pos2),
    .out_taps_done  (out_taps_done),
    .out_done       (out_done),
    .sts_ready      (ctrl_ready),
    .sts_busy       (ctrl_busy),
    .sts_done       (ctrl_done)
  );

  // intake
  chest_lane_intake u_intake (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .in_start      (in_start),
    .in_nprb       (in_nprb),
    .in_occ        (in_occ),
    .in_dmrs_count (in_dmrs_count),
    .pil_valid     (pil_valid_q),
    .pil_data      (pil_data_q),
    .ls_valid      (ls_valid),
    .ls_data       (ls_data),
    .ls_sym        (ls_sym),
    .ls_index      (ls_index),
    .ls_subband    (ls_subband),
    .ls_offset     (ls_offset),
    .ls_first      (ls_first),
    .ls_last_sym   (ls_last_sym),
    .ls_last       (ls_last),
    .in_nsb        (in_nsb)
  );

  chest_lane_covariance u_covariance (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_mode    (test_mode),
    .ls_valid     (ls_valid),
    .ls_data      (ls_data),
    .ls_subband   (ls_subband),
    .ls_offset    (ls_offset),
    .cov_rd       (slv_rd_q),
    .cov_rd_addr  (slv_rd_addr_q),
    .cov_rd_data  (slv_cov),
    .cov_clearing (cov_clearing),
    .cov_sat      (cov_sat)
  );

  logic [FIT_SUM_W-1:0] sums;

  chest_lane_phase_sum u_phase_sum (
    .clk       (clk),
    .sum_clear (in_start),
    .ls_valid  (ls_valid),
    .ls_data   (ls_data),
    .ls_sym    (ls_sym),
    .sums      (sums)
  );

  // output path
  logic               rd_en;
  logic               rd_side;
  logic [8:0]         rd_addr;
  logic [127:0]       rd_data;
  logic               tap_rd;
  logic [6:0]         tap_set;
  logic [TAPSET_W-1:0] taps;
  logic               sub_start;
  logic               sub_last;
  logic [35:0]        fir0;
  logic [35:0]        fir1;
  logic [35:0]        fir2;
  logic               phasor_valid;
  logic [31:0]        phasor;
  logic [3:0]         rot_symbol;
  logic               v_valid;
  logic               v_last;
  logic [37:0]        v;
  logic               rot_valid;
  logic [EST_W-1:0]   rot_data;

  chest_lane_pilot_buffer u_pilot_buffer (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_mode   (test_mode),
    .wr_side     (wr_side),
    .ls_valid    (ls_valid),
    .ls_data     (ls_data),
    .ls_sym      (ls_sym),
    .ls_index    (ls_index),
    .ls_last_sym (ls_last_sym),
    .rd_en       (rd_en),
    .rd_side     (rd_side),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  chest_lane_tap_store u_tap_store (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (slv_wr_q),
    .wr_set    (slv_wr_addr_q),
    .wr_data   (slv_wr_data_q),
    .rd_en     (tap_rd),
    .rd_set    (tap_set),
    .rd_taps   (taps)
  );

  chest_lane_freq_interp u_freq_interp (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .out_start      (out_start),
    .out_side       (out_side),
    .out_nprb       (out_nprb),
    .out_dmrs_count (out_dmrs_count),
    .rd_en          (rd_en),
    .rd_side        (rd_side),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .tap_rd         (tap_rd),
    .tap_set        (tap_set),
    .taps           (taps),
    .out_taps_done  (out_taps_done),
    .sub_start      (sub_start),
    .sub_last       (sub_last),
    .fir0           (fir0),
    .fir1           (fir1),
    .fir2           (fir2)
  );

  chest_lane_time_interp u_time_interp (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .out_start      (out_start),
    .out_dmrs_count (out_dmrs_count),
    .out_pos0       (out_pos0),
    .out_pos1       (out_pos1),
    .out_pos2       (out_pos2),
    .sub_start      (sub_start),
    .sub_last       (sub_last),
    .fir0           (fir0),
    .fir1           (fir1),
    .fir2           (fir2),
    .phasor_valid   (phasor_valid),
    .phasor         (phasor),
    .rot_symbol     (rot_symbol),
    .v_valid        (v_valid),
    .v_last         (v_last),
    .v              (v)
  );

  chest_lane_rotate u_rotate (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_mode    (test_mode),
    .fit_wr       (fit_wr_q),
    .fit_model    (fit_model_q),
    .out_start    (out_start),
    .out_pos0     (out_pos0),
    .out_pos1     (out_pos1),
    .out_pos2     (out_pos2),
    .rot_symbol   (rot_symbol),
    .v_valid      (v_valid),
    .v_last       (v_last),
    .v            (v),
    .sub_start    (sub_start),
    .phasor_valid (phasor_valid),
    .phasor       (phasor),
    .est_valid    (rot_valid),
    .est_data     (rot_data),
    .out_done     (out_done)
  );

  // output registers. slv_cov leaves the covariance's own read register,
  // which keeps the solver's round trip at three cycles.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      sts_ready <= 1'b0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_sat <= 1'b0;
      slv_req <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      sts_ready <= ctrl_ready;
      sts_busy <= ctrl_busy;
      sts_done <= ctrl_done;
      sts_sat <= cov_sat;
      slv_req <= ctrl_req;
      est_valid <= rot_valid;
    end
  end

  // symbol sums, one a cycle after the grant. The intake of the next
  // beam-layer waits for the last covariance read, so the sums still hold.
  logic [2:0] sum_step;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      sum_step <= '0;
    end else begin
      sum_step <= {sum_step[1:0], slv_grant_q};
    end
  end

  always_ff @(posedge clk) begin
    slv_nsb <= ctrl_nsb;
    fit_present <= ctrl_present;
    fit_pos <= ctrl_pos;
    fit_dwell <= ctrl_dwell;
    for (int m = 0; m < 3; m++) begin
      if (sum_step[m]) begin
        fit_sum <= sums[m*SUM_W +: SUM_W];
      end
    end
    if (rot_valid) begin
      est_data <= rot_data;
    end
  end

endmodule
