module chest_dispatch
  import chest_pkg::*;
(
  input  logic                  clk,
  input  logic                  ready_rst_n,
  input  logic                  rst_n,

  input  logic [DSC_W-1:0]      dsc_data,
  input  logic                  dsc_valid,
  output logic                  dsc_ready,
  input  logic [PILOT_W-1:0]    pil_data,
  input  logic                  pil_valid,
  output logic                  pil_ready,

  input  logic [LANES-1:0]      lane_ready,
  output logic [LANES-1:0]      lane_dsc_valid,
  output logic [DSC_W-1:0]      lane_dsc_data,
  output logic [LANES-1:0]      lane_pil_valid,
  output logic [PILOT_W-1:0]    lane_pil_data,

  output logic                  dsc_taken
);

  logic                 dsc_take;
  logic                 pil_take;
  logic                 dsc_open;
  logic                 pil_open;
  logic [LANES-1:0]     lane_ready_q;
  logic [LANE_BITS-1:0] lane_next;
  logic [LANE_BITS-1:0] lane_pilots;

  assign dsc_take = dsc_valid && dsc_open;
  assign pil_take = pil_valid && pil_open;

  // clamping
  logic [NPRB_BITS-1:0] nprb_raw;
  logic [NPRB_BITS-1:0] nprb_clamped;
  logic [1:0]           count_raw;
  logic [1:0]           count_clamped;
  logic [DSC_W-1:0]     dsc_clamped;

  assign nprb_raw = dsc_data[DSC_NPRB_LSB +: NPRB_BITS];
  assign count_raw = dsc_data[DSC_COUNT_LSB +: 2];

  always_comb begin
    nprb_clamped = nprb_raw;
    if (nprb_raw == '0) begin
      nprb_clamped = NPRB_BITS'(1);
    end else if (nprb_raw > NPRB_BITS'(MAX_PRB)) begin
      nprb_clamped = NPRB_BITS'(MAX_PRB);
    end
  end

  assign count_clamped = (count_raw == 2'd0) ? 2'd1 : count_raw;

  always_comb begin
    dsc_clamped = dsc_data;
    dsc_clamped[DSC_NPRB_LSB +: NPRB_BITS] = nprb_clamped;
    dsc_clamped[DSC_COUNT_LSB +: 2] = count_clamped;
  end

  // pilot count: six pilots per PRB, nprb PRBs per symbol
  logic [2:0]           six_count;
  logic [NPRB_BITS-1:0] prb_left;
  logic [1:0]           symbols_left;
  logic [NPRB_BITS-1:0] nprb_q;
  logic                 symbol_end;
  logic                 last_pilot;

  assign symbol_end = (six_count == 3'd5) && (prb_left == NPRB_BITS'(1));
  assign last_pilot = symbol_end && (symbols_left == 2'd1);

  // pil_open is low in the cycle of a descriptor transfer, so loading the
  // counters while it is low keeps dsc_valid off their enables
  always_ff @(posedge clk) begin
    if (!pil_open) begin
      six_count <= '0;
      prb_left <= nprb_clamped;
      symbols_left <= count_clamped;
      nprb_q <= nprb_clamped;
    end else if (pil_take) begin
      if (six_count == 3'd5) begin
        six_count <= '0;
        if (prb_left == NPRB_BITS'(1)) begin
          prb_left <= nprb_q;
        end else begin
          prb_left <= prb_left - 1'b1;
        end
      end else begin
        six_count <= six_count + 1'b1;
      end
      if (symbol_end) begin
        symbols_left <= symbols_left - 1'b1;
      end
    end
  end

  // ready registers, cleared straight from the reset synchronizer. Each is
  // doubled, so that the port copy drives the pin alone.
  logic pil_ready_next;
  logic dsc_ready_next;

  always_comb begin
    pil_ready_next = pil_open;
    if (dsc_take) begin
      pil_ready_next = 1'b1;
    end else if (pil_take && last_pilot) begin
      pil_ready_next = 1'b0;
    end
  end

  always_comb begin
    dsc_ready_next = lane_ready_q[lane_next];
    if (dsc_take) begin
      dsc_ready_next = 1'b0;
    end else if (pil_open && !(pil_take && last_pilot)) begin
      dsc_ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n || !rst_n) begin
      pil_ready <= 1'b0;
      pil_open <= 1'b0;
      dsc_ready <= 1'b0;
      dsc_open <= 1'b0;
    end else begin
      pil_ready <= pil_ready_next;
      pil_open <= pil_ready_next;
      dsc_ready <= dsc_ready_next;
      dsc_open <= dsc_ready_next;
    end
  end

  // rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready_q <= '0;
      lane_next <= '0;
      lane_pilots <= '0;
    end else begin
      lane_ready_q <= lane_ready;
      if (dsc_take) begin
        lane_next <= lane_next + 1'b1;
        lane_pilots <= lane_next;
      end
    end
  end

  // lane buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_dsc_valid <= '0;
      lane_pil_valid <= '0;
      dsc_taken <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_dsc_valid[l] <= dsc_take && (lane_next == LANE_BITS'(l));
        lane_pil_valid[l] <= pil_take && (lane_pilots == LANE_BITS'(l));
      end
      dsc_taken <= dsc_take;
    end
  end

  // the lanes qualify both buses with their own strobes
  always_ff @(posedge clk) begin
    lane_dsc_data <= dsc_clamped;
    lane_pil_data <= pil_data;
  end

endmodule
