module datapath_lane_stub
  import datapath_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_valid,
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
  input  logic         lane_hold,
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
  output int           errors,
  output int           pairs_seen
);

  byte_queue_t ms_queue;
  byte_queue_t mel_queue;
  byte_queue_t vlc_queue;
  int          ms_total;
  int          mel_total;
  int          vlc_total;
  logic [31:0] hash;
  int          countdown;
  logic        in_sweep;
  logic [4:0]  sweep_plane;
  logic        sweep_code;
  logic [1:0]  ms_count_reg;
  logic        mel_valid_reg;
  logic [1:0]  vlc_count_reg;
  logic        done_reg;
  logic [155:0] inputs;
  logic [155:0] held_inputs;
  logic         was_held;

  assign inputs = {lane_valid, lane_first, lane_last, lane_row_first, lane_row_start, lane_row_end,
                   lane_q1_present, lane_col, lane_even, lane_odd, lane_plane, lane_code};

  // a held lane emits nothing
  assign ms_wcount = lane_hold ? 2'd0 : ms_count_reg;
  assign mel_wvalid = lane_hold ? 1'b0 : mel_valid_reg;
  assign vlc_wcount = lane_hold ? 2'd0 : vlc_count_reg;
  assign done = lane_hold ? 1'b0 : done_reg;

  function automatic logic [31:0] pop_word(ref byte_queue_t queue);
    logic [31:0] word;
    word = '0;
    for (int b = 0; b < 4; b++)
      if (queue.size() != 0)
        word[8*b +: 8] = queue.pop_front();
    return word;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_count_reg <= '0;
      mel_valid_reg <= 1'b0;
      vlc_count_reg <= '0;
      done_reg <= 1'b0;
      in_sweep <= 1'b0;
      countdown <= 0;
      errors <= 0;
      pairs_seen <= 0;
      held_inputs <= '0;
      was_held <= 1'b0;
    end else if (lane_hold) begin
      // inputs must stay as they were in the first held cycle
      was_held <= 1'b1;
      if (!was_held)
        held_inputs <= inputs;
      else if (held_inputs != inputs) begin
        $display("lane inputs changed during hold");
        errors <= errors + 1;
      end
    end else begin
      was_held <= 1'b0;
      if (was_held && held_inputs != inputs) begin
        $display("lane inputs changed at the end of hold");
        errors <= errors + 1;
      end
      ms_count_reg <= '0;
      mel_valid_reg <= 1'b0;
      vlc_count_reg <= '0;
      done_reg <= 1'b0;

      if (in_sweep && (lane_plane != sweep_plane || lane_code != sweep_code)) begin
        $display("lane plane or code changed inside a sweep");
        errors <= errors + 1;
      end

      if (lane_valid) begin
        int plane;
        logic [5:0] flags;
        if (lane_first) begin
          ms_queue.delete();
          mel_queue.delete();
          vlc_queue.delete();
          vlc_queue.push_back(8'hff);
          vlc_queue.push_back(8'hff);
          ms_total = 0;
          mel_total = 0;
          vlc_total = 16;
          hash = HASH_START;
          in_sweep <= 1'b1;
          sweep_plane <= lane_plane;
          sweep_code <= lane_code;
        end else if (!in_sweep) begin
          $display("pair outside a sweep");
          errors <= errors + 1;
        end
        pairs_seen <= pairs_seen + 1;
        plane = int'(lane_plane);
        flags = {lane_first, lane_last, lane_row_first, lane_row_start, lane_row_end, lane_q1_present};
        hash = mix(hash, lane_even, lane_odd, plane, lane_col, flags);
        append_bytes(ms_queue, ms_total, ms_pair_bits(lane_even, lane_odd, plane), hash, 0);
        append_bytes(mel_queue, mel_total, mel_pair_bits(lane_even, lane_odd, plane), hash, 1);
        append_bytes(vlc_queue, vlc_total, vlc_pair_bits(lane_even, lane_odd, plane), hash, 2);
        if (lane_last) begin
          terminate(ms_queue, ms_total, hash, 0);
          terminate(mel_queue, mel_total, hash, 1);
          terminate(vlc_queue, vlc_total, hash, 2);
          countdown <= TERMINATION_DELAY;
        end
      end

      // complete words, then the zero-padded tails together with done
      if (countdown == 1 && ms_queue.size() <= 8 && mel_queue.size() <= 4 && vlc_queue.size() <= 8) begin
        int n;
        n = 0;
        while (ms_queue.size() != 0) begin
          ms_words[64*n +: 32] <= pop_word(ms_queue);
          ms_words[64*n + 32 +: 32] <= pop_word(ms_queue);
          n++;
        end
        ms_count_reg <= 2'(n);
        if (mel_queue.size() != 0) begin
          mel_word <= pop_word(mel_queue);
          mel_valid_reg <= 1'b1;
        end
        n = 0;
        while (vlc_queue.size() != 0) begin
          vlc_words[32*n +: 32] <= pop_word(vlc_queue);
          n++;
        end
        vlc_count_reg <= 2'(n);
        done_reg <= 1'b1;
        ms_len <= 15'(ms_total / 8);
        mel_len <= 15'(mel_total / 8);
        vlc_len <= 15'(vlc_total / 8);
        in_sweep <= 1'b0;
        countdown <= 0;
      end else begin
        int n;
        if (countdown > 1)
          countdown <= countdown - 1;
        n = 0;
        while (n < 3 && ms_queue.size() >= 8) begin
          ms_words[64*n +: 32] <= pop_word(ms_queue);
          ms_words[64*n + 32 +: 32] <= pop_word(ms_queue);
          n++;
        end
        ms_count_reg <= 2'(n);
        if (mel_queue.size() >= 4) begin
          mel_word <= pop_word(mel_queue);
          mel_valid_reg <= 1'b1;
        end
        n = 0;
        while (n < 2 && vlc_queue.size() >= 4) begin
          vlc_words[32*n +: 32] <= pop_word(vlc_queue);
          n++;
        end
        vlc_count_reg <= 2'(n);
      end
    end
  end

endmodule
