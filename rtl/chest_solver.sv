module chest_solver #(
  parameter int TAPS = chest_pkg::TAPS,
  parameter int LANES = chest_pkg::LANES,
  localparam int RHS = (TAPS - 1) / 2 + 1
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // lanes, through one register stage in the top
  input  logic [LANES-1:0]              lane_req,
  input  logic [LANES-1:0][5:0]         lane_nsb,
  input  logic [LANES-1:0][45:0]        lane_cov,

  // descriptors as the dispatcher passes them to the lanes
  input  logic [LANES-1:0]              dsc_valid,
  input  logic [6:0]                    dsc_nprb,

  // to the lane pins
  output logic [LANES-1:0]              slv_grant,
  output logic [LANES-1:0]              slv_rd,
  output logic [4:0]                    slv_rd_addr,
  output logic [LANES-1:0]              slv_wr,
  output logic [6:0]                    slv_wr_addr,
  output logic [32*TAPS-1:0]            slv_wr_data,
  output logic [LANES-1:0]              slv_done,

  // configuration and status
  input  logic [3:0]                    cfg_load_shift,
  input  logic [3:0]                    cfg_pivot_shift,
  input  logic                          solve_max_clear,
  output logic [7:0]                    solve_max,
  output logic                          busy,

  // phase fit
  output logic                          grant,
  output logic [2:0]                    grant_lane
);

  // a subband owns a slot of SLOT cycles: the bins are read in its cycle 1,
  // and lag 0 arrives COV_LATENCY cycles later, after the lane and the top
  // registers, followed by one lag a cycle
  localparam int SLOT = (TAPS <= 4) ? 80 : 134;
  localparam int SLOT_BITS = $clog2(SLOT);
  localparam int COV_LATENCY = 4;
  localparam int CAPTURE = 1 + COV_LATENCY;
  localparam int INIT = CAPTURE + TAPS + 2;
  localparam int LONG_SUBBAND = 16;
  localparam int U0 = 2 * ((TAPS - 1) / 2);
  localparam int MAX_WRITES = 2 + ((U0 > 2 * TAPS - 2 - U0) ? U0 : 2 * TAPS - 2 - U0);
  localparam int WRITE = SLOT - 1 - MAX_WRITES;

  // arbiter
  logic             head_valid;
  logic [LANES-1:0] head;
  logic [LANES-1:0] take;

  chest_solver_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_req   (lane_req),
    .take       (take),
    .head_valid (head_valid),
    .head       (head)
  );

  // service of one beam-layer: S slots from the grant on
  logic [LANES-1:0] lane_select;
  logic [5:0]       subbands;
  logic [SLOT_BITS-1:0] slot;
  logic [4:0]       subband;
  logic             slot_end;
  logic             service_end;
  logic             start;
  logic [5:0]       head_nsb;
  logic [2:0]       head_index;

  assign slot_end = slot == SLOT_BITS'(SLOT - 1);
  assign service_end = busy && slot_end && 6'(subband) == subbands - 6'd1;
  assign start = head_valid && (!busy || service_end);
  assign take = start ? head : '0;

  always_comb begin
    head_nsb = '0;
    head_index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (head[l]) begin
        head_nsb = lane_nsb[l];
        head_index = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= '0;
      subband <= '0;
    end else if (start) begin
      busy <= 1'b1;
      slot <= '0;
      subband <= '0;
    end else if (service_end) begin
      busy <= 1'b0;
    end else if (busy) begin
      slot <= slot_end ? '0 : slot + 1'b1;
      if (slot_end) begin
        subband <= subband + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= '0;
      grant_lane <= '0;
      subbands <= 6'd1;
    end else if (start) begin
      lane_select <= head;
      grant_lane <= head_index;
      subbands <= head_nsb;
    end
  end

  // pilot counts, from the clamped nprb that the dispatcher passes. A lane
  // takes its next descriptor only after the last read of the beam-layer in
  // service, so the count must be latched at the grant and not read later.
  logic [LANES-1:0][6:0] lane_nprb;
  logic [6:0]            nprb;
  logic [9:0]            pilots;
  logic [4:0]            width;
  logic [9:0]            last_count;
  logic [4:0]            count;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dsc_valid[l]) begin
        lane_nprb[l] <= dsc_nprb;
      end
    end
    if (start) begin
      nprb <= lane_nprb[head_index];
    end
  end

  // valid from slot cycle 3 of the first subband, whose lag 1 is scaled in slot cycle 7
  always_ff @(posedge clk) begin
    pilots <= 10'(nprb) * 10'd6;
    width <= 5'((pilots + 10'd31) >> 5);
    last_count <= pilots - 10'(width) * 10'(subbands - 6'd1);
  end

  assign count = (6'(subband) == subbands - 6'd1) ? 5'(last_count) : width;

  // q(0) gain of the subband, round(2^14 n / (n - 1)) below LONG_SUBBAND pilots
  function automatic logic [15:0] ratio(int pilot_count);
    return 16'(((pilot_count << 15) + pilot_count - 1) / (2 * (pilot_count - 1)));
  endfunction

  logic [15:0] gain;

  always_ff @(posedge clk) begin
    gain <= 16'd16384;
    for (int c = 2; c < LONG_SUBBAND; c++) begin
      if (count == 5'(c)) begin
        gain <= ratio(c);
      end
    end
  end

  // lane strobes
  logic read;
  logic done;

  assign read = busy && slot == '0;
  assign done = busy && slot == SLOT_BITS'(SLOT - 2) && 6'(subband) == subbands - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slv_grant <= '0;
      slv_rd <= '0;
      slv_done <= '0;
      grant <= 1'b0;
    end else begin
      slv_grant <= take;
      slv_rd <= read ? lane_select : '0;
      slv_done <= done ? lane_select : '0;
      grant <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slv_rd_addr <= '0;
    end else if (read) begin
      slv_rd_addr <= subband;
    end
  end

  // configuration is taken once per subband, with its read
  logic [3:0] load_shift;
  logic [3:0] pivot_shift;

  always_ff @(posedge clk) begin
    if (read) begin
      load_shift <= cfg_load_shift;
      pivot_shift <= cfg_pivot_shift;
    end
  end

  // normalization and the solve
  logic               empty;
  logic               railed;
  logic signed [17:0] diagonal;
  logic signed [17:0] threshold;
  logic signed [17:0] lag_re [1:TAPS-1];
  logic signed [17:0] lag_im [1:TAPS-1];
  logic signed [17:0] q0;

  chest_solver_front #(
    .TAPS  (TAPS),
    .LANES (LANES)
  ) u_front (
    .clk          (clk),
    .capture      (busy && slot == SLOT_BITS'(CAPTURE)),
    .lane_select  (lane_select),
    .lane_cov     (lane_cov),
    .load_shift   (load_shift),
    .pivot_shift  (pivot_shift),
    .gain         (gain),
    .empty        (empty),
    .railed       (railed),
    .diagonal     (diagonal),
    .threshold    (threshold),
    .lag_re       (lag_re),
    .lag_im       (lag_im),
    .q0           (q0)
  );

  logic               solved;
  logic               fallback;
  logic signed [19:0] x_re [TAPS][RHS];
  logic signed [19:0] x_im [TAPS][RHS];

  chest_solver_core #(
    .TAPS (TAPS)
  ) u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .init      (busy && slot == SLOT_BITS'(INIT)),
    .empty     (empty),
    .railed    (railed),
    .diagonal  (diagonal),
    .threshold (threshold),
    .lag_re    (lag_re),
    .lag_im    (lag_im),
    .q0        (q0),
    .solved    (solved),
    .fallback  (fallback),
    .x_re      (x_re),
    .x_im      (x_im)
  );

  // the writes of a subband start in slot cycle WRITE, or right after a
  // later solve, so the write offsets do not follow the solve time
  logic solved_held;
  logic write_start;

  assign write_start = (solved || solved_held) && slot >= SLOT_BITS'(WRITE - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || write_start) begin
      solved_held <= 1'b0;
    end else if (solved) begin
      solved_held <= 1'b1;
    end
  end

  logic final_write;

  chest_solver_writer #(
    .TAPS  (TAPS),
    .LANES (LANES)
  ) u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (write_start),
    .fallback    (fallback),
    .x_re        (x_re),
    .x_im        (x_im),
    .subband     (subband),
    .first       (subband == 5'd0),
    .last        (6'(subband) == subbands - 6'd1),
    .lane_select (lane_select),
    .slv_wr      (slv_wr),
    .slv_wr_addr (slv_wr_addr),
    .slv_wr_data (slv_wr_data),
    .final_write (final_write)
  );

  // worst solve time: the slot counter at the last write, since the read is in slot cycle 1
  always_ff @(posedge clk) begin
    if (!rst_n || solve_max_clear) begin
      solve_max <= '0;
    end else if (final_write && 8'(slot) > solve_max) begin
      solve_max <= 8'(slot);
    end
  end

  // every write of a subband falls into its own slot
  assert property (@(posedge clk) disable iff (!rst_n) write_start |-> busy && 32'(slot) + MAX_WRITES < SLOT);

endmodule
