module chest_lane_pilot_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         wr_side,
  input  logic         ls_valid,
  input  logic [31:0]  ls_data,
  input  logic [1:0]   ls_sym,
  input  logic [9:0]   ls_index,
  input  logic         ls_last_sym,

  input  logic         rd_en,
  input  logic         rd_side,
  input  logic [8:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic [1:0]   pilot_lane;
  logic [3:0]   lane_clk;
  logic [127:0] wr_word;
  logic         word_done;
  logic         wr_en;
  logic [8:0]   wr_addr;
  logic [1:0]   wr_macro;
  logic [1:0]   rd_macro;
  logic [1:0]   rd_macro_q;
  logic         rd_pending;
  logic         capture_clk;
  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr [4];
  logic [127:0] macro_rdata [4];

  // word assembly
  // a word is written in the cycle after its last pilot. pilot 0 of the next
  // word may load lane 0 at the end of that cycle, after the macro sampled it
  assign pilot_lane = ls_index[1:0];

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [31:0] pilot;

    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (ls_valid && pilot_lane == 2'(i)),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[i])
    );

    always_ff @(posedge lane_clk[i]) begin
      pilot <= ls_data;
    end

    assign wr_word[32*i +: 32] = pilot;
  end

  // a partial last word of a symbol leaves its upper lanes stale
  assign word_done = ls_valid && (pilot_lane == 2'd3 || ls_last_sym);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= 9'(ls_sym) * 9'd160 + 9'(ls_index[9:2]);
    wr_macro[1] <= wr_side;
  end

  assign wr_macro[0] = wr_addr[8];

  // macro ports
  assign rd_macro = {rd_side, rd_addr[8]};

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = wr_en && wr_macro == 2'(m);
    assign read_here = rd_en && rd_macro == 2'(m);
    assign macro_ce[m] = write_here || read_here;
    assign macro_we[m] = write_here;
    assign macro_addr[m] = write_here ? wr_addr[7:0] : rd_addr[7:0];

    chest_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_mode),
      .ce          (macro_ce[m]),
      .we          (macro_we[m]),
      .addr        (macro_addr[m]),
      .wdata       (wr_word),
      .rdata       (macro_rdata[m])
    );

    // each side serves one port at a time
    assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
  end

  // read capture
  always_ff @(posedge clk) begin
    rd_macro_q <= rd_macro;
    rd_pending <= rd_en;
  end

  chest_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (rd_pending),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_rdata[rd_macro_q];
  end

endmodule
