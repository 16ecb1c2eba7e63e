package hte_pkg;

  // size parameter: lanes coding side by side, two candidate planes each
  localparam int LANES = 1;
  localparam int CANDIDATES = 2 * LANES;

  // scan groups 0 and 1 share the lanes by pipeline stage, so neither is empty at odd LANES
  function automatic int lane_front_group(int lane);
    return lane % 2;
  endfunction

  function automatic int lane_streams_group(int lane);
    if (LANES % 2 == 1 && lane == LANES - 1)
      return (lane + 1) % 2;
    return lane % 2;
  endfunction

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
