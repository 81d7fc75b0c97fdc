module chest_xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 4;
  localparam int HANDSHAKE_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [31:0] pil_data = 'x;
  logic pil_valid = 1'b0;
  wire pil_ready;
  logic [63:0] dsc_data = 'x;
  logic dsc_valid = 1'b0;
  wire dsc_ready;
  wire [2047:0] est_data;
  wire [7:0] est_valid;
  logic [11:0] awaddr = 'x;
  logic awvalid = 1'b0;
  wire awready;
  logic [31:0] wdata = 'x;
  logic [3:0] wstrb = 'x;
  logic wvalid = 1'b0;
  wire wready;
  wire [1:0] bresp;
  wire bvalid;
  logic bready = 1'b1;
  logic [11:0] araddr = 'x;
  logic arvalid = 1'b0;
  wire arready;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire rvalid;
  logic rready = 1'b1;
  wire [7:0] scan_out;

  bit checking = 1'b0;
  int cycle = 0;
  int unknown_cycles = 0;

  chest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .pil_data       (pil_data),
    .pil_valid      (pil_valid),
    .pil_ready      (pil_ready),
    .dsc_data       (dsc_data),
    .dsc_valid      (dsc_valid),
    .dsc_ready      (dsc_ready),
    .est_data       (est_data),
    .est_valid      (est_valid),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // axil_clk rises with every second rising edge of clk
  always #0.5 clk = ~clk;
  always @(posedge clk) axil_clk <= ~axil_clk;

  // control outputs, sampled between edges
  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown({pil_ready, dsc_ready, est_valid, awready, wready, bvalid, arready, rvalid,
                                scan_out})) begin
      unknown_cycles++;
      if (unknown_cycles <= REPORT_LIMIT) begin
        $display("cycle %0d: unknown control output: pil_ready %b dsc_ready %b est_valid %b awready %b wready %b bvalid %b arready %b rvalid %b scan_out %b",
                 cycle, pil_ready, dsc_ready, est_valid, awready, wready, bvalid, arready, rvalid, scan_out);
      end
    end
  end

  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    @(posedge axil_clk);
    awaddr <= address;
    wdata <= data;
    wstrb <= 4'hf;
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < HANDSHAKE_LIMIT; wait_cycles++) begin
      @(posedge axil_clk);
      if (awready === 1'b1) begin
        break;
      end
    end
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    awaddr <= 'x;
    wdata <= 'x;
    wstrb <= 'x;
  endtask

  task automatic axil_read(logic [11:0] address);
    @(posedge axil_clk);
    araddr <= address;
    arvalid <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < HANDSHAKE_LIMIT; wait_cycles++) begin
      @(posedge axil_clk);
      if (arready === 1'b1) begin
        break;
      end
    end
    arvalid <= 1'b0;
    araddr <= 'x;
  endtask

  task automatic traffic();
    axil_write(12'h008, 32'h5a5a0001);
    axil_read(12'h000);
    axil_read(12'h00c);
    repeat (60) @(posedge clk);
  endtask

  initial begin
    // The design's own assertions are held off until the resets have reached
    // them, because from an unknown start their disable condition is unknown.
    $assertoff(0, dut);

    // both resets from an unknown start, each at its minimum length
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    checking = 1'b1;
    $asserton(0, dut);
    @(posedge clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    traffic();

    // AXI4-Lite reset alone
    @(posedge axil_clk);
    axil_rst_n <= 1'b0;
    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
    axil_rst_n <= 1'b1;
    traffic();

    // core reset alone
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    traffic();

    // both again
    @(posedge axil_clk);
    rst_n <= 1'b0;
    axil_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    traffic();

    if (unknown_cycles == 0) begin
      $display("%0d cycles checked, no unknown control output", cycle);
      $display("XPROP PASS");
    end else begin
      $display("%0d of %0d cycles with an unknown control output", unknown_cycles, cycle);
      $display("XPROP FAIL");
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
