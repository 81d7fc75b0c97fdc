module chest_phase_fit_angle
  import chest_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  input  logic [SUM_W-1:0]    sum,

  output logic                done,
  output logic [15:0]         angle
);

  localparam int ITERATIONS = 18;
  localparam int WIDE = 29;
  localparam int TURN_BITS = 22;

  // atan(2^-i) in units of 2^-22 turn
  localparam logic [19:0] ATAN [ITERATIONS] = '{
    20'd524288, 20'd309505, 20'd163534, 20'd83012, 20'd41667, 20'd20854,
    20'd10430, 20'd5215, 20'd2608, 20'd1304, 20'd652, 20'd326,
    20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // fold into the right half-plane
  logic signed [SUM_PART:0] sum_re;
  logic signed [SUM_PART:0] sum_im;
  logic signed [SUM_PART:0] fold_re;
  logic signed [SUM_PART:0] fold_im;
  logic                     fold_half;
  logic                     fold_valid;

  assign sum_re = (SUM_PART + 1)'($signed(sum[SUM_PART-1:0]));
  assign sum_im = (SUM_PART + 1)'($signed(sum[SUM_W-1:SUM_PART]));

  always_ff @(posedge clk) begin
    if (start) begin
      fold_re <= sum_re[SUM_PART] ? -sum_re : sum_re;
      fold_im <= sum_re[SUM_PART] ? -sum_im : sum_im;
      fold_half <= sum_re[SUM_PART];
    end
  end

  // leading one of the larger magnitude
  logic [SUM_PART:0]        magnitude;
  logic [4:0]               lead;
  logic signed [SUM_PART:0] norm_re;
  logic signed [SUM_PART:0] norm_im;
  logic                     norm_half;
  logic                     norm_zero;
  logic [4:0]               norm_shift;
  logic                     norm_valid;

  assign magnitude = fold_re | (fold_im[SUM_PART] ? -fold_im : fold_im);

  always_comb begin
    lead = '0;
    for (int b = 0; b < SUM_PART; b++) begin
      if (magnitude[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    norm_re <= fold_re;
    norm_im <= fold_im;
    norm_half <= fold_half;
    norm_zero <= (magnitude == '0);
    norm_shift <= 5'(SUM_PART - 1) - lead;
  end

  // vectoring iterations, one per cycle
  logic signed [WIDE-1:0]  x;
  logic signed [WIDE-1:0]  y;
  logic [TURN_BITS-1:0]    z;
  logic                    zero;
  logic [4:0]              iteration;
  logic                    running;
  logic signed [WIDE-1:0]  x_step;
  logic signed [WIDE-1:0]  y_step;
  logic [TURN_BITS-1:0]    z_step;

  assign x_step = y >>> iteration;
  assign y_step = x >>> iteration;
  assign z_step = TURN_BITS'(ATAN[iteration]);

  always_ff @(posedge clk) begin
    if (norm_valid) begin
      x <= WIDE'(norm_re) <<< norm_shift;
      y <= WIDE'(norm_im) <<< norm_shift;
      z <= norm_half ? TURN_BITS'(1 << (TURN_BITS - 1)) : '0;
      zero <= norm_zero;
    end else if (running) begin
      if (y[WIDE-1]) begin
        x <= x - x_step;
        y <= y + y_step;
        z <= z - z_step;
      end else begin
        x <= x + x_step;
        y <= y - y_step;
        z <= z + z_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      norm_valid <= 1'b0;
      running <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      fold_valid <= start;
      norm_valid <= fold_valid;
      done <= running && iteration == 5'(ITERATIONS - 1);
      if (norm_valid) begin
        running <= 1'b1;
        iteration <= '0;
      end else if (running) begin
        iteration <= iteration + 1'b1;
        if (iteration == 5'(ITERATIONS - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // rounded to 16 bits of a turn
  logic [15:0]          z_rounded;
  logic [TURN_BITS-17:0] round_unused;

  assign {z_rounded, round_unused} = z + TURN_BITS'(32);
  assign angle = zero ? '0 : z_rounded;

endmodule
