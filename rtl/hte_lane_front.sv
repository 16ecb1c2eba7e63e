module hte_lane_front (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         rs_rd_en,
  output logic [7:0]   rs_rd_addr,
  input  logic [23:0]  rs_rd_data,
  output logic         rs_wr_en,
  output logic [7:0]   rs_wr_addr,
  output logic [23:0]  rs_wr_data,

  output logic         p_valid,
  output logic         p_first,
  output logic         p_last,
  output logic         p_hold,
  output logic [127:0] ms_values,
  output logic [39:0]  ms_lens,
  output logic [39:0]  vlc_bits,
  output logic [5:0]   vlc_count,
  output logic [2:0]   mel_syms,
  output logic [1:0]   mel_count
);

  logic advance;

  assign advance = ~lane_hold;
  assign p_hold = lane_hold;

  // Read the row above one word ahead, or word 0 for the next line pair, as the pair
  // enters. A word is written two cycles after its pair enters, so with 16 columns it
  // reaches the SRAM one cycle before the pair below reads it and no bypass is needed.
  assign rs_rd_en = lane_valid;
  assign rs_rd_addr = lane_row_end ? 8'd0 : lane_col + 8'd1;

  // stage 1: quantise
  logic [15:0] sample [8];
  logic [14:0] s1_mu [8];
  logic [7:0]  s1_sign;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_row_first;
  logic        s1_row_start;
  logic        s1_row_end;
  logic        s1_q1_present;
  logic [7:0]  s1_col;

  // samples in the standard's order: each quad column-wise, quad 0 then quad 1
  always_comb
    for (int k = 0; k < 4; k++) begin
      sample[2 * k] = lane_even[16 * k +: 16];
      sample[2 * k + 1] = lane_odd[16 * k +: 16];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= lane_valid;

  always_ff @(posedge clk)
    if (advance) begin
      for (int n = 0; n < 8; n++) begin
        s1_mu[n] <= (lane_plane > 5'd14) ? 15'd0 : sample[n][14:0] >> lane_plane;
        s1_sign[n] <= sample[n][15];
      end
      s1_first <= lane_first;
      s1_last <= lane_last;
      s1_row_first <= lane_row_first;
      s1_row_start <= lane_row_start;
      s1_row_end <= lane_row_end;
      s1_q1_present <= lane_q1_present;
      s1_col <= lane_col;
    end

  // stage 2: values and exponents
  logic [15:0] value [8];
  logic [4:0]  exponent [8];
  logic [7:0]  significant;

  for (genvar n = 0; n < 8; n++) begin : g_sample
    hte_sample_exponent u_exponent (
      .mu          (s1_mu[n]),
      .sign        (s1_sign[n]),
      .value       (value[n]),
      .exponent    (exponent[n]),
      .significant (significant[n])
    );
  end

  logic [15:0] s2_value [8];
  logic [4:0]  s2_exponent [8];
  logic [7:0]  s2_sig;
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic        s2_row_first;
  logic        s2_row_start;
  logic        s2_row_end;
  logic        s2_q1_present;
  logic [7:0]  s2_col;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;

  always_ff @(posedge clk)
    if (advance) begin
      s2_value <= value;
      s2_exponent <= exponent;
      s2_sig <= significant;
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_row_first <= s1_row_first;
      s2_row_start <= s1_row_start;
      s2_row_end <= s1_row_end;
      s2_q1_present <= s1_q1_present;
      s2_col <= s1_col;
    end

  // bottom row to the row store, one {significance, exponent} per column
  assign rs_wr_en = s2_valid;
  assign rs_wr_addr = s2_col;
  assign rs_wr_data = {s2_sig[7], s2_exponent[7], s2_sig[5], s2_exponent[5],
                       s2_sig[3], s2_exponent[3], s2_sig[1], s2_exponent[1]};

  // stage 3: contexts and exponent bounds
  logic [23:0] above_word;
  logic [5:0]  above_left;
  logic [3:0]  left_sig;
  logic [5:0]  above [6];
  logic [3:0]  left_quad [2];
  logic [2:0]  context_q [2];
  logic [4:0]  above_max [2];
  logic [4:0]  quad_max [2];
  logic [7:0]  is_max;
  logic [1:0]  gamma;

  always_ff @(posedge clk)
    if (advance && s2_valid) begin
      above_word <= rs_rd_data;
      above_left <= above_word[23:18];
      left_sig <= s2_sig[7:4];
    end

  // columns 4c-1 to 4c+4 of the last coded row
  always_comb begin
    above[0] = s2_row_start ? 6'd0 : above_left;
    for (int k = 0; k < 4; k++)
      above[k + 1] = above_word[6 * k +: 6];
    above[5] = s2_row_end ? 6'd0 : rs_rd_data[5:0];
  end

  function automatic logic [4:0] max2(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  assign left_quad[0] = s2_row_start ? 4'd0 : left_sig;
  assign left_quad[1] = s2_sig[3:0];

  for (genvar q = 0; q < 2; q++) begin : g_quad_context
    logic [3:0] rho;
    logic [4:0] e0, e1, e2, e3;

    assign rho = s2_sig[4 * q +: 4];

    // initial line pair: left quad only; later: row above plus west and south-west
    assign context_q[q] = s2_row_first
      ? {left_quad[q][3], left_quad[q][2], left_quad[q][1] | left_quad[q][0]}
      : {above[2 * q + 2][5] | above[2 * q + 3][5],
         left_quad[q][2] | left_quad[q][3],
         above[2 * q][5] | above[2 * q + 1][5]};

    assign above_max[q] = max2(max2(above[2 * q][4:0], above[2 * q + 1][4:0]),
                               max2(above[2 * q + 2][4:0], above[2 * q + 3][4:0]));

    assign e0 = s2_exponent[4 * q];
    assign e1 = s2_exponent[4 * q + 1];
    assign e2 = s2_exponent[4 * q + 2];
    assign e3 = s2_exponent[4 * q + 3];
    assign quad_max[q] = max2(max2(e0, e1), max2(e2, e3));
    assign is_max[4 * q +: 4] = {e3 == quad_max[q], e2 == quad_max[q], e1 == quad_max[q], e0 == quad_max[q]};

    // more than one significant sample
    assign gamma[q] = (rho & (rho - 4'd1)) != 4'd0;
  end

  logic [15:0] s3_value [8];
  logic [7:0]  s3_sig;
  logic [2:0]  s3_context [2];
  logic [4:0]  s3_above_max [2];
  logic [4:0]  s3_quad_max [2];
  logic [7:0]  s3_is_max;
  logic [1:0]  s3_gamma;
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic        s3_row_first;
  logic        s3_q1_present;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s3_valid <= 1'b0;
    else if (advance)
      s3_valid <= s2_valid;

  always_ff @(posedge clk)
    if (advance) begin
      s3_value <= s2_value;
      s3_sig <= s2_sig;
      s3_context <= context_q;
      s3_above_max <= above_max;
      s3_quad_max <= quad_max;
      s3_is_max <= is_max;
      s3_gamma <= gamma;
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_row_first <= s2_row_first;
      s3_q1_present <= s2_q1_present;
    end

  // stage 4: exponent predictor, U_q, u_q and the EMB pattern
  logic [4:0] kappa [2];
  logic [1:0] u_off;
  logic [3:0] u_q [2];
  logic [4:0] bound [2];
  logic [3:0] emb [2];

  for (genvar q = 0; q < 2; q++) begin : g_quad_bound
    assign kappa[q] = (s3_row_first || !s3_gamma[q] || s3_above_max[q] < 5'd2) ? 5'd1
                    : s3_above_max[q] - 5'd1;
    assign u_off[q] = s3_quad_max[q] > kappa[q];
    assign u_q[q] = u_off[q] ? 4'(s3_quad_max[q] - kappa[q]) : 4'd0;
    assign bound[q] = u_off[q] ? s3_quad_max[q] : kappa[q];
    assign emb[q] = u_off[q] ? s3_is_max[4 * q +: 4] : 4'd0;
  end

  logic [15:0] s4_value [8];
  logic [7:0]  s4_sig;
  logic [2:0]  s4_context [2];
  logic [3:0]  s4_emb [2];
  logic [3:0]  s4_u [2];
  logic [4:0]  s4_bound [2];
  logic        s4_valid;
  logic        s4_first;
  logic        s4_last;
  logic        s4_row_first;
  logic        s4_q1_present;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s4_valid <= 1'b0;
    else if (advance)
      s4_valid <= s3_valid;

  always_ff @(posedge clk)
    if (advance) begin
      s4_value <= s3_value;
      s4_sig <= s3_sig;
      s4_context <= s3_context;
      s4_emb <= emb;
      s4_u <= u_q;
      s4_bound <= bound;
      s4_first <= s3_first;
      s4_last <= s3_last;
      s4_row_first <= s3_row_first;
      s4_q1_present <= s3_q1_present;
    end

  // stage 5: CxtVLC, U-VLC fields and MEL symbols
  logic [6:0] codeword [2];
  logic [2:0] codeword_length [2];
  logic [3:0] known [2];

  for (genvar q = 0; q < 2; q++) begin : g_cxtvlc
    hte_cxtvlc_rom u_rom (
      .line_first (s4_row_first),
      .context_q  (s4_context[q]),
      .rho        (s4_sig[4 * q +: 4]),
      .emb        (s4_emb[q]),
      .codeword   (codeword[q]),
      .length     (codeword_length[q]),
      .known      (known[q])
    );
  end

  logic [2:0] prefix [2];
  logic [1:0] prefix_length [2];
  logic [4:0] suffix [2];
  logic [2:0] suffix_length [2];
  logic       pair_mel_present;
  logic       pair_mel_symbol;

  hte_uvlc_pair u_uvlc (
    .line_first     (s4_row_first),
    .u0             (s4_u[0]),
    .u1             (s4_u[1]),
    .prefix0        (prefix[0]),
    .prefix0_length (prefix_length[0]),
    .suffix0        (suffix[0]),
    .suffix0_length (suffix_length[0]),
    .prefix1        (prefix[1]),
    .prefix1_length (prefix_length[1]),
    .suffix1        (suffix[1]),
    .suffix1_length (suffix_length[1]),
    .mel_present    (pair_mel_present),
    .mel_symbol     (pair_mel_symbol)
  );

  // MEL: a quad with context 0 sends its significance, then the pair symbol
  logic [2:0] mel_present;
  logic [2:0] mel_symbol;
  logic [2:0] mel_packed;
  logic [1:0] mel_number;

  assign mel_present = {pair_mel_present,
                        s4_q1_present && s4_context[1] == 3'd0,
                        s4_context[0] == 3'd0};
  assign mel_symbol = {pair_mel_symbol, s4_sig[7:4] != 4'd0, s4_sig[3:0] != 4'd0};

  always_comb begin
    mel_packed = '0;
    mel_number = '0;
    for (int i = 0; i < 3; i++)
      if (mel_present[i]) begin
        mel_packed[mel_number] = mel_symbol[i];
        mel_number = mel_number + 2'd1;
      end
  end

  logic [15:0] s5_value [8];
  logic [7:0]  s5_sig;
  logic [4:0]  s5_bound [2];
  logic [6:0]  s5_codeword [2];
  logic [2:0]  s5_codeword_length [2];
  logic [3:0]  s5_known [2];
  logic [2:0]  s5_prefix [2];
  logic [1:0]  s5_prefix_length [2];
  logic [4:0]  s5_suffix [2];
  logic [2:0]  s5_suffix_length [2];
  logic [2:0]  s5_mel_syms;
  logic [1:0]  s5_mel_count;
  logic        s5_valid;
  logic        s5_first;
  logic        s5_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s5_valid <= 1'b0;
    else if (advance)
      s5_valid <= s4_valid;

  // a missing second quad is not coded, and its codeword is cleared as well as its length
  // because stage 6 packs the U-VLC bits straight above the codewords
  always_ff @(posedge clk)
    if (advance) begin
      s5_value <= s4_value;
      s5_sig <= s4_sig;
      s5_bound <= s4_bound;
      s5_codeword[0] <= codeword[0];
      s5_codeword[1] <= s4_q1_present ? codeword[1] : 7'd0;
      s5_codeword_length[0] <= codeword_length[0];
      s5_codeword_length[1] <= s4_q1_present ? codeword_length[1] : 3'd0;
      s5_known <= known;
      s5_prefix <= prefix;
      s5_prefix_length <= prefix_length;
      s5_suffix <= suffix;
      s5_suffix_length <= suffix_length;
      s5_mel_syms <= mel_packed;
      s5_mel_count <= mel_number;
      s5_first <= s4_first;
      s5_last <= s4_last;
    end

  // stage 6: pack the VLC bits and size the MagSgn values
  logic [13:0] codeword_bits;
  logic [3:0]  codeword_count;
  logic [5:0]  prefix_bits;
  logic [2:0]  prefix_count;
  logic [9:0]  suffix_bits;
  logic [3:0]  suffix_count;
  logic [15:0] uvlc_bits;
  logic [39:0] packed_bits;
  logic [5:0]  packed_count;
  logic [4:0]  magsgn_length [8];
  logic [15:0] magsgn_value [8];

  assign codeword_bits = 14'(s5_codeword[0]) | (14'(s5_codeword[1]) << s5_codeword_length[0]);
  assign codeword_count = 4'(s5_codeword_length[0]) + 4'(s5_codeword_length[1]);
  assign prefix_bits = 6'(s5_prefix[0]) | (6'(s5_prefix[1]) << s5_prefix_length[0]);
  assign prefix_count = 3'(s5_prefix_length[0]) + 3'(s5_prefix_length[1]);
  assign suffix_bits = 10'(s5_suffix[0]) | (10'(s5_suffix[1]) << s5_suffix_length[0]);
  assign suffix_count = 4'(s5_suffix_length[0]) + 4'(s5_suffix_length[1]);
  assign uvlc_bits = 16'(prefix_bits) | (16'(suffix_bits) << prefix_count);
  assign packed_bits = 40'(codeword_bits) | (40'(uvlc_bits) << codeword_count);
  assign packed_count = 6'(codeword_count) + 6'(prefix_count) + 6'(suffix_count);

  // the known MSB of a sample in e_k is not sent
  always_comb
    for (int n = 0; n < 8; n++) begin
      magsgn_length[n] = s5_sig[n] ? s5_bound[n / 4] - 5'(s5_known[n / 4][n % 4]) : 5'd0;
      magsgn_value[n] = s5_value[n] & 16'((17'd1 << magsgn_length[n]) - 17'd1);
    end

  logic s6_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      s6_valid <= 1'b0;
    else if (advance)
      s6_valid <= s5_valid;

  always_ff @(posedge clk)
    if (advance) begin
      for (int n = 0; n < 8; n++) begin
        ms_values[16 * n +: 16] <= magsgn_value[n];
        ms_lens[5 * n +: 5] <= magsgn_length[n];
      end
      vlc_bits <= packed_bits;
      vlc_count <= packed_count;
      mel_syms <= s5_mel_syms;
      mel_count <= s5_mel_count;
      p_first <= s5_first;
      p_last <= s5_last;
    end

  assign p_valid = s6_valid & advance;

endmodule
