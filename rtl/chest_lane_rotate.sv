module chest_lane_rotate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        fit_wr,
  input  logic [47:0] fit_model,

  input  logic        out_start,
  input  logic [3:0]  out_pos0,
  input  logic [3:0]  out_pos1,
  input  logic [3:0]  out_pos2,

  input  logic [3:0]  rot_symbol,
  input  logic        v_valid,
  input  logic        v_last,
  input  logic [37:0] v,
  input  logic        sub_start,

  output logic        phasor_valid,
  output logic [31:0] phasor,

  output logic        est_valid,
  output logic [31:0] est_data,
  output logic        out_done
);

  logic         model_clk;
  logic [47:0]  model;
  logic         working_clk;
  logic [15:0]  phase_a;
  logic [15:0]  phase_b;
  logic signed [15:0] phase_c;

  logic [11:0]  start_pos;
  logic [2:0]   start_active;

  logic [3:0]   symbol;
  logic [7:0]   square;
  logic signed [24:0] curve;
  logic         term_tag;
  logic [15:0]  term_linear;
  logic [15:0]  term_square;
  logic [15:0]  angle;
  logic         index_tag;
  logic [9:0]   index;
  logic [14:0]  table_low;
  logic [14:0]  table_high;
  logic         magnitude_tag;
  logic [1:0]   quadrant;
  logic [14:0]  magnitude_low;
  logic [14:0]  magnitude_high;
  logic signed [15:0] low;
  logic signed [15:0] high;
  logic signed [15:0] rotation_cos;
  logic signed [15:0] rotation_sin;

  logic signed [18:0] v_real;
  logic signed [18:0] v_imag;
  logic         turn_valid;
  logic         turn_last;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [26:0] turn_rc_high;
  logic signed [27:0] turn_rc_low;
  logic signed [26:0] turn_is_high;
  logic signed [27:0] turn_is_low;
  logic signed [26:0] turn_rs_high;
  logic signed [27:0] turn_rs_low;
  logic signed [26:0] turn_ic_high;
  logic signed [27:0] turn_ic_low;
  logic signed [35:0] sum_real;
  logic signed [35:0] sum_imag;
  logic         round_valid;
  logic         round_last;
  logic signed [21:0] round_real;
  logic signed [21:0] round_imag;
  logic         est_clk;

  // phase model
  // the working copy is taken at out_start, so the next fit may arrive while
  // this beam-layer is still leaving
  chest_clock_gate u_model_gate (
    .clk         (clk),
    .enable      (fit_wr),
    .test_enable (test_mode),
    .gated_clk   (model_clk)
  );

  always_ff @(posedge model_clk) begin
    model <= fit_model;
  end

  chest_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (out_start),
    .test_enable (test_mode),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk) begin
    phase_a <= model[15:0];
    phase_b <= model[31:16];
    phase_c <= model[47:32];
    start_pos <= {out_pos2, out_pos1, out_pos0};
  end

  // phases of the three DMRS symbols first, then one data symbol per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_active <= '0;
    end else if (out_start) begin
      start_active <= 3'b111;
    end else begin
      start_active <= start_active >> 1;
    end
  end

  always_comb begin
    case (start_active)
      3'b111: symbol = start_pos[3:0];
      3'b011: symbol = start_pos[7:4];
      3'b001: symbol = start_pos[11:8];
      default: symbol = rot_symbol;
    endcase
  end

  assign square = 8'(symbol) * 8'(symbol);
  assign curve = phase_c * signed'({1'b0, square});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_tag <= 1'b0;
      index_tag <= 1'b0;
      magnitude_tag <= 1'b0;
      phasor_valid <= 1'b0;
    end else begin
      term_tag <= start_active[0];
      index_tag <= term_tag;
      magnitude_tag <= index_tag;
      phasor_valid <= magnitude_tag;
    end
  end

  always_ff @(posedge clk) begin
    term_linear <= phase_b * 16'(symbol);
    term_square <= curve[19:4];
  end

  // round to 1024 steps per turn
  assign angle = phase_a + term_linear + term_square + 16'd32;

  always_ff @(posedge clk) begin
    index <= angle[15:6];
  end

  chest_lane_rotate_sine u_sine_low (
    .index (index[7:0]),
    .value (table_low)
  );

  chest_lane_rotate_sine u_sine_high (
    .index (8'd0 - index[7:0]),
    .value (table_high)
  );

  // the table stops short of a quarter turn, whose sine is one
  always_ff @(posedge clk) begin
    quadrant <= index[9:8];
    magnitude_low <= table_low;
    magnitude_high <= (index[7:0] == 8'd0) ? 15'd16384 : table_high;
  end

  assign low = 16'(magnitude_low);
  assign high = 16'(magnitude_high);

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        rotation_cos <= high;
        rotation_sin <= low;
      end
      2'd1: begin
        rotation_cos <= -low;
        rotation_sin <= high;
      end
      2'd2: begin
        rotation_cos <= -high;
        rotation_sin <= -low;
      end
      default: begin
        rotation_cos <= low;
        rotation_sin <= -high;
      end
    endcase
  end

  assign phasor = {rotation_sin, rotation_cos};

  // re-rotation
  assign v_real = v[18:0];
  assign v_imag = v[37:19];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_valid <= 1'b0;
      turn_last <= 1'b0;
    end else begin
      turn_valid <= v_valid;
      turn_last <= v_last;
    end
  end

  // each product is split at the middle of the phasor to keep the multiply
  // well inside a cycle. the halves are added with the sums
  assign cos_high = rotation_cos[15:8];
  assign cos_low = {1'b0, rotation_cos[7:0]};
  assign sin_high = rotation_sin[15:8];
  assign sin_low = {1'b0, rotation_sin[7:0]};

  always_ff @(posedge clk) begin
    turn_rc_high <= v_real * cos_high;
    turn_rc_low <= v_real * cos_low;
    turn_is_high <= v_imag * sin_high;
    turn_is_low <= v_imag * sin_low;
    turn_rs_high <= v_real * sin_high;
    turn_rs_low <= v_real * sin_low;
    turn_ic_high <= v_imag * cos_high;
    turn_ic_low <= v_imag * cos_low;
  end

  assign sum_real = (36'(turn_rc_high) <<< 8) + 36'(turn_rc_low) - (36'(turn_is_high) <<< 8) - 36'(turn_is_low)
                    + 36'sd8192;
  assign sum_imag = (36'(turn_rs_high) <<< 8) + 36'(turn_rs_low) + (36'(turn_ic_high) <<< 8) + 36'(turn_ic_low)
                    + 36'sd8192;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      round_last <= 1'b0;
    end else begin
      round_valid <= turn_valid;
      round_last <= turn_last;
    end
  end

  always_ff @(posedge clk) begin
    round_real <= sum_real[35:14];
    round_imag <= sum_imag[35:14];
  end

  // saturation
  // the estimate holds while est_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      out_done <= 1'b0;
    end else begin
      est_valid <= round_valid;
      out_done <= round_last;
    end
  end

  chest_clock_gate u_est_gate (
    .clk         (clk),
    .enable      (round_valid),
    .test_enable (test_mode),
    .gated_clk   (est_clk)
  );

  always_ff @(posedge est_clk) begin
    est_data <= {saturate(round_imag), saturate(round_real)};
  end

  function automatic logic [15:0] saturate(logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -22'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // 12 cycles from the first pilot-buffer read of a subcarrier to its first
  // estimate here. the lane and chip output registers make it 14, against a
  // limit of 16
  // a reset within the 12 cycles clears the pipeline and drops the attempt.
  // rst_n is sampled in the antecedent, since a sampled value in the disable
  // condition needs a clock argument that Verilator does not take
  property estimate_latency;
    @(posedge clk) disable iff (!rst_n)
      $past(sub_start, 12)
        && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
        && $past(rst_n, 5) && $past(rst_n, 6) && $past(rst_n, 7) && $past(rst_n, 8)
        && $past(rst_n, 9) && $past(rst_n, 10) && $past(rst_n, 11) && $past(rst_n, 12)
        |-> est_valid;
  endproperty

  // est_valid cannot rise out of a reset, so this check needs no such window
  property estimate_origin;
    @(posedge clk) disable iff (!rst_n)
      $rose(est_valid) |-> $past(sub_start, 12);
  endproperty

  estimate_latency_check: assert property (estimate_latency);
  estimate_origin_check: assert property (estimate_origin);

endmodule
