package chest_pkg;

  // sizes
  localparam int TAPS = 3;
  localparam int LANES = 8;
  localparam int SUBBANDS = 32;
  localparam int TAP_SETS = 64 + 2 * (TAPS - 1);
  localparam int MAX_PRB = 106;
  localparam int MAX_PILOTS = 6 * MAX_PRB;

  // widths
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SUBBAND_BITS = $clog2(SUBBANDS);
  localparam int NSB_BITS = SUBBAND_BITS + 1;
  localparam int SET_BITS = $clog2(TAP_SETS);
  localparam int BIN_PART = 23;
  localparam int BIN_W = 2 * BIN_PART;
  localparam int TAP_W = 32;
  localparam int TAPSET_W = TAPS * TAP_W;
  localparam int SUM_PART = 26;
  localparam int SUM_W = 2 * SUM_PART;
  localparam int FIT_SUM_W = 3 * SUM_W;
  localparam int MODEL_W = 48;
  localparam int PILOT_W = 32;
  localparam int EST_W = 32;
  localparam int DSC_W = 64;
  localparam int NPRB_BITS = 7;
  localparam int INDEX_BITS = 10;

  // descriptor fields
  localparam int DSC_NPRB_LSB = 0;
  localparam int DSC_OCC = 7;
  localparam int DSC_COUNT_LSB = 8;
  localparam int DSC_POS0_LSB = 10;
  localparam int DSC_POS1_LSB = 14;
  localparam int DSC_POS2_LSB = 18;
  localparam int DSC_DWELL_LSB = 22;
  localparam int DSC_TAG_LSB = 32;

  // solver defaults
  localparam logic [3:0] LOAD_SHIFT_RESET = 4'd6;
  localparam logic [3:0] PIVOT_SHIFT_RESET = 4'd8;

endpackage
