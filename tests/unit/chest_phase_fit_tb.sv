`timescale 1ns / 1ps

module chest_phase_fit_tb;
  import chest_pkg::*;

  localparam string CASE_DIR = "tests/cases/unit/chest_phase_fit/";
  localparam int MAX_FITS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic grant = 1'b0;
  logic [2:0] grant_lane = '0;
  logic [LANES*SUM_W-1:0] fit_sum = '0;
  logic [LANES*3-1:0] fit_present = '0;
  logic [LANES*12-1:0] fit_pos = '0;
  logic [LANES-1:0] fit_wr;
  logic [MODEL_W-1:0] fit_model;
  logic busy;

  always #0.5 clk = ~clk;

  chest_phase_fit dut (.*);

  logic [31:0] meta [3];
  int SUM_DELAY;
  logic [223:0] fits [MAX_FITS];

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic scramble();
    for (int l = 0; l < LANES; l++) begin
      fit_sum[l*SUM_W +: SUM_W] = {$urandom, $urandom};
    end
    fit_present = 24'($urandom);
    fit_pos = {$urandom, $urandom, $urandom};
  endtask

  initial begin
    $readmemh({CASE_DIR, "meta.hex"}, meta);
    $readmemh({CASE_DIR, "fits.hex"}, fits);
    SUM_DELAY = int'(meta[2]);

    repeat (8) step();
    rst_n = 1'b1;
    repeat (2) step();
    if (busy || fit_wr != '0) begin
      errors++;
      $display("busy or fit_wr after reset");
    end

    for (int n = 0; n < int'(meta[0]); n++) begin
      logic [223:0] entry;
      int lane;
      int granted;
      int waited;
      entry = fits[n];
      lane = int'($urandom_range(LANES - 1));

      scramble();
      fit_present[lane*3 +: 3] = entry[162:160];
      fit_pos[lane*12 +: 12] = entry[175:164];
      grant = 1'b1;
      grant_lane = 3'(lane);
      granted = cycle;
      step();
      grant = 1'b0;
      grant_lane = 3'($urandom);
      scramble();

      // symbol m's sum on the granted lane's bus in cycle SUM_DELAY + m after the grant
      for (int d = 1; d < SUM_DELAY + 3; d++) begin
        if (d >= SUM_DELAY) begin
          fit_sum[lane*SUM_W +: SUM_W] = entry[(d - SUM_DELAY)*SUM_W +: SUM_W];
        end
        if (busy == 1'b0 || fit_wr != '0) begin
          errors++;
          $display("fit %0d: not busy or written early", n);
        end
        step();
        scramble();
      end

      waited = 0;
      while (fit_wr == '0 && waited < 400) begin
        if (!busy) begin
          errors++;
          $display("fit %0d: busy fell before the write", n);
        end
        step();
        waited++;
      end
      if (fit_wr != LANES'(1 << lane)) begin
        errors++;
        $display("fit %0d: fit_wr %b for lane %0d", n, fit_wr, lane);
      end
      if (cycle - granted != int'(meta[1])) begin
        errors++;
        $display("fit %0d: written %0d cycles after the grant, expected %0d", n, cycle - granted, meta[1]);
      end
      if (fit_model != entry[223:176]) begin
        errors++;
        $display("fit %0d: model %h expected %h (present %b pos %h)", n, fit_model, entry[223:176],
                 entry[162:160], entry[175:164]);
      end
      step();
      if (fit_wr != '0 || busy) begin
        errors++;
        $display("fit %0d: fit_wr or busy held after the write", n);
      end
      repeat (int'($urandom_range(2))) step();
    end

    $display("%0d fits checked, %0d errors", meta[0], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
