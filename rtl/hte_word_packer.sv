module hte_word_packer #(
  parameter int IN_BYTES = 19,
  parameter int WORD_BYTES = 8,
  parameter int OUT_WORDS = 3,
  parameter bit PRELOAD = 1'b0,
  parameter logic [7:0] PRELOAD_BYTE = 8'h00
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,
  input  logic                             in_valid,
  input  logic                             in_first,
  input  logic                             in_last,
  input  logic [$clog2(IN_BYTES+1)-1:0]    in_count,
  input  logic [8*IN_BYTES-1:0]            in_bytes,
  input  logic                             in_drop,
  output logic [$clog2(OUT_WORDS+1)-1:0]   out_count,
  output logic [8*WORD_BYTES*OUT_WORDS-1:0] out_words,
  output logic                             done,
  output logic [14:0]                      length
);

  localparam int FIELD_BYTES = WORD_BYTES - 1 + IN_BYTES;
  localparam int PEND_BITS = $clog2(WORD_BYTES);
  localparam int TOTAL_BITS = $clog2(FIELD_BYTES + 1);
  localparam int COUNT_BITS = $clog2(OUT_WORDS + 1);
  localparam int WORD_BITS = 8 * WORD_BYTES;

  logic [PEND_BITS-1:0]        pend_count;
  logic [8*WORD_BYTES-9:0]     pend_bytes;
  logic                        flush;
  logic [15:0]                 running;
  logic [COUNT_BITS-1:0]       count_reg;
  logic [WORD_BITS*OUT_WORDS-1:0] words_reg;
  logic                        done_reg;
  logic [14:0]                 length_reg;

  // carried bytes
  logic                        restart;
  logic [PEND_BITS-1:0]        carry_count;
  logic [8*WORD_BYTES-9:0]     carry_bytes;
  logic                        flush_word;
  logic [8*WORD_BYTES-9:0]     flushed;

  // A sweep starts from the preloaded state that the end of the previous
  // sweep or the reset leaves behind, which keeps the first pair off the
  // wide selects. The first beat restarts from that state too and drops any
  // pending bytes, because a soft reset or a memory test can cut a sweep
  // short with no in_last to flush it.
  always_comb begin
    restart = flush || (in_valid && in_first);
    carry_count = restart ? PEND_BITS'(PRELOAD) : pend_count;
    carry_bytes = '0;
    for (int i = 0; i < WORD_BYTES - 1; i++) begin
      if (!restart && i < int'(pend_count)) carry_bytes[8*i +: 8] = pend_bytes[8*i +: 8];
    end
    if (restart && PRELOAD) begin
      carry_bytes[7:0] = PRELOAD_BYTE;
    end
    flush_word = flush && (pend_count != '0);
    flushed = '0;
    for (int i = 0; i < WORD_BYTES - 1; i++) begin
      if (i < int'(pend_count)) flushed[8*i +: 8] = pend_bytes[8*i +: 8];
    end
  end

  // append and split into words
  logic [8*FIELD_BYTES-1:0]    field;
  logic [TOTAL_BITS-1:0]       total;
  logic [COUNT_BITS-1:0]       full_words;
  logic [8*WORD_BYTES-9:0]     rest;
  logic [WORD_BITS*OUT_WORDS-1:0] words_next;
  logic [COUNT_BITS-1:0]       count_next;

  always_comb begin
    logic [TOTAL_BITS-1:0] added;
    added = in_valid ? TOTAL_BITS'(in_count) : '0;
    field = (8*FIELD_BYTES)'(carry_bytes) | ((8*FIELD_BYTES)'(in_bytes) << (8 * carry_count));
    total = TOTAL_BITS'(carry_count) + added;
    full_words = COUNT_BITS'(total / TOTAL_BITS'(WORD_BYTES));
    rest = (8*WORD_BYTES-8)'(field >> (WORD_BITS * full_words));
    if (flush_word) begin
      words_next = (WORD_BITS*OUT_WORDS)'({field, WORD_BITS'(flushed)});
      count_next = full_words + COUNT_BITS'(1);
    end else begin
      words_next = (WORD_BITS*OUT_WORDS)'(field);
      count_next = full_words;
    end
  end

  // byte count of the sweep
  logic [15:0] running_next;
  logic [15:0] final_length;

  always_comb begin
    running_next = (in_first ? 16'(PRELOAD) : running) + 16'(in_count);
    final_length = running_next - 16'(in_drop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_count <= PEND_BITS'(PRELOAD);
      pend_bytes <= (8*WORD_BYTES-8)'(PRELOAD ? PRELOAD_BYTE : 8'h00);
      flush <= 1'b0;
      running <= 16'(PRELOAD);
      count_reg <= '0;
      done_reg <= 1'b0;
      length_reg <= '0;
    end else if (!hold) begin
      if (in_valid) begin
        pend_count <= PEND_BITS'(total % TOTAL_BITS'(WORD_BYTES));
        running <= in_last ? 16'(PRELOAD) : running_next;
      end else if (flush) begin
        pend_count <= PEND_BITS'(PRELOAD);
      end
      pend_bytes <= rest;
      flush <= in_valid && in_last;
      count_reg <= count_next;
      done_reg <= flush;
      if (in_valid && in_last) begin
        length_reg <= final_length[15] ? 15'h7fff : final_length[14:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      words_reg <= words_next;
    end
  end

  assign out_count = hold ? '0 : count_reg;
  assign out_words = words_reg;
  assign done = done_reg && !hold;
  assign length = length_reg;

endmodule
