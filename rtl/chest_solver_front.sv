module chest_solver_front #(
  parameter int TAPS = 4,
  parameter int LANES = 8
) (
  input  logic                             clk,

  input  logic                             capture,
  input  logic [LANES-1:0]                 lane_select,
  input  logic [LANES-1:0][45:0]           lane_cov,
  input  logic [3:0]                       load_shift,
  input  logic [3:0]                       pivot_shift,
  input  logic [15:0]                      gain,

  output logic                             empty,
  output logic                             railed,
  output logic signed [17:0]               diagonal,
  output logic signed [17:0]               threshold,
  output logic signed [17:0]               lag_re [1:TAPS-1],
  output logic signed [17:0]               lag_im [1:TAPS-1],
  output logic signed [17:0]               q0
);

  // bins of the lane being read, lag 0 in the capture cycle and one more
  // lag in each cycle after it
  logic [45:0] selected;

  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | (lane_cov[l] & {46{lane_select[l]}});
    end
  end

  logic [TAPS-1:0]    take;
  logic [TAPS-2:0]    take_later;
  logic [TAPS*46-1:0] cov_bins;

  always_ff @(posedge clk) begin
    take_later <= take[TAPS-2:0];
  end

  assign take = {take_later, capture};

  for (genvar k = 0; k < TAPS; k++) begin : g_lag
    always_ff @(posedge clk) begin
      if (take[k]) begin
        cov_bins[46*k +: 46] <= selected;
      end
    end
  end

  // lag 1 scaled by the gain for q(0), in the cycle after its capture
  logic               gain_take;
  logic signed [24:0] gained_re;
  logic signed [24:0] gained_im;

  function automatic logic signed [24:0] scale(logic signed [22:0] value, logic [15:0] factor);
    logic signed [39:0] wide;
    wide = 40'(value) * $signed({1'b0, factor}) + 40'sd8192;
    return 25'(wide >>> 14);
  endfunction

  always_ff @(posedge clk) begin
    gain_take <= take[1];
    if (gain_take) begin
      gained_re <= scale(cov_bins[46 +: 23], gain);
      gained_im <= scale(cov_bins[69 +: 23], gain);
    end
  end

  // normalization: r(0) gets its leading one at bit 15
  logic signed [22:0] r0;
  logic [4:0]         lead;

  assign r0 = cov_bins[22:0];

  always_comb begin
    lead = '0;
    for (int b = 0; b < 22; b++) begin
      if (r0[b]) begin
        lead = 5'(b);
      end
    end
    if (r0 <= 23'sd0) begin
      lead = '0;
    end
  end

  function automatic logic signed [17:0] normalize(logic signed [24:0] value, logic [4:0] position);
    logic signed [40:0] wide;
    wide = (41'(value) <<< 15) >>> position;
    if (wide > 41'sd131071) begin
      return 18'sd131071;
    end else if (wide < -41'sd131072) begin
      return -18'sd131072;
    end else begin
      return 18'(wide);
    end
  endfunction

  logic signed [17:0] r0n;
  logic signed [17:0] norm_re [1:TAPS-1];
  logic signed [17:0] norm_im [1:TAPS-1];
  logic signed [17:0] gain_re;
  logic signed [17:0] gain_im;
  logic               norm_empty;
  logic               norm_railed;
  logic               lag1_zero;

  // a bin that saturated no longer matches the other lags, and the matrix
  // can be nearly singular without failing the pivot test
  logic               rail_hit;

  always_comb begin
    rail_hit = 1'b0;
    for (int part = 0; part < 2 * TAPS; part++) begin
      if (cov_bins[23*part +: 23] == 23'h3fffff || cov_bins[23*part +: 23] == 23'h400000) begin
        rail_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r0n <= normalize(25'(r0), lead);
    for (int k = 1; k < TAPS; k++) begin
      norm_re[k] <= normalize(25'(signed'(cov_bins[46*k +: 23])), lead);
      norm_im[k] <= normalize(25'(signed'(cov_bins[46*k + 23 +: 23])), lead);
    end
    gain_re <= normalize(gained_re, lead);
    gain_im <= normalize(gained_im, lead);
    norm_empty <= r0 <= 23'sd0;
    norm_railed <= rail_hit;
    lag1_zero <= cov_bins[46 +: 46] == '0;
  end

  // loading, threshold and the signal covariance terms
  logic [17:0]        abs_re;
  logic [17:0]        abs_im;
  logic [17:0]        major;
  logic [17:0]        minor;
  logic [19:0]        magnitude;

  assign diagonal = r0n + (r0n >>> load_shift);
  assign threshold = r0n >>> pivot_shift;

  assign abs_re = gain_re[17] ? 18'(-gain_re) : 18'(gain_re);
  assign abs_im = gain_im[17] ? 18'(-gain_im) : 18'(gain_im);
  assign major = (abs_re > abs_im) ? abs_re : abs_im;
  assign minor = (abs_re > abs_im) ? abs_im : abs_re;
  assign magnitude = 20'(major) + ((20'(minor) * 20'd3) >> 3);

  // a subband of one pilot has no lag-1 product, and keeps r(0) as q(0)
  always_comb begin
    if (!lag1_zero && $signed({2'b0, magnitude}) < 22'(r0n)) begin
      q0 = 18'(magnitude);
    end else begin
      q0 = r0n;
    end
  end

  assign lag_re = norm_re;
  assign lag_im = norm_im;
  assign empty = norm_empty;
  assign railed = norm_railed;

endmodule
