module chest_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int MAX_DSC = 4096;
  localparam int MAX_PIL = 1 << 18;
  localparam int MAX_EST = 1 << 17;
  localparam int MAX_RUN = 4096;
  localparam int MAX_LANE_RUN = 1024;
  localparam int QUEUE = 16;
  localparam int HISTORY = 512;
  localparam int ERROR_LIMIT = 10;

  localparam int BEAM_LAYER_LIMIT = 22916;
  localparam int SOLVE_LIMIT = 80;

  // SOLVE_MAX reads during traffic, at least one in every 80-cycle solve slot
  localparam int SOLVE_MAX_PERIOD = 64;

  // reset timing, in clk cycles from the assertion cycle
  localparam int RESET_CYCLES = 8;
  localparam int READY_LAG = 3;
  localparam int ESTIMATE_LAG = 5;
  localparam int CLEAR_CYCLES = 32;

  // estimate compare
  localparam int COMPARE_OFF = 0;
  localparam int COMPARE_DATA = 1;
  localparam int COMPARE_CYCLES = 2;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] SOLVER_CFG_ADDR = 12'h004;
  localparam logic [11:0] SCRATCH_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] SOLVE_MAX_ADDR = 12'h010;
  localparam logic [11:0] CLEAR_ADDR = 12'h014;
  localparam logic [11:0] SAT_FLAGS_ADDR = 12'h018;
  localparam logic [11:0] DSC_COUNT_ADDR = 12'h01C;
  localparam logic [11:0] DONE_COUNT_ADDR = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h43484531;
  localparam logic [11:0] UNMAPPED [7] = '{12'h040, 12'h07C, 12'h100, 12'h108, 12'h404, 12'h800, 12'hFFC};
  localparam logic [31:0] SOLVER_CFG_RESET = 32'h00000086;

  // ports
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [31:0] pil_data = '0;
  logic pil_valid = 1'b0;
  wire pil_ready;
  logic [63:0] dsc_data = '0;
  logic dsc_valid = 1'b0;
  wire dsc_ready;
  wire [255:0] est_data;
  wire [7:0] est_valid;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  chest dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .pil_data(pil_data),
    .pil_valid(pil_valid),
    .pil_ready(pil_ready),
    .dsc_data(dsc_data),
    .dsc_valid(dsc_valid),
    .dsc_ready(dsc_ready),
    .est_data(est_data),
    .est_valid(est_valid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // input values for the cycle after the current edge
  typedef struct {
    logic rst_n;
    logic axil_rst_n;
    logic [31:0] pil_data;
    logic pil_valid;
    logic [63:0] dsc_data;
    logic dsc_valid;
    logic [11:0] awaddr;
    logic awvalid;
    logic [31:0] wdata;
    logic [3:0] wstrb;
    logic wvalid;
    logic bready;
    logic [11:0] araddr;
    logic arvalid;
    logic rready;
  } drive_t;

  drive_t drive = '{default: '0};

  // run settings
  string test_name = "";
  string case_name = "";
  real period_ns = 0.909;
  realtime half_low = 0.455;
  realtime half_high = 0.454;
  bit random_start = 1'b0;
  longint watchdog_edge = 64'd1000000;

  // failures
  int error_count = 0;
  string first_error = "";
  bit concluded = 1'b0;

  function automatic void conclude();
    if (concluded) return;
    concluded = 1'b1;
    $display("%0d clk cycles simulated", edge_count + 1);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (concluded) return;
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= ERROR_LIMIT) $display("ERROR %s", message);
    if (error_count >= ERROR_LIMIT) conclude();
  endfunction

  // case vectors
  logic [31:0] meta [16];
  logic [63:0] dsc_mem [MAX_DSC];
  logic [31:0] dsc_at [MAX_DSC];
  logic [31:0] pil_mem [MAX_PIL];
  logic [7:0] pil_gap [MAX_PIL];
  logic [31:0] est_mem [LANES * MAX_EST];
  logic [95:0] sched_mem [MAX_RUN];

  int dsc_total = 0;
  int pil_total = 0;
  int run_total = 0;
  int est_total [LANES];
  int lane_runs [LANES];
  longint run_first [LANES][MAX_LANE_RUN];
  longint run_length [LANES][MAX_LANE_RUN];
  int lane_layers [LANES];
  int layer_estimates [LANES][MAX_LANE_RUN];
  longint case_cycles = 0;

  function automatic int prb_count(logic [63:0] descriptor);
    int nprb = int'(descriptor[6:0]);
    if (nprb == 0) nprb = 1;
    if (nprb > 106) nprb = 106;
    return nprb;
  endfunction

  function automatic int dmrs_count(logic [63:0] descriptor);
    int count = int'(descriptor[9:8]);
    if (count == 0) count = 1;
    return count;
  endfunction

  function automatic int pilots_of(logic [63:0] descriptor);
    return 6 * prb_count(descriptor) * dmrs_count(descriptor);
  endfunction

  function automatic int estimates_of(logic [63:0] descriptor);
    return 12 * prb_count(descriptor) * (14 - dmrs_count(descriptor));
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int pilots;
    int listed [LANES];
    int lane;

    foreach (meta[i]) meta[i] = '1;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[12] === '1) begin
      fail($sformatf("case %s: meta.hex is missing or short", name));
      conclude();
    end
    dsc_total = int'(meta[0]);
    pil_total = int'(meta[1]);
    run_total = int'(meta[2]);
    if (dsc_total > MAX_DSC || pil_total > MAX_PIL || run_total > MAX_RUN) begin
      fail($sformatf("case %s: %0d descriptors, %0d pilots, %0d runs exceed the bench's arrays", name, dsc_total, pil_total, run_total));
      conclude();
    end
    for (int l = 0; l < LANES; l++) begin
      est_total[l] = int'(meta[3 + l]);
      if (est_total[l] > MAX_EST) begin
        fail($sformatf("case %s: %0d estimates on lane %0d exceed the bench's arrays", name, est_total[l], l));
        conclude();
      end
    end

    $readmemh({folder, "dsc.hex"}, dsc_mem);
    $readmemh({folder, "dsc_at.hex"}, dsc_at);
    $readmemh({folder, "pil.hex"}, pil_mem);
    $readmemh({folder, "pil_gap.hex"}, pil_gap);
    $readmemh({folder, "sched.hex"}, sched_mem);
    for (int l = 0; l < LANES; l++) begin
      $readmemh($sformatf("%sest%0d.hex", folder, l), est_mem, l * MAX_EST);
    end

    // beam-layers of each lane in strict rotation
    pilots = 0;
    foreach (lane_layers[l]) lane_layers[l] = 0;
    foreach (listed[l]) listed[l] = 0;
    for (int i = 0; i < dsc_total; i++) begin
      lane = i % LANES;
      pilots += pilots_of(dsc_mem[i]);
      layer_estimates[lane][lane_layers[lane]] = estimates_of(dsc_mem[i]);
      listed[lane] += estimates_of(dsc_mem[i]);
      lane_layers[lane]++;
    end
    if (pilots != pil_total) fail($sformatf("case %s: descriptors need %0d pilots, meta.hex gives %0d", name, pilots, pil_total));
    for (int l = 0; l < LANES; l++) begin
      if (listed[l] != est_total[l]) fail($sformatf("case %s: descriptors give lane %0d %0d estimates, meta.hex gives %0d", name, l, listed[l], est_total[l]));
    end

    // runs of est_valid per lane
    case_cycles = 0;
    foreach (lane_runs[l]) lane_runs[l] = 0;
    foreach (listed[l]) listed[l] = 0;
    for (int i = 0; i < run_total; i++) begin
      lane = int'(sched_mem[i][95:64]);
      if (lane >= LANES || lane_runs[lane] >= MAX_LANE_RUN) begin
        fail($sformatf("case %s: sched.hex line %0d names lane %0d", name, i, lane));
        conclude();
      end
      run_first[lane][lane_runs[lane]] = longint'(sched_mem[i][63:32]);
      run_length[lane][lane_runs[lane]] = longint'(sched_mem[i][31:0]);
      listed[lane] += int'(sched_mem[i][31:0]);
      lane_runs[lane]++;
      if (longint'(sched_mem[i][63:32]) + longint'(sched_mem[i][31:0]) > case_cycles) case_cycles = longint'(sched_mem[i][63:32]) + longint'(sched_mem[i][31:0]);
    end
    for (int l = 0; l < LANES; l++) begin
      if (listed[l] != est_total[l]) fail($sformatf("case %s: sched.hex gives lane %0d %0d estimates, meta.hex gives %0d", name, l, listed[l], est_total[l]));
    end
    $display("case %s: %0d descriptors, %0d pilots, %0d runs of estimates, last estimate in cycle %0d", name, dsc_total, pil_total, run_total, case_cycles - 1);
  endtask

  // cycle numbering
  longint edge_count = -1;
  longint epoch_edge = 0;

  // the first rising edge comes one period after time 0, so that a reset asserted at time 0 and released at edge 7 lasts exactly 8 periods
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    half_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    half_low = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - half_high;
    clk = 1'b0;
    axil_clk = 1'b0;
    #(half_high + half_low);
    forever begin
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(half_high);
      clk = 1'b0;
      #(half_low);
    end
  end

  // rtl assertions wait until the power-on reset has reached every register,
  // because a random start state is not a state of the design
  initial begin
    $assertoff;
    wait (edge_count >= RESET_CYCLES + 16);
    $asserton;
  end

  // reset pulses, asserted at edge pulse_edge and released at edge pulse_edge + RESET_CYCLES
  longint pulse_edge = -100;
  bit pulse_core = 1'b0;
  bit pulse_axil = 1'b0;
  longint axil_low_edge = -100;
  longint axil_open_edge = -100;
  bit core_holding = 1'b0;
  bit axil_quiet = 1'b1;
  int pulse_count = 0;

  // next pulse, armed for a SOLVER_CFG write
  bit armed = 1'b0;
  bit arm_core = 1'b0;
  bit arm_axil = 1'b0;
  bit arm_any = 1'b0;
  int arm_phase = 0;
  int next_mode = COMPARE_CYCLES;
  logic [31:0] cfg_after_pulse = SOLVER_CFG_RESET;

  function automatic void schedule_pulse(longint at_edge, bit core, bit axil);
    longint release_edge = at_edge + RESET_CYCLES;
    string which = core && axil ? "rst_n and axil_rst_n" : core ? "rst_n" : "axil_rst_n";
    pulse_edge = at_edge;
    pulse_core = core;
    pulse_axil = axil;
    axil_low_edge = (at_edge + 1) % 2 == 0 ? at_edge + 1 : at_edge + 2;
    axil_open_edge = (release_edge + 1) % 2 == 0 ? release_edge + 1 : release_edge + 2;
    if (at_edge < 0)
      $display("reset %0d: %s asserted at time 0, released at edge %0d", pulse_count, which, release_edge);
    else
      $display("reset %0d: %s asserted at edge %0d (in the %s clk cycle of an axil_clk cycle), released at edge %0d",
               pulse_count, which, at_edge, at_edge % 2 == 0 ? "first" : "second", release_edge);
    pulse_count++;
  endfunction

  // case traffic
  bit play_live = 1'b0;
  int dsc_next = 0;
  longint dsc_last = -1;
  int pil_next = 0;
  longint pil_last = -1;
  int est_mode = COMPARE_OFF;
  int owed = 0;
  bit owed_checked = 1'b0;

  // estimate checks
  int est_seen [LANES];
  int run_next [LANES];
  int layer_next [LANES];
  int layer_pos [LANES];
  longint layer_start [LANES];
  bit have_last [LANES];
  logic [31:0] last_data [LANES];
  longint est_epoch_total = 0;
  longint beam_layer_cycles = 0;

  function automatic void restart_estimates(int mode);
    est_mode = mode;
    est_epoch_total = 0;
    beam_layer_cycles = 0;
    for (int l = 0; l < LANES; l++) begin
      est_seen[l] = 0;
      run_next[l] = 0;
      layer_next[l] = 0;
      layer_pos[l] = 0;
      layer_start[l] = 0;
      have_last[l] = 1'b0;
      last_data[l] = '0;
    end
  endfunction

  function automatic bit estimates_done();
    for (int l = 0; l < LANES; l++) begin
      if (est_seen[l] < est_total[l]) return 1'b0;
      if (est_mode == COMPARE_CYCLES && run_next[l] < lane_runs[l]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint est_case_total();
    longint total = 0;
    for (int l = 0; l < LANES; l++) total += est_total[l];
    return total;
  endfunction

  // descriptor count as the core holds it, for status reads
  int dsc_counter = 0;
  int dsc_history [HISTORY];

  // SOLVE_MAX may only grow until a clear or a core reset opens a new epoch
  int solve_max_epoch = 0;
  int solve_max_seen_epoch = -1;
  logic [7:0] solve_max_seen = '0;
  longint solve_max_seen_edge = -1;
  bit solve_max_watch = 1'b0;
  bit solve_max_reading = 1'b0;
  longint solve_max_next_read = 0;
  int solve_max_number = -1;
  int solve_max_reads = 0;
  longint solve_max_gap = 0;

  // no solve can end before the first descriptor after a core reset, so SOLVE_MAX must read 0 until then
  bit solve_max_fresh = 1'b0;

  // checked reads of each epoch while the case plays, and the core pulses that opened an epoch
  localparam int EPOCHS = 8;
  int epoch_reads [EPOCHS] = '{default: 0};
  logic [7:0] epoch_first [EPOCHS] = '{default: '0};
  longint epoch_first_edge [EPOCHS] = '{default: -1};
  logic [7:0] epoch_last [EPOCHS] = '{default: '0};
  longint epoch_last_edge [EPOCHS] = '{default: -1};
  longint epoch_pulse_edge [EPOCHS] = '{default: -1};

  // AXI4-Lite master: one write engine and one read engine, each with a queue
  logic [11:0] wq_addr [QUEUE];
  logic [31:0] wq_data [QUEUE];
  logic [3:0] wq_strb [QUEUE];
  int wq_aw_lag [QUEUE];
  int wq_w_lag [QUEUE];
  int wq_hold [QUEUE];
  bit wq_overlap [QUEUE];
  int w_tail = 0;
  int w_next = 0;
  int w_present = -1;
  int w_response = -1;
  int w_completed = 0;
  int w_hold = 0;
  int w_aw_lag = 0;
  int w_w_lag = 0;
  bit w_aw_done = 1'b0;
  bit w_w_done = 1'b0;

  logic [11:0] rq_addr [QUEUE];
  int rq_lag [QUEUE];
  int rq_hold [QUEUE];
  bit rq_overlap [QUEUE];
  logic [31:0] rq_data [QUEUE];
  int r_tail = 0;
  int r_next = 0;
  int r_present = -1;
  int r_response = -1;
  int r_completed = 0;
  int r_hold = 0;
  int r_lag = 0;

  bit axil_holding = 1'b0;
  bit background = 1'b0;
  bit background_pause = 1'b0;
  int background_step = 0;
  logic [31:0] background_cfg = SOLVER_CFG_RESET;
  logic [31:0] scratch_pattern = 32'h5A000001;
  bit post_core_due = 1'b0;

  // AXI samples of the last axil_clk cycle
  bit a_aw_hs = 1'b0;
  bit a_w_hs = 1'b0;
  bit a_b_hs = 1'b0;
  bit a_ar_hs = 1'b0;
  bit a_r_hs = 1'b0;
  bit a_bvalid = 1'b0;
  bit a_rvalid = 1'b0;
  logic [31:0] a_rdata = '0;
  bit a_cfg_write = 1'b0;

  function automatic int write_push(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                                    int aw_lag = 0, int w_lag = 0, int hold = 0, bit overlap = 1'b0);
    int slot = w_tail % QUEUE;
    wq_addr[slot] = addr;
    wq_data[slot] = data;
    wq_strb[slot] = strb;
    wq_aw_lag[slot] = aw_lag;
    wq_w_lag[slot] = w_lag;
    wq_hold[slot] = hold;
    wq_overlap[slot] = overlap;
    return w_tail++;
  endfunction

  function automatic int read_push(logic [11:0] addr, int lag = 0, int hold = 0, bit overlap = 1'b0);
    int slot = r_tail % QUEUE;
    rq_addr[slot] = addr;
    rq_lag[slot] = lag;
    rq_hold[slot] = hold;
    rq_overlap[slot] = overlap;
    rq_data[slot] = '0;
    return r_tail++;
  endfunction

  function automatic bit axil_idle();
    return w_present < 0 && w_response < 0 && w_next == w_tail && r_present < 0 && r_response < 0 && r_next == r_tail;
  endfunction

  function automatic void write_step();
    int slot;
    if (w_response >= 0) begin
      if (a_b_hs) begin
        w_response = -1;
        w_completed++;
      end else if (a_bvalid && w_hold > 0) begin
        w_hold--;
      end
    end

    if (w_present >= 0) begin
      if (a_aw_hs) begin
        drive.awvalid = 1'b0;
        w_aw_done = 1'b1;
      end
      if (a_w_hs) begin
        drive.wvalid = 1'b0;
        w_w_done = 1'b1;
      end
      if (w_aw_done && w_w_done) begin
        w_response = w_present;
        w_hold = wq_hold[w_present % QUEUE];
        w_present = -1;
      end else begin
        if (!w_aw_done && !drive.awvalid) begin
          if (w_aw_lag > 0) w_aw_lag--;
          drive.awvalid = w_aw_lag == 0;
        end
        if (!w_w_done && !drive.wvalid) begin
          if (w_w_lag > 0) w_w_lag--;
          drive.wvalid = w_w_lag == 0;
        end
      end
    end

    if (w_present < 0 && w_next < w_tail && (w_response < 0 || wq_overlap[w_next % QUEUE])) begin
      w_present = w_next++;
      slot = w_present % QUEUE;
      w_aw_done = 1'b0;
      w_w_done = 1'b0;
      w_aw_lag = wq_aw_lag[slot];
      w_w_lag = wq_w_lag[slot];
      drive.awaddr = wq_addr[slot];
      drive.wdata = wq_data[slot];
      drive.wstrb = wq_strb[slot];
      drive.awvalid = w_aw_lag == 0;
      drive.wvalid = w_w_lag == 0;
    end
    drive.bready = w_response >= 0 && w_hold == 0;
  endfunction

  function automatic void read_step();
    if (r_response >= 0) begin
      if (a_r_hs) begin
        rq_data[r_response % QUEUE] = a_rdata;
        r_response = -1;
        r_completed++;
      end else if (a_rvalid && r_hold > 0) begin
        r_hold--;
      end
    end

    if (r_present >= 0) begin
      if (a_ar_hs) begin
        drive.arvalid = 1'b0;
        r_response = r_present;
        r_hold = rq_hold[r_present % QUEUE];
        r_present = -1;
      end else if (!drive.arvalid) begin
        if (r_lag > 0) r_lag--;
        drive.arvalid = r_lag == 0;
      end
    end

    if (r_present < 0 && r_next < r_tail && (r_response < 0 || rq_overlap[r_next % QUEUE])) begin
      r_present = r_next++;
      r_lag = rq_lag[r_present % QUEUE];
      drive.araddr = rq_addr[r_present % QUEUE];
      drive.arvalid = r_lag == 0;
    end
    drive.rready = r_response >= 0 && r_hold == 0;
  endfunction

  // a reset of the slave loses every access in flight
  function automatic void axil_abort();
    w_next = w_tail;
    w_present = -1;
    w_response = -1;
    w_completed = w_tail;
    r_next = r_tail;
    r_present = -1;
    r_response = -1;
    r_completed = r_tail;
  endfunction

  function automatic void background_push();
    if (background_step % 2 == 1) scratch_pattern = {scratch_pattern[30:0], scratch_pattern[31] ^ scratch_pattern[21] ^ scratch_pattern[1] ^ scratch_pattern[0]};
    case (background_step % 4)
      0: begin
        void'(write_push(SOLVER_CFG_ADDR, background_cfg, 4'hF));
        void'(read_push(DSC_COUNT_ADDR));
      end
      1: begin
        void'(write_push(SCRATCH_ADDR, scratch_pattern | 32'h01000000, 4'hF));
        void'(read_push(SOLVER_CFG_ADDR));
      end
      2: begin
        void'(write_push(SOLVER_CFG_ADDR, background_cfg, 4'hF));
        void'(read_push(SCRATCH_ADDR));
      end
      default: begin
        void'(write_push(SCRATCH_ADDR, scratch_pattern | 32'h00010000, 4'hF));
        void'(read_push(STATUS_ADDR));
      end
    endcase
    background_step++;
  endfunction

  function automatic void drive_axil();
    longint g = edge_count;

    if (pulse_axil && g == axil_open_edge) begin
      axil_holding = 1'b0;
      axil_quiet = 1'b0;
      drive.awvalid = 1'b0;
      drive.wvalid = 1'b0;
      drive.arvalid = 1'b0;
      model_reset();
      a_aw_hs = 1'b0;
      a_w_hs = 1'b0;
      a_b_hs = 1'b0;
      a_ar_hs = 1'b0;
      a_r_hs = 1'b0;
      a_bvalid = 1'b0;
      a_rvalid = 1'b0;
      // first cycle after the reset: a write that keeps the upper bytes of SCRATCH at their reset value
      void'(write_push(SCRATCH_ADDR, 32'hC3C3C3C3, 4'b0001));
      void'(read_push(SOLVER_CFG_ADDR));
      background_step = 2;
    end

    if (post_core_due && g >= epoch_edge) begin
      post_core_due = 1'b0;
      if (!axil_idle()) fail($sformatf("bench: AXI4-Lite accesses still in flight at the first cycle after reset (edge %0d)", g));
      void'(write_push(SCRATCH_ADDR, 32'h0F0F0F0F ^ scratch_pattern, 4'hF));
      void'(read_push(DSC_COUNT_ADDR));
    end

    if (axil_holding) begin
      drive.awaddr = SCRATCH_ADDR;
      drive.wdata = 32'hA5A5A5A5;
      drive.wstrb = 4'hF;
      drive.awvalid = 1'b1;
      drive.wvalid = 1'b1;
      drive.araddr = SOLVER_CFG_ADDR;
      drive.arvalid = 1'b1;
      drive.bready = 1'b1;
      drive.rready = 1'b1;
      return;
    end

    if (solve_max_reading && g >= solve_max_next_read && solve_max_open()) begin
      solve_max_number = read_push(SOLVE_MAX_ADDR);
      solve_max_next_read = g + SOLVE_MAX_PERIOD;
    end
    if (background && !background_pause && !post_core_due && !axil_quiet && axil_idle()) background_push();
    write_step();
    read_step();
  endfunction

  function automatic void drive_core();
    longint c = edge_count - epoch_edge;
    longint from;

    if (core_holding) begin
      drive.dsc_valid = 1'b1;
      drive.dsc_data = dsc_mem[0];
      drive.pil_valid = 1'b1;
      drive.pil_data = pil_mem[0];
    end else if (play_live) begin
      from = dsc_last + 1;
      if (dsc_next < dsc_total && longint'(dsc_at[dsc_next]) > from) from = longint'(dsc_at[dsc_next]);
      drive.dsc_valid = dsc_next < dsc_total && c >= from;
      drive.dsc_data = dsc_next < dsc_total ? dsc_mem[dsc_next] : '0;
      drive.pil_valid = pil_next < pil_total && c >= pil_last + 1 + longint'(pil_gap[pil_next]);
      drive.pil_data = pil_next < pil_total ? pil_mem[pil_next] : '0;
    end else begin
      drive.dsc_valid = 1'b0;
      drive.pil_valid = 1'b0;
    end
  endfunction

  // inputs for the cycle that starts at this edge
  function automatic void drive_step();
    if (armed && edge_count % 2 == 0 && a_cfg_write) begin
      armed = 1'b0;
      schedule_pulse(edge_count + arm_phase, arm_core, arm_axil);
    end

    if (edge_count == pulse_edge) begin_pulse();

    if (edge_count == pulse_edge + RESET_CYCLES) begin
      drive.rst_n = 1'b1;
      drive.axil_rst_n = 1'b1;
    end

    if (pulse_core && edge_count == pulse_edge + RESET_CYCLES + 1) begin
      epoch_edge = edge_count;
      core_holding = 1'b0;
      play_live = 1'b1;
      dsc_next = 0;
      dsc_last = -1;
      pil_next = 0;
      pil_last = -1;
      restart_estimates(next_mode);
      solve_max_fresh = 1'b1;
      if (!pulse_axil) begin
        background_pause = 1'b0;
        post_core_due = 1'b1;
      end
    end

    drive_core();
    if (edge_count % 2 == 0) drive_axil();
  endfunction

  function automatic void begin_pulse();
    if (pulse_core) begin
      drive.rst_n = 1'b0;
      play_live = 1'b0;
      solve_max_epoch++;
      if (solve_max_watch && solve_max_epoch < EPOCHS) epoch_pulse_edge[solve_max_epoch] = pulse_edge;
      est_mode = COMPARE_OFF;
      owed_checked = 1'b0;
      core_holding = 1'b1;
      if (!pulse_axil) background_pause = 1'b1;
    end
    if (pulse_axil) begin
      drive.axil_rst_n = 1'b0;
      axil_quiet = 1'b1;
      axil_holding = 1'b1;
      axil_abort();
      background_cfg = cfg_after_pulse;
    end
  endfunction

  // register model of the slave, for reads that have an exact value
  logic [31:0] cfg_model = SOLVER_CFG_RESET;
  logic [31:0] scratch_model = '0;
  int same_cycle_pairs = 0;
  int w_outstanding = 0;
  int r_outstanding = 0;

  typedef enum int {EXPECT_NONE, EXPECT_VALUE, EXPECT_DSC_COUNT, EXPECT_SOLVE_MAX} expect_kind_t;
  expect_kind_t rx_kind [QUEUE];
  logic [31:0] rx_value [QUEUE];
  logic [11:0] rx_addr [QUEUE];
  longint rx_edge [QUEUE];
  int rx_epoch [QUEUE];
  bit rx_fresh [QUEUE];
  int rx_head = 0;
  int rx_tail = 0;

  function automatic void model_reset();
    cfg_model = SOLVER_CFG_RESET;
    scratch_model = '0;
    w_outstanding = 0;
    r_outstanding = 0;
    rx_head = rx_tail;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] merged = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    end
    return merged;
  endfunction

  function automatic void expect_read(logic [11:0] addr, longint g);
    int slot = rx_tail % QUEUE;
    logic [9:0] word = addr[11:2];
    rx_addr[slot] = addr;
    rx_edge[slot] = g;
    rx_epoch[slot] = solve_max_epoch;
    rx_fresh[slot] = solve_max_fresh;
    rx_kind[slot] = EXPECT_VALUE;
    if (word == ID_ADDR[11:2]) rx_value[slot] = ID_VALUE;
    else if (word == SOLVER_CFG_ADDR[11:2]) rx_value[slot] = cfg_model;
    else if (word == SCRATCH_ADDR[11:2]) rx_value[slot] = scratch_model;
    else if (word == DSC_COUNT_ADDR[11:2]) rx_kind[slot] = EXPECT_DSC_COUNT;
    // inside a core reset the solver may still show its old value
    else if (word == SOLVE_MAX_ADDR[11:2]) rx_kind[slot] = pulse_core && g >= pulse_edge && g <= pulse_edge + RESET_CYCLES ? EXPECT_NONE : EXPECT_SOLVE_MAX;
    else if (word < 10'h010) rx_kind[slot] = EXPECT_NONE;
    else rx_value[slot] = '0;
    rx_tail++;
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [9:0] word = addr[11:2];
    if (word == SOLVER_CFG_ADDR[11:2]) cfg_model = {24'h0, merge(cfg_model, data, strb)[7:0]};
    else if (word == SCRATCH_ADDR[11:2]) scratch_model = merge(scratch_model, data, strb);
    else if (word == CLEAR_ADDR[11:2] && data[0]) begin
      dsc_counter = 0;
      solve_max_epoch++;
    end
  endfunction

  function automatic void check_solve_max(logic [7:0] value, int slot);
    if (value > meta[12][7:0]) fail($sformatf("axil read of SOLVE_MAX taken at edge %0d: %0d exceeds the model's worst solve of %0d", rx_edge[slot], value, meta[12][7:0]));
    if (rx_epoch[slot] == solve_max_seen_epoch && value < solve_max_seen)
      fail($sformatf("axil read of SOLVE_MAX taken at edge %0d: %0d is below the %0d read at edge %0d, with no clear or reset between", rx_edge[slot], value, solve_max_seen, solve_max_seen_edge));
    if (rx_fresh[slot] && value != 8'd0)
      fail($sformatf("axil read of SOLVE_MAX taken at edge %0d: %0d before any descriptor was taken after the core reset, expected 0", rx_edge[slot], value));
    if (solve_max_watch) begin
      if (solve_max_reads > 0 && rx_edge[slot] - solve_max_seen_edge > solve_max_gap) solve_max_gap = rx_edge[slot] - solve_max_seen_edge;
      solve_max_reads++;
      if (rx_epoch[slot] < EPOCHS) begin
        if (epoch_reads[rx_epoch[slot]] == 0) begin
          epoch_first[rx_epoch[slot]] = value;
          epoch_first_edge[rx_epoch[slot]] = rx_edge[slot];
        end
        epoch_reads[rx_epoch[slot]]++;
        epoch_last[rx_epoch[slot]] = value;
        epoch_last_edge[rx_epoch[slot]] = rx_edge[slot];
      end
    end
    solve_max_seen = value;
    solve_max_seen_epoch = rx_epoch[slot];
    solve_max_seen_edge = rx_edge[slot];
  endfunction

  function automatic void check_read(logic [31:0] data, longint g);
    int slot = rx_head % QUEUE;
    bit found;
    if (rx_head == rx_tail) begin
      fail($sformatf("axil edge %0d: read data without a read taken", g));
      return;
    end
    rx_head++;
    case (rx_kind[slot])
      EXPECT_VALUE: begin
        if (data !== rx_value[slot]) fail($sformatf("axil read of 0x%03h taken at edge %0d: expected 0x%08h, seen 0x%08h", rx_addr[slot], rx_edge[slot], rx_value[slot], data));
      end
      EXPECT_DSC_COUNT: begin
        found = 1'b0;
        for (longint e = rx_edge[slot] - 12; e <= g; e++) begin
          if (e >= 0 && e > g - HISTORY && dsc_history[int'(e % HISTORY)] % 65536 == int'(data[15:0])) found = 1'b1;
        end
        if (!found) fail($sformatf("axil read of DSC_COUNT taken at edge %0d: 0x%04h is no count that the core held then (now %0d)", rx_edge[slot], data[15:0], dsc_counter));
      end
      EXPECT_SOLVE_MAX: check_solve_max(data[7:0], slot);
      default: ;
    endcase
  endfunction

  // samples and checks, in the middle of every clk cycle
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_bresp = '0;
  logic [1:0] prev_rresp = '0;

  function automatic bit is_status(logic [11:0] addr);
    return addr[11:2] == STATUS_ADDR[11:2] || addr[11:2] == DSC_COUNT_ADDR[11:2];
  endfunction

  function automatic bit status_read_open();
    if (s_axil_arvalid && is_status(s_axil_araddr)) return 1'b1;
    for (int i = rx_head; i < rx_tail; i++) begin
      if (is_status(rx_addr[i % QUEUE])) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void sample_axil(longint g);
    longint axil_edge = g - 1;
    bit aw_hs = s_axil_awvalid && s_axil_awready;
    bit w_hs = s_axil_wvalid && s_axil_wready;
    bit b_hs = s_axil_bvalid && s_axil_bready;
    bit ar_hs = s_axil_arvalid && s_axil_arready;
    bit r_hs = s_axil_rvalid && s_axil_rready;

    // reset window of the slave
    if (pulse_axil && axil_edge >= axil_low_edge + 4 && axil_edge <= axil_open_edge) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail($sformatf("axil edge %0d: ready high while axil_rst_n resets the slave (awready %0b wready %0b arready %0b)", axil_edge, s_axil_awready, s_axil_wready, s_axil_arready));
    end
    if (pulse_axil && axil_edge >= axil_low_edge + 6 && axil_edge <= axil_open_edge) begin
      if (s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("axil edge %0d: response while axil_rst_n resets the slave (bvalid %0b rvalid %0b)", axil_edge, s_axil_bvalid, s_axil_rvalid));
    end

    if (!axil_quiet && g > 10) begin
      // handshake rules
      if (aw_hs != w_hs) fail($sformatf("axil edge %0d: write address and data taken apart (aw %0b w %0b)", axil_edge, aw_hs, w_hs));
      if (s_axil_awready != s_axil_wready) fail($sformatf("axil edge %0d: awready %0b and wready %0b differ", axil_edge, s_axil_awready, s_axil_wready));
      if (aw_hs && s_axil_bvalid && !s_axil_bready) fail($sformatf("axil edge %0d: write taken while its predecessor's response waits", axil_edge));
      if (ar_hs && s_axil_rvalid && !s_axil_rready) fail($sformatf("axil edge %0d: read taken while its predecessor's data waits", axil_edge));
      if (prev_bvalid && !prev_bready && (!s_axil_bvalid || s_axil_bresp !== prev_bresp)) fail($sformatf("axil edge %0d: write response dropped or changed before bready", axil_edge));
      if (prev_rvalid && !prev_rready && (!s_axil_rvalid || s_axil_rdata !== prev_rdata || s_axil_rresp !== prev_rresp)) fail($sformatf("axil edge %0d: read data dropped or changed before rready", axil_edge));
      if (s_axil_bvalid && w_outstanding == 0) fail($sformatf("axil edge %0d: write response without a write taken", axil_edge));
      if (s_axil_rvalid && r_outstanding == 0) fail($sformatf("axil edge %0d: read data without a read taken", axil_edge));
      if (b_hs && s_axil_bresp !== 2'b00) fail($sformatf("axil edge %0d: bresp %0d, expected OKAY", axil_edge, s_axil_bresp));
      if (r_hs && s_axil_rresp !== 2'b00) fail($sformatf("axil edge %0d: rresp %0d, expected OKAY", axil_edge, s_axil_rresp));

      // responses, then reads ahead of writes of the same cycle
      if (b_hs) w_outstanding--;
      if (r_hs) begin
        r_outstanding--;
        check_read(s_axil_rdata, axil_edge);
      end
      if (ar_hs) begin
        r_outstanding++;
        expect_read(s_axil_araddr, axil_edge);
      end
      if (aw_hs && w_hs) begin
        w_outstanding++;
        model_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb);
      end
      if (ar_hs && aw_hs && s_axil_araddr[11:2] == s_axil_awaddr[11:2]) same_cycle_pairs++;
    end

    a_aw_hs = aw_hs;
    a_w_hs = w_hs;
    a_b_hs = b_hs;
    a_ar_hs = ar_hs;
    a_r_hs = r_hs;
    a_bvalid = s_axil_bvalid;
    a_rvalid = s_axil_rvalid;
    a_rdata = s_axil_rdata;
    a_cfg_write = !axil_quiet && aw_hs && w_hs && s_axil_awaddr[11:2] == SOLVER_CFG_ADDR[11:2] && (arm_any || status_read_open());

    prev_bvalid = s_axil_bvalid;
    prev_bready = s_axil_bready;
    prev_rvalid = s_axil_rvalid;
    prev_rready = s_axil_rready;
    prev_rdata = s_axil_rdata;
    prev_bresp = s_axil_bresp;
    prev_rresp = s_axil_rresp;
  endfunction

  function automatic void sample_estimates(longint c);
    bit valid;
    bit expected;
    logic [31:0] data;
    logic [31:0] wanted;
    int index;
    longint first;
    longint interval;

    for (int l = 0; l < LANES; l++) begin
      valid = est_valid[l];
      data = est_data[32 * l +: 32];

      if (est_mode == COMPARE_CYCLES) begin
        expected = 1'b0;
        if (run_next[l] < lane_runs[l]) begin
          first = run_first[l][run_next[l]];
          expected = c >= first && c < first + run_length[l][run_next[l]];
          if (expected && c == first + run_length[l][run_next[l]] - 1) run_next[l]++;
        end
        if (valid != expected) fail($sformatf("lane %0d cycle %0d: est_valid expected %0b, seen %0b (estimate %0d of %0d)", l, c, expected, valid, est_seen[l], est_total[l]));
      end

      if (valid) begin
        index = est_seen[l];
        if (index >= est_total[l]) begin
          fail($sformatf("lane %0d cycle %0d: estimate beyond the %0d of the case", l, c, est_total[l]));
        end else begin
          wanted = est_mem[l * MAX_EST + index];
          if (data !== wanted) fail($sformatf("lane %0d cycle %0d estimate %0d: expected 0x%08h, seen 0x%08h", l, c, index, wanted, data));
        end
        if (layer_next[l] < lane_layers[l]) begin
          if (layer_pos[l] == 0) begin
            if (layer_next[l] >= 2) begin
              interval = c - layer_start[l];
              if (interval > beam_layer_cycles) beam_layer_cycles = interval;
            end
            layer_start[l] = c;
          end
          layer_pos[l]++;
          if (layer_pos[l] == layer_estimates[l][layer_next[l]]) begin
            layer_pos[l] = 0;
            layer_next[l]++;
          end
        end
        est_seen[l]++;
        est_epoch_total++;
        have_last[l] = 1'b1;
        last_data[l] = data;
      end else begin
        if (layer_pos[l] != 0) fail($sformatf("lane %0d cycle %0d: est_valid low inside beam-layer %0d, after %0d of its %0d estimates", l, c, layer_next[l], layer_pos[l], layer_estimates[l][layer_next[l]]));
        if (have_last[l] && data !== last_data[l]) fail($sformatf("lane %0d cycle %0d: est_data changed to 0x%08h while est_valid is low (held 0x%08h)", l, c, data, last_data[l]));
      end
    end
  endfunction

  function automatic void sample_step(longint g);
    longint c = g - epoch_edge;
    bit dsc_hs = dsc_valid && dsc_ready;
    bit pil_hs = pil_valid && pil_ready;

    if (g > watchdog_edge) begin
      fail($sformatf("watchdog: time-out after %0d clk cycles, with %0d of %0d descriptors, %0d of %0d pilots and %0d of %0d estimates taken since the last reset",
                     g, dsc_next, dsc_total, pil_next, pil_total, est_epoch_total, est_case_total()));
      conclude();
    end

    if (g == -1 && random_start) begin
      if (est_data == '0 && est_valid == '0 && s_axil_rdata == '0 && !pil_ready && !dsc_ready)
        fail("random start state did not take effect: every output is 0 before the first reset");
      else
        $display("random start: est_data[63:0] 0x%016h before the first reset", est_data[63:0]);
    end

    // core reset window
    if (pulse_core && g >= pulse_edge + READY_LAG && g <= pulse_edge + RESET_CYCLES) begin
      if (pil_ready || dsc_ready) fail($sformatf("edge %0d: pil_ready %0b dsc_ready %0b while rst_n resets the core", g, pil_ready, dsc_ready));
    end
    if (pulse_core && g >= pulse_edge + ESTIMATE_LAG && g <= pulse_edge + RESET_CYCLES) begin
      if (est_valid != '0) fail($sformatf("edge %0d: est_valid 0x%02h while rst_n resets the core", g, est_valid));
    end
    if (pulse_core && g >= pulse_edge + RESET_CYCLES + 1 && c < CLEAR_CYCLES && dsc_ready)
      fail($sformatf("cycle %0d: dsc_ready high before the lanes have cleared their banks", c));
    if (pulse_core && g == pulse_edge + READY_LAG) begin
      owed = 0;
      owed_checked = 1'b1;
      dsc_counter = 0;
    end

    // descriptor and pilot rules
    if (owed_checked) begin
      if (pil_ready && owed == 0) fail($sformatf("cycle %0d: pil_ready high with no pilot owed", c));
      if (dsc_hs && owed != 0) fail($sformatf("cycle %0d: descriptor taken with %0d pilots of the last one still owed", c, owed));
      if (pil_hs && owed > 0) owed--;
      if (dsc_hs) owed = pilots_of(dsc_data);
    end
    dsc_history[int'((g < 0 ? 0 : g) % HISTORY)] = dsc_counter;
    if (dsc_hs) dsc_counter++;
    if (dsc_hs) solve_max_fresh = 1'b0;

    if (play_live) begin
      if (dsc_hs) begin
        dsc_last = c;
        dsc_next++;
      end
      if (pil_hs) begin
        pil_last = c;
        pil_next++;
      end
    end

    if (est_mode != COMPARE_OFF) sample_estimates(c);
    if (g % 2 == 1) sample_axil(g);
  endfunction

  // every step of the bench at the rising edge of clk: outputs are read before the design's registers update, and inputs change after them
  event stepped;

  always @(posedge clk) begin
    edge_count++;
    sample_step(edge_count - 1);
    drive_step();
    rst_n <= drive.rst_n;
    axil_rst_n <= drive.axil_rst_n;
    pil_data <= drive.pil_data;
    pil_valid <= drive.pil_valid;
    dsc_data <= drive.dsc_data;
    dsc_valid <= drive.dsc_valid;
    s_axil_awaddr <= drive.awaddr;
    s_axil_awvalid <= drive.awvalid;
    s_axil_wdata <= drive.wdata;
    s_axil_wstrb <= drive.wstrb;
    s_axil_wvalid <= drive.wvalid;
    s_axil_bready <= drive.bready;
    s_axil_araddr <= drive.araddr;
    s_axil_arvalid <= drive.arvalid;
    s_axil_rready <= drive.rready;
    -> stepped;
  end

  // sequencing, once per cycle after the bench's step
  task automatic tick();
    @(stepped);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_estimates(longint count);
    while (est_epoch_total < count) tick();
  endtask

  task automatic wait_done();
    while (!estimates_done()) tick();
  endtask

  task automatic wait_release();
    while (edge_count < pulse_edge + RESET_CYCLES + 1) tick();
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int number = write_push(addr, data, strb);
    while (w_completed <= number) tick();
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data);
    int number = read_push(addr);
    while (r_completed <= number) tick();
    data = rq_data[number % QUEUE];
  endtask

  // a read that the register model checks
  task automatic model_read(logic [11:0] addr);
    logic [31:0] data;
    axil_read(addr, data);
  endtask

  task automatic expect_register(string name, logic [11:0] addr, logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    axil_read(addr, data);
    if ((data & mask) !== (value & mask)) fail($sformatf("%s (0x%03h): expected 0x%08h under mask 0x%08h, seen 0x%08h", name, addr, value, mask, data));
  endtask

  task automatic quiet_axil();
    background = 1'b0;
    while (!axil_idle()) tick();
  endtask

  // status after the whole case has left
  task automatic final_status(bit saturating);
    logic [31:0] data;
    wait_cycles(48);
    quiet_axil();
    expect_register("STATUS", STATUS_ADDR, 32'h0000FF00, 32'h0001FFFF);
    expect_register("DSC_COUNT", DSC_COUNT_ADDR, dsc_total, 32'h0000FFFF);
    for (int l = 0; l < LANES; l++) begin
      expect_register($sformatf("DONE_COUNT[%0d]", l), DONE_COUNT_ADDR + 12'(4 * l), lane_layers[l], 32'h0000FFFF);
    end
    expect_register("SOLVE_MAX", SOLVE_MAX_ADDR, meta[12], 32'h000000FF);
    if (saturating) begin
      axil_read(SAT_FLAGS_ADDR, data);
      if (data[7:0] == 8'h00) fail("SAT_FLAGS: 0 after a case that saturates the covariance sums");
    end
  endtask

  task automatic pulse_on_cfg_write(bit core, bit axil, int phase, int mode, bit any = 1'b0);
    arm_any = any;
    arm_core = core;
    arm_axil = axil;
    arm_phase = phase;
    next_mode = mode;
    armed = 1'b1;
    while (armed) tick();
    wait_release();
  endtask

  // SOLVE_MAX while the case plays. At the end the last solve is as long as
  // the longest, so a register that keeps the last one shows only mid-run.
  // No read is offered from the arming of a reset pulse until the accesses
  // of the first cycle after it are queued, so that those keep their place.
  function automatic bit solve_max_open();
    if (armed || axil_quiet || axil_holding || background_pause || post_core_due) return 1'b0;
    if (edge_count >= pulse_edge - 2 && edge_count <= pulse_edge + RESET_CYCLES + 1) return 1'b0;
    return 1'b1;
  endfunction

  task automatic watch_solve_max(bit every_slot);
    int pulses = 0;
    wait_release();
    solve_max_watch = 1'b1;
    solve_max_reading = 1'b1;
    wait_done();
    solve_max_reading = 1'b0;
    while (r_completed <= solve_max_number) tick();
    solve_max_watch = 1'b0;

    if (every_slot) begin
      $display("SOLVE_MAX read %0d times during the case, at most %0d cycles apart", solve_max_reads, solve_max_gap);
      if (solve_max_reads < 2 || solve_max_gap > SOLVE_LIMIT) fail($sformatf("SOLVE_MAX read %0d times during the case, up to %0d cycles apart, which can miss a solve slot", solve_max_reads, solve_max_gap));
      return;
    end

    // reads on both sides of every rst_n pulse
    $display("SOLVE_MAX read %0d times during the case", solve_max_reads);
    for (int e = 1; e < EPOCHS; e++) begin
      if (epoch_pulse_edge[e] < 0) continue;
      pulses++;
      $display("rst_n pulse at edge %0d: SOLVE_MAX checked %0d times before it (last %0d at edge %0d), %0d times after it (first %0d at edge %0d)",
               epoch_pulse_edge[e], epoch_reads[e - 1], epoch_last[e - 1], epoch_last_edge[e - 1], epoch_reads[e], epoch_first[e], epoch_first_edge[e]);
      if (epoch_reads[e - 1] == 0 || epoch_reads[e] == 0)
        fail($sformatf("SOLVE_MAX: %0d checked reads before the rst_n pulse at edge %0d and %0d after it, where each side needs one", epoch_reads[e - 1], epoch_pulse_edge[e], epoch_reads[e]));
    end
    if (pulses == 0) fail("SOLVE_MAX: no rst_n pulse came while the case played");
  endtask

  // runs
  task automatic run_traffic(bit workload);
    logic [31:0] solve_max;
    watch_solve_max(1'b1);
    final_status(test_name == "mixed");
    if (workload) begin
      axil_read(SOLVE_MAX_ADDR, solve_max);
      $display("FIGURE beam_layer_cycles %0d", beam_layer_cycles);
      $display("FIGURE solve_cycles %0d", solve_max[7:0]);
      if (beam_layer_cycles != longint'(meta[11])) fail($sformatf("beam_layer_cycles %0d, the model gives %0d", beam_layer_cycles, meta[11]));
      if (beam_layer_cycles > BEAM_LAYER_LIMIT) fail($sformatf("beam_layer_cycles %0d exceeds %0d", beam_layer_cycles, BEAM_LAYER_LIMIT));
      if (beam_layer_cycles == 0) fail("beam_layer_cycles: no lane had three beam-layers");
      if (solve_max[7:0] != meta[12][7:0]) fail($sformatf("solve_cycles %0d, the model gives %0d", solve_max[7:0], meta[12]));
      if (solve_max[7:0] > SOLVE_LIMIT) fail($sformatf("solve_cycles %0d exceeds %0d", solve_max[7:0], SOLVE_LIMIT));
    end
  endtask

  task automatic run_core_reset(bit axil_too);
    background = 1'b1;
    fork
      watch_solve_max(1'b0);
      begin
        wait_estimates(1);
        // a pulse asserted in an even cycle ends in an odd one, which cannot be cycle 0, so only the data are compared after it
        pulse_on_cfg_write(1'b1, axil_too, 0, COMPARE_DATA);
        wait_estimates(1);
        pulse_on_cfg_write(1'b1, axil_too, 1, COMPARE_CYCLES);
        wait_done();
      end
    join
    if (dsc_next != dsc_total || pil_next != pil_total) fail($sformatf("after reset %0d of %0d descriptors and %0d of %0d pilots were taken", dsc_next, dsc_total, pil_next, pil_total));
    final_status(1'b0);
  endtask

  task automatic run_axil_reset();
    longint quarter = est_case_total() / 4;

    // a SOLVER_CFG other than the model's, which the reset must undo before the first solve starts
    wait_release();
    background_cfg = 32'h00000075;
    cfg_after_pulse = SOLVER_CFG_RESET;
    background = 1'b1;
    pulse_on_cfg_write(1'b0, 1'b1, 0, COMPARE_CYCLES, 1'b1);
    wait_estimates(quarter);
    pulse_on_cfg_write(1'b0, 1'b1, 0, COMPARE_CYCLES);
    wait_estimates(2 * quarter);
    pulse_on_cfg_write(1'b0, 1'b1, 1, COMPARE_CYCLES);
    wait_done();
    final_status(1'b0);
    model_read(SOLVER_CFG_ADDR);
  endtask

  task automatic run_registers();
    int attempt;
    int number;

    // a read and a write in the first cycle after reset
    while (edge_count < pulse_edge + RESET_CYCLES) tick();
    void'(write_push(SCRATCH_ADDR, 32'h0BADF00D, 4'hF));
    number = read_push(DONE_COUNT_ADDR);
    while (r_completed <= number || w_completed < w_tail) tick();
    if (rq_data[number % QUEUE][15:0] != 16'h0) fail($sformatf("DONE_COUNT[0] 0x%08h after reset", rq_data[number % QUEUE]));

    // reset values
    for (int l = 1; l < LANES; l++) expect_register($sformatf("DONE_COUNT[%0d]", l), DONE_COUNT_ADDR + 12'(4 * l), 32'h0, 32'h0000FFFF);
    expect_register("SOLVE_MAX", SOLVE_MAX_ADDR, 32'h0, 32'h000000FF);
    expect_register("SAT_FLAGS", SAT_FLAGS_ADDR, 32'h0, 32'h000000FF);
    model_read(SOLVER_CFG_ADDR);
    model_read(ID_ADDR);
    model_read(DSC_COUNT_ADDR);

    // word decoding
    model_read(12'h001);
    model_read(12'h002);
    model_read(12'h003);
    model_read(12'h00A);
    for (int i = 0; i < 7; i++) model_read(UNMAPPED[i]);

    // writes that must change nothing
    axil_write(ID_ADDR, 32'h0);
    axil_write(STATUS_ADDR, 32'hFFFFFFFF);
    axil_write(SOLVE_MAX_ADDR, 32'hFFFFFFFF);
    axil_write(SAT_FLAGS_ADDR, 32'hFFFFFFFF);
    axil_write(DSC_COUNT_ADDR, 32'hFFFFFFFF);
    axil_write(DONE_COUNT_ADDR + 12'h00C, 32'hFFFFFFFF);
    for (int i = 0; i < 7; i++) axil_write(UNMAPPED[i], 32'hFFFFFFFF);
    model_read(ID_ADDR);
    model_read(SCRATCH_ADDR);
    model_read(SOLVER_CFG_ADDR);
    model_read(DSC_COUNT_ADDR);

    // byte strobes of SCRATCH
    axil_write(SCRATCH_ADDR, 32'hFFFFFFFF, 4'hF);
    axil_write(SCRATCH_ADDR, 32'h00000000, 4'b0101);
    model_read(SCRATCH_ADDR);
    axil_write(SCRATCH_ADDR, 32'h12345678, 4'b1000);
    model_read(SCRATCH_ADDR);
    axil_write(SCRATCH_ADDR, 32'h9ABCDEF0, 4'b0000);
    model_read(SCRATCH_ADDR);
    axil_write(SCRATCH_ADDR, 32'h00C3A500, 4'b0110);
    model_read(SCRATCH_ADDR);
    axil_write(12'h00B, 32'hCAFEF00D, 4'hF);
    model_read(SCRATCH_ADDR);
    if (scratch_model != 32'hCAFEF00D) fail($sformatf("bench: SCRATCH model 0x%08h", scratch_model));

    // a read and a write of SCRATCH meeting in one cycle, offered at different offsets until they are taken together
    attempt = 0;
    while (same_cycle_pairs == 0 && attempt < 6) begin
      void'(write_push(SCRATCH_ADDR, 32'h600D0000 + attempt, 4'hF, attempt % 3, attempt % 3));
      void'(read_push(SCRATCH_ADDR, attempt / 3 + (attempt % 3 == 0 ? 0 : 1)));
      while (!axil_idle()) tick();
      attempt++;
    end
    if (same_cycle_pairs == 0) fail("a read and a write of SCRATCH were never taken in the same cycle");
    model_read(SCRATCH_ADDR);

    // address and data channels offered apart
    void'(write_push(SCRATCH_ADDR, 32'h11112222, 4'hF, 0, 3));
    void'(write_push(SCRATCH_ADDR, 32'h33334444, 4'hF, 2, 0));
    while (!axil_idle()) tick();
    model_read(SCRATCH_ADDR);

    // back-pressure on bready and rready, with the next access already offered
    void'(write_push(SCRATCH_ADDR, 32'h55556666, 4'hF, 0, 0, 4));
    void'(write_push(SCRATCH_ADDR, 32'h77778888, 4'hF, 0, 0, 2, 1'b1));
    void'(write_push(SCRATCH_ADDR, 32'h9999AAAA, 4'hF, 0, 0, 0, 1'b1));
    while (!axil_idle()) tick();
    void'(read_push(SCRATCH_ADDR, 0, 4));
    void'(read_push(ID_ADDR, 0, 3, 1'b1));
    void'(read_push(SCRATCH_ADDR, 0, 0, 1'b1));
    while (!axil_idle()) tick();
    void'(write_push(SCRATCH_ADDR, 32'hBBBBCCCC, 4'hF, 0, 0, 3));
    void'(read_push(SCRATCH_ADDR, 0, 3));
    while (!axil_idle()) tick();

    // counters after the case, and CLEAR
    wait_done();
    final_status(1'b0);
    axil_write(CLEAR_ADDR, 32'h00000000);
    axil_write(CLEAR_ADDR, 32'hFFFFFFFE);
    wait_cycles(8);
    expect_register("DSC_COUNT", DSC_COUNT_ADDR, dsc_total, 32'h0000FFFF);
    expect_register("DONE_COUNT[0]", DONE_COUNT_ADDR, lane_layers[0], 32'h0000FFFF);
    expect_register("SOLVE_MAX", SOLVE_MAX_ADDR, meta[12], 32'h000000FF);
    // CLEAR acts whatever the byte strobes
    axil_write(CLEAR_ADDR, 32'h00000001, 4'b0010);
    wait_cycles(8);
    expect_register("DSC_COUNT", DSC_COUNT_ADDR, 32'h0, 32'h0000FFFF);
    for (int l = 0; l < LANES; l++) expect_register($sformatf("DONE_COUNT[%0d]", l), DONE_COUNT_ADDR + 12'(4 * l), 32'h0, 32'h0000FFFF);
    expect_register("SOLVE_MAX", SOLVE_MAX_ADDR, 32'h0, 32'h000000FF);
    expect_register("SAT_FLAGS", SAT_FLAGS_ADDR, 32'h0, 32'h000000FF);
    expect_register("STATUS", STATUS_ADDR, 32'h0000FF00, 32'h0001FFFF);

    // SOLVER_CFG, only while no solve runs
    axil_write(SOLVER_CFG_ADDR, 32'hFFFFFFFF, 4'hF);
    model_read(SOLVER_CFG_ADDR);
    axil_write(SOLVER_CFG_ADDR, 32'h00000000, 4'b1110);
    model_read(SOLVER_CFG_ADDR);
    axil_write(SOLVER_CFG_ADDR, 32'hFFFFFF3C, 4'b0001);
    model_read(SOLVER_CFG_ADDR);
    void'(write_push(SOLVER_CFG_ADDR, SOLVER_CFG_RESET, 4'hF));
    void'(read_push(SOLVER_CFG_ADDR));
    while (!axil_idle()) tick();
    model_read(SOLVER_CFG_ADDR);
    if (cfg_model != SOLVER_CFG_RESET) fail($sformatf("bench: SOLVER_CFG model 0x%08h", cfg_model));
  endtask

  initial begin : run
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload3";
    random_start = $test$plusargs("verilator+rand+reset+2") != 0;
    case (test_name)
      "workload3": case_name = "workload3";
      "workload1": case_name = "workload1";
      "mixed": case_name = "mixed";
      "reset_core", "reset_axil", "reset_both", "axil": case_name = "small";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
    $display("chest_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    load_case(case_name);
    if (case_name == "small" && dsc_at[0] != 0) fail("case small: its first descriptor must be offered in cycle 0, the first cycle after reset");
    case (test_name)
      "reset_core", "reset_both": watchdog_edge = 2 * case_cycles + 6000;
      default: watchdog_edge = case_cycles + 6000;
    endcase

    // reset at its minimum length from time 0, released so that cycle 0 starts an axil_clk cycle
    next_mode = COMPARE_CYCLES;
    schedule_pulse(-1, 1'b1, 1'b1);
    begin_pulse();

    case (test_name)
      "workload3", "workload1", "mixed": run_traffic(test_name != "mixed");
      "reset_core": run_core_reset(1'b0);
      "reset_both": run_core_reset(1'b1);
      "reset_axil": run_axil_reset();
      "axil": run_registers();
      default: ;
    endcase
    conclude();
  end

endmodule
