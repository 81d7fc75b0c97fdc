module chest_phase_fit_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [47:0] theta,
  input  logic [2:0]  present,
  input  logic [11:0] pos,

  output logic        done,
  output logic [47:0] model
);

  // round(65536 / d), 0 for d = 0
  localparam logic [16:0] RECIPROCAL [16] = '{
    17'd0, 17'd65536, 17'd32768, 17'd21845, 17'd16384, 17'd13107, 17'd10923, 17'd9362,
    17'd8192, 17'd7282, 17'd6554, 17'd5958, 17'd5461, 17'd5041, 17'd4681, 17'd4369
  };

  // sequence steps, counted from start, and a code for idle
  localparam logic [4:0] IDLE = 5'd31;
  localparam logic [4:0] OP_SLOPE_FIRST = 5'd0;
  localparam logic [4:0] OP_SLOPE_SECOND = 5'd1;
  localparam logic [4:0] TAKE_SLOPE_FIRST = 5'd3;
  localparam logic [4:0] TAKE_SLOPE_SECOND = 5'd4;
  localparam logic [4:0] OP_CURVE = 5'd5;
  localparam logic [4:0] TAKE_CURVE = 5'd8;
  localparam logic [4:0] OP_CURVE_PAIR = 5'd9;
  localparam logic [4:0] OP_CURVE_SQUARE = 5'd10;
  localparam logic [4:0] TAKE_LINEAR = 5'd12;
  localparam logic [4:0] TAKE_CURVE_SQUARE = 5'd13;
  localparam logic [4:0] OP_LINE_OFFSET = 5'd14;
  localparam logic [4:0] TAKE_OFFSET = 5'd17;

  logic [4:0] step;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= 5'd1;
    end else if (running) begin
      step <= step + 1'b1;
      if (step == TAKE_OFFSET) begin
        running <= 1'b0;
      end
    end
  end

  logic [4:0] now;

  assign now = start ? '0 : (running ? step : IDLE);
  assign done = running && step == TAKE_OFFSET;

  // present symbols in order: first, second, third
  logic [15:0] theta_first;
  logic [15:0] theta_second;
  logic [15:0] theta_third;
  logic [3:0]  pos_first;
  logic [3:0]  pos_second;
  logic [3:0]  pos_third;
  logic        has_one;
  logic        has_two;
  logic        has_three;

  always_comb begin
    if (present[0]) begin
      theta_first = theta[15:0];
      pos_first = pos[3:0];
    end else if (present[1]) begin
      theta_first = theta[31:16];
      pos_first = pos[7:4];
    end else begin
      theta_first = theta[47:32];
      pos_first = pos[11:8];
    end
    if (present[0] && present[1]) begin
      theta_second = theta[31:16];
      pos_second = pos[7:4];
    end else begin
      theta_second = theta[47:32];
      pos_second = pos[11:8];
    end
    theta_third = theta[47:32];
    pos_third = pos[11:8];
  end

  assign has_one = |present;
  assign has_two = (present[0] && present[1]) || (present[0] && present[2]) || (present[1] && present[2]);
  assign has_three = &present;

  // shared multiplier: operands, byte halves, then the sum with its rounding
  logic signed [22:0] op_a;
  logic [16:0]        op_b;
  logic [15:0]        op_round;
  logic signed [30:0] half_lo;
  logic signed [31:0] half_hi;
  logic [15:0]        half_round;
  logic signed [38:0] product;

  logic signed [20:0] slope_first;
  logic signed [20:0] slope_second;
  logic signed [15:0] c;
  logic [15:0]        b;
  logic [15:0]        curve_offset;
  logic [15:0]        step_first;
  logic [15:0]        step_second;
  logic [4:0]         pos_pair;
  logic [7:0]         pos_square;

  assign step_first = theta_second - theta_first;
  assign step_second = theta_third - theta_second;
  assign pos_pair = pos_first + pos_second;
  assign pos_square = pos_first * pos_first;

  always_ff @(posedge clk) begin
    op_a <= '0;
    op_b <= '0;
    op_round <= '0;
    case (now)
      OP_SLOPE_FIRST: begin
        op_a <= 23'($signed(step_first));
        op_b <= RECIPROCAL[pos_second - pos_first];
        op_round <= 16'd2048;
      end
      OP_SLOPE_SECOND: begin
        op_a <= 23'($signed(step_second));
        op_b <= RECIPROCAL[pos_third - pos_second];
        op_round <= 16'd2048;
      end
      OP_CURVE: begin
        op_a <= 23'(slope_second) - 23'(slope_first);
        op_b <= RECIPROCAL[pos_third - pos_first];
        op_round <= 16'd32768;
      end
      OP_CURVE_PAIR: begin
        op_a <= 23'(c);
        op_b <= 17'(pos_pair);
      end
      OP_CURVE_SQUARE: begin
        op_a <= 23'(c);
        op_b <= 17'(pos_square);
      end
      OP_LINE_OFFSET: begin
        op_a <= 23'($signed(b));
        op_b <= 17'(pos_first);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    half_lo <= op_a * $signed({1'b0, op_b[7:0]});
    half_hi <= op_a * $signed({1'b0, op_b[16:8]});
    half_round <= op_round;
  end

  always_ff @(posedge clk) begin
    product <= (39'(half_hi) <<< 8) + 39'(half_lo) + 39'(half_round);
  end

  // results, taken from the product as each step completes
  logic signed [22:0] curve;
  logic [19:0]        linear;
  logic [3:0]         linear_unused;

  assign curve = product[38:16];
  assign linear = 20'(slope_first) + 20'd8 - product[19:0];

  always_ff @(posedge clk) begin
    case (now)
      TAKE_SLOPE_FIRST: begin
        slope_first <= has_two ? product[32:12] : '0;
      end
      TAKE_SLOPE_SECOND: begin
        slope_second <= product[32:12];
      end
      TAKE_CURVE: begin
        if (!has_three) begin
          c <= '0;
        end else if (curve > 23'sd32767) begin
          c <= 16'sh7fff;
        end else if (curve < -23'sd32768) begin
          c <= -16'sd32768;
        end else begin
          c <= 16'(curve);
        end
      end
      TAKE_LINEAR: begin
        {b, linear_unused} <= linear;
      end
      TAKE_CURVE_SQUARE: begin
        curve_offset <= product[19:4];
      end
      default: begin
      end
    endcase
  end

  // offset that puts the first present symbol on its own phase
  logic [15:0] a;

  assign a = has_one ? theta_first - product[15:0] - curve_offset : '0;
  assign model = {c, b, a};

endmodule
