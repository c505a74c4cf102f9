package brc_pkg;

  // transform
  localparam int POINTS = 64;
  localparam int OVERLAP = 8;
  localparam int ADVANCE = POINTS - OVERLAP;
  localparam int DISCARD = 4;
  localparam int BIN_BITS = 6;

  // number widths
  localparam int SAMPLE_WIDTH = 10;
  localparam int BIN_WIDTH = 14;
  localparam int COEF_WIDTH = 16;
  localparam int CORR_WIDTH = 16;
  localparam int BFLY_WIDTH = 18;
  localparam int OUT_WIDTH = 12;

  // lane port timing, in core_clk cycles
  localparam int LANE_WRITE_DELAY = 77;
  localparam int CORRECT_LATENCY = 4;
  localparam int FFT_LATENCY = 74;

  // scheduling
  localparam int ALIGN_WINDOW = 16;
  localparam int BLOCK_SPACING = 64;
  localparam int LINK_TIMEOUT = 160;
  localparam int LINK_GAP = 12;

endpackage
