`timescale 1ns / 1ps

module chest_lane_covariance_tb;

  parameter int TAPS = chest_pkg::TAPS;
  localparam int COV_W = TAPS * chest_pkg::BIN_W;
  localparam int MAX_STREAM = 8192;
  localparam int MAX_LAYERS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ls_valid = 1'b0;
  logic [31:0] ls_data = '0;
  logic [4:0] ls_subband = '0;
  logic [4:0] ls_offset = '0;
  logic cov_rd = 1'b0;
  logic [4:0] cov_rd_addr = '0;
  logic [chest_pkg::BIN_W-1:0] cov_rd_data;
  logic cov_clearing;
  logic cov_sat;

  always #0.5 clk = ~clk;

  chest_lane_covariance #(
    .TAPS (TAPS)
  ) dut (.*);

  logic [31:0] meta [4];
  logic [63:0] stream [MAX_STREAM];
  logic [COV_W-1:0] expected_bins [32 * MAX_LAYERS];
  logic [31:0] layers [35 * MAX_LAYERS];

  int errors = 0;
  int cycle = 0;
  int layer = 0;
  int sat_pulses = 0;
  int last_pilot_cycle = 0;
  int last_write_cycle = 0;
  int reads_checked = 0;
  int clear_cycles = 0;
  logic expect_zero = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cov_clearing) begin
      clear_cycles <= clear_cycles + 1;
    end
    if (rst_n && cov_sat) begin
      sat_pulses <= sat_pulses + 1;
    end
    if (ls_valid) begin
      last_pilot_cycle <= cycle;
    end
    if (dut.wr_en_q && !dut.clearing_q && !dut.readout_q) begin
      last_write_cycle <= cycle;
    end
  end

  // readout check: lag k of a read comes 2 + k cycles after it
  localparam int DELAY = 2 + TAPS;

  logic       read_pipe [DELAY];
  logic [4:0] addr_pipe [DELAY];

  initial begin
    for (int d = 0; d < DELAY; d++) begin
      read_pipe[d] = 1'b0;
    end
  end

  always @(posedge clk) begin
    read_pipe[0] <= cov_rd;
    addr_pipe[0] <= cov_rd_addr;
    for (int d = 1; d < DELAY; d++) begin
      read_pipe[d] <= read_pipe[d-1];
      addr_pipe[d] <= addr_pipe[d-1];
    end
    for (int k = 0; k < TAPS; k++) begin
      if (read_pipe[1 + k]) begin
        logic [chest_pkg::BIN_W-1:0] expected;
        expected = expect_zero ? '0 : expected_bins[32 * layer + addr_pipe[1 + k]][k*chest_pkg::BIN_W +: chest_pkg::BIN_W];
        reads_checked <= reads_checked + 1;
        if (cov_rd_data != expected) begin
          errors <= errors + 1;
          $display("layer %0d bin %0d lag %0d: got %h expected %h", layer, addr_pipe[1 + k], k,
                   cov_rd_data, expected);
        end
      end
    end
  end

  // inputs change just after a rising edge
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic readout(input int base);
    for (int i = 0; i < 32; i++) begin
      logic [31:0] entry;
      entry = layers[base + 3 + i];
      cov_rd <= 1'b1;
      cov_rd_addr <= entry[4:0];
      step();
      repeat (int'(entry[15:8]) + TAPS - 1) begin
        cov_rd <= 1'b0;
        step();
      end
    end
    cov_rd <= 1'b0;
    repeat (TAPS + 3) step();
  endtask

  string case_dir;

  initial begin
    int position;

    case_dir = $sformatf("tests/cases/unit/chest_lane_covariance/taps%0d/", TAPS);
    if ($value$plusargs("case_dir=%s", case_dir)) begin
      $display("vectors from %s", case_dir);
    end
    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "stream.hex"}, stream);
    $readmemh({case_dir, "bins.hex"}, expected_bins);
    $readmemh({case_dir, "layers.hex"}, layers);

    repeat (8) step();
    rst_n <= 1'b1;

    // clearing after reset
    while (cov_clearing) begin
      step();
    end
    if (clear_cycles != int'(meta[3])) begin
      errors++;
      $display("clearing took %0d cycles, expected %0d", clear_cycles, meta[3]);
    end

    position = 0;
    for (int n = 0; n < int'(meta[0]); n++) begin
      int base;
      int count;
      base = 35 * n;
      count = int'(layers[base]);
      layer = n;
      sat_pulses = 0;
      for (int i = 0; i < count; i++) begin
        logic [63:0] entry;
        entry = stream[position + i];
        repeat (int'(entry[55:48])) begin
          step();
          ls_valid <= 1'b0;
        end
        step();
        ls_valid <= 1'b1;
        ls_data <= entry[31:0];
        ls_offset <= entry[36:32];
        ls_subband <= entry[44:40];
      end
      step();
      ls_valid <= 1'b0;
      position += count;
      repeat (8) step();

      if (last_write_cycle - last_pilot_cycle != int'(meta[2])) begin
        errors++;
        $display("layer %0d: last write %0d cycles after the last pilot, expected %0d", n,
                 last_write_cycle - last_pilot_cycle, meta[2]);
      end
      if ((sat_pulses != 0) != (layers[base + 2] != 0)) begin
        errors++;
        $display("layer %0d: %0d saturation pulses, model saturated %0d", n, sat_pulses, layers[base + 2]);
      end

      expect_zero = 1'b0;
      readout(base);
      for (int r = 1; r < int'(layers[base + 1]); r++) begin
        expect_zero = 1'b1;
        readout(base);
      end
      expect_zero = 1'b0;
    end

    repeat (4) step();
    if (reads_checked == 0) begin
      errors++;
    end
    $display("%0d pilots, %0d bin reads checked, %0d errors", position, reads_checked, errors);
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
