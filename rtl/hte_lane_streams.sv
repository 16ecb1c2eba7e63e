module hte_lane_streams (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p_valid,
  input  logic         p_first,
  input  logic         p_last,
  input  logic         p_hold,
  input  logic [127:0] ms_values,
  input  logic [39:0]  ms_lens,
  input  logic [39:0]  vlc_bits,
  input  logic [5:0]   vlc_count,
  input  logic [2:0]   mel_syms,
  input  logic [1:0]   mel_count,
  output logic [1:0]   ms_wcount,
  output logic [191:0] ms_words,
  output logic         mel_wvalid,
  output logic [31:0]  mel_word,
  output logic [1:0]   vlc_wcount,
  output logic [63:0]  vlc_words,
  output logic         done,
  output logic [14:0]  ms_len,
  output logic [14:0]  mel_len,
  output logic [14:0]  vlc_len
);

  // magsgn
  logic         chunk_valid;
  logic         chunk_first;
  logic         chunk_last;
  logic [127:0] chunk_bits;
  logic [7:0]   chunk_count;

  hte_magsgn_concat u_ms_concat (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (p_hold),
    .in_valid  (p_valid),
    .in_first  (p_first),
    .in_last   (p_last),
    .in_values (ms_values),
    .in_lens   (ms_lens),
    .out_valid (chunk_valid),
    .out_first (chunk_first),
    .out_last  (chunk_last),
    .out_bits  (chunk_bits),
    .out_count (chunk_count)
  );

  logic         ms_valid;
  logic         ms_first;
  logic         ms_last;
  logic [4:0]   ms_count;
  logic [151:0] ms_bytes;
  logic         ms_drop;

  hte_magsgn_packer u_ms_packer (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (p_hold),
    .in_valid  (chunk_valid),
    .in_first  (chunk_first),
    .in_last   (chunk_last),
    .in_bits   (chunk_bits),
    .in_count  (chunk_count),
    .out_valid (ms_valid),
    .out_first (ms_first),
    .out_last  (ms_last),
    .out_count (ms_count),
    .out_bytes (ms_bytes),
    .out_drop  (ms_drop)
  );

  logic ms_done;

  hte_word_packer #(
    .IN_BYTES   (19),
    .WORD_BYTES (8),
    .OUT_WORDS  (3)
  ) u_ms_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (p_hold),
    .in_valid  (ms_valid),
    .in_first  (ms_first),
    .in_last   (ms_last),
    .in_count  (ms_count),
    .in_bytes  (ms_bytes),
    .in_drop   (ms_drop),
    .out_count (ms_wcount),
    .out_words (ms_words),
    .done      (ms_done),
    .length    (ms_len)
  );

  // mel
  logic        mel_valid;
  logic        mel_first;
  logic        mel_last;
  logic [1:0]  mel_bytes_count;
  logic [23:0] mel_bytes;
  logic [7:0]  mel_tail;
  logic [7:0]  mel_tail_mask;

  hte_mel_coder u_mel (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (p_hold),
    .in_valid      (p_valid),
    .in_first      (p_first),
    .in_last       (p_last),
    .in_syms       (mel_syms),
    .in_count      (mel_count),
    .out_valid     (mel_valid),
    .out_first     (mel_first),
    .out_last      (mel_last),
    .out_count     (mel_bytes_count),
    .out_bytes     (mel_bytes),
    .out_tail      (mel_tail),
    .out_tail_mask (mel_tail_mask)
  );

  // vlc
  logic        vlc_valid;
  logic        vlc_first;
  logic        vlc_last;
  logic [2:0]  vlc_bytes_count;
  logic [47:0] vlc_bytes;
  logic [6:0]  vlc_tail;
  logic [2:0]  vlc_tail_count;
  logic        vlc_any;

  hte_vlc_packer u_vlc (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (p_hold),
    .in_valid       (p_valid),
    .in_first       (p_first),
    .in_last        (p_last),
    .in_bits        (vlc_bits),
    .in_count       (vlc_count),
    .out_valid      (vlc_valid),
    .out_first      (vlc_first),
    .out_last       (vlc_last),
    .out_count      (vlc_bytes_count),
    .out_bytes      (vlc_bytes),
    .out_tail       (vlc_tail),
    .out_tail_count (vlc_tail_count),
    .out_any        (vlc_any)
  );

  // mel/vlc fusion
  logic [2:0]  mel_total;
  logic [31:0] mel_all;
  logic [2:0]  vlc_total;
  logic [55:0] vlc_all;

  always_comb begin
    logic [7:0] vlc_mask;
    logic [7:0] fused;
    logic       open;
    logic       fits;
    logic       mel_extra;
    logic       vlc_extra;
    vlc_mask = 8'hff >> (4'd8 - {1'b0, vlc_tail_count});
    fused = mel_tail | {1'b0, vlc_tail};
    open = (mel_tail_mask | vlc_mask) != 8'd0;
    fits = ({1'b0, vlc_tail} & ~mel_tail & mel_tail_mask) == 8'd0
        && (mel_tail & ~{1'b0, vlc_tail} & vlc_mask) == 8'd0
        && fused != 8'hff
        && vlc_any;
    mel_extra = mel_last && open && !fits;
    vlc_extra = vlc_last && open;

    mel_all = {8'd0, mel_bytes};
    // constant byte selects, because Verilator misreads the negative-offset select that Yosys writes for a variable one
    for (int k = 0; k < 4; k++)
      if (mel_extra && mel_bytes_count == 2'(k))
        mel_all[8*k +: 8] = mel_tail;
    mel_total = {1'b0, mel_bytes_count} + {2'd0, mel_extra};

    vlc_all = {8'd0, vlc_bytes};
    for (int k = 0; k < 7; k++)
      if (vlc_extra && vlc_bytes_count == 3'(k))
        vlc_all[8*k +: 8] = fits ? fused : {1'b0, vlc_tail};
    vlc_total = vlc_bytes_count + {2'd0, vlc_extra};
  end

  logic        mel_done;
  logic        vlc_done;
  logic [14:0] mel_length;
  logic [14:0] vlc_length;

  hte_word_packer #(
    .IN_BYTES   (4),
    .WORD_BYTES (4),
    .OUT_WORDS  (1)
  ) u_mel_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (p_hold),
    .in_valid  (mel_valid),
    .in_first  (mel_first),
    .in_last   (mel_last),
    .in_count  (mel_total),
    .in_bytes  (mel_all),
    .in_drop   (1'b0),
    .out_count (mel_wvalid),
    .out_words (mel_word),
    .done      (mel_done),
    .length    (mel_length)
  );

  hte_word_packer #(
    .IN_BYTES     (7),
    .WORD_BYTES   (4),
    .OUT_WORDS    (2),
    .PRELOAD      (1'b1),
    .PRELOAD_BYTE (8'hff)
  ) u_vlc_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .hold      (p_hold),
    .in_valid  (vlc_valid),
    .in_first  (vlc_first),
    .in_last   (vlc_last),
    .in_count  (vlc_total),
    .in_bytes  (vlc_all),
    .in_drop   (1'b0),
    .out_count (vlc_wcount),
    .out_words (vlc_words),
    .done      (vlc_done),
    .length    (vlc_length)
  );

  // mel and vlc lengths are taken when the last magsgn bytes arrive, three
  // cycles after their own end. every sweep has four pairs or more, which
  // keeps the next sweep from overwriting them first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mel_len <= '0;
      vlc_len <= '0;
    end else if (!p_hold && ms_valid && ms_last) begin
      mel_len <= mel_length;
      vlc_len <= vlc_length;
    end
  end

  assign done = ms_done;

  mel_vlc_together: assert property (@(posedge clk) mel_done == vlc_done);

endmodule
