`timescale 1ns / 1ps

module lane_front_tb;

  localparam int MAX_PAIRS = 16384;
  localparam int MAX_BLOCKS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = ~clk;

  logic         lane_valid;
  logic         lane_hold;
  logic         lane_first;
  logic         lane_last;
  logic         lane_row_first;
  logic         lane_row_start;
  logic         lane_row_end;
  logic         lane_q1_present;
  logic [7:0]   lane_col;
  logic [63:0]  lane_even;
  logic [63:0]  lane_odd;
  logic [4:0]   lane_plane;

  logic [1:0]   ms_wcount;
  logic [191:0] ms_words;
  logic         mel_wvalid;
  logic [31:0]  mel_word;
  logic [1:0]   vlc_wcount;
  logic [63:0]  vlc_words;
  logic         done;
  logic [14:0]  ms_len;
  logic [14:0]  mel_len;
  logic [14:0]  vlc_len;
  logic         bist_fail;

  hte_lane dut (
    .clk             (clk),
    .clk_streams     (clk),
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
    .lane_code       (1'b0),
    .ms_wcount       (ms_wcount),
    .ms_words        (ms_words),
    .mel_wvalid      (mel_wvalid),
    .mel_word        (mel_word),
    .vlc_wcount      (vlc_wcount),
    .vlc_words       (vlc_words),
    .done            (done),
    .ms_len          (ms_len),
    .mel_len         (mel_len),
    .vlc_len         (vlc_len),
    .bist_en         (1'b0),
    .bist_sel        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (8'd0),
    .bist_wdata      (1'b0),
    .bist_expect     (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (bist_fail)
  );

  // stimulus: {flags, plane, col, odd, even}; expected: front outputs of one pair
  logic [151:0] stimulus [MAX_PAIRS];
  logic [223:0] expected [MAX_PAIRS];
  logic [47:0]  lengths [MAX_BLOCKS];

  int pairs;
  int blocks;
  int hold_percent;
  int bubble_percent;
  int seed;
  string path;

  int sent;
  int received;
  int finished;
  int front_errors;
  int length_errors;
  int collisions;
  bit waiting_done;
  int sweeps_sent;
  int gap;

  initial begin
    if (!$value$plusargs("pairs=%d", pairs)) $fatal(1, "missing +pairs");
    if (!$value$plusargs("blocks=%d", blocks)) $fatal(1, "missing +blocks");
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 0;
    if (!$value$plusargs("bubble=%d", bubble_percent)) bubble_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "missing +stimulus");
    $readmemh(path, stimulus, 0, pairs - 1);
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "missing +expected");
    $readmemh(path, expected, 0, pairs - 1);
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "missing +lengths");
    $readmemh(path, lengths, 0, blocks - 1);
    void'($urandom(seed));
  end

  task automatic present(input int index);
    logic [151:0] word;
    word = stimulus[index];
    lane_valid = 1'b1;
    lane_first = word[144];
    lane_last = word[145];
    lane_row_first = word[146];
    lane_row_start = word[147];
    lane_row_end = word[148];
    lane_q1_present = word[149];
    lane_plane = word[140:136];
    lane_col = word[135:128];
    lane_odd = word[127:64];
    lane_even = word[63:0];
  endtask

  // sequencer model: the inputs change only after a cycle without hold
  bit was_hold;

  initial begin
    lane_valid = 1'b0;
    lane_hold = 1'b0;
    {lane_first, lane_last, lane_row_first, lane_row_start, lane_row_end, lane_q1_present} = '0;
    lane_plane = '0;
    lane_col = '0;
    lane_even = '0;
    lane_odd = '0;
    sent = 0;
    waiting_done = 1'b0;
    sweeps_sent = 0;
    gap = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (sent < pairs || lane_valid) begin
      @(posedge clk);
      was_hold = lane_hold;
      if (lane_valid && !lane_hold) begin
        if (lane_last) begin
          waiting_done = 1'b1;
          sweeps_sent++;
        end
        sent++;
      end

      @(negedge clk);
      lane_hold = ($urandom % 100) < hold_percent;
      if (was_hold)
        continue;

      // a new sweep starts after the last one reported done
      lane_valid = 1'b0;
      if (waiting_done) begin
        gap++;
        if (finished == sweeps_sent || gap > 400) begin
          waiting_done = 1'b0;
          gap = 0;
        end
      end else if (sent < pairs && ($urandom % 100) >= bubble_percent) begin
        present(sent);
      end
    end

    @(negedge clk);
    lane_valid = 1'b0;
    lane_hold = 1'b0;
  end

  // front outputs against the model, pair by pair
  logic [223:0] observed;

  always @(posedge clk)
    if (rst_n && dut.p_valid) begin
      observed = '0;
      observed[127:0] = dut.ms_values;
      observed[167:128] = dut.ms_lens;
      observed[207:168] = dut.vlc_bits;
      observed[213:208] = dut.vlc_count;
      observed[216:214] = dut.mel_syms;
      observed[218:217] = dut.mel_count;
      observed[219] = dut.p_first;
      observed[220] = dut.p_last;
      if (received >= pairs) begin
        $display("ERROR extra pair from the front");
        front_errors++;
      end else if (observed !== expected[received]) begin
        if (front_errors < 10)
          $display("ERROR pair %0d: got %h expected %h", received, observed, expected[received]);
        front_errors++;
      end
      received++;
    end

  // lengths reported by the lane
  always @(posedge clk)
    if (rst_n && done) begin
      if (finished >= blocks) begin
        $display("ERROR extra done");
        length_errors++;
      end else if ({1'b0, ms_len, 1'b0, mel_len, 1'b0, vlc_len} !== lengths[finished]) begin
        $display("ERROR block %0d lengths: ms %0d mel %0d vlc %0d, expected ms %0d mel %0d vlc %0d", finished,
                 ms_len, mel_len, vlc_len, lengths[finished][46:32], lengths[finished][30:16], lengths[finished][14:0]);
        length_errors++;
      end
      finished++;
    end

  // the row store must never see a read and a write of one address in one cycle
  always @(posedge clk)
    if (rst_n && dut.u_row_store.read && dut.u_row_store.write && dut.u_row_store.rd_addr == dut.u_row_store.wr_addr) begin
      $display("ERROR row store read and write of address %0d in one cycle", dut.u_row_store.rd_addr);
      collisions++;
    end

  initial begin
    received = 0;
    finished = 0;
    front_errors = 0;
    length_errors = 0;
    collisions = 0;
    wait (rst_n);
    fork
      wait (received == pairs && finished == blocks);
      #(10.0 * 8.474 * (4 * pairs + 600 * blocks + 1000));
    join_any
    repeat (20) @(posedge clk);
    $display("FRONT pairs %0d of %0d (sent %0d), mismatches %0d, row store collisions %0d", received, pairs, sent, front_errors, collisions);
    $display("LENGTHS blocks %0d of %0d, mismatches %0d", finished, blocks, length_errors);
    if (received == pairs && front_errors == 0 && collisions == 0)
      $display("FRONT PASS");
    else
      $display("FRONT FAIL");
    if (finished == blocks && length_errors == 0)
      $display("LENGTHS PASS");
    else
      $display("LENGTHS FAIL");
    $finish;
  end

endmodule
