module hte_vlc_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [39:0] in_bits,
  input  logic [5:0]  in_count,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [2:0]  out_count,
  output logic [47:0] out_bytes,
  output logic [6:0]  out_tail,
  output logic [2:0]  out_tail_count,
  output logic        out_any
);

  // a byte after one above 0x8f takes 7 bits when they are all ones, with a
  // 0 stuffed in bit 7, and 8 bits otherwise. state: {after 0x8f, open bits}

  // the stream starts with 0xff and four ones of the next byte, the places
  // that the stream buffer fills with the segment length
  localparam logic [3:0] START = {1'b1, 3'd4};
  localparam logic [6:0] START_TAIL = 7'b1111000;

  logic [6:0]  tail;
  logic [6:0]  tail_before;
  logic [6:0]  tail_after;
  logic [55:0] padded;
  logic [48:0] ones7;
  logic [48:0] above;
  logic [3:0]  plain_exit [49];
  logic [3:0]  after_exit [49];
  logic [3:0]  exit_of [16];

  always_comb begin
    logic [46:0] joined;
    tail_before = in_first ? START_TAIL : tail;
    joined = {in_bits, tail_before};
    tail_after = joined[in_count +: 7];
    padded = {16'd0, in_bits};
    for (int p = 0; p < 49; p++) begin
      ones7[p] = &padded[p +: 7];
      above[p] = padded[p+7] && (padded[p+4] || padded[p+5] || padded[p+6]);
    end
  end

  // exit state of a byte started at each position, plain or after 0x8f
  always_comb begin
    for (int p = 41; p < 49; p++) begin
      plain_exit[p] = '0;
      after_exit[p] = '0;
    end
    for (int p = 40; p >= 0; p--) begin
      logic [3:0] eight;
      logic [2:0] open;
      open = 3'(in_count - 6'(p));
      eight = above[p] ? after_exit[p+8] : plain_exit[p+8];
      plain_exit[p] = (p + 8 > int'(in_count)) ? {1'b0, open} : eight;
      if (ones7[p]) begin
        after_exit[p] = plain_exit[p+7];
      end else begin
        after_exit[p] = (p + 8 > int'(in_count)) ? {1'b1, open} : eight;
      end
    end

    for (int e = 0; e < 16; e++) begin
      logic       after;
      int         open;
      logic [7:0] first_byte;
      logic       first_ones7;
      logic       first_above;
      logic [3:0] eight;
      after = e[3];
      open = e % 8;
      for (int i = 0; i < 8; i++) begin
        first_byte[i] = (i < open) ? tail_before[7 - open + i] : padded[i - open];
      end
      first_ones7 = &first_byte[6:0];
      first_above = first_byte[7] && (first_byte[4] || first_byte[5] || first_byte[6]);
      eight = first_above ? after_exit[8 - open] : plain_exit[8 - open];
      if (open == 0) begin
        exit_of[e] = after ? after_exit[0] : plain_exit[0];
      end else if (after && first_ones7) begin
        exit_of[e] = plain_exit[7 - open];
      end else if (8 - open <= int'(in_count)) begin
        exit_of[e] = eight;
      end else begin
        exit_of[e] = {after, 3'(open + int'(in_count))};
      end
    end
  end

  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [39:0] b_bits;
  logic [5:0]  b_count;
  logic [6:0]  b_tail_before;
  logic [6:0]  b_tail_after;
  logic [3:0]  b_exit [16];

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
      b_exit <= exit_of;
    end
  end

  // byte state loop
  logic [3:0] state;
  logic [3:0] entry;
  logic [3:0] leaving;

  always_comb begin
    entry = b_first ? START : state;
    leaving = b_exit[entry];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
    end else if (!hold && b_valid) begin
      state <= leaving;
    end
  end

  // window from the start of the open byte
  logic [46:0] window;

  always_comb begin
    logic [46:0] joined;
    joined = {b_bits, b_tail_before};
    window = joined >> (3'd7 - entry[2:0]);
  end

  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic [46:0] c_window;
  logic        c_after;
  logic [2:0]  c_entry_open;
  logic [2:0]  c_open_count;
  logic [5:0]  c_count;
  logic [6:0]  c_tail_after;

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
      c_window <= window;
      c_after <= entry[3];
      c_entry_open <= entry[2:0];
      c_open_count <= leaving[2:0];
      c_count <= b_count;
      c_tail_after <= b_tail_after;
    end
  end

  // windows of the byte tests, open byte
  logic [46:0] c_ones7;
  logic [46:0] c_above;
  logic [5:0]  c_open_start;
  logic [6:0]  c_open_bits;

  always_comb begin
    logic [53:0] extended;
    extended = {7'd0, c_window};
    for (int p = 0; p < 47; p++) begin
      c_ones7[p] = &extended[p +: 7];
      c_above[p] = extended[p+7] && (extended[p+4] || extended[p+5] || extended[p+6]);
    end
    c_open_start = c_count + {3'd0, c_entry_open} - {3'd0, c_open_count};
    c_open_bits = c_tail_after >> (3'd7 - c_open_count);
  end

  // byte starts, plain or after 0x8f
  logic [55:0] plain;
  logic [55:0] after;
  logic [55:0] seven;

  always_comb begin
    logic [55:0] plain_at;
    logic [55:0] after_at;
    logic [55:0] seven_at;
    plain_at = '0;
    after_at = '0;
    seven_at = '0;
    for (int p = 0; p < 56; p++) begin
      logic eight_from;
      logic seven_from;
      eight_from = (p >= 8) && p - 8 < 47 && (plain_at[p-8] || (after_at[p-8] && !c_ones7[p-8]));
      seven_from = (p >= 7) && p - 7 < 47 && seven_at[p-7];
      if (p == 0) begin
        plain_at[p] = !c_after;
        after_at[p] = c_after;
      end else begin
        plain_at[p] = (eight_from && !c_above[p-8]) || seven_from;
        after_at[p] = eight_from && c_above[p-8];
      end
      seven_at[p] = after_at[p] && p < 47 && c_ones7[p];
    end
    plain = plain_at;
    after = after_at;
    seven = seven_at;
  end

  // byte k starts at 8k - c, c being the number of 7-bit bytes before it
  logic [7:0] bytes [6];
  logic [5:0] complete;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      bytes[k] = '0;
      complete[k] = 1'b0;
      for (int c = 0; c <= (k + 1) / 2; c++) begin
        int at;
        at = 8 * k - c;
        if (at >= 0 && (plain[at] || after[at])) begin
          for (int i = 0; i < 8; i++) begin
            if (at + i < 47) bytes[k][i] |= c_window[at + i];
          end
          if (seven[at]) bytes[k][7] = 1'b0;
          complete[k] |= at < int'(c_open_start);
        end
      end
    end
  end

  logic any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (!hold) begin
      if (c_valid) begin
        any <= (any && !c_first) || complete[0];
      end
      out_valid <= c_valid;
      out_first <= c_first;
      out_last <= c_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      out_count <= 3'(complete[0]) + 3'(complete[1]) + 3'(complete[2])
                 + 3'(complete[3]) + 3'(complete[4]) + 3'(complete[5]);
      for (int k = 0; k < 6; k++) begin
        out_bytes[8*k +: 8] <= bytes[k];
      end
      out_tail <= c_open_bits;
      out_tail_count <= c_open_count;
    end
  end

  assign out_any = any;

endmodule
