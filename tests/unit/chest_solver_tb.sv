`timescale 1ns / 1ps

module chest_solver_tb;

  parameter int TAPS = chest_pkg::TAPS;
  localparam int LANES = 8;
  localparam int MAX_JOBS = 32;
  localparam int MAX_BINS = 1024;
  localparam int MAX_WRITES = 2048;
  localparam int WRITE_W = 48 + 32 * TAPS;

  string case_dir;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [LANES-1:0]              lane_req;
  logic [LANES-1:0][5:0]         lane_nsb;
  logic [LANES-1:0][45:0]        lane_cov;
  logic [LANES-1:0]              dsc_valid;
  logic [6:0]                    dsc_nprb;
  logic [LANES-1:0]              slv_grant;
  logic [LANES-1:0]              slv_rd;
  logic [4:0]                    slv_rd_addr;
  logic [LANES-1:0]              slv_wr;
  logic [6:0]                    slv_wr_addr;
  logic [32*TAPS-1:0]            slv_wr_data;
  logic [LANES-1:0]              slv_done;
  logic [3:0]                    cfg_load_shift;
  logic [3:0]                    cfg_pivot_shift;
  logic                          solve_max_clear;
  logic [7:0]                    solve_max;
  logic                          busy;
  logic                          grant;
  logic [2:0]                    grant_lane;

  chest_solver #(
    .TAPS (TAPS)
  ) dut (.*);

  logic [31:0]          meta [8];
  logic [31:0]          jobs [8 * MAX_JOBS];
  logic [TAPS*46-1:0]   bin_words [MAX_BINS];
  logic [WRITE_W-1:0]   writes [MAX_WRITES];

  int job_count;
  int write_count;
  int slot_cycles;
  int solved_slot;
  int solves = 0;
  int errors = 0;
  int write_index = 0;
  int cycle = 0;
  logic [7:0] solve_max_seen = '0;
  logic       clear_before = 1'b0;

  // lane pins: request from the job's cycle until two cycles after its grant
  logic [LANES-1:0]       req_pin;
  logic [LANES-1:0][5:0]  nsb_pin;
  int                     lane_job [LANES];
  int                     granted_at [MAX_JOBS];

  // the top's register stage on the lane outputs
  logic [LANES-1:0]      req_pin_q = '0;
  logic [LANES-1:0][5:0] nsb_pin_q = '0;

  always @(posedge clk) begin
    req_pin_q <= req_pin;
    nsb_pin_q <= nsb_pin;
  end

  // lag k of a bin comes back at the solver 4 + k cycles after the read
  localparam int DELAY = 3 + TAPS;

  logic [LANES-1:0] read_pipe [DELAY];
  logic [4:0]       addr_pipe [DELAY];

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int job_field(int n, int field);
    return int'(jobs[8 * n + field]);
  endfunction

  initial begin
    case_dir = $sformatf("tests/cases/unit/chest_solver/taps%0d/", TAPS);
    $readmemh({case_dir, "meta.hex"}, meta);
    $readmemh({case_dir, "jobs.hex"}, jobs);
    $readmemh({case_dir, "bins.hex"}, bin_words);
    $readmemh({case_dir, "writes.hex"}, writes);
    job_count = int'(meta[0]);
    write_count = int'(meta[2]);
    slot_cycles = int'(meta[6]);
    solved_slot = int'(meta[7]);
    if (int'(meta[5]) != TAPS) begin
      $display("case written for %0d taps", meta[5]);
      $display("BENCH FAIL");
      $finish;
    end
    for (int n = 0; n < MAX_JOBS; n++) begin
      granted_at[n] = -1;
    end
  end

  // expected strobes of the current cycle
  logic [LANES-1:0] expect_grant;
  logic [LANES-1:0] expect_read;
  logic [LANES-1:0] expect_done;
  logic [4:0]       expect_addr;
  logic [3:0]       expect_load;
  logic [3:0]       expect_pivot;

  always_comb begin
    expect_grant = '0;
    expect_read = '0;
    expect_done = '0;
    expect_addr = '0;
    expect_load = 4'd6;
    expect_pivot = 4'd8;
    for (int n = 0; n < job_count; n++) begin
      int g;
      int s;
      g = job_field(n, 4);
      s = job_field(n, 1);
      if (cycle == g) begin
        expect_grant[job_field(n, 0)] = 1'b1;
      end
      if (cycle >= g && cycle < g + slot_cycles * s) begin
        expect_load = 4'(job_field(n, 2));
        expect_pivot = 4'(job_field(n, 2) >> 4);
      end
      if (cycle > g && (cycle - g) % slot_cycles == 1 && (cycle - g) / slot_cycles < s) begin
        expect_read[job_field(n, 0)] = 1'b1;
        expect_addr = 5'((cycle - g) / slot_cycles);
      end
      if (cycle == g + slot_cycles * s - 1) begin
        expect_done[job_field(n, 0)] = 1'b1;
      end
    end
  end

  initial begin
    lane_req = '0;
    lane_nsb = '0;
    lane_cov = '0;
    dsc_valid = '0;
    dsc_nprb = '0;
    req_pin = '0;
    nsb_pin = '0;
    cfg_load_shift = 4'd6;
    cfg_pivot_shift = 4'd8;
    solve_max_clear = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_job[l] = -1;
    end
    for (int d = 0; d < DELAY; d++) begin
      read_pipe[d] = '0;
      addr_pipe[d] = '0;
    end

    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;

    forever begin
      @(posedge clk);
      #0.1;
      if (solve_max != 8'd0 && cycle <= int'(writes[0][WRITE_W-1 -: 32])) begin
        fail($sformatf("solve_max %0d before any solve", solve_max));
      end

      // a shorter solve after a longer one must not lower the maximum
      if (!clear_before && solve_max < solve_max_seen) begin
        fail($sformatf("solve_max fell from %0d to %0d", solve_max_seen, solve_max));
      end
      solve_max_seen = solve_max;

      // arbiter and service strobes
      if (slv_grant != expect_grant) begin
        fail($sformatf("slv_grant %b, expected %b", slv_grant, expect_grant));
      end
      if (grant != (expect_grant != '0)) begin
        fail("grant to the phase fit");
      end
      if (expect_grant != '0 && 3'($clog2(expect_grant)) != grant_lane) begin
        fail($sformatf("grant_lane %0d", grant_lane));
      end
      if (slv_rd != expect_read) begin
        fail($sformatf("slv_rd %b, expected %b", slv_rd, expect_read));
      end
      if (expect_read != '0 && slv_rd_addr != expect_addr) begin
        fail($sformatf("slv_rd_addr %0d, expected %0d", slv_rd_addr, expect_addr));
      end
      if (slv_done != expect_done) begin
        fail($sformatf("slv_done %b, expected %b", slv_done, expect_done));
      end

      // the solve ends in the slot cycle that the model's schedule gives
      if (dut.solved) begin
        solves++;
        for (int n = 0; n < job_count; n++) begin
          int g;
          g = job_field(n, 4);
          if (cycle > g && cycle < g + slot_cycles * job_field(n, 1) && (cycle - g) % slot_cycles != solved_slot) begin
            fail($sformatf("solve done in slot cycle %0d, expected %0d", (cycle - g) % slot_cycles, solved_slot));
          end
        end
      end

      // tap writes, in order and at their cycles
      if (write_index < write_count && int'(writes[write_index][WRITE_W-1 -: 32]) == cycle) begin
        logic [7:0] lane;
        logic [7:0] set;
        logic [32*TAPS-1:0] data;
        lane = writes[write_index][32*TAPS+8 +: 8];
        set = writes[write_index][32*TAPS +: 8];
        data = writes[write_index][32*TAPS-1:0];
        if (slv_wr != LANES'(1) << lane) begin
          fail($sformatf("slv_wr %b, expected lane %0d", slv_wr, lane));
        end
        if (slv_wr_addr != 7'(set)) begin
          fail($sformatf("slv_wr_addr %0d, expected %0d", slv_wr_addr, set));
        end
        if (slv_wr_data != data) begin
          fail($sformatf("set %0d data %h, expected %h", set, slv_wr_data, data));
        end
        write_index++;
      end else if (slv_wr != '0) begin
        fail($sformatf("unexpected slv_wr %b", slv_wr));
      end

      // lane pins
      for (int l = 0; l < LANES; l++) begin
        if (slv_grant[l]) begin
          granted_at[lane_job[l]] = cycle;
        end
        if (lane_job[l] >= 0 && granted_at[lane_job[l]] >= 0 && cycle >= granted_at[lane_job[l]] + 2) begin
          req_pin[l] = 1'b0;
        end
      end
      // descriptors in the cycles that the case gives, noise in the others
      dsc_valid = '0;
      dsc_nprb = 7'($urandom);
      for (int n = 0; n < job_count; n++) begin
        if (job_field(n, 7) == cycle) begin
          dsc_valid[job_field(n, 0)] = 1'b1;
          dsc_nprb = 7'(job_field(n, 6));
        end
        if (job_field(n, 3) == cycle) begin
          lane_job[job_field(n, 0)] = n;
          req_pin[job_field(n, 0)] = 1'b1;
          nsb_pin[job_field(n, 0)] = 6'(job_field(n, 1));
        end
      end

      // bins after the lane's three cycles and the top's one, a lag a cycle
      lane_req = req_pin_q;
      lane_nsb = nsb_pin_q;
      for (int l = 0; l < LANES; l++) begin
        lane_cov[l] = {$urandom, $urandom};
        for (int k = 0; k < TAPS; k++) begin
          if (read_pipe[3 + k][l]) begin
            lane_cov[l] = bin_words[job_field(lane_job[l], 5) + int'(addr_pipe[3 + k])][46*k +: 46];
          end
        end
      end
      for (int d = DELAY - 1; d > 0; d--) begin
        read_pipe[d] = read_pipe[d-1];
        addr_pipe[d] = addr_pipe[d-1];
      end
      read_pipe[0] = slv_rd;
      addr_pipe[0] = slv_rd_addr;

      // configuration of the job in service, changed with its grant
      cfg_load_shift = expect_load;
      cfg_pivot_shift = expect_pivot;

      solve_max_clear = cycle == 200;
      clear_before = solve_max_clear;
      if (cycle == 202 && solve_max != 8'd0) begin
        fail("solve_max not cleared");
      end

      cycle++;
      if (cycle > int'(meta[4])) begin
        if (write_index != write_count) begin
          fail($sformatf("%0d of %0d tap writes seen", write_index, write_count));
        end
        if (solve_max != 8'(meta[3])) begin
          fail($sformatf("solve_max %0d, expected %0d", solve_max, meta[3]));
        end
        if (busy) begin
          fail("busy after the last job");
        end
        if (solves != int'(meta[1])) begin
          fail($sformatf("%0d solves for %0d subbands", solves, meta[1]));
        end
        $display("FIGURE solve_cycles %0d", solve_max);
        $display("%0d jobs, %0d tap writes, %0d errors", job_count, write_index, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
  end

endmodule
