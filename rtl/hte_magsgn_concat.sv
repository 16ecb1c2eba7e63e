module hte_magsgn_concat (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_values,
  input  logic [39:0]  in_lens,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [127:0] out_bits,
  output logic [7:0]   out_count
);

  // samples into pairs
  logic [31:0] pair_bits [4];
  logic [5:0]  pair_len [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [4:0]  len_low;
      logic [4:0]  len_high;
      logic [15:0] mask_low;
      logic [15:0] mask_high;
      len_low = in_lens[10*q +: 5];
      len_high = in_lens[10*q+5 +: 5];
      mask_low = 16'hffff >> (5'd16 - len_low);
      mask_high = 16'hffff >> (5'd16 - len_high);
      pair_bits[q] = {16'd0, in_values[32*q +: 16] & mask_low}
                   | ({16'd0, in_values[32*q+16 +: 16] & mask_high} << len_low);
      pair_len[q] = {1'b0, len_low} + {1'b0, len_high};
    end
  end

  // pairs into quads
  logic [63:0] quad_bits [2];
  logic [6:0]  quad_len [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      quad_bits[h] = {32'd0, pair_bits[2*h]} | ({32'd0, pair_bits[2*h+1]} << pair_len[2*h]);
      quad_len[h] = {1'b0, pair_len[2*h]} + {1'b0, pair_len[2*h+1]};
    end
  end

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [63:0] b_bits [2];
  logic [6:0]  b_len [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
    end else if (!hold) begin
      b_valid <= in_valid;
      b_first <= in_first;
      b_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      b_bits <= quad_bits;
      b_len <= quad_len;
    end
  end

  // quads into the pair chunk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (!hold) begin
      out_valid <= b_valid;
      out_first <= b_first;
      out_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_bits <= {64'd0, b_bits[0]} | ({64'd0, b_bits[1]} << b_len[0]);
      out_count <= {1'b0, b_len[0]} + {1'b0, b_len[1]};
    end
  end

endmodule
