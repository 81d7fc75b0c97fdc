module chest_reset_sync (
  input  logic clk,
  input  logic axil_clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,

  output logic core_ready_rst_n,
  output logic core_rst_n,
  output logic axil_ready_rst_n,
  output logic axil_logic_rst_n
);

  logic core_sync;
  logic axil_sync;

  // synchronizers
  chest_sync #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  chest_sync #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_axil_sync (
    .clk (axil_clk),
    .d   (axil_rst_n),
    .q   (axil_sync)
  );

  // test_mode keeps the synchronized resets released while scan shifts
  assign core_ready_rst_n = core_sync | test_mode;
  assign axil_ready_rst_n = axil_sync | test_mode;

  // the logic behind the ready registers resets one cycle later
  always_ff @(posedge clk) begin
    core_rst_n <= core_ready_rst_n;
  end

  always_ff @(posedge axil_clk) begin
    axil_logic_rst_n <= axil_ready_rst_n;
  end

endmodule
