module chest_axil_regs
  import chest_pkg::*;
(
  input  logic                 axil_clk,
  input  logic                 axil_ready_rst_n,
  input  logic                 axil_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [11:0]          s_axil_awaddr,
  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  output logic [1:0]           s_axil_bresp,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  input  logic [11:0]          s_axil_araddr,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,

  output logic [3:0]           cfg_load_shift,
  output logic [3:0]           cfg_pivot_shift,
  output logic                 solve_max_clear,

  input  logic [LANES-1:0]     lane_busy,
  input  logic [LANES-1:0]     lane_ready,
  input  logic [LANES-1:0]     lane_sat,
  input  logic [LANES-1:0]     lane_done,
  input  logic                 dsc_taken,
  input  logic                 solver_busy,
  input  logic [7:0]           solve_max
);

  localparam logic [31:0] ID_VALUE = 32'h4348_4531;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_SOLVER_CFG = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_SOLVE_MAX = 10'h004;
  localparam logic [9:0] ADDR_CLEAR = 10'h005;
  localparam logic [9:0] ADDR_SAT_FLAGS = 10'h006;
  localparam logic [9:0] ADDR_DSC_COUNT = 10'h007;
  localparam logic [9:0] ADDR_DONE_COUNT = 10'h008;

  // write channel
  logic       write_ready;
  logic       write_take;
  logic [9:0] write_word;

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;
  assign write_take = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_word = s_axil_awaddr[11:2];

  always_ff @(posedge axil_clk) begin
    if (!axil_ready_rst_n) begin
      write_ready <= 1'b0;
    end else if (write_ready) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= axil_rst_n && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_bvalid <= 1'b0;
    end else if (write_take) begin
      s_axil_bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // read channel
  logic       read_ready;
  logic       read_take;
  logic [9:0] read_word;

  assign s_axil_arready = read_ready;
  assign s_axil_rresp = 2'b00;
  assign read_take = read_ready && s_axil_arvalid;
  assign read_word = s_axil_araddr[11:2];

  always_ff @(posedge axil_clk) begin
    if (!axil_ready_rst_n) begin
      read_ready <= 1'b0;
    end else if (read_ready) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= axil_rst_n && s_axil_arvalid && !s_axil_rvalid;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (read_take) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  // read-write registers
  logic [7:0]  solver_cfg;
  logic [31:0] scratch;
  logic        clear;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      solver_cfg <= {PIVOT_SHIFT_RESET, LOAD_SHIFT_RESET};
      scratch <= '0;
      clear <= 1'b0;
    end else begin
      clear <= write_take && (write_word == ADDR_CLEAR) && s_axil_wdata[0];
      if (write_take && (write_word == ADDR_SOLVER_CFG) && s_axil_wstrb[0]) begin
        solver_cfg <= s_axil_wdata[7:0];
      end
      if (write_take && (write_word == ADDR_SCRATCH)) begin
        for (int b = 0; b < 4; b++) begin
          if (s_axil_wstrb[b]) begin
            scratch[8*b +: 8] <= s_axil_wdata[8*b +: 8];
          end
        end
      end
    end
  end

  assign cfg_load_shift = solver_cfg[3:0];
  assign cfg_pivot_shift = solver_cfg[7:4];
  assign solve_max_clear = clear;

  // status sources in the core clock domain. The clear pulse lasts two core
  // cycles, which is harmless.
  logic [LANES-1:0] busy_q;
  logic [LANES-1:0] ready_q;
  logic             solver_busy_q;
  logic [LANES-1:0] sat_flags;
  logic [15:0]      dsc_count;
  logic [15:0]      done_count [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      ready_q <= '0;
      solver_busy_q <= 1'b0;
      sat_flags <= '0;
      dsc_count <= '0;
      for (int l = 0; l < LANES; l++) begin
        done_count[l] <= '0;
      end
    end else begin
      busy_q <= lane_busy;
      ready_q <= lane_ready;
      solver_busy_q <= solver_busy;
      if (clear) begin
        sat_flags <= '0;
        dsc_count <= '0;
        for (int l = 0; l < LANES; l++) begin
          done_count[l] <= '0;
        end
      end else begin
        sat_flags <= sat_flags | lane_sat;
        if (dsc_taken) begin
          dsc_count <= dsc_count + 1'b1;
        end
        for (int l = 0; l < LANES; l++) begin
          if (lane_done[l]) begin
            done_count[l] <= done_count[l] + 1'b1;
          end
        end
      end
    end
  end

  // read data, sampled before a write of the same cycle takes effect
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_SOLVER_CFG: read_value = {24'd0, solver_cfg};
      ADDR_SCRATCH: read_value = scratch;
      ADDR_STATUS: read_value = {15'd0, solver_busy_q, ready_q, busy_q};
      ADDR_SOLVE_MAX: read_value = {24'd0, solve_max};
      ADDR_SAT_FLAGS: read_value = {24'd0, sat_flags};
      ADDR_DSC_COUNT: read_value = {16'd0, dsc_count};
      default: begin
        if (read_word[9:3] == ADDR_DONE_COUNT[9:3]) begin
          read_value = {16'd0, done_count[read_word[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
