module chest_lane_phase_sum
  import chest_pkg::*;
(
  input  logic                 clk,

  input  logic                 sum_clear,
  input  logic                 ls_valid,
  input  logic [PILOT_W-1:0]   ls_data,
  input  logic [1:0]           ls_sym,

  output logic [FIT_SUM_W-1:0] sums
);

  logic signed [SUM_PART-1:0] sum_i [3];
  logic signed [SUM_PART-1:0] sum_q [3];
  logic signed [SUM_PART-1:0] held_i;
  logic signed [SUM_PART-1:0] held_q;
  logic signed [SUM_PART-1:0] total_i;
  logic signed [SUM_PART-1:0] total_q;

  // one adder pair, shared by the three symbols
  always_comb begin
    case (ls_sym)
      2'd1: begin
        held_i = sum_i[1];
        held_q = sum_q[1];
      end
      2'd2: begin
        held_i = sum_i[2];
        held_q = sum_q[2];
      end
      default: begin
        held_i = sum_i[0];
        held_q = sum_q[0];
      end
    endcase
  end

  assign total_i = held_i + SUM_PART'($signed(ls_data[15:0]));
  assign total_q = held_q + SUM_PART'($signed(ls_data[31:16]));

  for (genvar m = 0; m < 3; m++) begin : g_symbol
    always_ff @(posedge clk) begin
      if (sum_clear) begin
        sum_i[m] <= '0;
        sum_q[m] <= '0;
      end else if (ls_valid && ls_sym == 2'(m)) begin
        sum_i[m] <= total_i;
        sum_q[m] <= total_q;
      end
    end

    assign sums[m*SUM_W +: SUM_W] = {sum_q[m], sum_i[m]};
  end

endmodule
