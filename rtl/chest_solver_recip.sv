module chest_solver_recip #(
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [INDEX_BITS-1:0] index,
  input  logic signed [17:0]    pivot,
  input  logic signed [17:0]    threshold,

  output logic                  done,
  output logic [INDEX_BITS-1:0] done_index,
  output logic [16:0]           mantissa,
  output logic [4:0]            exponent,
  output logic                  low
);

  // seed entry i is round(2^26 / (2^16 + 2^9 i + 2^8))
  function automatic logic [1279:0] seed_table();
    logic [1279:0] table_bits;
    for (int i = 0; i < 128; i++) begin
      table_bits[10*i +: 10] = 10'((((64'd1 << 27) / (64'd65536 + 64'(i) * 512 + 64'd256)) + 64'd1) >> 1);
    end
    return table_bits;
  endfunction

  localparam logic [1279:0] SEED = seed_table();

  // leading one and normalized mantissa in [2^16, 2^17)
  logic [4:0]  lead;
  logic [16:0] normalized;

  always_comb begin
    lead = '0;
    for (int b = 0; b < 17; b++) begin
      if (pivot[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_comb begin
    if (pivot > 18'sd0) begin
      normalized = 17'(pivot[16:0] << (5'd16 - lead));
    end else begin
      normalized = 17'h10000;
    end
  end

  logic                  norm_valid;
  logic [INDEX_BITS-1:0] norm_index;
  logic [16:0]           norm_mantissa;
  logic [4:0]            norm_lead;
  logic                  norm_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    norm_index <= index;
    norm_mantissa <= normalized;
    norm_lead <= (pivot > 18'sd0) ? lead : 5'd0;
    norm_low <= pivot < threshold;
  end

  // seed and the first Newton product
  logic [9:0]         seed;
  logic [26:0]        product;
  logic signed [21:0] error_next;

  assign seed = SEED[10*norm_mantissa[15:9] +: 10];
  assign product = 27'(norm_mantissa) * 27'(seed);
  assign error_next = 22'(28'sd67108864 - $signed({1'b0, product}));

  logic                  newton_valid;
  logic [INDEX_BITS-1:0] newton_index;
  logic [9:0]            newton_seed;
  logic signed [21:0]    newton_error;
  logic [4:0]            newton_lead;
  logic                  newton_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newton_valid <= 1'b0;
    end else begin
      newton_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    newton_index <= norm_index;
    newton_seed <= seed;
    newton_error <= error_next;
    newton_lead <= norm_lead;
    newton_low <= norm_low;
  end

  // y = y0 2^7 + y0 e 2^-19, clamped to [2^16, 2^17 - 1]
  logic signed [32:0] correction;
  logic signed [19:0] refined;

  assign correction = $signed({1'b0, newton_seed}) * newton_error;
  assign refined = $signed({3'b0, newton_seed, 7'b0}) + 20'(correction >>> 19);

  always_comb begin
    if (refined < 20'sd65536) begin
      mantissa = 17'h10000;
    end else if (refined > 20'sd131071) begin
      mantissa = 17'h1ffff;
    end else begin
      mantissa = refined[16:0];
    end
  end

  assign done = newton_valid;
  assign done_index = newton_index;
  assign exponent = newton_lead;
  assign low = newton_low;

endmodule
