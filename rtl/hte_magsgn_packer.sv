module hte_magsgn_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] in_bits,
  input  logic [7:0]   in_count,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [4:0]   out_count,
  output logic [151:0] out_bytes,
  output logic         out_drop
);

  // the stuffing state d (0..14) is the distance from the end of the
  // unstuffed data back to the start of the last 8-bit byte. from 8 on, that
  // byte was 0xff and the 7-bit byte after it holds d - 8 bits.

  // stream tail and all-ones windows
  logic [6:0]   tail;
  logic [6:0]   tail_before;
  logic [6:0]   tail_after;
  logic [127:0] ones8;
  logic [142:0] below_end;
  logic [143:0] reach;

  always_comb begin
    logic [134:0] joined;
    tail_before = in_first ? 7'd0 : tail;
    joined = {in_bits, tail_before};
    tail_after = joined[in_count +: 7];
    for (int p = 0; p < 128; p++) begin
      ones8[p] = (p <= 120) ? &in_bits[p +: 8] : 1'b0;
    end
  end

  // reach[q]: position q is at or before the end
  hte_thermometer #(
    .VALUE_BITS (8),
    .WIDTH      (143)
  ) u_reach (
    .value (in_count),
    .below (below_end)
  );

  assign reach = {below_end, 1'b1};

  // exit state of a byte started at each position, from the end backwards.
  // the upper half is done here and the lower half in the next stage.
  logic [3:0] exit_high [80];

  always_comb begin
    for (int p = 129; p < 144; p++) begin
      exit_high[p - 64] = '0;
    end
    for (int p = 128; p >= 64; p--) begin
      logic [3:0] open;
      open = in_count[3:0] - 4'(p % 16);
      if (!reach[p+8]) begin
        exit_high[p - 64] = open;
      end else if (ones8[p]) begin
        exit_high[p - 64] = reach[p+15] ? exit_high[p - 49] : open;
      end else begin
        exit_high[p - 64] = exit_high[p - 56];
      end
    end
  end

  logic         b_valid;
  logic         b_first;
  logic         b_last;
  logic [127:0] b_bits;
  logic [7:0]   b_count;
  logic [6:0]   b_tail_before;
  logic [6:0]   b_tail_after;
  logic [63:0]  b_ones8;
  logic [3:0]   b_exit_high [15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
    end else if (!hold) begin
      if (in_valid) begin
        tail <= tail_after;
      end
      b_valid <= in_valid;
      b_first <= in_first;
      b_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      b_bits <= in_bits;
      b_count <= in_count;
      b_tail_before <= tail_before;
      b_tail_after <= tail_after;
      b_ones8 <= ones8[63:0];
      for (int p = 0; p < 15; p++) begin
        b_exit_high[p] <= exit_high[p];
      end
    end
  end

  logic [142:0] b_below_end;
  logic [143:0] b_reach;

  hte_thermometer #(
    .VALUE_BITS (8),
    .WIDTH      (143)
  ) u_reach_low (
    .value (b_count),
    .below (b_below_end)
  );

  assign b_reach = {b_below_end, 1'b1};

  logic [3:0] exit_at [79];
  logic [3:0] exit_of [15];

  always_comb begin
    for (int p = 64; p < 79; p++) begin
      exit_at[p] = b_exit_high[p - 64];
    end
    for (int p = 63; p >= 0; p--) begin
      logic [3:0] open;
      open = b_count[3:0] - 4'(p % 16);
      if (!b_reach[p+8]) begin
        exit_at[p] = open;
      end else if (b_ones8[p]) begin
        exit_at[p] = b_reach[p+15] ? exit_at[p+15] : open;
      end else begin
        exit_at[p] = exit_at[p+8];
      end
    end

    // next state for each entry state
    exit_of[0] = exit_at[0];
    for (int d = 1; d < 15; d++) begin
      logic       all_ones;
      logic [3:0] restart;
      if (d < 8) begin
        // the open byte is 0xff when its old and new bits are all ones
        all_ones = b_reach[8 - d];
        for (int i = 0; i < 7; i++) begin
          if (i >= 7 - d) all_ones &= b_tail_before[i];
          if (i < 8 - d) all_ones &= b_bits[i];
        end
        restart = all_ones ? 4'(15 - d) : 4'(8 - d);
      end else begin
        restart = 4'(15 - d);
      end
      exit_of[d] = b_reach[{4'd0, restart}] ? exit_at[{3'd0, restart}] : 4'(d) + b_count[3:0];
    end
  end

  logic         c_valid;
  logic         c_first;
  logic         c_last;
  logic [127:0] c_bits;
  logic [7:0]   c_count;
  logic [6:0]   c_tail_before;
  logic [6:0]   c_tail_after;
  logic [3:0]   c_exit [15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
    end else if (!hold) begin
      c_valid <= b_valid;
      c_first <= b_first;
      c_last <= b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      c_bits <= b_bits;
      c_count <= b_count;
      c_tail_before <= b_tail_before;
      c_tail_after <= b_tail_after;
      c_exit <= exit_of;
    end
  end

  // stuffing state loop
  logic [3:0] distance;
  logic [3:0] entry;
  logic [3:0] leaving;

  always_comb begin
    entry = c_first ? 4'd0 : distance;
    leaving = c_exit[entry];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
    end else if (!hold && c_valid) begin
      distance <= leaving;
    end
  end

  // window from the open byte
  logic [134:0] window;
  logic [7:0]   window_end;
  logic [7:0]   open_start;
  logic [7:0]   last_byte;
  logic         last_emit;

  always_comb begin
    logic [134:0] joined;
    logic [2:0]   open_bits;
    logic [7:0]   padded;
    joined = {c_bits, c_tail_before};
    window = joined >> (3'd7 - entry[2:0]);
    window_end = c_count + {5'd0, entry[2:0]};
    open_start = window_end - {5'd0, leaving[2:0]};

    // termination pads the open byte with ones and drops a final 0xff
    open_bits = leaving[2:0];
    padded = {1'b1, c_tail_after} >> (3'd7 - open_bits);
    padded = padded | (8'hff << open_bits);
    if (leaving[3]) begin
      last_byte = {1'b0, padded[6:0]};
      last_emit = c_last && open_bits != 3'd0;
    end else begin
      last_byte = padded;
      last_emit = c_last && padded != 8'hff;
    end
  end

  logic         d_valid;
  logic         d_first;
  logic         d_last;
  logic [134:0] d_window;
  logic         d_seven;
  logic [7:0]   d_open_start;
  logic [7:0]   d_last_byte;
  logic         d_last_emit;
  logic         d_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
    end else if (!hold) begin
      d_valid <= c_valid;
      d_first <= c_first;
      d_last <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      d_window <= window;
      d_seven <= entry[3];
      d_open_start <= open_start;
      d_last_byte <= last_byte;
      d_last_emit <= last_emit;
      d_drop <= c_last && leaving == 4'd8;
    end
  end

  // byte starts. 8-bit bytes follow each other 8 bits apart, or 15 after a
  // 0xff, and two such steps are taken at once to halve the chain.
  logic [159:0] start;
  logic [159:0] seven;
  logic [159:0] before_open;

  always_comb begin
    logic [159:0] fresh;
    logic [167:0] ff;
    ff = '0;
    for (int p = 0; p < 128; p++) begin
      ff[p] = &d_window[p +: 8];
    end
    fresh = '0;
    seven = '0;
    for (int p = 0; p < 160; p++) begin
      if (p == 0) begin
        fresh[p] = !d_seven;
      end else if (p < 23) begin
        fresh[p] = (p == 7 && d_seven)
                || (p >= 8 && fresh[p-8] && !ff[p-8])
                || (p >= 15 && fresh[p-15] && ff[p-15]);
      end else begin
        fresh[p] = (fresh[p-16] && !ff[p-16] && !ff[p-8])
                || (fresh[p-23] && ((ff[p-23] && !ff[p-8]) || (!ff[p-23] && ff[p-15])))
                || (p >= 30 && fresh[p-30] && ff[p-30] && ff[p-15]);
      end
    end
    for (int p = 0; p < 160; p++) begin
      seven[p] = (p == 0) ? d_seven : (p >= 8 && fresh[p-8] && ff[p-8]);
      start[p] = fresh[p] || seven[p];
    end
  end

  hte_thermometer #(
    .VALUE_BITS (8),
    .WIDTH      (160)
  ) u_before_open (
    .value (d_open_start),
    .below (before_open)
  );

  // byte k starts at 8k - c, c being the 7-bit bytes before it. from byte 9
  // on, c is searched only next to the count of byte 8, because a wider range
  // would also hold the start of a neighbouring byte.
  logic [3:0]  offset [19];
  logic [18:0] is_seven;
  logic [18:0] complete;

  always_comb begin
    logic [9:0] select [19];
    select = '{default: '0};
    for (int k = 0; k < 19; k++) begin
      int high;
      high = (k <= 8) ? (k + 1) / 2 : 9;
      for (int c = 0; c < 10; c++) begin
        logic allowed;
        allowed = c <= high && 8 * k - c >= 0;
        if (k > 8) begin
          logic near;
          near = 1'b0;
          for (int a = 0; a <= 4; a++) begin
            if (c >= a && c - a <= (k - 7) / 2) near |= select[8][a];
          end
          allowed &= near;
        end
        select[k][c] = allowed && start[8*k - c];
      end
    end

    for (int k = 0; k < 19; k++) begin
      offset[k] = '0;
      is_seven[k] = 1'b0;
      complete[k] = 1'b0;
      for (int c = 0; c < 10; c++) begin
        if (select[k][c]) begin
          offset[k] |= 4'(c);
          is_seven[k] |= seven[8*k - c];
          complete[k] |= before_open[8*k - c];
        end
      end
    end
  end

  logic [134:0] e_window;
  logic [3:0]   e_offset [19];
  logic [18:0]  e_seven;
  logic [18:0]  e_complete;
  logic [7:0]   e_last_byte;
  logic         e_last_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_drop <= 1'b0;
    end else if (!hold) begin
      out_valid <= d_valid;
      out_first <= d_first;
      out_last <= d_last;
      out_drop <= d_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      e_window <= d_window;
      e_offset <= offset;
      e_seven <= is_seven;
      e_complete <= complete;
      e_last_byte <= d_last_byte;
      e_last_emit <= d_last_emit;
    end
  end

  // byte values and count
  always_comb begin
    logic [151:0] padded;
    logic [4:0]   whole;
    padded = {17'd0, e_window};
    for (int k = 0; k < 19; k++) begin
      logic [16:0] span;
      logic [7:0]  value;
      if (k == 0) begin
        span = {padded[7:0], 9'd0};
      end else if (k == 1) begin
        span = {padded[15:0], 1'b0};
      end else begin
        span = padded[8*k - 9 +: 17];
      end
      value = 8'(span >> (4'd9 - e_offset[k]));
      if (e_seven[k]) value[7] = 1'b0;
      out_bytes[8*k +: 8] = value;
    end
    whole = '0;
    for (int k = 0; k < 19; k++) begin
      if (e_complete[k]) whole = 5'(k + 1);
    end
    for (int k = 0; k < 19; k++) begin
      if (e_last_emit && whole == 5'(k)) out_bytes[8*k +: 8] = e_last_byte;
    end
    out_count = whole + {4'd0, e_last_emit};
  end

endmodule
