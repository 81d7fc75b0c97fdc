module chest_lane_ctrl
  import chest_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dsc_valid,
  input  logic [DSC_W-1:0]        dsc_data,

  output logic                    in_start,
  output logic [NPRB_BITS-1:0]    in_nprb,
  output logic                    in_occ,
  output logic [1:0]              in_dmrs_count,
  output logic                    wr_side,
  input  logic                    ls_valid,
  input  logic                    ls_last,
  input  logic [NSB_BITS-1:0]     in_nsb,
  input  logic                    cov_clearing,

  input  logic                    slv_grant,
  input  logic                    slv_rd,
  input  logic [SUBBAND_BITS-1:0] slv_rd_addr,
  input  logic                    slv_done,
  output logic                    slv_req,
  output logic [NSB_BITS-1:0]     slv_nsb,
  output logic [2:0]              fit_present,
  output logic [11:0]             fit_pos,
  output logic [2:0]              fit_dwell,

  output logic                    out_start,
  output logic                    out_side,
  output logic [NPRB_BITS-1:0]    out_nprb,
  output logic [1:0]              out_dmrs_count,
  output logic [3:0]              out_pos0,
  output logic [3:0]              out_pos1,
  output logic [3:0]              out_pos2,
  input  logic                    out_taps_done,
  input  logic                    out_done,

  output logic                    sts_ready,
  output logic                    sts_busy,
  output logic                    sts_done
);

  localparam int DRAIN = 4;

  // intake fields straight from the lane's descriptor register, which holds
  // them until the lane takes its next descriptor
  assign in_start = dsc_valid;
  assign in_nprb = dsc_data[DSC_NPRB_LSB +: NPRB_BITS];
  assign in_occ = dsc_data[DSC_OCC];
  assign in_dmrs_count = dsc_data[DSC_COUNT_LSB +: 2];

  // bank state after reset
  logic cleared;
  logic banks_clean;
  logic last_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (!cov_clearing) begin
      cleared <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      banks_clean <= 1'b0;
    end else if (in_start) begin
      banks_clean <= 1'b0;
    end else if (last_read || (!cleared && !cov_clearing)) begin
      banks_clean <= 1'b1;
    end
  end

  // pilot-buffer sides
  logic       next_side;
  logic       in_side;
  logic [1:0] side_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_side <= 1'b0;
      in_side <= 1'b0;
    end else if (in_start) begin
      next_side <= !next_side;
      in_side <= next_side;
    end
  end

  assign wr_side = in_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_busy <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (in_start && (next_side == side[0])) begin
          side_busy[side] <= 1'b1;
        end else if (out_taps_done && (out_side == side[0])) begin
          side_busy[side] <= 1'b0;
        end
      end
    end
  end

  // intake slot
  logic             in_active;
  logic [DRAIN-1:0] drain;
  logic             in_drained;
  logic             in_move;
  logic             sv_full;

  assign in_move = in_drained && !sv_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_active <= 1'b0;
      drain <= '0;
      in_drained <= 1'b0;
    end else begin
      drain <= {drain[DRAIN-2:0], ls_valid && ls_last};
      if (in_start) begin
        in_active <= 1'b1;
      end else if (in_move) begin
        in_active <= 1'b0;
      end
      if (drain[DRAIN-1]) begin
        in_drained <= 1'b1;
      end else if (in_move) begin
        in_drained <= 1'b0;
      end
    end
  end

  // solve slot
  logic                    sv_asked;
  logic                    sv_solving;
  logic                    taps_free;
  logic                    sv_side;
  logic [NPRB_BITS-1:0]    sv_nprb;
  logic [1:0]              sv_count;
  logic [SUBBAND_BITS-1:0] sv_last_subband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sv_full <= 1'b0;
      sv_asked <= 1'b0;
      sv_solving <= 1'b0;
      slv_req <= 1'b0;
      taps_free <= 1'b1;
    end else begin
      if (in_move) begin
        sv_full <= 1'b1;
        sv_asked <= 1'b0;
      end else if (slv_done) begin
        sv_full <= 1'b0;
      end
      if (sv_full && !sv_asked && taps_free) begin
        sv_asked <= 1'b1;
        slv_req <= 1'b1;
      end else if (slv_grant) begin
        slv_req <= 1'b0;
      end
      if (slv_grant) begin
        sv_solving <= 1'b1;
      end else if (slv_done) begin
        sv_solving <= 1'b0;
      end
      if (sv_full && !sv_asked && taps_free) begin
        taps_free <= 1'b0;
      end else if (out_taps_done) begin
        taps_free <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_move) begin
      slv_nsb <= in_nsb;
      sv_last_subband <= SUBBAND_BITS'(in_nsb - 1'b1);
      sv_side <= in_side;
      sv_nprb <= in_nprb;
      sv_count <= in_dmrs_count;
      fit_pos <= dsc_data[DSC_POS0_LSB +: 12];
      fit_dwell <= dsc_data[DSC_DWELL_LSB +: 3];
      for (int m = 0; m < 3; m++) begin
        fit_present[m] <= (2'(m) < in_dmrs_count);
      end
    end
  end

  assign last_read = slv_rd && sv_solving && (slv_rd_addr == sv_last_subband);

  // output slot
  logic out_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_start <= slv_done && sv_full;
      if (slv_done && sv_full) begin
        out_active <= 1'b1;
      end else if (out_done) begin
        out_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slv_done && sv_full) begin
      out_side <= sv_side;
      out_nprb <= sv_nprb;
      out_dmrs_count <= sv_count;
      out_pos0 <= fit_pos[3:0];
      out_pos1 <= fit_pos[7:4];
      out_pos2 <= fit_pos[11:8];
    end
  end

  // status
  assign sts_ready = banks_clean && !in_active && !side_busy[next_side];
  assign sts_busy = in_active || sv_full || out_active;
  assign sts_done = out_done;

  // the banks hold one beam-layer, so an intake must wait for the solver's
  // last read of the one before
  property intake_after_readout;
    @(posedge clk) disable iff (!rst_n)
      in_start |-> banks_clean;
  endproperty
  assert property (intake_after_readout);

  property output_slot_free;
    @(posedge clk) disable iff (!rst_n)
      (slv_done && sv_full) |-> !out_active;
  endproperty
  assert property (output_slot_free);

endmodule
