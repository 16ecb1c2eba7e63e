package hte_pkg;

  // size parameter: lanes coding side by side, two candidate planes each
  localparam int LANES = 2;
  localparam int CANDIDATES = 2 * LANES;

  // sample and block geometry
  localparam int SAMPLE_BITS = 16;
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 256;
  localparam int MAX_WORDS = 512;
  localparam int GROUP_BITS = 8;

  // segment limits in bytes
  localparam int MAX_SEGMENT = 4094;
  localparam int MAX_MEL_VLC = 2048;
  localparam int LENGTH_BITS = 15;

  // egress status bits, second header beat
  localparam int STATUS_EMPTY = 5;
  localparam int STATUS_REJECTED = 6;

  // memory BIST: one select bit per SRAM
  localparam int SRAMS = 6 + 2 + LANES;
  localparam int SRAM_SAMPLE_H0_EVEN = 0;
  localparam int SRAM_SAMPLE_H0_ODD = 1;
  localparam int SRAM_SAMPLE_H1_EVEN = 2;
  localparam int SRAM_SAMPLE_H1_ODD = 3;
  localparam int SRAM_MAGSGN_H0 = 4;
  localparam int SRAM_MAGSGN_H1 = 5;
  localparam int SRAM_MELVLC_LOW = 6;
  localparam int SRAM_MELVLC_HIGH = 7;
  localparam int SRAM_ROW_STORE_0 = 8;

endpackage
