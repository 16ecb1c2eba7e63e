`timescale 1ns / 1ps

module datapath_tb;
  import hte_pkg::*;
  import datapath_tb_pkg::*;

  localparam real CORE_HALF = 4.237;
  localparam real SMP_HALF = 5.0;
  localparam int MAX_BLOCK_CYCLES = 2200;

  // clocks and resets
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] core_sync = '0;
  logic [1:0] smp_sync = '0;
  logic core_rst_n;
  logic smp_rst_n;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(SMP_HALF) smp_clk = ~smp_clk;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      core_sync <= '0;
    else
      core_sync <= {core_sync[0], 1'b1};
  end

  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n)
      smp_sync <= '0;
    else
      smp_sync <= {smp_sync[0], 1'b1};
  end

  assign core_rst_n = core_sync[1];
  assign smp_rst_n = smp_sync[1];

  // device under test
  logic        soft_reset = 1'b0;
  logic        mbist_hold = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_ready;
  logic        out_valid;
  logic [15:0] out_data;

  logic        wr_en;
  logic        wr_half;
  logic        wr_odd;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [1:0]  half_full;
  logic [63:0] half_header;
  logic [1:0]  half_release;
  logic        rd_en;
  logic        rd_half;
  logic [8:0]  rd_addr;
  logic [63:0] rd_even;
  logic [63:0] rd_odd;

  logic                 lane_valid;
  logic                 lane_first;
  logic                 lane_last;
  logic                 lane_row_first;
  logic                 lane_row_start;
  logic                 lane_row_end;
  logic                 lane_q1_present;
  logic [7:0]           lane_col;
  logic [63:0]          lane_even;
  logic [63:0]          lane_odd;
  logic [5*LANES-1:0]   lane_plane;
  logic                 lane_code;
  logic [LANES-1:0]     lane_clk_en;
  logic                 lane_hold;
  logic [LANES-1:0]     lane_done;
  logic [15*LANES-1:0]  lane_ms_len;
  logic [15*LANES-1:0]  lane_mel_len;
  logic [15*LANES-1:0]  lane_vlc_len;
  logic [1:0]           ms_wcount [LANES];
  logic [191:0]         ms_words [LANES];
  logic                 mel_wvalid [LANES];
  logic [31:0]          mel_word [LANES];
  logic [1:0]           vlc_wcount [LANES];
  logic [63:0]          vlc_words [LANES];
  int                   lane_errors [LANES];
  int                   lane_pairs [LANES];

  logic        frame_valid;
  logic        frame_coded;
  logic        frame_empty;
  logic        frame_rejected;
  logic [4:0]  frame_plane;
  logic        frame_ready;
  logic        code_done;
  logic        desc_valid;
  logic        desc_half;
  logic        desc_empty;
  logic        desc_rejected;
  logic [11:0] desc_length;
  logic [4:0]  desc_plane;
  logic        desc_pop;
  logic        ms_rd_en;
  logic        ms_rd_half;
  logic [8:0]  ms_rd_addr;
  logic [63:0] ms_rd_data;
  logic        ms_release;
  logic        ms_release_half;

  logic        ingest_busy;
  logic        seq_busy;
  logic        stream_busy;
  logic        egress_busy;
  logic [15:0] blocks_in;
  logic [15:0] rejected_count;
  logic [15:0] stall_cycles;
  logic [15:0] max_cycles;
  logic [15:0] blocks_out;
  logic [15:0] last_length;
  logic [15:0] last_status;
  logic [3:0]  sbuf_bist_fail;
  logic [3:0]  stream_bist_fail;

  hte_ingest u_ingest (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .smp_clk        (smp_clk),
    .smp_clk_port   (smp_clk),
    .smp_clk_ready  (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .soft_reset     (soft_reset),
    .mbist_hold     (mbist_hold),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_odd         (wr_odd),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .half_full      (half_full),
    .half_header    (half_header),
    .half_release   (half_release),
    .ingest_busy    (ingest_busy),
    .blocks_in      (blocks_in),
    .rejected_count (rejected_count),
    .stall_cycles   (stall_cycles)
  );

  hte_sample_buf u_sbuf (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .wr_en       (wr_en),
    .wr_half     (wr_half),
    .wr_odd      (wr_odd),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_half     (rd_half),
    .rd_addr     (rd_addr),
    .rd_even     (rd_even),
    .rd_odd      (rd_odd),
    .bist_en     (1'b0),
    .bist_sel    ('0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   ('0),
    .bist_wdata  (1'b0),
    .bist_expect (1'b0),
    .bist_clear  (1'b0),
    .bist_fail   (sbuf_bist_fail)
  );

  hte_sequencer u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_hold),
    .half_full       (half_full),
    .half_header     (half_header),
    .half_release    (half_release),
    .rd_en           (rd_en),
    .rd_half         (rd_half),
    .rd_addr         (rd_addr),
    .rd_even         (rd_even),
    .rd_odd          (rd_odd),
    .lane_valid      (lane_valid),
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
    .lane_code       (lane_code),
    .lane_clk_en     (lane_clk_en),
    .lane_hold       (lane_hold),
    .lane_done       (lane_done),
    .lane_ms_len     (lane_ms_len),
    .lane_mel_len    (lane_mel_len),
    .lane_vlc_len    (lane_vlc_len),
    .frame_valid     (frame_valid),
    .frame_coded     (frame_coded),
    .frame_empty     (frame_empty),
    .frame_rejected  (frame_rejected),
    .frame_plane     (frame_plane),
    .frame_ready     (frame_ready),
    .code_done       (code_done),
    .seq_busy        (seq_busy),
    .max_cycles      (max_cycles)
  );

  // lane stand-ins behind latch clock gates
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic enable_latch;
    logic gated_clk;

    always_latch begin
      if (!core_clk)
        enable_latch = lane_clk_en[k];
    end

    assign gated_clk = core_clk & enable_latch;

    datapath_lane_stub u_lane (
      .clk             (gated_clk),
      .rst_n           (core_rst_n),
      .lane_valid      (lane_valid),
      .lane_first      (lane_first),
      .lane_last       (lane_last),
      .lane_row_first  (lane_row_first),
      .lane_row_start  (lane_row_start),
      .lane_row_end    (lane_row_end),
      .lane_q1_present (lane_q1_present),
      .lane_col        (lane_col),
      .lane_even       (lane_even),
      .lane_odd        (lane_odd),
      .lane_plane      (lane_plane[5*k +: 5]),
      .lane_code       (lane_code),
      .lane_hold       (lane_hold),
      .ms_wcount       (ms_wcount[k]),
      .ms_words        (ms_words[k]),
      .mel_wvalid      (mel_wvalid[k]),
      .mel_word        (mel_word[k]),
      .vlc_wcount      (vlc_wcount[k]),
      .vlc_words       (vlc_words[k]),
      .done            (lane_done[k]),
      .ms_len          (lane_ms_len[15*k +: 15]),
      .mel_len         (lane_mel_len[15*k +: 15]),
      .vlc_len         (lane_vlc_len[15*k +: 15]),
      .errors          (lane_errors[k]),
      .pairs_seen      (lane_pairs[k])
    );
  end

  hte_stream_buf u_stream (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_hold),
    .ms_wcount       (ms_wcount[0]),
    .ms_words        (ms_words[0]),
    .mel_wvalid      (mel_wvalid[0]),
    .mel_word        (mel_word[0]),
    .vlc_wcount      (vlc_wcount[0]),
    .vlc_words       (vlc_words[0]),
    .done            (lane_done[0]),
    .ms_len          (lane_ms_len[14:0]),
    .mel_len         (lane_mel_len[14:0]),
    .vlc_len         (lane_vlc_len[14:0]),
    .lane_hold       (lane_hold),
    .frame_valid     (frame_valid),
    .frame_coded     (frame_coded),
    .frame_empty     (frame_empty),
    .frame_rejected  (frame_rejected),
    .frame_plane     (frame_plane),
    .frame_ready     (frame_ready),
    .code_done       (code_done),
    .desc_valid      (desc_valid),
    .desc_half       (desc_half),
    .desc_empty      (desc_empty),
    .desc_rejected   (desc_rejected),
    .desc_length     (desc_length),
    .desc_plane      (desc_plane),
    .desc_pop        (desc_pop),
    .ms_rd_en        (ms_rd_en),
    .ms_rd_half      (ms_rd_half),
    .ms_rd_addr      (ms_rd_addr),
    .ms_rd_data      (ms_rd_data),
    .ms_release      (ms_release),
    .ms_release_half (ms_release_half),
    .stream_busy     (stream_busy),
    .bist_en         (1'b0),
    .bist_sel        ('0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       ('0),
    .bist_wdata      (1'b0),
    .bist_expect     (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (stream_bist_fail)
  );

  hte_egress u_egress (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .smp_clk         (smp_clk),
    .smp_clk_port    (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_hold),
    .desc_valid      (desc_valid),
    .desc_half       (desc_half),
    .desc_empty      (desc_empty),
    .desc_rejected   (desc_rejected),
    .desc_length     (desc_length),
    .desc_plane      (desc_plane),
    .desc_pop        (desc_pop),
    .ms_rd_en        (ms_rd_en),
    .ms_rd_half      (ms_rd_half),
    .ms_rd_addr      (ms_rd_addr),
    .ms_rd_data      (ms_rd_data),
    .ms_release      (ms_release),
    .ms_release_half (ms_release_half),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .egress_busy     (egress_busy),
    .blocks_out      (blocks_out),
    .last_length     (last_length),
    .last_status     (last_status)
  );

  // test blocks
  typedef struct {
    logic [31:0] header;
    int          width;
    int          height;
    logic [15:0] samples [];
    int          gap_percent;
  } block_t;

  block_t      blocks [$];
  logic [31:0] beats [$];
  logic [15:0] expected [$];
  int          errors = 0;
  int          coded_blocks = 0;
  int          empty_blocks = 0;
  int          rejected_blocks = 0;
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // density in percent, magnitudes below 2**bits, optionally rows [dense_rows, H) left empty
  function automatic void add_block(int width, int height, int plane, int budget_field,
                                    int density, int bits, int dense_rows, int gap_percent);
    block_t block;
    block.width = width;
    block.height = height;
    block.header = {10'(budget_field), 4'(plane), 8'(height - 1), 10'(width - 1)};
    block.gap_percent = gap_percent;
    block.samples = new[width * height];
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        logic [15:0] sample;
        sample = '0;
        if (int'(random_word() % 100) < density && y < dense_rows) begin
          sample[14:0] = 15'(random_word() & ((32'd1 << bits) - 1));
          if (bits == 15)
            sample[14] = 1'b1;
          sample[15] = random_word() & 1;
          if (sample[14:0] == 0)
            sample[15] = 1'b0;
        end
        block.samples[y * width + x] = sample;
      end
    end
    blocks.push_back(block);
  endfunction

  function automatic logic [15:0] sample_at(block_t block, int x, int y);
    if (x >= block.width || y >= block.height)
      return '0;
    return block.samples[y * block.width + x];
  endfunction

  // segment of one candidate plane, built from the raster samples in HT scan order
  function automatic void code_block(block_t block, int plane, ref byte_queue_t segment,
                                     output int ms_len, output int mel_len, output int vlc_len);
    byte_queue_t ms_queue;
    byte_queue_t mel_queue;
    byte_queue_t vlc_queue;
    int          ms_total;
    int          mel_total;
    int          vlc_total;
    logic [31:0] hash;
    int          groups;
    int          pair_rows;
    groups = (block.width + 3) / 4;
    pair_rows = (block.height + 1) / 2;
    ms_total = 0;
    mel_total = 0;
    vlc_total = 16;
    vlc_queue.push_back(8'hff);
    vlc_queue.push_back(8'hff);
    hash = HASH_START;
    for (int j = 0; j < pair_rows; j++) begin
      for (int c = 0; c < groups; c++) begin
        logic [63:0] even;
        logic [63:0] odd;
        logic [5:0]  flags;
        for (int k = 0; k < 4; k++) begin
          even[16*k +: 16] = sample_at(block, 4 * c + k, 2 * j);
          odd[16*k +: 16] = sample_at(block, 4 * c + k, 2 * j + 1);
        end
        flags = {(j == 0 && c == 0), (j == pair_rows - 1 && c == groups - 1), (j == 0), (c == 0),
                 (c == groups - 1), (4 * c + 2 < block.width)};
        hash = mix(hash, even, odd, plane, 8'(c), flags);
        append_bytes(ms_queue, ms_total, ms_pair_bits(even, odd, plane), hash, 0);
        append_bytes(mel_queue, mel_total, mel_pair_bits(even, odd, plane), hash, 1);
        append_bytes(vlc_queue, vlc_total, vlc_pair_bits(even, odd, plane), hash, 2);
      end
    end
    terminate(ms_queue, ms_total, hash, 0);
    terminate(mel_queue, mel_total, hash, 1);
    terminate(vlc_queue, vlc_total, hash, 2);
    ms_len = ms_queue.size();
    mel_len = mel_queue.size();
    vlc_len = vlc_queue.size();
    segment.delete();
    foreach (ms_queue[n])
      segment.push_back(ms_queue[n]);
    foreach (mel_queue[n])
      segment.push_back(mel_queue[n]);
    for (int n = vlc_len - 1; n >= 0; n--)
      segment.push_back(vlc_queue[n]);
  endfunction

  function automatic void expect_block(block_t block);
    int          plane;
    int          budget;
    int          limit;
    int          chosen;
    byte_queue_t segment;
    byte_queue_t chosen_segment;
    int          ms_len;
    int          mel_len;
    int          vlc_len;
    int          length;
    int          suffix;
    plane = int'(block.header[21:18]);
    budget = 4 * (int'(block.header[31:22]) + 1);
    limit = (budget < MAX_SEGMENT) ? budget : MAX_SEGMENT;
    if (block.width < 16 || plane == 15
        || ((block.width + 3) / 4) * ((block.height + 1) / 2) > 512) begin
      expected.push_back(16'd0);
      expected.push_back(16'd1 << STATUS_REJECTED);
      rejected_blocks++;
      return;
    end
    chosen = -1;
    for (int j = 0; j < CANDIDATES; j++) begin
      code_block(block, plane + j, segment, ms_len, mel_len, vlc_len);
      $display("block %0dx%0d plane %0d: ms %0d mel %0d vlc %0d total %0d limit %0d",
               block.width, block.height, plane + j, ms_len, mel_len, vlc_len,
               ms_len + mel_len + vlc_len, limit);
      if (chosen < 0 && ms_len + mel_len + vlc_len <= limit && mel_len + vlc_len <= MAX_MEL_VLC) begin
        chosen = j;
        chosen_segment = segment;
        suffix = mel_len + vlc_len;
      end
    end
    if (chosen < 0) begin
      expected.push_back(16'd0);
      expected.push_back(16'd1 << STATUS_EMPTY);
      empty_blocks++;
      return;
    end
    coded_blocks++;
    length = chosen_segment.size();
    chosen_segment[length - 1] = 8'(suffix >> 4);
    chosen_segment[length - 2] = {chosen_segment[length - 2][7:4], 4'(suffix)};
    expected.push_back(16'(length));
    expected.push_back(16'(plane + chosen));
    for (int n = 0; n < length; n += 2)
      expected.push_back({(n + 1 < length) ? chosen_segment[n + 1] : 8'd0, chosen_segment[n]});
  endfunction

  // sample port driver
  int gaps [$];

  initial begin
    add_block(64, 64, 3, 300, 30, 6, 64, 0);
    add_block(16, 16, 0, 60, 50, 4, 16, 0);
    add_block(17, 5, 2, 40, 60, 5, 5, 20);
    add_block(8, 4, 0, 100, 50, 4, 4, 0);
    add_block(64, 64, 0, 1023, 100, 15, 22, 0);
    add_block(64, 64, 1, 0, 40, 5, 64, 0);
    add_block(64, 64, 0, 1023, 70, 2, 64, 0);
    add_block(16, 16, 1, 200, 40, 5, 16, 0);
    add_block(16, 16, 2, 200, 60, 6, 16, 0);
    add_block(16, 16, 0, 30, 30, 3, 16, 0);
    add_block(16, 16, 4, 200, 90, 8, 16, 0);
    add_block(1024, 3, 1, 600, 30, 5, 3, 10);
    add_block(16, 1, 0, 20, 80, 7, 1, 0);
    add_block(20, 7, 15, 100, 50, 4, 7, 0);
    add_block(60, 34, 2, 400, 35, 6, 34, 30);

    foreach (blocks[b]) begin
      int count;
      expect_block(blocks[b]);
      beats.push_back(blocks[b].header);
      gaps.push_back(0);
      count = (blocks[b].width * blocks[b].height + 1) / 2;
      for (int i = 0; i < count; i++) begin
        logic [15:0] upper;
        upper = (2 * i + 1 < blocks[b].width * blocks[b].height) ? blocks[b].samples[2 * i + 1] : 16'hdead;
        if (blocks[b].width < 16 || blocks[b].header[21:18] == 4'd15)
          beats.push_back(random_word());
        else
          beats.push_back({upper, blocks[b].samples[2 * i]});
        gaps.push_back(int'(random_word() % 100) < blocks[b].gap_percent);
      end
    end
    $display("%0d input beats, %0d output beats expected", beats.size(), expected.size());
  end

  int beat_index = 0;

  always @(posedge smp_clk) begin
    if (smp_valid && smp_ready)
      beat_index <= beat_index + 1;
  end

  always @(negedge smp_clk) begin
    if (beat_index < beats.size() && rst_n && !gaps[beat_index]) begin
      smp_valid <= 1'b1;
      smp_data <= beats[beat_index];
    end else begin
      smp_valid <= 1'b0;
      smp_data <= random_word();
      if (beat_index < beats.size())
        gaps[beat_index] = 0;
    end
  end

  // output monitor
  int received = 0;

  always @(posedge smp_clk) begin
    if (out_valid) begin
      if (received >= expected.size()) begin
        $display("unexpected beat %04h", out_data);
        errors++;
      end else if (out_data !== expected[received]) begin
        if (errors < 20)
          $display("beat %0d: got %04h expected %04h", received, out_data, expected[received]);
        errors++;
      end
      received++;
    end
  end

  // core-side checks
  int hold_cycles = 0;
  int ready_low = 0;

  always @(posedge core_clk) begin
    if (lane_hold)
      hold_cycles++;
  end

  logic ready_seen = 1'b0;

  always @(posedge smp_clk) begin
    if (smp_ready)
      ready_seen <= 1'b1;
    if (smp_valid && !smp_ready && ready_seen)
      ready_low++;
  end

  initial begin
    #45;
    rst_n = 1'b1;
    wait (received == expected.size() && expected.size() != 0);
    repeat (200) @(posedge core_clk);
    for (int k = 0; k < LANES; k++)
      errors += lane_errors[k];
    $display("blocks_in %0d rejected %0d blocks_out %0d max_cycles %0d stall_cycles %0d hold_cycles %0d",
             blocks_in, rejected_count, blocks_out, max_cycles, stall_cycles, hold_cycles);
    $display("coded %0d empty %0d rejected %0d", coded_blocks, empty_blocks, rejected_blocks);
    if (blocks_in != 16'(blocks.size()) || blocks_out != 16'(blocks.size())) begin
      $display("block counters wrong");
      errors++;
    end
    if (rejected_count != 16'(rejected_blocks)) begin
      $display("rejected counter wrong");
      errors++;
    end
    if (int'(max_cycles) > MAX_BLOCK_CYCLES || max_cycles == 0) begin
      $display("block cycles out of budget");
      errors++;
    end
    if (int'(stall_cycles) != ready_low) begin
      $display("stall counter %0d, port saw %0d", stall_cycles, ready_low);
      errors++;
    end
    if (ingest_busy || seq_busy || stream_busy || egress_busy) begin
      $display("busy after the last frame");
      errors++;
    end
    if (hold_cycles == 0) begin
      $display("lane_hold never asserted");
      errors++;
    end
    if (errors == 0)
      $display("DATAPATH PASS");
    else
      $display("DATAPATH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("DATAPATH FAIL timeout, %0d of %0d beats", received, expected.size());
    $finish;
  end

endmodule
