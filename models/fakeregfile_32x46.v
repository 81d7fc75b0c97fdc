module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  // wmask_in selects the bits that a write changes. a read of the word being
  // written in the same cycle returns unknown data, and an unknown control input
  // corrupts what it could have touched.
  reg [45:0] memory [0:31];
  integer    word;

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 32; word = word + 1)
        memory[word] <= {46{1'bx}};
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      if (wen_in !== 1'b0 && waddr_in == raddr_in)
        rdata_out <= {46{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
