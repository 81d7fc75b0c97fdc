module chest_est_out
  import chest_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       lane_est_valid,
  input  logic [LANES*EST_W-1:0] lane_est_data,

  output logic [LANES-1:0]       est_valid,
  output logic [LANES*EST_W-1:0] est_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= '0;
    end else begin
      est_valid <= lane_est_valid;
    end
  end

  // data holds while its lane is idle
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_est_valid[l]) begin
        est_data[l*EST_W +: EST_W] <= lane_est_data[l*EST_W +: EST_W];
      end
    end
  end

endmodule
