module chest_lane_covariance #(
  parameter int TAPS = chest_pkg::TAPS,
  localparam int PILOT_W = chest_pkg::PILOT_W,
  localparam int SUBBAND_BITS = chest_pkg::SUBBAND_BITS,
  localparam int BIN_PART = chest_pkg::BIN_PART,
  localparam int BIN_W = chest_pkg::BIN_W
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    ls_valid,
  input  logic [PILOT_W-1:0]      ls_data,
  input  logic [SUBBAND_BITS-1:0] ls_subband,
  input  logic [4:0]              ls_offset,

  input  logic                    cov_rd,
  input  logic [SUBBAND_BITS-1:0] cov_rd_addr,
  output logic [BIN_W-1:0]        cov_rd_data,
  output logic                    cov_clearing,
  output logic                    cov_sat
);

  localparam int TERM_BITS = 21;
  localparam int HALF_BITS = 26;
  localparam int FULL_BITS = TERM_BITS + 12;

  // pilot history, hist[k] is the pilot k places back
  logic [PILOT_W-1:0]      hist [TAPS];
  logic                    hist_valid;
  logic [SUBBAND_BITS-1:0] hist_subband;
  logic [TAPS-1:0]         hist_lag_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= ls_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ls_valid) begin
      hist[0] <= ls_data;
      for (int k = 1; k < TAPS; k++) begin
        hist[k] <= hist[k-1];
      end
      hist_subband <= ls_subband;
      // a product is kept only when both pilots lie in one subband
      for (int k = 0; k < TAPS; k++) begin
        hist_lag_ok[k] <= (ls_offset >= 5'(k));
      end
    end
  end

  // lag products, first stage
  logic                    part_valid;
  logic [SUBBAND_BITS-1:0] part_subband;
  logic [TAPS-1:0]         part_lag_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= hist_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_subband <= hist_subband;
    part_lag_ok <= hist_lag_ok;
  end

  // second stage: whole products, scaled and masked
  logic                    term_valid;
  logic [SUBBAND_BITS-1:0] term_subband;
  logic                    forward_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_subband <= part_subband;
  end

  assign forward_match = term_valid && (term_subband == part_subband);

  // bank port control
  logic                    clearing;
  logic                    clearing_q;
  logic [SUBBAND_BITS-1:0] clear_count;
  logic                    wr_en_q;
  logic [SUBBAND_BITS-1:0] wr_addr_q;
  logic                    bank_rd_en;
  logic [SUBBAND_BITS-1:0] bank_rd_addr;
  logic                    readout_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clearing_q <= 1'b1;
      clear_count <= '0;
    end else begin
      clearing_q <= clearing;
      if (clearing) begin
        clear_count <= clear_count + 1'b1;
        if (&clear_count) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign cov_clearing = clearing_q;

  // a read of the bin that is being written is skipped, its sum comes from
  // the forward register instead
  assign bank_rd_en = cov_rd || (part_valid && !forward_match);
  assign bank_rd_addr = cov_rd ? cov_rd_addr : part_subband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      readout_q <= 1'b0;
    end else begin
      wr_en_q <= clearing || cov_rd || part_valid;
      readout_q <= cov_rd;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      wr_addr_q <= clear_count;
    end else if (cov_rd) begin
      wr_addr_q <= cov_rd_addr;
    end else begin
      wr_addr_q <= part_subband;
    end
  end

  // one bank per lag
  logic [2*TAPS-1:0] overflow;
  logic [2*TAPS-1:0] overflow_q;
  logic [BIN_W-1:0]  bank_data [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_lag

    logic signed [15:0] now_i;
    logic signed [15:0] now_q;

    assign now_i = hist[0][15:0];
    assign now_q = hist[0][31:16];

    logic signed [TERM_BITS-1:0] real_scaled;
    logic signed [TERM_BITS-1:0] imag_scaled;
    logic [11:0]                 real_unused;
    logic [11:0]                 imag_unused;

    if (k == 0) begin : g_square
      logic [31:0] square_i;
      logic [31:0] square_q;

      always_ff @(posedge clk) begin
        square_i <= 32'(now_i * now_i);
        square_q <= 32'(now_q * now_q);
      end

      assign {real_scaled, real_unused} = FULL_BITS'(square_i) + FULL_BITS'(square_q);
      assign {imag_scaled, imag_unused} = '0;
    end else begin : g_cross
      logic signed [8:0] old_i_lo;
      logic signed [8:0] old_q_lo;
      logic signed [7:0] old_i_hi;
      logic signed [7:0] old_q_hi;

      assign old_i_lo = {1'b0, hist[k][7:0]};
      assign old_q_lo = {1'b0, hist[k][23:16]};
      assign old_i_hi = hist[k][15:8];
      assign old_q_hi = hist[k][31:24];

      // halves of the products, split on the older operand
      logic signed [HALF_BITS-1:0] real_lo;
      logic signed [HALF_BITS-1:0] real_hi;
      logic signed [HALF_BITS-1:0] imag_lo;
      logic signed [HALF_BITS-1:0] imag_hi;

      always_ff @(posedge clk) begin
        real_lo <= now_i * old_i_lo + now_q * old_q_lo;
        real_hi <= now_i * old_i_hi + now_q * old_q_hi;
        imag_lo <= now_q * old_i_lo - now_i * old_q_lo;
        imag_hi <= now_q * old_i_hi - now_i * old_q_hi;
      end

      assign {real_scaled, real_unused} = (FULL_BITS'(real_hi) <<< 8) + FULL_BITS'(real_lo);
      assign {imag_scaled, imag_unused} = (FULL_BITS'(imag_hi) <<< 8) + FULL_BITS'(imag_lo);
    end

    logic signed [TERM_BITS-1:0] term_re;
    logic signed [TERM_BITS-1:0] term_im;
    logic                        sel_forward;
    logic                        sel_bank;

    // terms are zero without a pilot, so an idle or clearing cycle writes 0
    always_ff @(posedge clk) begin
      if (part_valid && part_lag_ok[k]) begin
        term_re <= real_scaled;
        term_im <= imag_scaled;
      end else begin
        term_re <= '0;
        term_im <= '0;
      end
    end

    // the selects, like the write enable, are decided a cycle ahead, so the
    // loop starts at flip-flops and the bank's read data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sel_forward <= 1'b0;
        sel_bank <= 1'b0;
      end else begin
        sel_forward <= part_valid && forward_match;
        sel_bank <= part_valid && !forward_match;
      end
    end

    // accumulate loop: operand select, add, saturate, back to the bank
    logic [BIN_W-1:0]          rd_data;
    logic [BIN_W-1:0]          forward;
    logic [BIN_W-1:0]          operand;
    logic signed [BIN_PART:0]  sum_re;
    logic signed [BIN_PART:0]  sum_im;
    logic                      over_re;
    logic                      over_im;
    logic [BIN_PART-1:0]       sat_re;
    logic [BIN_PART-1:0]       sat_im;
    logic [BIN_W-1:0]          wr_data;

    assign operand = (forward & {BIN_W{sel_forward}}) | (rd_data & {BIN_W{sel_bank}});
    assign sum_re = $signed({operand[BIN_PART-1], operand[BIN_PART-1:0]}) + (BIN_PART+1)'(term_re);
    assign sum_im = $signed({operand[BIN_W-1], operand[BIN_W-1:BIN_PART]}) + (BIN_PART+1)'(term_im);
    assign over_re = sum_re[BIN_PART] ^ sum_re[BIN_PART-1];
    assign over_im = sum_im[BIN_PART] ^ sum_im[BIN_PART-1];
    assign sat_re = over_re ? {sum_re[BIN_PART], {(BIN_PART-1){!sum_re[BIN_PART]}}} : sum_re[BIN_PART-1:0];
    assign sat_im = over_im ? {sum_im[BIN_PART], {(BIN_PART-1){!sum_im[BIN_PART]}}} : sum_im[BIN_PART-1:0];
    assign wr_data = {sat_im, sat_re};

    // loaded every cycle, and selected only right after a write of the same bin
    always_ff @(posedge clk) begin
      forward <= wr_data;
    end

    assign overflow[2*k] = over_re;
    assign overflow[2*k+1] = over_im;

    chest_regfile_32x46 u_bank (
      .clk         (clk),
      .test_enable (test_mode),
      .rd_en       (bank_rd_en),
      .rd_addr     (bank_rd_addr),
      .rd_data     (rd_data),
      .wr_en       (wr_en_q),
      .wr_addr     (wr_addr_q),
      .wr_data     (wr_data)
    );

    assign bank_data[k] = rd_data;

  end

  // readout, one bin a cycle from lag 0 up
  logic [BIN_W-1:0] pending [1:TAPS-1];

  always_ff @(posedge clk) begin
    if (readout_q) begin
      cov_rd_data <= bank_data[0];
      for (int k = 1; k < TAPS; k++) begin
        pending[k] <= bank_data[k];
      end
    end else begin
      cov_rd_data <= pending[1];
      for (int k = 1; k < TAPS - 1; k++) begin
        pending[k] <= pending[k+1];
      end
      pending[TAPS-1] <= '0;
    end
  end

  // saturation flag, one cycle after the write so the loop ends at the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_q <= '0;
      cov_sat <= 1'b0;
    end else begin
      overflow_q <= overflow;
      cov_sat <= |overflow_q;
    end
  end

  // the solver reads a bin and clears it in the next cycle through the same
  // ports, so no pilot may be in the pipeline while a readout is under way
  logic pilots_in_flight;

  assign pilots_in_flight = ls_valid || hist_valid || part_valid || term_valid;

  assert property (@(posedge clk) disable iff (!rst_n) !(cov_rd && (pilots_in_flight || clearing)));

  // a readout holds the output for TAPS cycles
  for (genvar k = 1; k < TAPS; k++) begin : g_readout_gap
    assert property (@(posedge clk) disable iff (!rst_n) $past(cov_rd, k) |-> !cov_rd);
  end

  // no read of a bin in its write cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(bank_rd_en && wr_en_q && bank_rd_addr == wr_addr_q));

endmodule
