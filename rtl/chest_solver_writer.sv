module chest_solver_writer #(
  parameter int TAPS = 4,
  parameter int LANES = 8,
  localparam int RHS = (TAPS - 1) / 2 + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic                   fallback,
  input  logic signed [19:0]     x_re [TAPS][RHS],
  input  logic signed [19:0]     x_im [TAPS][RHS],
  input  logic [4:0]             subband,
  input  logic                   first,
  input  logic                   last,
  input  logic [LANES-1:0]       lane_select,

  output logic [LANES-1:0]       slv_wr,
  output logic [6:0]             slv_wr_addr,
  output logic [32*TAPS-1:0]     slv_wr_data,
  output logic                   final_write
);

  localparam int T0 = (TAPS - 1) / 2;
  localparam int U0 = 2 * T0;
  localparam int U_LAST = 2 * TAPS - 1;

  // window position u of the set being written
  logic       run;
  logic [3:0] u;
  logic       more;
  logic [3:0] u_next;

  always_comb begin
    more = 1'b1;
    u_next = u + 4'd1;
    if (u == 4'(U0 + 1)) begin
      if (first) begin
        u_next = 4'd0;
      end else if (last) begin
        u_next = 4'(U0 + 2);
      end else begin
        more = 1'b0;
      end
    end else if (u == 4'(U0 - 1)) begin
      if (last) begin
        u_next = 4'(U0 + 2);
      end else begin
        more = 1'b0;
      end
    end else if (u == 4'(U_LAST)) begin
      more = 1'b0;
    end
  end

  logic active;

  assign active = start || run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      u <= 4'(U0);
    end else if (active) begin
      run <= more;
      u <= more ? u_next : 4'(U0);
    end
  end

  // c(t) = conj(x(t)) for t up to T0, else x(TAPS - 1 - t) reversed
  function automatic int source_row(int t, int i);
    return (t <= T0) ? i : TAPS - 1 - i;
  endfunction

  function automatic int source_column(int t);
    return (t <= T0) ? T0 - t : T0 - TAPS + 1 + t;
  endfunction

  function automatic logic signed [15:0] tap(logic signed [23:0] sum);
    logic signed [23:0] rounded;
    rounded = (sum + 24'sd2) >>> 2;
    if (rounded > 24'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -24'sd32768) begin
      return -16'sd32768;
    end else begin
      return 16'(rounded);
    end
  endfunction

  // a half position is the mean of its two neighbours, the last edge
  // extends the two last integer positions: (3 c(TAPS - 1) - c(TAPS - 2)) / 2
  logic       extend;
  logic [3:0] second;

  assign extend = u == 4'(U_LAST);
  assign second = extend ? 4'(TAPS - 2) : (u + 4'd1) >> 1;

  logic signed [20:0] low_re [TAPS];
  logic signed [20:0] low_im [TAPS];
  logic signed [20:0] high_re [TAPS];
  logic signed [20:0] high_im [TAPS];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      low_re[i] = '0;
      low_im[i] = '0;
      high_re[i] = '0;
      high_im[i] = '0;
      for (int t = 0; t < TAPS; t++) begin
        if (u[3:1] == 3'(t)) begin
          low_re[i] = 21'(x_re[source_row(t, i)][source_column(t)]);
          low_im[i] = 21'(x_im[source_row(t, i)][source_column(t)]);
          if (t <= T0) begin
            low_im[i] = -low_im[i];
          end
        end
        if (second == 4'(t)) begin
          high_re[i] = 21'(x_re[source_row(t, i)][source_column(t)]);
          high_im[i] = 21'(x_im[source_row(t, i)][source_column(t)]);
          if (t <= T0) begin
            high_im[i] = -high_im[i];
          end
        end
      end
    end
  end

  // interpolation taps of an empty or badly conditioned subband, 1 = 2^14
  function automatic logic signed [15:0] fallback_tap(logic [3:0] position, int i);
    if (!position[0]) begin
      return (int'(position[3:1]) == i) ? 16'sd16384 : 16'sd0;
    end else if (position != 4'(U_LAST)) begin
      return (int'(position[3:1]) == i || int'(position[3:1]) + 1 == i) ? 16'sd8192 : 16'sd0;
    end else if (i == TAPS - 2) begin
      return -16'sd8192;
    end else if (i == TAPS - 1) begin
      return 16'sd24576;
    end
    return 16'sd0;
  endfunction

  logic [32*TAPS-1:0] data_next;
  logic [6:0]         set_next;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      if (fallback) begin
        data_next[32*i +: 16] = fallback_tap(u, i);
        data_next[32*i + 16 +: 16] = '0;
      end else if (extend) begin
        data_next[32*i +: 16] = tap(24'(low_re[i]) * 24'sd3 - 24'(high_re[i]));
        data_next[32*i + 16 +: 16] = tap(24'(low_im[i]) * 24'sd3 - 24'(high_im[i]));
      end else begin
        data_next[32*i +: 16] = tap(24'(low_re[i]) + 24'(high_re[i]));
        data_next[32*i + 16 +: 16] = tap(24'(low_im[i]) + 24'(high_im[i]));
      end
    end
    if (u < 4'(U0)) begin
      set_next = 7'd64 + 7'(u);
    end else if (u > 4'(U0 + 1)) begin
      set_next = 7'd62 + 7'(u);
    end else begin
      set_next = {subband, 1'b0} + 7'(u - 4'(U0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slv_wr <= '0;
      final_write <= 1'b0;
    end else begin
      slv_wr <= active ? lane_select : '0;
      final_write <= active && !more;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slv_wr_addr <= '0;
    end else if (active) begin
      slv_wr_addr <= set_next;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      slv_wr_data <= data_next;
    end
  end

endmodule
