module chest_solver_arbiter #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] lane_req,
  input  logic [LANES-1:0] take,

  output logic             head_valid,
  output logic [LANES-1:0] head
);

  logic [LANES-1:0] req_q;
  logic [LANES-1:0] rise;
  logic [LANES-1:0] pending;

  // older[i][j], i < j: lane i queued before lane j
  logic older [LANES][LANES];

  assign rise = lane_req & ~req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= '0;
      pending <= '0;
    end else begin
      req_q <= lane_req;
      pending <= (pending & ~take) | rise;
    end
  end

  // a lane that rises queues behind every pending lane, and lanes that rise
  // together queue lowest lane first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < LANES; j++) begin
          older[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int j = i + 1; j < LANES; j++) begin
          if (rise[j]) begin
            older[i][j] <= 1'b1;
          end else if (rise[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head[l] = pending[l];
      for (int m = 0; m < LANES; m++) begin
        if (m < l && pending[m] && older[m][l]) begin
          head[l] = 1'b0;
        end
        if (m > l && pending[m] && !older[l][m]) begin
          head[l] = 1'b0;
        end
      end
    end
  end

  assign head_valid = |pending;

endmodule
