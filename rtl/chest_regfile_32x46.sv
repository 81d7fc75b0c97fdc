module chest_regfile_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  logic macro_clk;

  // Each clock pin of the macro draws its power on every edge, enabled or
  // not, so both run only in cycles that use a port. One gate serves both
  // pins, because the accumulate loop runs from the read port to the write
  // port and must see no skew between them.
  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (rd_en || wr_en),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // a read and a write of one address in the same cycle give an unspecified
  // read result, so the design never issues them
  fakeregfile_32x46 u_macro (
    .rclk      (macro_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (macro_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({46{1'b1}})
  );

endmodule
