module chest_lane_intake
  import chest_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_start,
  input  logic [NPRB_BITS-1:0]    in_nprb,
  input  logic                    in_occ,
  input  logic [1:0]              in_dmrs_count,
  output logic [NSB_BITS-1:0]     in_nsb,

  input  logic                    pil_valid,
  input  logic [PILOT_W-1:0]      pil_data,

  output logic                    ls_valid,
  output logic [PILOT_W-1:0]      ls_data,
  output logic [1:0]              ls_sym,
  output logic [INDEX_BITS-1:0]   ls_index,
  output logic [SUBBAND_BITS-1:0] ls_subband,
  output logic [4:0]              ls_offset,
  output logic                    ls_first,
  output logic                    ls_last_sym,
  output logic                    ls_last
);

  // beam-layer shape, taken at in_start
  logic [INDEX_BITS-1:0]   last_index;
  logic [4:0]              width_last;
  logic [1:0]              last_sym;
  logic                    occ;
  logic [INDEX_BITS-1:0]   pilots;
  logic [NPRB_BITS+1:0]    nprb_triple;
  logic [4:0]              width;
  logic [3:0]              width_unused;

  // subband width w = ceil(6 nprb / 32) = ceil(3 nprb / 16)
  assign pilots = INDEX_BITS'(6 * in_nprb);
  assign nprb_triple = (NPRB_BITS + 2)'(3 * in_nprb);
  assign {width, width_unused} = nprb_triple + (NPRB_BITS + 2)'(15);

  always_ff @(posedge clk) begin
    if (in_start) begin
      last_index <= pilots - 1'b1;
      width_last <= width - 1'b1;
      last_sym <= (in_dmrs_count == 2'd0) ? 2'd0 : in_dmrs_count - 1'b1;
      occ <= in_occ;
    end
  end

  // position of the next pilot
  logic                    active;
  logic [INDEX_BITS-1:0]   index;
  logic [1:0]              sym;
  logic [SUBBAND_BITS-1:0] subband;
  logic [4:0]              fill;
  logic                    take;
  logic                    symbol_end;
  logic                    layer_end;

  assign take = pil_valid && active;
  assign symbol_end = (index == last_index);
  assign layer_end = symbol_end && (sym == last_sym);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (in_start) begin
      active <= 1'b1;
    end else if (take && layer_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      index <= '0;
      sym <= '0;
      subband <= '0;
      fill <= '0;
    end else if (take) begin
      if (symbol_end) begin
        index <= '0;
        sym <= sym + 1'b1;
        subband <= '0;
        fill <= '0;
      end else begin
        index <= index + 1'b1;
        if (fill == width_last) begin
          fill <= '0;
          subband <= subband + 1'b1;
        end else begin
          fill <= fill + 1'b1;
        end
      end
    end
  end

  // subbands used, counted on the first symbol
  always_ff @(posedge clk) begin
    if (take && symbol_end && sym == 2'd0) begin
      in_nsb <= NSB_BITS'(subband) + 1'b1;
    end
  end

  // estimate: odd pilots negated under the cover code, -32768 becomes 32767
  logic signed [15:0] pilot_i;
  logic signed [15:0] pilot_q;
  logic               negate;
  logic [15:0]        estimate_i;
  logic [15:0]        estimate_q;

  assign pilot_i = pil_data[15:0];
  assign pilot_q = pil_data[31:16];
  assign negate = occ && index[0];

  always_comb begin
    estimate_i = pilot_i;
    estimate_q = pilot_q;
    if (negate) begin
      estimate_i = (pilot_i == -16'sd32768) ? 16'h7fff : -pilot_i;
      estimate_q = (pilot_q == -16'sd32768) ? 16'h7fff : -pilot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_valid <= 1'b0;
    end else begin
      ls_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ls_data <= {estimate_q, estimate_i};
      ls_sym <= sym;
      ls_index <= index;
      ls_subband <= subband;
      ls_offset <= fill;
      ls_first <= (index == '0);
      ls_last_sym <= symbol_end;
      ls_last <= layer_end;
    end
  end

  // clamped shape, pilots only inside a beam-layer
  assert property (@(posedge clk) disable iff (!rst_n) in_start |-> (in_nprb >= 1 && in_nprb <= NPRB_BITS'(MAX_PRB)));

  assert property (@(posedge clk) disable iff (!rst_n) pil_valid |-> active && !in_start);

endmodule
