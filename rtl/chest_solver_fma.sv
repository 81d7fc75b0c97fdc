module chest_solver_fma #(
  parameter int B_BITS = 20,
  parameter int OUT_BITS = 20,
  parameter int TAG_BITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       issue,
  input  logic signed [17:0]         a_re,
  input  logic signed [17:0]         a_im,
  input  logic signed [B_BITS-1:0]   b_re,
  input  logic signed [B_BITS-1:0]   b_im,
  input  logic signed [B_BITS-1:0]   c_re,
  input  logic signed [B_BITS-1:0]   c_im,
  input  logic                       conj_a,
  input  logic                       narrow,
  input  logic [4:0]                 shift,
  input  logic [TAG_BITS-1:0]        tag,

  output logic                       result_valid,
  output logic signed [OUT_BITS-1:0] result_re,
  output logic signed [OUT_BITS-1:0] result_im,
  output logic [TAG_BITS-1:0]        result_tag
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int PART_BITS = 18 + HIGH_BITS + 1;
  localparam int SUM_BITS = B_BITS + 23;

  // operand registers
  logic                      op_valid;
  logic signed [17:0]        op_a_re;
  logic signed [17:0]        op_a_im;
  logic signed [B_BITS-1:0]  op_b_re;
  logic signed [B_BITS-1:0]  op_b_im;
  logic signed [B_BITS-1:0]  op_c_re;
  logic signed [B_BITS-1:0]  op_c_im;
  logic                      op_conj_a;
  logic                      op_narrow;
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
    op_a_re <= a_re;
    op_a_im <= a_im;
    op_b_re <= b_re;
    op_b_im <= b_im;
    op_c_re <= c_re;
    op_c_im <= c_im;
    op_conj_a <= conj_a;
    op_narrow <= narrow;
    op_shift <= shift;
    op_tag <= tag;
  end

  // partial products, b split into a signed high and an unsigned low part
  logic signed [HIGH_BITS-1:0] b_re_high;
  logic signed [HIGH_BITS-1:0] b_im_high;
  logic signed [LOW_BITS:0]    b_re_low;
  logic signed [LOW_BITS:0]    b_im_low;

  assign b_re_high = op_b_re[B_BITS-1:LOW_BITS];
  assign b_im_high = op_b_im[B_BITS-1:LOW_BITS];
  assign b_re_low = {1'b0, op_b_re[LOW_BITS-1:0]};
  assign b_im_low = {1'b0, op_b_im[LOW_BITS-1:0]};

  logic                      mul_valid;
  logic signed [PART_BITS-1:0] rr_high;
  logic signed [PART_BITS-1:0] rr_low;
  logic signed [PART_BITS-1:0] ii_high;
  logic signed [PART_BITS-1:0] ii_low;
  logic signed [PART_BITS-1:0] ri_high;
  logic signed [PART_BITS-1:0] ri_low;
  logic signed [PART_BITS-1:0] ir_high;
  logic signed [PART_BITS-1:0] ir_low;
  logic signed [B_BITS-1:0]  mul_c_re;
  logic signed [B_BITS-1:0]  mul_c_im;
  logic                      mul_conj_a;
  logic                      mul_narrow;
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
    rr_high <= PART_BITS'(op_a_re) * PART_BITS'(b_re_high);
    rr_low <= PART_BITS'(op_a_re) * PART_BITS'(b_re_low);
    ii_high <= PART_BITS'(op_a_im) * PART_BITS'(b_im_high);
    ii_low <= PART_BITS'(op_a_im) * PART_BITS'(b_im_low);
    ri_high <= PART_BITS'(op_a_re) * PART_BITS'(b_im_high);
    ri_low <= PART_BITS'(op_a_re) * PART_BITS'(b_im_low);
    ir_high <= PART_BITS'(op_a_im) * PART_BITS'(b_re_high);
    ir_low <= PART_BITS'(op_a_im) * PART_BITS'(b_re_low);
    mul_c_re <= op_c_re;
    mul_c_im <= op_c_im;
    mul_conj_a <= op_conj_a;
    mul_narrow <= op_narrow;
    mul_shift <= op_shift;
    mul_tag <= op_tag;
  end

  // full products and the sum with c
  logic signed [SUM_BITS-1:0] rr;
  logic signed [SUM_BITS-1:0] ii;
  logic signed [SUM_BITS-1:0] ri;
  logic signed [SUM_BITS-1:0] ir;
  logic signed [SUM_BITS-1:0] c_re_scaled;
  logic signed [SUM_BITS-1:0] c_im_scaled;
  logic signed [SUM_BITS-1:0] sum_re_next;
  logic signed [SUM_BITS-1:0] sum_im_next;

  assign rr = (SUM_BITS'(rr_high) <<< LOW_BITS) + SUM_BITS'(rr_low);
  assign ii = (SUM_BITS'(ii_high) <<< LOW_BITS) + SUM_BITS'(ii_low);
  assign ri = (SUM_BITS'(ri_high) <<< LOW_BITS) + SUM_BITS'(ri_low);
  assign ir = (SUM_BITS'(ir_high) <<< LOW_BITS) + SUM_BITS'(ir_low);

  // c is shifted by the rounding shift, which is 15 whenever c is not zero
  assign c_re_scaled = SUM_BITS'(mul_c_re) <<< 15;
  assign c_im_scaled = SUM_BITS'(mul_c_im) <<< 15;

  always_comb begin
    if (mul_conj_a) begin
      sum_re_next = c_re_scaled - rr - ii;
      sum_im_next = c_im_scaled - ri + ir;
    end else begin
      sum_re_next = c_re_scaled - rr + ii;
      sum_im_next = c_im_scaled - ri - ir;
    end
  end

  logic                       sum_valid;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic                       sum_narrow;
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
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
    sum_narrow <= mul_narrow;
    sum_shift <= mul_shift;
    sum_tag <= mul_tag;
  end

  // round half up at the shift, then saturate
  logic signed [SUM_BITS-1:0] half_re;
  logic signed [SUM_BITS-1:0] half_im;
  logic signed [SUM_BITS-1:0] rounded_re;
  logic signed [SUM_BITS-1:0] rounded_im;

  assign half_re = sum_re >>> (sum_shift - 5'd1);
  assign half_im = sum_im >>> (sum_shift - 5'd1);
  assign rounded_re = (half_re + SUM_BITS'(1)) >>> 1;
  assign rounded_im = (half_im + SUM_BITS'(1)) >>> 1;

  // narrow results saturate to the 18 bits of the matrix words
  localparam logic signed [SUM_BITS-1:0] WIDE_LIMIT = SUM_BITS'((1 << (OUT_BITS - 1)) - 1);
  localparam logic signed [SUM_BITS-1:0] NARROW_LIMIT = SUM_BITS'((1 << 17) - 1);

  logic signed [SUM_BITS-1:0] upper;
  logic signed [SUM_BITS-1:0] lower;

  assign upper = sum_narrow ? NARROW_LIMIT : WIDE_LIMIT;
  assign lower = ~upper;

  always_comb begin
    if (rounded_re > upper) begin
      result_re = OUT_BITS'(upper);
    end else if (rounded_re < lower) begin
      result_re = OUT_BITS'(lower);
    end else begin
      result_re = OUT_BITS'(rounded_re);
    end
    if (rounded_im > upper) begin
      result_im = OUT_BITS'(upper);
    end else if (rounded_im < lower) begin
      result_im = OUT_BITS'(lower);
    end else begin
      result_im = OUT_BITS'(rounded_im);
    end
  end

  // the bank takes the result at the end of the third cycle after issue
  assign result_valid = sum_valid;
  assign result_tag = sum_tag;

endmodule
