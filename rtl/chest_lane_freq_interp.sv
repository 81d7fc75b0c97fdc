module chest_lane_freq_interp #(
  parameter int TAPS = chest_pkg::TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               out_start,
  input  logic               out_side,
  input  logic [6:0]         out_nprb,
  input  logic [1:0]         out_dmrs_count,

  output logic               rd_en,
  output logic               rd_side,
  output logic [8:0]         rd_addr,
  input  logic [127:0]       rd_data,

  output logic               tap_rd,
  output logic [6:0]         tap_set,
  input  logic [32*TAPS-1:0] taps,

  output logic               out_taps_done,
  output logic               sub_start,
  output logic               sub_last,
  output logic [35:0]        fir0,
  output logic [35:0]        fir1,
  output logic [35:0]        fir2
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam int CENTRE = 2 * HALF;
  localparam int SUM_BITS = 36;

  logic [9:0]  pilots;
  logic        side;
  logic [1:0]  count;
  logic [3:0]  slot_last;
  logic [9:0]  pilot_last;
  logic [9:0]  start_last;
  logic [4:0]  width_last;

  logic        busy;
  logic        preload;
  logic [3:0]  slot;
  logic        slot_end;
  logic        last_carrier;
  logic [9:0]  pilot;
  logic        parity;
  logic [9:0]  start;
  logic [2:0]  lead;
  logic [4:0]  subband;
  logic [4:0]  step;
  logic        moved;
  logic        advance;

  logic [3:0]  position;
  logic [6:0]  set;
  logic        slot_present;
  logic        slot_read;
  logic        slot_fir;
  logic [8:0]  symbol_base;
  logic [7:0]  word;

  logic        issue_fir;
  logic        issue_store;
  logic [1:0]  issue_symbol;
  logic [1:0]  issue_offset;
  logic        wait_fir;
  logic        wait_store;
  logic [1:0]  wait_symbol;
  logic [1:0]  wait_offset;
  logic        window_fir;
  logic        window_store;
  logic [1:0]  window_symbol;
  logic [1:0]  window_offset;
  logic        product_fir;
  logic [1:0]  product_symbol;
  logic        sum_fir;
  logic [1:0]  sum_symbol;
  logic [1:0]  done_delay;

  logic [2:0]   store_clk;
  logic [127:0] word_low [3];
  logic [127:0] word_high [3];
  logic [127:0] current_low;
  logic [127:0] current_high;
  logic [127:0] pair_low;
  logic [127:0] pair_high;
  logic [255:0] pair;
  logic         window_clk;
  logic [31:0]  window [TAPS];

  logic                 product_clk;
  logic signed [31:0]   product_ii [TAPS];
  logic signed [31:0]   product_qq [TAPS];
  logic signed [31:0]   product_iq [TAPS];
  logic signed [31:0]   product_qi [TAPS];
  logic signed [SUM_BITS-1:0] sum_real;
  logic signed [SUM_BITS-1:0] sum_imag;
  logic [35:0]          fir_next;
  logic [2:0]           fir_clk;

  // beam-layer parameters
  assign pilots = 10'(out_nprb) * 10'd6;

  always_ff @(posedge clk) begin
    if (out_start) begin
      side <= out_side;
      count <= out_dmrs_count;
      slot_last <= 4'd13 - 4'(out_dmrs_count);
      pilot_last <= pilots - 10'd1;
      start_last <= pilots - 10'(TAPS);
      width_last <= 5'((pilots + 10'd31) >> 5) - 5'd1;
    end
  end

  // slot sequencer, three preload slots then 14 - N per subcarrier
  assign slot_end = preload ? slot == 4'd2 : slot == slot_last;
  assign last_carrier = pilot == pilot_last && parity;
  assign advance = pilot >= 10'(HALF) && start != start_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      preload <= 1'b0;
      slot <= '0;
    end else if (out_start) begin
      busy <= 1'b1;
      preload <= 1'b1;
      slot <= '0;
    end else if (busy) begin
      if (slot_end) begin
        slot <= '0;
        preload <= 1'b0;
        if (!preload && last_carrier) begin
          busy <= 1'b0;
        end
      end else begin
        slot <= slot + 4'd1;
      end
    end
  end

  // window start, subband and tap set of the current subcarrier
  always_ff @(posedge clk) begin
    if (out_start) begin
      pilot <= '0;
      parity <= 1'b0;
      start <= '0;
      lead <= '0;
      subband <= '0;
      step <= '0;
      moved <= 1'b1;
    end else if (busy && slot_end && !preload) begin
      parity <= !parity;
      moved <= 1'b0;
      if (parity) begin
        pilot <= pilot + 10'd1;
        if (step == width_last) begin
          step <= '0;
          subband <= subband + 5'd1;
        end else begin
          step <= step + 5'd1;
        end
        if (advance) begin
          start <= start + 10'd1;
          moved <= start[1:0] == 2'd3;
        end else begin
          lead <= lead + 3'd1;
        end
      end
    end
  end

  assign position = {lead, parity};

  always_comb begin
    if (position < 4'(CENTRE)) begin
      set = 7'd64 + 7'(position);
    end else if (position > 4'(CENTRE + 1)) begin
      set = 7'd62 + 7'(position);
    end else begin
      set = {1'b0, subband, parity};
    end
  end

  // issue
  assign slot_present = slot < 4'(count);
  assign slot_read = busy && slot_present && (preload || moved);
  assign slot_fir = busy && slot_present && !preload;

  always_comb begin
    case (slot[1:0])
      2'd1: symbol_base = 9'd160;
      2'd2: symbol_base = 9'd320;
      default: symbol_base = 9'd0;
    endcase
  end

  assign word = preload ? 8'd0 : start[9:2] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      tap_rd <= 1'b0;
      sub_start <= 1'b0;
      sub_last <= 1'b0;
      issue_fir <= 1'b0;
      issue_store <= 1'b0;
    end else begin
      rd_en <= slot_read;
      tap_rd <= busy && !preload && slot == 4'd1;
      sub_start <= busy && !preload && slot == 4'd0;
      sub_last <= last_carrier;
      issue_fir <= slot_fir;
      issue_store <= slot_read;
    end
  end

  always_ff @(posedge clk) begin
    rd_side <= side;
    rd_addr <= symbol_base + 9'(word);
    tap_set <= set;
    issue_symbol <= slot[1:0];
    issue_offset <= start[1:0];
  end

  // slot tags, one register per stage after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_fir <= 1'b0;
      wait_store <= 1'b0;
      window_fir <= 1'b0;
      window_store <= 1'b0;
      product_fir <= 1'b0;
      sum_fir <= 1'b0;
      done_delay <= '0;
      out_taps_done <= 1'b0;
    end else begin
      wait_fir <= issue_fir;
      wait_store <= issue_store;
      window_fir <= wait_fir;
      window_store <= wait_store;
      product_fir <= window_fir;
      sum_fir <= product_fir;
      done_delay <= {done_delay[0], sub_start && sub_last};
      out_taps_done <= done_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    wait_symbol <= issue_symbol;
    wait_offset <= issue_offset;
    window_symbol <= wait_symbol;
    window_offset <= wait_offset;
    product_symbol <= window_symbol;
    sum_symbol <= product_symbol;
  end

  // window store
  // two words per DMRS symbol. a moving window drops the lower word and takes
  // the word just read
  always_comb begin
    case (window_symbol)
      2'd1: begin
        current_low = word_low[1];
        current_high = word_high[1];
      end
      2'd2: begin
        current_low = word_low[2];
        current_high = word_high[2];
      end
      default: begin
        current_low = word_low[0];
        current_high = word_high[0];
      end
    endcase
  end

  assign pair_low = window_store ? current_high : current_low;
  assign pair_high = window_store ? rd_data : current_high;
  assign pair = {pair_high, pair_low};

  for (genvar m = 0; m < 3; m++) begin : g_store
    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_store && window_symbol == 2'(m)),
      .test_enable (test_mode),
      .gated_clk   (store_clk[m])
    );

    logic [127:0] low;
    logic [127:0] high;

    always_ff @(posedge store_clk[m]) begin
      low <= high;
      high <= rd_data;
    end

    assign word_low[m] = low;
    assign word_high[m] = high;
  end

  chest_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_fir),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_window
    always_ff @(posedge window_clk) begin
      window[i] <= pair[32 * (32'(window_offset) + i) +: 32];
    end
  end

  // products
  chest_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_fir),
    .test_enable (test_mode),
    .gated_clk   (product_clk)
  );

  for (genvar i = 0; i < TAPS; i++) begin : g_product
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [15:0] pilot_i;
    logic signed [15:0] pilot_q;

    assign tap_i = taps[32*i +: 16];
    assign tap_q = taps[32*i+16 +: 16];
    assign pilot_i = window[i][15:0];
    assign pilot_q = window[i][31:16];

    always_ff @(posedge product_clk) begin
      product_ii[i] <= tap_i * pilot_i;
      product_qq[i] <= tap_q * pilot_q;
      product_iq[i] <= tap_i * pilot_q;
      product_qi[i] <= tap_q * pilot_i;
    end
  end

  // sum, round and saturate to 18 + 18 bits
  always_comb begin
    sum_real = SUM_BITS'(8192);
    sum_imag = SUM_BITS'(8192);
    for (int i = 0; i < TAPS; i++) begin
      sum_real = sum_real + SUM_BITS'(product_ii[i]) - SUM_BITS'(product_qq[i]);
      sum_imag = sum_imag + SUM_BITS'(product_iq[i]) + SUM_BITS'(product_qi[i]);
    end
  end

  assign fir_next = {saturate(sum_imag), saturate(sum_real)};

  for (genvar m = 0; m < 3; m++) begin : g_fir
    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (sum_fir && sum_symbol == 2'(m)),
      .test_enable (test_mode),
      .gated_clk   (fir_clk[m])
    );
  end

  always_ff @(posedge fir_clk[0]) begin
    fir0 <= fir_next;
  end

  always_ff @(posedge fir_clk[1]) begin
    fir1 <= fir_next;
  end

  always_ff @(posedge fir_clk[2]) begin
    fir2 <= fir_next;
  end

  function automatic logic [17:0] saturate(logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-15:0] scaled;
    scaled = sum[SUM_BITS-1:14];
    if (scaled > (SUM_BITS-14)'(131071)) begin
      return 18'h1FFFF;
    end
    if (scaled < -(SUM_BITS-14)'(131072)) begin
      return 18'h20000;
    end
    return scaled[17:0];
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) out_start |-> !busy);

endmodule
