module hte_mel_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [2:0]  in_syms,
  input  logic [1:0]  in_count,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [1:0]  out_count,
  output logic [23:0] out_bytes,
  output logic [7:0]  out_tail,
  output logic [7:0]  out_tail_mask
);

  // mel exponents per state, Rec. ITU-T T.814 | ISO/IEC 15444-15
  function automatic logic [2:0] exponent(input logic [3:0] state);
    case (state)
      4'd0, 4'd1, 4'd2:  exponent = 3'd0;
      4'd3, 4'd4, 4'd5:  exponent = 3'd1;
      4'd6, 4'd7, 4'd8:  exponent = 3'd2;
      4'd9, 4'd10:       exponent = 3'd3;
      4'd11:             exponent = 3'd4;
      default:           exponent = 3'd5;
    endcase
  endfunction

  function automatic logic [4:0] run_mask(input logic [3:0] state);
    run_mask = 5'((6'd1 << exponent(state)) - 6'd1);
  endfunction

  // the run counts down from 2^e - 1, and the run length coded after a
  // significant symbol is the inverse of the count left
  logic [3:0] state;
  logic [4:0] remaining;
  logic [3:0] state_next;
  logic [4:0] remaining_next;
  logic [5:0] piece_bits [4];
  logic [2:0] piece_length [4];

  always_comb begin
    logic [3:0] k;
    logic [4:0] left;
    logic [2:0] size;
    k = in_first ? 4'd0 : state;
    left = in_first ? 5'd0 : remaining;
    size = '0;
    for (int i = 0; i < 4; i++) begin
      piece_bits[i] = '0;
      piece_length[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      if (i < int'(in_count)) begin
        if (in_syms[i] == 1'b0) begin
          if (left == 5'd0) begin
            piece_bits[i] = 6'd1;
            piece_length[i] = 3'd1;
            k = (k == 4'd12) ? k : k + 4'd1;
            left = run_mask(k);
          end else begin
            left = left - 5'd1;
          end
        end else begin
          // a zero, then the run length msb first
          size = exponent(k);
          for (int j = 1; j < 6; j++) begin
            if (j <= int'(size)) piece_bits[i][j] = !left[int'(size) - j];
          end
          piece_length[i] = size + 3'd1;
          k = (k == 4'd0) ? k : k - 4'd1;
          left = run_mask(k);
        end
      end
    end

    // an open run at the end is closed with a one
    if (in_last && left != run_mask(k)) begin
      piece_bits[3] = 6'd1;
      piece_length[3] = 3'd1;
    end
    state_next = k;
    remaining_next = left;
  end

  logic       s_valid;
  logic       s_first;
  logic       s_last;
  logic [5:0] s_bits [4];
  logic [2:0] s_length [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      remaining <= '0;
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
      s_length <= '{default: '0};
    end else if (!hold) begin
      if (in_valid) begin
        state <= state_next;
        remaining <= remaining_next;
      end
      s_valid <= in_valid;
      s_first <= in_first;
      s_last <= in_last;
      s_length <= in_valid ? piece_length : '{default: '0};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      s_bits <= piece_bits;
    end
  end

  // code bits in emission order
  logic [15:0] code;
  logic [4:0]  code_length;

  always_comb begin
    logic [4:0] offset;
    code = '0;
    offset = '0;
    for (int i = 0; i < 4; i++) begin
      code = code | 16'({10'd0, s_bits[i]} << offset);
      offset = offset + {2'd0, s_length[i]};
    end
    code_length = offset;
  end

  logic        m_valid;
  logic        m_first;
  logic        m_last;
  logic [15:0] m_code;
  logic [4:0]  m_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
      m_last <= 1'b0;
    end else if (!hold) begin
      m_valid <= s_valid;
      m_first <= s_first;
      m_last <= s_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      m_code <= code;
      m_length <= code_length;
    end
  end

  // bytes msb first, 7 bits after 0xff. the loop keeps only the open bit
  // count, the open byte size and whether its bits are all ones. the open
  // bits themselves are read from the stream tail.
  logic [6:0] stream_tail;
  logic [6:0] tail_before;
  logic [6:0] tail_after;
  logic [2:0] open_count;
  logic       open_full;
  logic       open_ones;

  logic [24:0] length_at_least;
  logic [8:0]  prefix_ones;
  logic [16:0] ones_at;
  logic [24:0] ones_to_end;

  always_comb begin
    logic [31:0] ended;
    logic [23:0] padded;
    padded = {8'd0, m_code};
    for (int t = 0; t < 25; t++) begin
      length_at_least[t] = int'(m_length) >= t;
    end
    for (int j = 0; j < 9; j++) begin
      prefix_ones[j] = 1'b1;
      for (int i = 0; i < j; i++) prefix_ones[j] &= m_code[i];
    end
    ended = {16'hffff, m_code};
    for (int i = 0; i < 16; i++) begin
      if (i >= int'(m_length)) ended[i] = 1'b1;
    end
    for (int j = 0; j < 17; j++) begin
      ones_at[j] = &padded[j +: 8];
    end
    for (int j = 0; j < 25; j++) begin
      ones_to_end[j] = &ended[j +: 8];
    end
  end

  // Outcome of the bytes after the first one, for every start b (0..8) of
  // the second byte in the code and both sizes of that byte. The loop then
  // only picks one.
  logic [2:0] after_count [9][2];
  logic       after_full [9][2];
  logic       after_ones [9][2];
  logic [1:0] after_bytes [9][2];
  logic       after_seven_c [9][2];

  always_comb begin
    for (int b = 0; b < 9; b++) begin
      for (int seven_b = 0; seven_b < 2; seven_b++) begin
        logic [4:0] c;
        logic [4:0] rest;
        logic       ff_b;
        logic       ff_c;
        c = 5'(b + 8 - seven_b);
        ff_b = seven_b == 0 && ones_at[b];
        rest = c + (ff_b ? 5'd7 : 5'd8);
        ff_c = !ff_b && ones_at[c];
        after_seven_c[b][seven_b] = ff_b;
        if (!length_at_least[c]) begin
          after_count[b][seven_b] = 3'(m_length - 5'(b));
          after_full[b][seven_b] = seven_b == 0;
          after_ones[b][seven_b] = ones_to_end[b];
          after_bytes[b][seven_b] = 2'd1;
        end else if (!length_at_least[rest]) begin
          after_count[b][seven_b] = 3'(m_length - c);
          after_full[b][seven_b] = !ff_b;
          after_ones[b][seven_b] = ones_to_end[c];
          after_bytes[b][seven_b] = 2'd2;
        end else begin
          after_count[b][seven_b] = 3'(m_length - rest);
          after_full[b][seven_b] = !ff_c;
          after_ones[b][seven_b] = ones_to_end[rest];
          after_bytes[b][seven_b] = 2'd3;
        end
      end
    end
  end

  logic [2:0]  open_count_next;
  logic        open_full_next;
  logic        open_ones_next;
  logic [23:0] bytes;
  logic [1:0]  byte_count;

  always_comb begin
    logic [2:0] kept;
    logic       full;
    logic       held_ones;
    logic [6:0] held;
    logic [3:0] begin_b;
    logic [4:0] begin_c;
    logic       ff_a;
    logic       ff_b;
    logic [7:0] joined;
    logic [7:0] window;

    kept = m_first ? 3'd0 : open_count;
    full = m_first ? 1'b1 : open_full;
    held_ones = m_first ? 1'b1 : open_ones;
    held = 7'(tail_before >> (3'd7 - kept));

    // first byte, then the precomputed rest
    begin_b = (full ? 4'd8 : 4'd7) - {1'b0, kept};
    ff_a = full && held_ones && prefix_ones[begin_b];
    if (!length_at_least[{1'b0, begin_b}]) begin
      open_count_next = kept + 3'(m_length);
      open_full_next = full;
      open_ones_next = held_ones && ones_to_end[0];
      byte_count = 2'd0;
    end else begin
      open_count_next = after_count[begin_b][ff_a];
      open_full_next = after_full[begin_b][ff_a];
      open_ones_next = after_ones[begin_b][ff_a];
      byte_count = after_bytes[begin_b][ff_a];
    end
    ff_b = after_seven_c[begin_b][ff_a];
    begin_c = {1'b0, begin_b} + (ff_a ? 5'd7 : 5'd8);

    // byte values
    joined = 8'(m_code << kept);
    for (int i = 0; i < 7; i++) begin
      if (i < int'(kept)) joined[i] = held[i];
    end
    bytes = '0;
    window = joined[7:0];
    for (int i = 0; i < 8; i++) begin
      if (full) bytes[7 - i] = window[i];
      else if (i < 7) bytes[6 - i] = window[i];
    end
    window = 8'({8'd0, m_code} >> begin_b);
    for (int i = 0; i < 8; i++) begin
      if (!ff_a) bytes[15 - i] = window[i];
      else if (i < 7) bytes[14 - i] = window[i];
    end
    window = 8'({16'd0, m_code} >> begin_c);
    for (int i = 0; i < 8; i++) begin
      if (!ff_b) bytes[23 - i] = window[i];
      else if (i < 7) bytes[22 - i] = window[i];
    end
  end

  always_comb begin
    logic [22:0] stream;
    tail_before = m_first ? 7'd0 : stream_tail;
    stream = {m_code, tail_before};
    tail_after = stream[m_length +: 7];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_tail <= '0;
      open_count <= '0;
      open_full <= 1'b1;
      open_ones <= 1'b1;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (!hold) begin
      if (m_valid) begin
        stream_tail <= tail_after;
        open_count <= open_count_next;
        open_full <= open_full_next;
        open_ones <= open_ones_next;
      end
      out_valid <= m_valid;
      out_first <= m_first;
      out_last <= m_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_count <= byte_count;
      out_bytes <= bytes;
    end
  end

  // open byte for the fusion, left aligned. the state registers still hold
  // the end of the sweep while its last bytes are at the output.
  always_comb begin
    logic [2:0] spare;
    spare = open_full ? 3'd0 : 3'd1;
    out_tail = '0;
    for (int i = 0; i < 7; i++) begin
      if (i < int'(open_count)) out_tail[7 - int'(spare) - i] = stream_tail[7 - int'(open_count) + i];
    end
    out_tail_mask = 8'hff << (4'd8 - {1'b0, spare} - {1'b0, open_count});
  end

endmodule
