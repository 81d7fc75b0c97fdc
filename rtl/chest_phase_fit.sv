module chest_phase_fit
  import chest_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       grant,
  input  logic [LANE_BITS-1:0]       grant_lane,

  input  logic [LANES*SUM_W-1:0]     fit_sum,
  input  logic [LANES*3-1:0]         fit_present,
  input  logic [LANES*12-1:0]        fit_pos,

  output logic [LANES-1:0]           fit_wr,
  output logic [MODEL_W-1:0]         fit_model,
  output logic                       busy
);

  // granted lane's inputs, held for the whole fit
  logic [LANE_BITS-1:0] lane;
  logic [FIT_SUM_W-1:0] sums;
  logic [2:0]           present;
  logic [11:0]          pos;

  always_ff @(posedge clk) begin
    if (grant) begin
      lane <= grant_lane;
      present <= fit_present[grant_lane*3 +: 3];
      pos <= fit_pos[grant_lane*12 +: 12];
    end
  end

  // symbol m's sum arrives SUM_DELAY + m cycles after the grant
  localparam int SUM_DELAY = 4;

  logic [SUM_DELAY+2:1] after_grant;
  logic [SUM_W-1:0]     lane_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_grant <= '0;
    end else begin
      after_grant <= {after_grant[SUM_DELAY+1:1], grant};
    end
  end

  assign lane_sum = fit_sum[lane*SUM_W +: SUM_W];

  for (genvar m = 0; m < 3; m++) begin : g_sum
    always_ff @(posedge clk) begin
      if (after_grant[SUM_DELAY+m]) begin
        sums[m*SUM_W +: SUM_W] <= lane_sum;
      end
    end
  end

  // angles of the three symbol sums, one after another
  logic        kick;
  logic        angle_start;
  logic        angle_done;
  logic [15:0] angle;
  logic [1:0]  symbol;
  logic [1:0]  start_symbol;
  logic [47:0] theta;
  logic        model_start;
  logic        model_done;
  logic [47:0] model;

  assign angle_start = kick || (angle_done && symbol != 2'd2);
  assign start_symbol = kick ? 2'd0 : symbol + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      kick <= 1'b0;
      symbol <= '0;
      model_start <= 1'b0;
      fit_wr <= '0;
    end else begin
      kick <= after_grant[SUM_DELAY];
      model_start <= angle_done && symbol == 2'd2;
      fit_wr <= '0;
      if (grant) begin
        busy <= 1'b1;
        symbol <= '0;
      end else if (angle_done && symbol != 2'd2) begin
        symbol <= symbol + 1'b1;
      end
      if (model_done) begin
        busy <= 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (model_done && lane == LANE_BITS'(l)) begin
          fit_wr[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (angle_done && symbol == 2'd0) begin
      theta[15:0] <= angle;
    end
    if (angle_done && symbol == 2'd1) begin
      theta[31:16] <= angle;
    end
    if (angle_done && symbol == 2'd2) begin
      theta[47:32] <= angle;
    end
  end

  chest_phase_fit_angle u_angle (
    .clk   (clk),
    .rst_n (rst_n),
    .start (angle_start),
    .sum   (sums[start_symbol*SUM_W +: SUM_W]),
    .done  (angle_done),
    .angle (angle)
  );

  // line or parabola through the held angles
  chest_phase_fit_model u_model (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (model_start),
    .theta   (theta),
    .present (present),
    .pos     (pos),
    .done    (model_done),
    .model   (model)
  );

  always_ff @(posedge clk) begin
    if (model_done) begin
      fit_model <= model;
    end
  end

  // one fit at a time
  assert property (@(posedge clk) disable iff (!rst_n) grant |-> !busy);

endmodule
