module hte_lane (
  input  logic         clk,
  input  logic         clk_streams,
  input  logic         rst_n,

  // quad pairs from the sequencer
  input  logic         lane_valid,
  input  logic         lane_hold,
  input  logic         lane_first,
  input  logic         lane_last,
  input  logic         lane_row_first,
  input  logic         lane_row_start,
  input  logic         lane_row_end,
  input  logic         lane_q1_present,
  input  logic [7:0]   lane_col,
  input  logic [63:0]  lane_even,
  input  logic [63:0]  lane_odd,
  input  logic [4:0]   lane_plane,
  input  logic         lane_code,

  // streams and lengths
  output logic [1:0]   ms_wcount,
  output logic [191:0] ms_words,
  output logic         mel_wvalid,
  output logic [31:0]  mel_word,
  output logic [1:0]   vlc_wcount,
  output logic [63:0]  vlc_words,
  output logic         done,
  output logic [14:0]  ms_len,
  output logic [14:0]  mel_len,
  output logic [14:0]  vlc_len,

  // row store BIST
  input  logic         bist_en,
  input  logic         bist_sel,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         rs_rd_en;
  logic [7:0]   rs_rd_addr;
  logic [23:0]  rs_rd_data;
  logic         rs_wr_en;
  logic [7:0]   rs_wr_addr;
  logic [23:0]  rs_wr_data;

  logic         p_valid;
  logic         p_first;
  logic         p_last;
  logic         p_hold;
  logic [127:0] ms_values;
  logic [39:0]  ms_lens;
  logic [39:0]  vlc_bits;
  logic [5:0]   vlc_count;
  logic [2:0]   mel_syms;
  logic [1:0]   mel_count;

  hte_lane_front u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_hold       (lane_hold),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_row_first  (lane_row_first),
    .lane_row_start  (lane_row_start),
    .lane_row_end    (lane_row_end),
    .lane_q1_present (lane_q1_present),
    .lane_col        (lane_col),
    .lane_even       (lane_even),
    .lane_odd        (lane_odd),
    .lane_plane      (lane_plane),
    .rs_rd_en        (rs_rd_en),
    .rs_rd_addr      (rs_rd_addr),
    .rs_rd_data      (rs_rd_data),
    .rs_wr_en        (rs_wr_en),
    .rs_wr_addr      (rs_wr_addr),
    .rs_wr_data      (rs_wr_data),
    .p_valid         (p_valid),
    .p_first         (p_first),
    .p_last          (p_last),
    .p_hold          (p_hold),
    .ms_values       (ms_values),
    .ms_lens         (ms_lens),
    .vlc_bits        (vlc_bits),
    .vlc_count       (vlc_count),
    .mel_syms        (mel_syms),
    .mel_count       (mel_count)
  );

  hte_row_store u_row_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (lane_hold),
    .rd_en       (rs_rd_en),
    .rd_addr     (rs_rd_addr),
    .rd_data     (rs_rd_data),
    .wr_en       (rs_wr_en),
    .wr_addr     (rs_wr_addr),
    .wr_data     (rs_wr_data),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  hte_lane_streams u_streams (
    .clk        (clk_streams),
    .rst_n      (rst_n),
    .p_valid    (p_valid),
    .p_first    (p_first),
    .p_last     (p_last),
    .p_hold     (p_hold),
    .ms_values  (ms_values),
    .ms_lens    (ms_lens),
    .vlc_bits   (vlc_bits),
    .vlc_count  (vlc_count),
    .mel_syms   (mel_syms),
    .mel_count  (mel_count),
    .ms_wcount  (ms_wcount),
    .ms_words   (ms_words),
    .mel_wvalid (mel_wvalid),
    .mel_word   (mel_word),
    .vlc_wcount (vlc_wcount),
    .vlc_words  (vlc_words),
    .done       (done),
    .ms_len     (ms_len),
    .mel_len    (mel_len),
    .vlc_len    (vlc_len)
  );

  // A lane codes every sweep that it takes the same way; only the stream buffer looks at lane_code.
  logic unused_code;
  assign unused_code = lane_code;

endmodule
