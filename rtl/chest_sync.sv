module chest_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // with RESET set, d is an active-low reset that clears both stages at once.
  // these are the only flops with an asynchronous reset, and they get no scan.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  if (RESET) begin : g_reset
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      always_ff @(posedge clk or negedge d[i]) begin
        if (!d[i]) begin
          sync_stage1[i] <= 1'b0;
          sync_stage2[i] <= 1'b0;
        end else begin
          sync_stage1[i] <= 1'b1;
          sync_stage2[i] <= sync_stage1[i];
        end
      end
    end
  end else begin : g_data
    always_ff @(posedge clk) begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
