module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  // an unknown enable, write enable or address corrupts what it could have
  // touched, so four-state simulation shows a careless access
  reg [127:0] memory [0:255];
  integer     word;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          memory[word] <= {128{1'bx}};
      end
    end
  end

endmodule
