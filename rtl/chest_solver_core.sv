module chest_solver_core #(
  parameter int TAPS = 4,
  localparam int RHS = (TAPS - 1) / 2 + 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               init,
  input  logic               empty,
  input  logic               railed,
  input  logic signed [17:0] diagonal,
  input  logic signed [17:0] threshold,
  input  logic signed [17:0] lag_re [1:TAPS-1],
  input  logic signed [17:0] lag_im [1:TAPS-1],
  input  logic signed [17:0] q0,

  output logic               solved,
  output logic               fallback,
  output logic signed [19:0] x_re [TAPS][RHS],
  output logic signed [19:0] x_im [TAPS][RHS]
);

  localparam int T0 = (TAPS - 1) / 2;
  localparam int LAST = TAPS - 1;
  localparam int IB = $clog2(TAPS);
  localparam int RB = $clog2(RHS);
  localparam int F_TAG = 3 + 2 * IB;
  localparam int S_TAG = 1 + IB + RB;
  localparam int TAG = 1 + ((F_TAG > S_TAG) ? F_TAG : S_TAG);
  localparam int PAIRS = TAPS * (TAPS - 1) / 2;

  // entry (i, k) of a strictly lower triangle, i > k
  function automatic int pair(logic [IB-1:0] i, logic [IB-1:0] k);
    return int'(i) * (int'(i) - 1) / 2 + int'(k);
  endfunction

  // pivots d, the strictly lower part e of the matrix, factor, reciprocal and right-hand sides
  logic signed [17:0] d_re [TAPS];
  logic signed [17:0] e_re [PAIRS];
  logic signed [17:0] e_im [PAIRS];
  logic signed [17:0] l_re [PAIRS];
  logic signed [17:0] l_im [PAIRS];
  logic [16:0]        inv_y [TAPS];
  logic [4:0]         inv_p [TAPS];
  logic signed [19:0] b_re [TAPS][RHS];
  logic signed [19:0] b_im [TAPS][RHS];

  // scoreboard, one bit per entry that is written while the solve runs
  logic d_ok [TAPS];
  logic e_ok [PAIRS];
  logic l_ok [PAIRS];
  logic inv_ok [TAPS];
  logic b_ok [TAPS][RHS];
  logic diag_final [TAPS];

  logic signed [17:0] threshold_q;
  logic               empty_q;
  logic               railed_q;
  logic               pivot_low;

  // right-hand sides: b_i = q(i - t) for t = T0 down to 0
  function automatic logic signed [17:0] negate(logic signed [17:0] value);
    return (value == -18'sd131072) ? 18'sd131071 : -value;
  endfunction

  logic signed [17:0] q_re [-T0:TAPS-1];
  logic signed [17:0] q_im [-T0:TAPS-1];

  always_comb begin
    q_re[0] = q0;
    q_im[0] = '0;
    for (int k = 1; k < TAPS; k++) begin
      q_re[k] = lag_re[k];
      q_im[k] = lag_im[k];
    end
    for (int k = 1; k <= T0; k++) begin
      q_re[-k] = lag_re[k];
      q_im[-k] = negate(lag_im[k]);
    end
  end

  // factor sequencer: scale column j by 1/d_j, then update the columns right of it
  localparam logic [1:0] TO_L = 2'd0;
  localparam logic [1:0] TO_D = 2'd1;
  localparam logic [1:0] TO_E = 2'd2;

  logic          f_run;
  logic          f_update;
  logic [IB-1:0] f_j;
  logic [IB-1:0] f_i;
  logic [IB-1:0] f_k;
  logic          f_diag;
  logic          f_ready;
  logic          f_issue;

  assign f_diag = f_i == f_k;

  always_comb begin
    if (f_update) begin
      f_ready = l_ok[pair(f_i, f_j)] && e_ok[pair(f_k, f_j)] && (f_diag ? d_ok[f_k] : e_ok[pair(f_i, f_k)]);
    end else begin
      f_ready = inv_ok[f_j] && e_ok[pair(f_i, f_j)];
    end
  end

  assign f_issue = f_run && f_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_run <= 1'b0;
    end else if (init) begin
      f_run <= 1'b1;
      f_update <= 1'b0;
      f_j <= '0;
      f_i <= IB'(1);
      f_k <= '0;
    end else if (f_issue) begin
      if (!f_update) begin
        if (f_i == IB'(LAST)) begin
          f_update <= 1'b1;
          f_k <= f_j + IB'(1);
          f_i <= f_j + IB'(1);
        end else begin
          f_i <= f_i + IB'(1);
        end
      end else if (f_i != IB'(LAST)) begin
        f_i <= f_i + IB'(1);
      end else if (f_k != IB'(LAST)) begin
        f_k <= f_k + IB'(1);
        f_i <= f_k + IB'(1);
      end else if (int'(f_j) + 2 > LAST) begin
        f_run <= 1'b0;
      end else begin
        f_j <= f_j + IB'(1);
        f_update <= 1'b0;
        f_i <= f_j + IB'(2);
      end
    end
  end

  // factor operands: L_ij = M_ij / d_j, and M_ik - L_ij conj(M_kj) formed
  // as conj(M_kj) L_ij
  logic signed [17:0] f_a_re;
  logic signed [17:0] f_a_im;
  logic signed [17:0] f_b_re;
  logic signed [17:0] f_b_im;
  logic signed [17:0] f_c_re;
  logic signed [17:0] f_c_im;
  logic [4:0]         f_shift;
  logic [F_TAG-1:0]   f_tag;

  always_comb begin
    if (!f_update) begin
      f_a_re = -$signed({1'b0, inv_y[f_j]});
      f_a_im = '0;
      f_b_re = e_re[pair(f_i, f_j)];
      f_b_im = e_im[pair(f_i, f_j)];
      f_c_re = '0;
      f_c_im = '0;
      f_shift = 5'd2 + inv_p[f_j];
      f_tag = {TO_L, 1'b0, f_i, f_j};
    end else begin
      f_a_re = e_re[pair(f_k, f_j)];
      f_a_im = e_im[pair(f_k, f_j)];
      f_b_re = l_re[pair(f_i, f_j)];
      f_b_im = l_im[pair(f_i, f_j)];
      f_c_re = f_diag ? d_re[f_k] : e_re[pair(f_i, f_k)];
      f_c_im = f_diag ? 18'sd0 : e_im[pair(f_i, f_k)];
      f_shift = 5'd15;
      f_tag = {f_diag ? TO_D : TO_E, f_diag && f_j + IB'(1) == f_k, f_i, f_k};
    end
  end

  // reciprocal sequencer: pivot j as soon as its last update is written
  logic       r_run;
  logic [IB-1:0] r_j;
  logic       r_fire;

  assign r_fire = r_run && diag_final[r_j] && d_ok[r_j];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_run <= 1'b0;
    end else if (init) begin
      r_run <= 1'b1;
      r_j <= '0;
    end else if (r_fire) begin
      if (r_j == IB'(LAST)) begin
        r_run <= 1'b0;
      end else begin
        r_j <= r_j + IB'(1);
      end
    end
  end

  logic        r_done;
  logic [IB-1:0] r_done_j;
  logic [16:0] r_mantissa;
  logic [4:0]  r_exponent;
  logic        r_low;

  chest_solver_recip #(
    .INDEX_BITS (IB)
  ) u_recip (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (r_fire),
    .index      (r_j),
    .pivot      (d_re[r_j]),
    .threshold  (threshold_q),
    .done       (r_done),
    .done_index (r_done_j),
    .mantissa   (r_mantissa),
    .exponent   (r_exponent),
    .low        (r_low)
  );

  // substitution sequencer: forward and scaling row by row, then backward
  localparam logic [1:0] FORWARD = 2'd0;
  localparam logic [1:0] SCALE = 2'd1;
  localparam logic [1:0] BACKWARD = 2'd2;

  logic       s_run;
  logic [1:0] s_phase;
  logic [IB-1:0] s_j;
  logic [IB-1:0] s_i;
  logic [RB-1:0] s_r;
  logic       s_ready;
  logic       s_issue;
  logic       s_last;

  always_comb begin
    case (s_phase)
      FORWARD: s_ready = l_ok[pair(s_i, s_j)] && b_ok[s_j][s_r] && b_ok[s_i][s_r];
      SCALE: s_ready = inv_ok[s_j] && b_ok[s_j][s_r];
      default: s_ready = l_ok[pair(s_j, s_i)] && b_ok[s_j][s_r] && b_ok[s_i][s_r];
    endcase
  end

  // the factorization has the multiply unit first
  assign s_issue = s_run && s_ready && !f_issue;
  assign s_last = s_phase == BACKWARD && s_r == RB'(RHS - 1) && s_i == '0 && s_j == IB'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_run <= 1'b0;
    end else if (init) begin
      s_run <= 1'b1;
      s_phase <= FORWARD;
      s_j <= '0;
      s_i <= IB'(1);
      s_r <= '0;
    end else if (s_issue) begin
      if (s_r != RB'(RHS - 1)) begin
        s_r <= s_r + RB'(1);
      end else begin
        s_r <= '0;
        case (s_phase)
          FORWARD: begin
            if (s_i != IB'(LAST)) begin
              s_i <= s_i + IB'(1);
            end else begin
              s_phase <= SCALE;
            end
          end
          SCALE: begin
            if (s_j != IB'(LAST)) begin
              s_j <= s_j + IB'(1);
              if (s_j + IB'(1) != IB'(LAST)) begin
                s_phase <= FORWARD;
                s_i <= s_j + IB'(2);
              end
            end else begin
              s_phase <= BACKWARD;
              s_j <= IB'(LAST);
              s_i <= IB'(LAST - 1);
            end
          end
          default: begin
            if (s_i != '0) begin
              s_i <= s_i - IB'(1);
            end else if (s_j != IB'(1)) begin
              s_j <= s_j - IB'(1);
              s_i <= s_j - IB'(2);
            end else begin
              s_run <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // substitution operands
  logic signed [17:0] s_a_re;
  logic signed [17:0] s_a_im;
  logic signed [19:0] s_c_re;
  logic signed [19:0] s_c_im;
  logic [4:0]         s_shift;
  logic [IB-1:0]      s_dest;
  logic [S_TAG-1:0]  s_tag;

  always_comb begin
    case (s_phase)
      FORWARD: begin
        s_a_re = l_re[pair(s_i, s_j)];
        s_a_im = l_im[pair(s_i, s_j)];
        s_c_re = b_re[s_i][s_r];
        s_c_im = b_im[s_i][s_r];
        s_shift = 5'd15;
        s_dest = s_i;
      end
      SCALE: begin
        s_a_re = -$signed({1'b0, inv_y[s_j]});
        s_a_im = '0;
        s_c_re = '0;
        s_c_im = '0;
        s_shift = 5'd2 + inv_p[s_j];
        s_dest = s_j;
      end
      default: begin
        s_a_re = l_re[pair(s_j, s_i)];
        s_a_im = l_im[pair(s_j, s_i)];
        s_c_re = b_re[s_i][s_r];
        s_c_im = b_im[s_i][s_r];
        s_shift = 5'd15;
        s_dest = s_i;
      end
    endcase
    s_tag = {s_last, s_dest, s_r};
  end

  // one multiply unit for both sequencers
  logic               m_valid;
  logic signed [19:0] m_re;
  logic signed [19:0] m_im;
  logic [TAG-1:0]     m_tag;

  chest_solver_fma #(
    .B_BITS   (20),
    .OUT_BITS (20),
    .TAG_BITS (TAG)
  ) u_multiply (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (f_issue || s_issue),
    .a_re         (f_issue ? f_a_re : s_a_re),
    .a_im         (f_issue ? f_a_im : s_a_im),
    .b_re         (f_issue ? 20'(f_b_re) : b_re[s_j][s_r]),
    .b_im         (f_issue ? 20'(f_b_im) : b_im[s_j][s_r]),
    .c_re         (f_issue ? 20'(f_c_re) : s_c_re),
    .c_im         (f_issue ? 20'(f_c_im) : s_c_im),
    .conj_a       (f_issue ? f_update : s_phase == BACKWARD),
    .narrow       (f_issue),
    .shift        (f_issue ? f_shift : s_shift),
    .tag          (f_issue ? {1'b1, (TAG - 1)'(f_tag)} : {1'b0, (TAG - 1)'(s_tag)}),
    .result_valid (m_valid),
    .result_re    (m_re),
    .result_im    (m_im),
    .result_tag   (m_tag)
  );

  logic               f_result_valid;
  logic signed [17:0] f_result_re;
  logic signed [17:0] f_result_im;
  logic [1:0]         f_wb_to;
  logic               f_wb_final;
  logic [IB-1:0]      f_wb_i;
  logic [IB-1:0]      f_wb_k;

  assign f_result_valid = m_valid && m_tag[TAG-1];
  assign f_result_re = 18'(m_re);
  assign f_result_im = 18'(m_im);
  assign {f_wb_to, f_wb_final, f_wb_i, f_wb_k} = m_tag[F_TAG-1:0];

  logic               s_result_valid;
  logic signed [19:0] s_result_re;
  logic signed [19:0] s_result_im;
  logic [S_TAG-1:0]   s_result_tag;

  assign s_result_valid = m_valid && !m_tag[TAG-1];
  assign s_result_re = m_re;
  assign s_result_im = m_im;
  assign s_result_tag = m_tag[S_TAG-1:0];

  logic       s_wb_last;
  logic [IB-1:0] s_wb_i;
  logic [RB-1:0] s_wb_r;

  assign {s_wb_last, s_wb_i, s_wb_r} = s_result_tag;

  // banks
  always_ff @(posedge clk) begin
    if (init) begin
      for (int i = 0; i < TAPS; i++) begin
        d_re[i] <= diagonal;
        for (int k = 0; k < i; k++) begin
          e_re[i*(i-1)/2+k] <= lag_re[i-k];
          e_im[i*(i-1)/2+k] <= lag_im[i-k];
        end
        for (int r = 0; r < RHS; r++) begin
          b_re[i][r] <= 20'(q_re[i-T0+r]);
          b_im[i][r] <= 20'(q_im[i-T0+r]);
        end
      end
      threshold_q <= threshold;
      empty_q <= empty;
      railed_q <= railed;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        if (f_result_valid && f_wb_to == TO_D && f_wb_k == IB'(i)) begin
          d_re[i] <= f_result_re;
        end
      end
      for (int n = 0; n < PAIRS; n++) begin
        if (f_result_valid && f_wb_to == TO_E && pair(f_wb_i, f_wb_k) == n) begin
          e_re[n] <= f_result_re;
          e_im[n] <= f_result_im;
        end
        if (f_result_valid && f_wb_to == TO_L && pair(f_wb_i, f_wb_k) == n) begin
          l_re[n] <= f_result_re;
          l_im[n] <= f_result_im;
        end
      end
      for (int i = 0; i < TAPS; i++) begin
        if (r_done && r_done_j == IB'(i)) begin
          inv_y[i] <= r_mantissa;
          inv_p[i] <= r_exponent;
        end
        for (int r = 0; r < RHS; r++) begin
          if (s_result_valid && s_wb_i == IB'(i) && s_wb_r == RB'(r)) begin
            b_re[i][r] <= s_result_re;
            b_im[i][r] <= s_result_im;
          end
        end
      end
    end
  end

  // scoreboard: cleared when an op that writes the entry issues, set when it writes
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      for (int n = 0; n < PAIRS; n++) begin
        e_ok[n] <= 1'b1;
        l_ok[n] <= 1'b0;
      end
      for (int i = 0; i < TAPS; i++) begin
        d_ok[i] <= 1'b1;
        for (int r = 0; r < RHS; r++) begin
          b_ok[i][r] <= 1'b1;
        end
        inv_ok[i] <= 1'b0;
        diag_final[i] <= i == 0;
      end
      pivot_low <= 1'b0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        if (f_issue && f_update && f_diag && f_k == IB'(i)) begin
          d_ok[i] <= 1'b0;
        end
        if (f_result_valid && f_wb_to == TO_D && f_wb_k == IB'(i)) begin
          d_ok[i] <= 1'b1;
        end
        if (f_result_valid && f_wb_final && f_wb_k == IB'(i)) begin
          diag_final[i] <= 1'b1;
        end
        if (r_done && r_done_j == IB'(i)) begin
          inv_ok[i] <= 1'b1;
        end
        for (int r = 0; r < RHS; r++) begin
          if (s_issue && s_dest == IB'(i) && s_r == RB'(r)) begin
            b_ok[i][r] <= 1'b0;
          end
          if (s_result_valid && s_wb_i == IB'(i) && s_wb_r == RB'(r)) begin
            b_ok[i][r] <= 1'b1;
          end
        end
      end
      for (int n = 0; n < PAIRS; n++) begin
        if (f_issue && f_update && !f_diag && pair(f_i, f_k) == n) begin
          e_ok[n] <= 1'b0;
        end
        if (f_result_valid && f_wb_to == TO_E && pair(f_wb_i, f_wb_k) == n) begin
          e_ok[n] <= 1'b1;
        end
        if (f_result_valid && f_wb_to == TO_L && pair(f_wb_i, f_wb_k) == n) begin
          l_ok[n] <= 1'b1;
        end
      end
      if (r_done) begin
        pivot_low <= pivot_low || r_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solved <= 1'b0;
    end else begin
      solved <= s_result_valid && s_wb_last;
    end
  end

  assign fallback = empty_q || railed_q || pivot_low;
  assign x_re = b_re;
  assign x_im = b_im;

endmodule
