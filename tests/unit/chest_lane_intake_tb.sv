`timescale 1ns / 1ps

module chest_lane_intake_tb;
  import chest_pkg::*;

  localparam string CASE_DIR = "tests/cases/unit/chest_lane_intake/";
  localparam int MAX_PILOTS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_start = 1'b0;
  logic [6:0] in_nprb = '0;
  logic in_occ = 1'b0;
  logic [1:0] in_dmrs_count = '0;
  logic [5:0] in_nsb;
  logic pil_valid = 1'b0;
  logic [31:0] pil_data = '0;
  logic ls_valid;
  logic [31:0] ls_data;
  logic [1:0] ls_sym;
  logic [9:0] ls_index;
  logic [4:0] ls_subband;
  logic [4:0] ls_offset;
  logic ls_first;
  logic ls_last_sym;
  logic ls_last;
  logic [FIT_SUM_W-1:0] sums;

  always #0.5 clk = ~clk;

  chest_lane_intake dut (.*);

  chest_lane_phase_sum u_sum (
    .clk       (clk),
    .sum_clear (in_start),
    .ls_valid  (ls_valid),
    .ls_data   (ls_data),
    .ls_sym    (ls_sym),
    .sums      (sums)
  );

  logic [31:0] meta [3];
  logic [31:0] layers [16];
  logic [FIT_SUM_W-1:0] expected_sums [16];
  logic [39:0] pilots [MAX_PILOTS];
  logic [56:0] expected [MAX_PILOTS];
  int issued_at [MAX_PILOTS];

  int errors = 0;
  int cycle = 0;
  int issued = 0;
  int checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && pil_valid) begin
      issued_at[issued] <= cycle;
      issued <= issued + 1;
    end
    if (rst_n && ls_valid) begin
      if ({ls_offset, ls_last, ls_last_sym, ls_first, ls_subband, ls_index, ls_sym, ls_data} != expected[checked]) begin
        errors <= errors + 1;
        $display("pilot %0d: got %h expected %h", checked,
                 {ls_offset, ls_last, ls_last_sym, ls_first, ls_subband, ls_index, ls_sym, ls_data}, expected[checked]);
      end
      if (cycle - issued_at[checked] != int'(meta[2])) begin
        errors <= errors + 1;
        $display("pilot %0d: estimate %0d cycles after the pilot", checked, cycle - issued_at[checked]);
      end
      checked <= checked + 1;
    end
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    int position;

    $readmemh({CASE_DIR, "meta.hex"}, meta);
    $readmemh({CASE_DIR, "layers.hex"}, layers);
    $readmemh({CASE_DIR, "sums.hex"}, expected_sums);
    $readmemh({CASE_DIR, "pilots.hex"}, pilots);
    $readmemh({CASE_DIR, "expect.hex"}, expected);

    repeat (8) step();
    rst_n = 1'b1;
    repeat (3) step();

    position = 0;
    for (int n = 0; n < int'(meta[0]); n++) begin
      logic [31:0] layer;
      int count;
      layer = layers[n];
      count = 6 * int'(layer[6:0]) * int'(layer[9:8]);

      in_start = 1'b1;
      in_nprb = layer[6:0];
      in_occ = layer[7];
      in_dmrs_count = layer[9:8];
      step();
      in_start = 1'b0;
      in_nprb = 7'($urandom);
      in_occ = 1'($urandom);
      in_dmrs_count = 2'($urandom);
      repeat (int'(layer[23:16]) - 1) step();

      for (int i = 0; i < count; i++) begin
        logic [39:0] entry;
        entry = pilots[position + i];
        repeat (int'(entry[39:32])) begin
          pil_valid = 1'b0;
          pil_data = 32'($urandom);
          step();
        end
        pil_valid = 1'b1;
        pil_data = entry[31:0];
        step();
      end
      pil_valid = 1'b0;
      position += count;
      repeat (3) step();

      if (in_nsb != layer[15:10]) begin
        errors++;
        $display("layer %0d: in_nsb %0d expected %0d", n, in_nsb, layer[15:10]);
      end
      if (sums != expected_sums[n]) begin
        errors++;
        $display("layer %0d: sums %h expected %h", n, sums, expected_sums[n]);
      end
    end

    repeat (4) step();
    if (checked != position) begin
      errors++;
      $display("%0d estimates for %0d pilots", checked, position);
    end
    $display("%0d pilots, %0d estimates checked, %0d errors", position, checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
