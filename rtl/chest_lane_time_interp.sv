module chest_lane_time_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        out_start,
  input  logic [1:0]  out_dmrs_count,
  input  logic [3:0]  out_pos0,
  input  logic [3:0]  out_pos1,
  input  logic [3:0]  out_pos2,

  input  logic        sub_start,
  input  logic        sub_last,
  input  logic [35:0] fir0,
  input  logic [35:0] fir1,
  input  logic [35:0] fir2,

  input  logic        phasor_valid,
  input  logic [31:0] phasor,

  output logic [3:0]  rot_symbol,
  output logic        v_valid,
  output logic        v_last,
  output logic [37:0] v
);

  localparam logic [14:0] ONE = 15'd16384;

  logic [1:0]   count;
  logic [3:0]   pos [3];
  logic [15:0]  data_mask;
  logic [15:0]  data_next;

  logic [5:0]   strobe;
  logic [1:0]   strobe_last;

  logic         walk_valid;
  logic         walk_carrier_last;
  logic [3:0]   walk_remaining;
  logic [3:0]   walk_symbol;

  logic [1:0]   earlier;
  logic         interior;
  logic [1:0]   near_a;
  logic [1:0]   near_b;
  logic [3:0]   pos_a;
  logic [3:0]   pos_b;
  logic [3:0]   distance;
  logic         span_valid;
  logic         span_last;
  logic [3:0]   span_symbol;
  logic [1:0]   span_a;
  logic [1:0]   span_b;
  logic         span_interior;
  logic [3:0]   span_offset;
  logic [14:0]  span_reciprocal;

  logic [18:0]  weight_product;
  logic [14:0]  weight_b_next;
  logic         weight_valid;
  logic         weight_last;
  logic [1:0]   weight_a_index;
  logic [1:0]   weight_b_index;
  logic signed [15:0] weight_a;
  logic signed [15:0] weight_b;

  logic         phasor_clk;
  logic signed [15:0] derotation_cos [3];
  logic signed [15:0] derotation_sin [3];
  logic signed [15:0] selected_a_cos;
  logic signed [15:0] selected_a_sin;
  logic signed [15:0] selected_b_cos;
  logic signed [15:0] selected_b_sin;

  logic         scale_valid;
  logic         scale_last;
  logic [1:0]   scale_a_index;
  logic [1:0]   scale_b_index;
  logic signed [31:0] scale_a_real;
  logic signed [31:0] scale_a_imag;
  logic signed [31:0] scale_b_real;
  logic signed [31:0] scale_b_imag;

  logic         alpha_valid;
  logic         alpha_last;
  logic [1:0]   alpha_a_index;
  logic [1:0]   alpha_b_index;
  logic signed [15:0] alpha_a_real;
  logic signed [15:0] alpha_a_imag;
  logic signed [15:0] alpha_b_real;
  logic signed [15:0] alpha_b_imag;

  logic         hold_clk;
  logic [35:0]  hold0;
  logic [35:0]  hold1;
  logic [35:0]  value_a;
  logic [35:0]  value_b;
  logic signed [17:0] value_a_real;
  logic signed [17:0] value_a_imag;
  logic signed [17:0] value_b_real;
  logic signed [17:0] value_b_imag;

  logic         mix_valid;
  logic         mix_last;
  logic signed [33:0] mix_a_rr;
  logic signed [33:0] mix_a_ii;
  logic signed [33:0] mix_a_ri;
  logic signed [33:0] mix_a_ir;
  logic signed [33:0] mix_b_rr;
  logic signed [33:0] mix_b_ii;
  logic signed [33:0] mix_b_ri;
  logic signed [33:0] mix_b_ir;
  logic signed [35:0] mix_real;
  logic signed [35:0] mix_imag;

  // beam-layer parameters
  always_ff @(posedge clk) begin
    if (out_start) begin
      count <= out_dmrs_count;
      pos[0] <= out_pos0;
      pos[1] <= out_pos1;
      pos[2] <= out_pos2;
      for (int l = 0; l < 16; l++) begin
        data_mask[l] <= !(out_pos0 == 4'(l) || (out_dmrs_count >= 2'd2 && out_pos1 == 4'(l))
                          || (out_dmrs_count == 2'd3 && out_pos2 == 4'(l)));
      end
    end
  end

  // data symbol walk, 14 - N symbols per subcarrier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= '0;
      walk_valid <= 1'b0;
      walk_remaining <= '0;
    end else begin
      strobe <= {strobe[4:0], sub_start};
      if (strobe[1]) begin
        walk_valid <= 1'b1;
        walk_remaining <= 4'd13 - 4'(count);
      end else if (walk_remaining != 4'd0) begin
        walk_remaining <= walk_remaining - 4'd1;
      end else begin
        walk_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    data_next = data_mask;
    for (int l = 0; l < 16; l++) begin
      if (4'(l) <= walk_symbol) begin
        data_next[l] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    strobe_last <= {strobe_last[0], sub_last};
    if (strobe[1]) begin
      walk_symbol <= lowest(data_mask);
      walk_carrier_last <= strobe_last[1];
    end else begin
      walk_symbol <= lowest(data_next);
    end
  end

  // enclosing DMRS symbols
  always_comb begin
    earlier = '0;
    for (int m = 0; m < 3; m++) begin
      if (2'(m) < count && pos[m] < walk_symbol) begin
        earlier = earlier + 2'd1;
      end
    end
  end

  assign interior = earlier != 2'd0 && earlier < count;

  always_comb begin
    if (interior) begin
      near_a = earlier - 2'd1;
      near_b = earlier;
    end else if (earlier == 2'd0) begin
      near_a = 2'd0;
      near_b = 2'd0;
    end else begin
      near_a = count - 2'd1;
      near_b = count - 2'd1;
    end
  end

  always_comb begin
    case (near_a)
      2'd0: pos_a = pos[0];
      2'd1: pos_a = pos[1];
      default: pos_a = pos[2];
    endcase
    case (near_b)
      2'd0: pos_b = pos[0];
      2'd1: pos_b = pos[1];
      default: pos_b = pos[2];
    endcase
  end

  assign distance = pos_b - pos_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    span_last <= walk_carrier_last && walk_remaining == 4'd0;
    span_symbol <= walk_symbol;
    span_a <= near_a;
    span_b <= near_b;
    span_interior <= interior;
    span_offset <= walk_symbol - pos_a;
    span_reciprocal <= reciprocal(distance);
  end

  // weights in units of 2^-14
  assign weight_product = 19'(span_offset) * 19'(span_reciprocal);

  always_comb begin
    if (!span_interior) begin
      weight_b_next = '0;
    end else if (weight_product > 19'(ONE)) begin
      weight_b_next = ONE;
    end else begin
      weight_b_next = weight_product[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_last <= span_last;
    rot_symbol <= span_symbol;
    weight_a_index <= span_a;
    weight_b_index <= span_b;
    weight_a <= 16'(ONE - weight_b_next);
    weight_b <= 16'(weight_b_next);
  end

  // derotation phasors, shifted in as the rotation computes them
  chest_clock_gate u_phasor_gate (
    .clk         (clk),
    .enable      (phasor_valid),
    .test_enable (test_mode),
    .gated_clk   (phasor_clk)
  );

  always_ff @(posedge phasor_clk) begin
    derotation_cos[2] <= phasor[15:0];
    derotation_sin[2] <= -phasor[31:16];
    derotation_cos[1] <= derotation_cos[2];
    derotation_sin[1] <= derotation_sin[2];
    derotation_cos[0] <= derotation_cos[1];
    derotation_sin[0] <= derotation_sin[1];
  end

  // weight times derotation
  always_comb begin
    case (weight_a_index)
      2'd1: begin
        selected_a_cos = derotation_cos[1];
        selected_a_sin = derotation_sin[1];
      end
      2'd2: begin
        selected_a_cos = derotation_cos[2];
        selected_a_sin = derotation_sin[2];
      end
      default: begin
        selected_a_cos = derotation_cos[0];
        selected_a_sin = derotation_sin[0];
      end
    endcase
    case (weight_b_index)
      2'd1: begin
        selected_b_cos = derotation_cos[1];
        selected_b_sin = derotation_sin[1];
      end
      2'd2: begin
        selected_b_cos = derotation_cos[2];
        selected_b_sin = derotation_sin[2];
      end
      default: begin
        selected_b_cos = derotation_cos[0];
        selected_b_sin = derotation_sin[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_last <= weight_last;
    scale_a_index <= weight_a_index;
    scale_b_index <= weight_b_index;
    scale_a_real <= weight_a * selected_a_cos;
    scale_a_imag <= weight_a * selected_a_sin;
    scale_b_real <= weight_b * selected_b_cos;
    scale_b_imag <= weight_b * selected_b_sin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alpha_valid <= 1'b0;
    end else begin
      alpha_valid <= scale_valid;
    end
  end

  always_ff @(posedge clk) begin
    alpha_last <= scale_last;
    alpha_a_index <= scale_a_index;
    alpha_b_index <= scale_b_index;
    alpha_a_real <= round14(scale_a_real);
    alpha_a_imag <= round14(scale_a_imag);
    alpha_b_real <= round14(scale_b_real);
    alpha_b_imag <= round14(scale_b_imag);
  end

  // FIR values of the subcarrier, held while its data symbols are weighted
  chest_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (strobe[5]),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold0 <= fir0;
    hold1 <= fir1;
  end

  always_comb begin
    case (alpha_a_index)
      2'd1: value_a = hold1;
      2'd2: value_a = fir2;
      default: value_a = hold0;
    endcase
    case (alpha_b_index)
      2'd1: value_b = hold1;
      2'd2: value_b = fir2;
      default: value_b = hold0;
    endcase
  end

  assign value_a_real = value_a[17:0];
  assign value_a_imag = value_a[35:18];
  assign value_b_real = value_b[17:0];
  assign value_b_imag = value_b[35:18];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= alpha_valid;
    end
  end

  always_ff @(posedge clk) begin
    mix_last <= alpha_last;
    mix_a_rr <= alpha_a_real * value_a_real;
    mix_a_ii <= alpha_a_imag * value_a_imag;
    mix_a_ri <= alpha_a_real * value_a_imag;
    mix_a_ir <= alpha_a_imag * value_a_real;
    mix_b_rr <= alpha_b_real * value_b_real;
    mix_b_ii <= alpha_b_imag * value_b_imag;
    mix_b_ri <= alpha_b_real * value_b_imag;
    mix_b_ir <= alpha_b_imag * value_b_real;
  end

  // weighted value
  // 19 + 19 bits cannot overflow, because the weights add up to one
  assign mix_real = 36'(mix_a_rr) - 36'(mix_a_ii) + 36'(mix_b_rr) - 36'(mix_b_ii) + 36'sd8192;
  assign mix_imag = 36'(mix_a_ri) + 36'(mix_a_ir) + 36'(mix_b_ri) + 36'(mix_b_ir) + 36'sd8192;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_last <= 1'b0;
    end else begin
      v_valid <= mix_valid;
      v_last <= mix_valid && mix_last;
    end
  end

  always_ff @(posedge clk) begin
    v <= {mix_imag[32:14], mix_real[32:14]};
  end

  function automatic logic [3:0] lowest(logic [15:0] mask);
    lowest = 4'd15;
    for (int l = 15; l >= 0; l--) begin
      if (mask[l]) begin
        lowest = 4'(l);
      end
    end
  endfunction

  function automatic logic [14:0] reciprocal(logic [3:0] d);
    case (d)
      4'd0: reciprocal = 15'd0;
      4'd1: reciprocal = 15'd16384;
      4'd2: reciprocal = 15'd8192;
      4'd3: reciprocal = 15'd5461;
      4'd4: reciprocal = 15'd4096;
      4'd5: reciprocal = 15'd3277;
      4'd6: reciprocal = 15'd2731;
      4'd7: reciprocal = 15'd2341;
      4'd8: reciprocal = 15'd2048;
      4'd9: reciprocal = 15'd1820;
      4'd10: reciprocal = 15'd1638;
      4'd11: reciprocal = 15'd1489;
      4'd12: reciprocal = 15'd1365;
      4'd13: reciprocal = 15'd1260;
      4'd14: reciprocal = 15'd1170;
      default: reciprocal = 15'd1092;
    endcase
  endfunction

  function automatic logic signed [15:0] round14(logic signed [31:0] product);
    logic signed [31:0] rounded;
    rounded = product + 32'sd8192;
    round14 = rounded[29:14];
  endfunction

endmodule
