module chest_solver_fma_real #(
  parameter int TAG_BITS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               issue,
  input  logic signed [17:0] a0,
  input  logic signed [17:0] b0,
  input  logic signed [17:0] a1,
  input  logic signed [17:0] b1,
  input  logic signed [17:0] c0,
  input  logic               pair,
  input  logic               negate,
  input  logic [4:0]         shift,
  input  logic [TAG_BITS-1:0] tag,

  output logic               result_valid,
  output logic signed [17:0] result0,
  output logic signed [17:0] result1,
  output logic [TAG_BITS-1:0] result_tag
);

  // pair: result0 = c0 - a0 b0 and result1 = -a1 b1, otherwise
  // result0 = c0 - (a0 b0 + a1 b1), or c0 - (a0 b0 - a1 b1) with negate
  localparam int SUM_BITS = 41;

  // operand registers
  logic                      op_valid;
  logic signed [17:0]        op_a0;
  logic signed [17:0]        op_b0;
  logic signed [17:0]        op_a1;
  logic signed [17:0]        op_b1;
  logic signed [17:0]        op_c0;
  logic                      op_pair;
  logic                      op_negate;
  logic [4:0]                op_shift;
  logic [TAG_BITS-1:0]       op_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    op_a0 <= a0;
    op_b0 <= b0;
    op_a1 <= a1;
    op_b1 <= b1;
    op_c0 <= c0;
    op_pair <= pair;
    op_negate <= negate;
    op_shift <= shift;
    op_tag <= tag;
  end

  // partial products, b split into a signed high and an unsigned low half
  logic signed [8:0]  b0_high;
  logic signed [9:0]  b0_low;
  logic signed [8:0]  b1_high;
  logic signed [9:0]  b1_low;

  assign b0_high = op_b0[17:9];
  assign b0_low = {1'b0, op_b0[8:0]};
  assign b1_high = op_b1[17:9];
  assign b1_low = {1'b0, op_b1[8:0]};

  logic                      mul_valid;
  logic signed [27:0]        p0_high;
  logic signed [27:0]        p0_low;
  logic signed [27:0]        p1_high;
  logic signed [27:0]        p1_low;
  logic signed [17:0]        mul_c0;
  logic                      mul_pair;
  logic                      mul_negate;
  logic [4:0]                mul_shift;
  logic [TAG_BITS-1:0]       mul_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    p0_high <= 28'(op_a0) * 28'(b0_high);
    p0_low <= 28'(op_a0) * 28'(b0_low);
    p1_high <= 28'(op_a1) * 28'(b1_high);
    p1_low <= 28'(op_a1) * 28'(b1_low);
    mul_c0 <= op_c0;
    mul_pair <= op_pair;
    mul_negate <= op_negate;
    mul_shift <= op_shift;
    mul_tag <= op_tag;
  end

  // products and sums with c, which is only non-zero with a shift of 15
  logic signed [SUM_BITS-1:0] p0;
  logic signed [SUM_BITS-1:0] p1;
  logic signed [SUM_BITS-1:0] c0_scaled;
  logic signed [SUM_BITS-1:0] sum0_next;
  logic signed [SUM_BITS-1:0] sum1_next;

  assign p0 = (SUM_BITS'(p0_high) <<< 9) + SUM_BITS'(p0_low);
  assign p1 = (SUM_BITS'(p1_high) <<< 9) + SUM_BITS'(p1_low);
  assign c0_scaled = SUM_BITS'(mul_c0) <<< 15;

  always_comb begin
    if (mul_pair) begin
      sum0_next = c0_scaled - p0;
    end else if (mul_negate) begin
      sum0_next = c0_scaled - p0 + p1;
    end else begin
      sum0_next = c0_scaled - p0 - p1;
    end
    sum1_next = -p1;
  end

  logic                       sum_valid;
  logic signed [SUM_BITS-1:0] sum0;
  logic signed [SUM_BITS-1:0] sum1;
  logic [4:0]                 sum_shift;
  logic [TAG_BITS-1:0]        sum_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum0 <= sum0_next;
    sum1 <= sum1_next;
    sum_shift <= mul_shift;
    sum_tag <= mul_tag;
  end

  // round half up at the shift, then saturate
  function automatic logic signed [17:0] round_saturate(logic signed [SUM_BITS-1:0] sum, logic [4:0] amount);
    logic signed [SUM_BITS-1:0] half;
    logic signed [SUM_BITS-1:0] rounded;
    half = sum >>> (amount - 5'd1);
    rounded = (half + SUM_BITS'(1)) >>> 1;
    if (rounded > SUM_BITS'(131071)) begin
      return 18'sd131071;
    end else if (rounded < -SUM_BITS'(131072)) begin
      return -18'sd131072;
    end
    return 18'(rounded);
  endfunction

  // the bank takes the result at the end of the third cycle after issue
  assign result_valid = sum_valid;
  assign result0 = round_saturate(sum0, sum_shift);
  assign result1 = round_saturate(sum1, sum_shift);
  assign result_tag = sum_tag;

endmodule
