module chest_lane_tap_store #(
  parameter int TAPS = chest_pkg::TAPS
) (
  input  logic                 clk,
  input  logic                 test_mode,

  input  logic                 wr_en,
  input  logic [6:0]           wr_set,
  input  logic [32*TAPS-1:0]   wr_data,

  input  logic                 rd_en,
  input  logic [6:0]           rd_set,
  output logic [32*TAPS-1:0]   rd_taps
);

  localparam int SETS = 64 + 2 * (TAPS - 1);

  logic [SETS-1:0]       set_clk;
  logic [32*TAPS-1:0]    masked [SETS];
  logic [SETS-1:0]       select;
  logic                  rd_pending;
  logic                  taps_clk;
  logic [32*TAPS-1:0]    selected;

  // tap sets, one clock gate each
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [32*TAPS-1:0] taps;

    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_en && wr_set == 7'(s)),
      .test_enable (test_mode),
      .gated_clk   (set_clk[s])
    );

    always_ff @(posedge set_clk[s]) begin
      taps <= wr_data;
    end

    assign masked[s] = {32*TAPS{select[s]}} & taps;
  end

  // read through a registered one-hot select
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
    for (int s = 0; s < SETS; s++) begin
      select[s] <= rd_en && rd_set == 7'(s);
    end
  end

  always_comb begin
    selected = '0;
    for (int s = 0; s < SETS; s++) begin
      selected = selected | masked[s];
    end
  end

  chest_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_pending),
    .test_enable (test_mode),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    rd_taps <= selected;
  end

endmodule
