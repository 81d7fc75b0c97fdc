`timescale 1ns / 1ps

module chest_lane_latency_tb;
  import chest_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int LATENCY = 12;
  localparam int LAYER_ESTIMATES = 12 * 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // stimulus
  logic        fit_wr = 1'b0;
  logic [47:0] fit_model = '0;
  logic        out_start = 1'b0;
  logic        out_side = 1'b0;
  logic [6:0]  out_nprb = '0;
  logic [1:0]  out_dmrs_count = '0;
  logic [3:0]  out_pos0 = '0;
  logic [3:0]  out_pos1 = '0;
  logic [3:0]  out_pos2 = '0;

  // output path, wired as in the lane
  logic               rd_en;
  logic               rd_side;
  logic [8:0]         rd_addr;
  logic [127:0]       rd_data;
  logic               tap_rd;
  logic [6:0]         tap_set;
  logic [32*TAPS-1:0] taps;
  logic               out_taps_done;
  logic               sub_start;
  logic               sub_last;
  logic [35:0]        fir0;
  logic [35:0]        fir1;
  logic [35:0]        fir2;
  logic               phasor_valid;
  logic [31:0]        phasor;
  logic [3:0]         rot_symbol;
  logic               v_valid;
  logic               v_last;
  logic [37:0]        v;
  logic               est_valid;
  logic [31:0]        est_data;
  logic               out_done;

  chest_lane_pilot_buffer u_pilot_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .wr_side     (1'b0),
    .ls_valid    (1'b0),
    .ls_data     (32'd0),
    .ls_sym      (2'd0),
    .ls_index    (10'd0),
    .ls_last_sym (1'b0),
    .rd_en       (rd_en),
    .rd_side     (rd_side),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  chest_lane_tap_store u_tap_store (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (1'b0),
    .wr_set    (7'd0),
    .wr_data   ('0),
    .rd_en     (tap_rd),
    .rd_set    (tap_set),
    .rd_taps   (taps)
  );

  chest_lane_freq_interp u_freq_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .out_start      (out_start),
    .out_side       (out_side),
    .out_nprb       (out_nprb),
    .out_dmrs_count (out_dmrs_count),
    .rd_en          (rd_en),
    .rd_side        (rd_side),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .tap_rd         (tap_rd),
    .tap_set        (tap_set),
    .taps           (taps),
    .out_taps_done  (out_taps_done),
    .sub_start      (sub_start),
    .sub_last       (sub_last),
    .fir0           (fir0),
    .fir1           (fir1),
    .fir2           (fir2)
  );

  chest_lane_time_interp u_time_interp (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .out_start      (out_start),
    .out_dmrs_count (out_dmrs_count),
    .out_pos0       (out_pos0),
    .out_pos1       (out_pos1),
    .out_pos2       (out_pos2),
    .sub_start      (sub_start),
    .sub_last       (sub_last),
    .fir0           (fir0),
    .fir1           (fir1),
    .fir2           (fir2),
    .phasor_valid   (phasor_valid),
    .phasor         (phasor),
    .rot_symbol     (rot_symbol),
    .v_valid        (v_valid),
    .v_last         (v_last),
    .v              (v)
  );

  // +late holds the weighted values one more cycle, so every estimate leaves
  // one cycle after its stated latency and the rotation's assertion must fire
  bit          late = 1'b0;
  logic        v_valid_late;
  logic        v_last_late;
  logic [37:0] v_late;
  logic        rotate_v_valid;
  logic        rotate_v_last;
  logic [37:0] rotate_v;

  always_ff @(posedge clk) begin
    v_valid_late <= v_valid;
    v_last_late <= v_last;
    v_late <= v;
  end

  assign rotate_v_valid = late ? v_valid_late : v_valid;
  assign rotate_v_last = late ? v_last_late : v_last;
  assign rotate_v = late ? v_late : v;

  chest_lane_rotate u_rotate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .fit_wr       (fit_wr),
    .fit_model    (fit_model),
    .out_start    (out_start),
    .out_pos0     (out_pos0),
    .out_pos1     (out_pos1),
    .out_pos2     (out_pos2),
    .rot_symbol   (rot_symbol),
    .v_valid      (rotate_v_valid),
    .v_last       (rotate_v_last),
    .v            (rotate_v),
    .sub_start    (sub_start),
    .phasor_valid (phasor_valid),
    .phasor       (phasor),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .out_done     (out_done)
  );

  int errors = 0;
  int cycle = 0;
  int estimates = 0;
  int done_count = 0;
  int starts = 0;

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 20000) begin
      $display("watchdog: cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // the first reset cycle is not judged, since the start state is random
  logic reset_held = 1'b0;

  always @(posedge clk) begin
    reset_held <= !rst_n;
    if (reset_held && !rst_n && est_valid) begin
      errors++;
      $display("cycle %0d: est_valid high in reset", cycle);
    end
    if (rst_n && est_valid) begin
      estimates++;
    end
    if (rst_n && out_done) begin
      done_count++;
    end
    if (rst_n && sub_start) begin
      starts++;
    end
  end

  // one PRB at DMRS symbols 2, 7 and 11, so a subcarrier has 11 estimates
  task automatic start_layer();
    out_start <= 1'b1;
    out_side <= ~out_side;
    out_nprb <= 7'd1;
    out_dmrs_count <= 2'd3;
    out_pos0 <= 4'd2;
    out_pos1 <= 4'd7;
    out_pos2 <= 4'd11;
    step();
    out_start <= 1'b0;
  endtask

  task automatic reset_pulse();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) step();
    rst_n <= 1'b1;
    step();
  endtask

  // a minimum-length reset, asserted offset cycles after the given sub_start
  // of a new beam-layer
  task automatic reset_in_window(int start, int offset);
    int seen;
    seen = 0;
    start_layer();
    while (seen < start) begin
      if (sub_start) begin
        seen++;
      end
      if (seen < start) begin
        step();
      end
    end
    repeat (offset) step();
    reset_pulse();
  endtask

  initial begin
    late = $test$plusargs("late");

    repeat (RESET_CYCLES) step();
    rst_n <= 1'b1;
    step();

    fit_wr <= 1'b1;
    fit_model <= {16'h0010, 16'h0400, 16'h1000};
    step();
    fit_wr <= 1'b0;

    // resets in every cycle of the window after the first and second
    // sub_start. +late leaves them out, so the first sub_start is checked
    if (!late) begin
      for (int start = 1; start <= 2; start++) begin
        for (int offset = 0; offset <= LATENCY; offset++) begin
          reset_in_window(start, offset);
        end
      end
      $display("%0d resets inside the latency window", 2 * (LATENCY + 1));
    end

    // a whole beam-layer after the last reset
    estimates = 0;
    done_count = 0;
    starts = 0;
    start_layer();
    while (done_count == 0) begin
      step();
    end
    repeat (LATENCY) step();

    if (estimates != LAYER_ESTIMATES || done_count != 1 || starts != 12) begin
      errors++;
      $display("beam-layer after the resets: %0d sub_start, %0d estimates, %0d out_done", starts, estimates,
               done_count);
    end
    $display("%0d estimates of %0d subcarriers after the resets", estimates, starts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
