`timescale 1ns / 1ps

module chest_lane_output_tb;
  import chest_pkg::*;

  localparam int MAX_LAYERS = 16;
  localparam int MAX_PILOTS = 8192;
  localparam int MAX_SETS = 16 * TAP_SETS;
  localparam int MAX_EST = 65536;
  localparam int SET_LINE = 32 * TAPS + 8;

  string case_dir = "tests/cases/unit/chest_lane_output/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // stimulus
  logic              wr_side = 1'b0;
  logic              ls_valid = 1'b0;
  logic [31:0]       ls_data = '0;
  logic [1:0]        ls_sym = '0;
  logic [9:0]        ls_index = '0;
  logic              ls_last_sym = 1'b0;
  logic              slv_wr = 1'b0;
  logic [6:0]        slv_wr_addr = '0;
  logic [32*TAPS-1:0] slv_wr_data = '0;
  logic              fit_wr = 1'b0;
  logic [47:0]       fit_model = '0;
  logic              out_start = 1'b0;
  logic              out_side = 1'b0;
  logic [6:0]        out_nprb = '0;
  logic [1:0]        out_dmrs_count = '0;
  logic [3:0]        out_pos0 = '0;
  logic [3:0]        out_pos1 = '0;
  logic [3:0]        out_pos2 = '0;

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
    .wr_side     (wr_side),
    .ls_valid    (ls_valid),
    .ls_data     (ls_data),
    .ls_sym      (ls_sym),
    .ls_index    (ls_index),
    .ls_last_sym (ls_last_sym),
    .rd_en       (rd_en),
    .rd_side     (rd_side),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data)
  );

  chest_lane_tap_store u_tap_store (
    .clk       (clk),
    .test_mode (1'b0),
    .wr_en     (slv_wr),
    .wr_set    (slv_wr_addr),
    .wr_data   (slv_wr_data),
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
    .v_valid      (v_valid),
    .v_last       (v_last),
    .v            (v),
    .sub_start    (sub_start),
    .phasor_valid (phasor_valid),
    .phasor       (phasor),
    .est_valid    (est_valid),
    .est_data     (est_data),
    .out_done     (out_done)
  );

  // vectors
  logic [31:0]       meta [4];
  logic [31:0]       layers [9 * MAX_LAYERS];
  logic [47:0]       ls [MAX_PILOTS];
  logic [SET_LINE-1:0] sets [MAX_SETS];
  logic [31:0]       expected [MAX_EST];

  int layer_count;
  int errors = 0;
  int cycle = 0;
  int written = 0;
  int started = 0;
  int taps_done_count = 0;
  int done_count = 0;
  int start_cycle [MAX_LAYERS];
  int pilot_base [MAX_LAYERS];
  int set_base [MAX_LAYERS];
  int est_base [MAX_LAYERS];

  function automatic int field(int layer, int index);
    return int'(layers[9 * layer + index]);
  endfunction

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 400000) begin
      $display("watchdog: %0d of %0d beam-layers done", done_count, layer_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // estimate stream check
  int est_seen = 0;
  int est_layer = 0;
  int est_in_layer = 0;

  always @(posedge clk) begin
    if (rst_n && est_valid) begin
      if (est_in_layer == 0 && cycle != start_cycle[est_layer] + field(est_layer, 4)) begin
        errors++;
        $display("layer %0d: first estimate in cycle %0d, expected %0d", est_layer, cycle,
                 start_cycle[est_layer] + field(est_layer, 4));
      end
      if (est_data !== expected[est_seen]) begin
        errors++;
        if (errors < 20) begin
          $display("layer %0d estimate %0d (subcarrier %0d): got %h expected %h", est_layer, est_in_layer,
                   est_in_layer / (14 - int'(field(est_layer, 0) >> 8 & 3)), est_data, expected[est_seen]);
        end
      end
      est_seen++;
      est_in_layer++;
      if (out_done !== (est_in_layer == field(est_layer, 3))) begin
        errors++;
        $display("layer %0d: out_done %b after %0d estimates", est_layer, out_done, est_in_layer);
      end
      if (out_done) begin
        if (cycle != start_cycle[est_layer] + field(est_layer, 6)) begin
          errors++;
          $display("layer %0d: out_done in cycle %0d, expected %0d", est_layer, cycle,
                   start_cycle[est_layer] + field(est_layer, 6));
        end
        est_layer++;
        est_in_layer = 0;
      end
    end else if (rst_n && (out_done || est_in_layer != 0)) begin
      errors++;
      $display("layer %0d: est_valid fell after %0d estimates", est_layer, est_in_layer);
      est_in_layer = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && out_taps_done) begin
      if (cycle != start_cycle[taps_done_count] + field(taps_done_count, 5)) begin
        errors++;
        $display("layer %0d: out_taps_done in cycle %0d, expected %0d", taps_done_count, cycle,
                 start_cycle[taps_done_count] + field(taps_done_count, 5));
      end
      taps_done_count++;
    end
    if (rst_n && out_done) begin
      done_count++;
    end
  end

  // LS stream into the side of each beam-layer, while the other side is read
  task automatic write_pilots(int layer);
    for (int i = 0; i < field(layer, 1); i++) begin
      logic [47:0] entry;
      entry = ls[pilot_base[layer] + i];
      wr_side <= layer[0];
      ls_valid <= 1'b1;
      ls_data <= entry[31:0];
      ls_index <= entry[41:32];
      ls_sym <= entry[43:42];
      ls_last_sym <= entry[44];
      step();
      ls_valid <= 1'b0;
      repeat ($urandom_range(0, 2)) step();
    end
  endtask

  // taps and model as soon as the previous beam-layer has read its taps
  task automatic load_layer(int layer);
    for (int i = 0; i < field(layer, 2); i++) begin
      logic [SET_LINE-1:0] entry;
      entry = sets[set_base[layer] + i];
      slv_wr <= 1'b1;
      slv_wr_addr <= entry[32*TAPS +: 7];
      slv_wr_data <= entry[32*TAPS-1:0];
      step();
    end
    slv_wr <= 1'b0;
    fit_wr <= 1'b1;
    fit_model <= {16'(field(layer, 8)), 32'(field(layer, 7))};
    step();
    fit_wr <= 1'b0;
  endtask

  task automatic start_layer(int layer);
    logic [31:0] descriptor;
    descriptor = layers[9 * layer];
    out_start <= 1'b1;
    out_side <= layer[0];
    out_nprb <= descriptor[6:0];
    out_dmrs_count <= descriptor[9:8];
    out_pos0 <= descriptor[13:10];
    out_pos1 <= descriptor[17:14];
    out_pos2 <= descriptor[21:18];
    start_cycle[layer] = cycle;
    step();
    out_start <= 1'b0;
    out_nprb <= 'x;
    out_dmrs_count <= 'x;
    out_pos0 <= 'x;
    out_pos1 <= 'x;
    out_pos2 <= 'x;
  endtask

  initial begin
    if ($value$plusargs("cases=%s", case_dir)) begin
      case_dir = {case_dir, "/"};
    end
    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "layers.hex"}, layers);
    $readmemh({case_dir, "ls.hex"}, ls);
    $readmemh({case_dir, "taps.hex"}, sets);
    $readmemh({case_dir, "est.hex"}, expected);
    layer_count = int'(meta[0]);

    for (int n = 0; n < layer_count; n++) begin
      pilot_base[n] = n == 0 ? 0 : pilot_base[n - 1] + field(n - 1, 1);
      set_base[n] = n == 0 ? 0 : set_base[n - 1] + field(n - 1, 2);
      est_base[n] = n == 0 ? 0 : est_base[n - 1] + field(n - 1, 3);
    end

    repeat (8) step();
    rst_n <= 1'b1;
    step();

    fork
      begin
        for (int n = 0; n < layer_count; n++) begin
          while (n >= 2 && taps_done_count < n - 1) begin
            step();
          end
          write_pilots(n);
          written = n + 1;
        end
      end
      begin
        for (int n = 0; n < layer_count; n++) begin
          while (written <= n || taps_done_count < n) begin
            step();
          end
          load_layer(n);
          while (done_count < n) begin
            step();
          end
          repeat ($urandom_range(1, 4)) step();
          start_layer(n);
          started = n + 1;
        end
      end
    join

    while (done_count < layer_count) begin
      step();
    end
    repeat (20) step();

    if (est_seen != int'(meta[3])) begin
      errors++;
      $display("%0d estimates seen, expected %0d", est_seen, meta[3]);
    end
    $display("FIGURE estimates %0d", est_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
