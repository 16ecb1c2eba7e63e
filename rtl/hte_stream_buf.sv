module hte_stream_buf
  import hte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              soft_reset,
  input  logic              mbist_hold,

  // lane 0 streams
  input  logic [1:0]        ms_wcount,
  input  logic [191:0]      ms_words,
  input  logic              mel_wvalid,
  input  logic [31:0]       mel_word,
  input  logic [1:0]        vlc_wcount,
  input  logic [63:0]       vlc_words,
  input  logic              done,
  input  logic [LENGTH_BITS-1:0] ms_len,
  input  logic [LENGTH_BITS-1:0] mel_len,
  input  logic [LENGTH_BITS-1:0] vlc_len,
  output logic              lane_hold,

  // frame requests from the sequencer
  input  logic              frame_valid,
  input  logic              frame_coded,
  input  logic              frame_empty,
  input  logic              frame_rejected,
  input  logic [4:0]        frame_plane,
  output logic              frame_ready,
  output logic              code_done,

  // frame descriptors to the egress
  output logic              desc_valid,
  output logic              desc_half,
  output logic              desc_empty,
  output logic              desc_rejected,
  output logic [11:0]       desc_length,
  output logic [4:0]        desc_plane,
  input  logic              desc_pop,

  // egress reads
  input  logic              ms_rd_en,
  input  logic              ms_rd_half,
  input  logic [8:0]        ms_rd_addr,
  output logic [63:0]       ms_rd_data,
  input  logic              ms_release,
  input  logic              ms_release_half,

  // status
  output logic              stream_busy,

  // memory BIST
  input  logic              bist_en,
  input  logic [SRAMS-1:0]  bist_sel,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic              bist_wdata,
  input  logic              bist_expect,
  input  logic              bist_clear,
  output logic [3:0]        bist_fail
);

  typedef enum logic [2:0] {
    C_IDLE,
    C_SETUP,
    C_MEL,
    C_VLC,
    C_DRAIN,
    C_FLUSH,
    C_PUSH
  } copy_t;

  logic clear;

  assign clear = soft_reset | mbist_hold;

  // coding state
  logic  coding;
  logic  taking;
  logic  lane_finished;
  logic  write_half;
  logic  next_half;
  logic [1:0] half_busy;
  logic [4:0] code_plane;
  copy_t copy_state;
  logic  accept;
  logic  coded_accept;
  logic  drained;
  logic  queue_full;
  logic  queue_push;
  logic  wrap_up;
  logic  coding_end;
  logic  final_mel;
  logic  final_vlc;
  logic [3:0] mel_final_mask;
  logic [3:0] vlc_final_mask;

  assign frame_ready = ~coding & (copy_state == C_IDLE)
                       & (frame_coded ? ~half_busy[next_half] : ~queue_full);
  assign accept = frame_valid & frame_ready;
  assign coded_accept = accept & frame_coded;

  // lengths of the coded segment
  logic [11:0] ms_bytes;
  logic [11:0] mel_bytes;
  logic [11:0] vlc_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coding <= 1'b0;
      lane_finished <= 1'b0;
      write_half <= 1'b0;
      next_half <= 1'b0;
      half_busy <= '0;
      code_plane <= '0;
      ms_bytes <= '0;
      mel_bytes <= '0;
      vlc_bytes <= '0;
    end else if (clear) begin
      coding <= 1'b0;
      lane_finished <= 1'b0;
      next_half <= 1'b0;
      half_busy <= '0;
    end else begin
      if (coded_accept) begin
        coding <= 1'b1;
        lane_finished <= 1'b0;
        write_half <= next_half;
        next_half <= ~next_half;
        half_busy[next_half] <= 1'b1;
        code_plane <= frame_plane;
      end else if (taking && done && !lane_hold) begin
        // the selection keeps every coded segment below 4,096 bytes
        assert ((ms_len >> 12) == 0 && (mel_len >> 12) == 0 && (vlc_len >> 12) == 0);
        lane_finished <= 1'b1;
        ms_bytes <= ms_len[11:0];
        mel_bytes <= mel_len[11:0];
        vlc_bytes <= vlc_len[11:0];
      end else if (coding_end) begin
        coding <= 1'b0;
      end
      if (ms_release)
        half_busy[ms_release_half] <= 1'b0;
    end
  end

  // MagSgn word fifo, up to three words in, one SRAM write out per cycle
  logic [63:0] ms_fifo [4];
  logic [1:0]  ms_wp;
  logic [1:0]  ms_rp;
  logic [2:0]  ms_count;
  logic        ms_out;
  logic [2:0]  ms_count_next;
  logic [1:0]  ms_in;
  logic [8:0]  ms_addr;

  // lane 0 moves on to the next block's sizing sweep right after its done
  assign taking = coding & ~lane_finished;
  assign ms_in = taking ? ms_wcount : 2'd0;
  assign ms_out = (ms_count != 0);
  assign ms_count_next = ms_count + {1'b0, ms_in} - {2'b00, ms_out};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_wp <= '0;
      ms_rp <= '0;
      ms_count <= '0;
      ms_addr <= '0;
    end else if (clear || coded_accept) begin
      ms_wp <= '0;
      ms_rp <= '0;
      ms_count <= '0;
      ms_addr <= '0;
    end else begin
      ms_wp <= ms_wp + ms_in;
      ms_count <= ms_count_next;
      if (ms_out) begin
        ms_rp <= ms_rp + 2'd1;
        ms_addr <= ms_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (2'(e - ms_wp) < ms_in)
        ms_fifo[e] <= ms_words[64*(2'(e - ms_wp)) +: 64];
    end
  end

  // MEL and VLC word fifos behind one held word each, so that the last words can be
  // written with byte masks once the lengths are known
  logic [31:0] mel_fifo [2];
  logic        mel_wp;
  logic        mel_rp;
  logic [1:0]  mel_count;
  logic [1:0]  mel_count_next;
  logic        mel_push;
  logic        mel_out;
  logic [8:0]  mel_index;
  logic        mel_held_valid;
  logic [31:0] mel_held;
  logic [31:0] vlc_fifo [4];
  logic [1:0]  vlc_wp;
  logic [1:0]  vlc_rp;
  logic [2:0]  vlc_count;
  logic [2:0]  vlc_count_next;
  logic [1:0]  vlc_in;
  logic [1:0]  vlc_push;
  logic [31:0] vlc_push_words [2];
  logic        vlc_out;
  logic [8:0]  vlc_index;
  logic        vlc_held_valid;
  logic [31:0] vlc_held;
  logic        mel_high;
  logic        vlc_high;

  assign mel_push = taking & mel_wvalid & mel_held_valid;
  assign vlc_in = taking ? vlc_wcount : 2'd0;

  always_comb begin
    vlc_push = 2'd0;
    vlc_push_words[0] = vlc_held;
    vlc_push_words[1] = vlc_words[31:0];
    if (vlc_in != 0) begin
      if (vlc_held_valid) begin
        vlc_push = vlc_in;
      end else begin
        vlc_push = vlc_in - 2'd1;
        vlc_push_words[0] = vlc_words[31:0];
      end
    end
  end

  // MEL words fill upward from byte 0, VLC words downward from byte 2047
  assign mel_high = mel_index[8];
  assign vlc_high = ~vlc_index[8];
  assign mel_out = (mel_count != 0);
  assign vlc_out = (vlc_count != 0) & ~(mel_out & (mel_high == vlc_high));
  assign mel_count_next = mel_count + {1'b0, mel_push} - {1'b0, mel_out};
  assign vlc_count_next = vlc_count + {1'b0, vlc_push} - {2'b00, vlc_out};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mel_wp <= 1'b0;
      mel_rp <= 1'b0;
      mel_count <= '0;
      mel_index <= '0;
      mel_held_valid <= 1'b0;
      vlc_wp <= '0;
      vlc_rp <= '0;
      vlc_count <= '0;
      vlc_index <= '0;
      vlc_held_valid <= 1'b0;
    end else if (clear || coded_accept) begin
      mel_wp <= 1'b0;
      mel_rp <= 1'b0;
      mel_count <= '0;
      mel_index <= '0;
      mel_held_valid <= 1'b0;
      vlc_wp <= '0;
      vlc_rp <= '0;
      vlc_count <= '0;
      vlc_index <= '0;
      vlc_held_valid <= 1'b0;
    end else begin
      mel_count <= mel_count_next;
      vlc_count <= vlc_count_next;
      if (mel_push)
        mel_wp <= ~mel_wp;
      if (taking && mel_wvalid)
        mel_held_valid <= 1'b1;
      else if (final_mel)
        mel_held_valid <= 1'b0;
      if (mel_out) begin
        mel_rp <= ~mel_rp;
        mel_index <= mel_index + 9'd1;
      end
      vlc_wp <= vlc_wp + vlc_push;
      if (vlc_in != 0)
        vlc_held_valid <= 1'b1;
      else if (final_vlc)
        vlc_held_valid <= 1'b0;
      if (vlc_out) begin
        vlc_rp <= vlc_rp + 2'd1;
        vlc_index <= vlc_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mel_push)
      mel_fifo[mel_wp] <= mel_held;
    if (taking && mel_wvalid)
      mel_held <= mel_word;
    for (int e = 0; e < 4; e++) begin
      if (2'(e - vlc_wp) < vlc_push)
        vlc_fifo[e] <= vlc_push_words[1'(e - vlc_wp)];
    end
    if (vlc_in == 2'd1)
      vlc_held <= vlc_words[31:0];
    else if (vlc_in == 2'd2)
      vlc_held <= vlc_words[63:32];
  end

  assign drained = (ms_count == 0) & (mel_count == 0) & (vlc_count == 0);

  // hold the lanes while a fifo could not take a full cycle of words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_hold <= 1'b0;
    else
      lane_hold <= ~clear & taking
                   & ((ms_count_next >= 3'd2) | (vlc_count_next >= 3'd3) | (mel_count_next >= 2'd2));
  end

  // last MEL and VLC words with byte masks, then the segment is complete

  assign wrap_up = coding & lane_finished & drained;
  assign final_mel = wrap_up & mel_held_valid;
  assign final_vlc = wrap_up & ~mel_held_valid & vlc_held_valid;
  assign coding_end = wrap_up & ~mel_held_valid & ~vlc_held_valid;

  always_comb begin
    case (mel_bytes[1:0])
      2'd1: mel_final_mask = 4'b0001;
      2'd2: mel_final_mask = 4'b0011;
      2'd3: mel_final_mask = 4'b0111;
      default: mel_final_mask = 4'b1111;
    endcase
    case (vlc_bytes[1:0])
      2'd1: vlc_final_mask = 4'b1000;
      2'd2: vlc_final_mask = 4'b1100;
      2'd3: vlc_final_mask = 4'b1110;
      default: vlc_final_mask = 4'b1111;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      code_done <= 1'b0;
    else
      code_done <= ~clear & coding_end;
  end

  // copy parameters
  logic [11:0] segment_bytes;
  logic [11:0] suffix_bytes;
  logic [9:0]  mel_words;
  logic [11:0] vlc_start;
  logic [11:0] last_byte;
  logic [11:0] second_last_byte;
  logic [9:0]  source_index;
  logic [9:0]  source_end;

  // copy read pipeline
  logic        copy_read;
  logic        copy_read_high;
  logic [1:0]  read_low_byte;
  logic [2:0]  read_count;
  logic        dout_valid;
  logic        dout_high;
  logic [1:0]  dout_low_byte;
  logic [2:0]  dout_count;
  logic        capture_valid;
  logic        capture_high;
  logic [1:0]  capture_low_byte;
  logic [2:0]  capture_count;
  logic [31:0] melvlc_dout [2];
  logic [31:0] melvlc_capture [2];

  always_comb begin
    copy_read = 1'b0;
    read_low_byte = 2'd0;
    read_count = 3'd4;
    if (copy_state == C_MEL) begin
      copy_read = 1'b1;
      if (source_index == mel_words - 10'd1)
        read_count = {1'b0, mel_bytes[1:0] - 2'd1} + 3'd1;
    end else if (copy_state == C_VLC) begin
      copy_read = 1'b1;
      if (source_index == vlc_start[11:2]) begin
        read_low_byte = vlc_start[1:0];
        read_count = 3'd4 - {1'b0, vlc_start[1:0]};
      end
    end
  end

  assign copy_read_high = source_index[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      dout_valid <= copy_read & ~clear;
      capture_valid <= dout_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    dout_high <= copy_read_high;
    dout_low_byte <= read_low_byte;
    dout_count <= read_count;
    capture_high <= dout_high;
    capture_low_byte <= dout_low_byte;
    capture_count <= dout_count;
  end

  // byte alignment
  logic [63:0]  acc;
  logic [7:0]   acc_mask;
  logic [3:0]   fill;
  logic [8:0]   dest_index;
  logic [31:0]  source_word;
  logic [31:0]  run;
  logic [127:0] merged;
  logic [15:0]  merged_mask;
  logic [3:0]   merged_fill;

  assign source_word = capture_high ? melvlc_capture[1] : melvlc_capture[0];
  // bytes past the run are stale and must not reach the accumulator
  always_comb begin
    run = source_word >> (8 * capture_low_byte);
    for (int b = 0; b < 4; b++)
      if (b >= capture_count)
        run[8*b +: 8] = 8'd0;
  end
  assign merged = {64'd0, acc} | ({96'd0, run} << (8 * fill[2:0]));
  assign merged_mask = {8'd0, acc_mask} | ({12'd0, 4'((1 << capture_count) - 1)} << fill[2:0]);
  assign merged_fill = fill + {1'b0, capture_count};

  // emitted copy words
  logic        emit_valid;
  logic [63:0] emit_data;
  logic [7:0]  emit_mask;
  logic [8:0]  emit_addr;
  logic        emit_last;
  logic        emit_second_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= C_IDLE;
      source_index <= '0;
      source_end <= '0;
      segment_bytes <= '0;
      suffix_bytes <= '0;
      mel_words <= '0;
      vlc_start <= '0;
      last_byte <= '0;
      second_last_byte <= '0;
      acc_mask <= '0;
      fill <= '0;
      dest_index <= '0;
      emit_valid <= 1'b0;
    end else if (clear) begin
      copy_state <= C_IDLE;
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= 1'b0;
      case (copy_state)
        C_IDLE: begin
          if (coding_end) begin
            suffix_bytes <= mel_bytes + vlc_bytes;
            segment_bytes <= ms_bytes + mel_bytes + vlc_bytes;
            mel_words <= 10'((mel_bytes + 12'd3) >> 2);
            vlc_start <= 12'd2048 - vlc_bytes;
            acc_mask <= '0;
            fill <= {1'b0, ms_bytes[2:0]};
            dest_index <= ms_bytes[11:3];
            source_index <= '0;
            copy_state <= C_SETUP;
          end
        end
        C_SETUP: begin
          last_byte <= segment_bytes - 12'd1;
          second_last_byte <= segment_bytes - 12'd2;
          source_end <= mel_words;
          if (mel_words != 0) begin
            copy_state <= C_MEL;
          end else begin
            source_index <= vlc_start[11:2];
            copy_state <= (vlc_bytes != 0) ? C_VLC : C_DRAIN;
          end
        end
        C_MEL: begin
          if (source_index == source_end - 10'd1) begin
            source_index <= vlc_start[11:2];
            copy_state <= (vlc_bytes != 0) ? C_VLC : C_DRAIN;
          end else begin
            source_index <= source_index + 10'd1;
          end
        end
        C_VLC: begin
          source_index <= source_index + 10'd1;
          if (source_index == 10'd511)
            copy_state <= C_DRAIN;
        end
        C_DRAIN: begin
          if (!dout_valid && !capture_valid)
            copy_state <= C_FLUSH;
        end
        C_FLUSH: begin
          emit_valid <= (acc_mask != 0);
          emit_data <= acc;
          emit_mask <= acc_mask;
          emit_addr <= dest_index;
          emit_last <= (dest_index == last_byte[11:3]);
          emit_second_last <= (dest_index == second_last_byte[11:3]);
          copy_state <= C_PUSH;
        end
        C_PUSH: begin
          if (!queue_full)
            copy_state <= C_IDLE;
        end
        default: copy_state <= C_IDLE;
      endcase

      if (capture_valid) begin
        if (merged_fill >= 4'd8) begin
          emit_valid <= 1'b1;
          emit_data <= merged[63:0];
          emit_mask <= merged_mask[7:0];
          emit_addr <= dest_index;
          emit_last <= (dest_index == last_byte[11:3]);
          emit_second_last <= (dest_index == second_last_byte[11:3]);
          acc_mask <= merged_mask[15:8];
          fill <= merged_fill - 4'd8;
          dest_index <= dest_index + 9'd1;
        end else begin
          acc_mask <= merged_mask[7:0];
          fill <= merged_fill;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy_state == C_IDLE)
      acc <= '0;
    else if (capture_valid)
      acc <= (merged_fill >= 4'd8) ? merged[127:64] : merged[63:0];
  end

  // Scup field in the last two segment bytes
  logic [63:0] emit_patched;
  logic [63:0] emit_bit_mask;

  always_comb begin
    emit_patched = emit_data;
    // constant byte selects, because Verilator misreads the negative-offset select that Yosys writes for a variable one
    for (int b = 0; b < 8; b++) begin
      if (emit_second_last && second_last_byte[2:0] == 3'(b))
        emit_patched[8*b +: 4] = suffix_bytes[3:0];
      if (emit_last && last_byte[2:0] == 3'(b))
        emit_patched[8*b +: 8] = suffix_bytes[11:4];
    end
    for (int b = 0; b < 8; b++)
      emit_bit_mask[8*b +: 8] = {8{emit_mask[b]}};
  end

  // MagSgn halves
  logic        ms_write;
  logic [8:0]  ms_write_addr;
  logic [63:0] ms_write_data;
  logic [63:0] ms_write_mask;
  logic [63:0] ms_dout [2];
  logic [63:0] ms_capture [2];
  logic        ms_read_half_d1;
  logic        ms_read_half_d2;

  assign ms_write = (coding & ms_out) | emit_valid;
  assign ms_write_addr = coding ? ms_addr : emit_addr;
  assign ms_write_data = coding ? ms_fifo[ms_rp] : emit_patched;
  assign ms_write_mask = coding ? {64{1'b1}} : emit_bit_mask;

  for (genvar h = 0; h < 2; h++) begin : g_magsgn
    logic write_sel;
    logic read_sel;

    assign write_sel = ms_write & (write_half == h[0]);
    assign read_sel = ms_rd_en & (ms_rd_half == h[0]);

    hte_sram_sp512x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (write_sel | read_sel),
      .wen         (write_sel),
      .ren         (read_sel),
      .addr        (write_sel ? ms_write_addr : ms_rd_addr),
      .wdata       (ms_write_data),
      .wmask       (ms_write_mask),
      .rdata       (ms_dout[h]),
      .bist_en     (bist_en),
      .bist_sel    (bist_sel[SRAM_MAGSGN_H0 + h]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[h])
    );

    always_ff @(posedge clk) begin
      ms_capture[h] <= ms_dout[h];
    end

    // the egress only reads a half that the writer has handed over
    always_ff @(posedge clk) begin
      assert (!(write_sel && read_sel));
    end
  end

  always_ff @(posedge clk) begin
    if (ms_rd_en)
      ms_read_half_d1 <= ms_rd_half;
    ms_read_half_d2 <= ms_read_half_d1;
  end

  assign ms_rd_data = ms_read_half_d2 ? ms_capture[1] : ms_capture[0];

  // MEL/VLC low and high SRAMs
  logic [31:0] vlc_head;
  logic [31:0] vlc_final;

  assign vlc_head = vlc_fifo[vlc_rp];
  assign vlc_final = {vlc_held[7:0], vlc_held[15:8], vlc_held[23:16], vlc_held[31:24]};

  for (genvar h = 0; h < 2; h++) begin : g_melvlc
    logic        mel_sel;
    logic        vlc_sel;
    logic        read_sel;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  byte_mask;

    assign mel_sel = (mel_out | final_mel) & (mel_high == h[0]);
    assign vlc_sel = (vlc_out | final_vlc) & (vlc_high == h[0]);
    assign read_sel = copy_read & (copy_read_high == h[0]);

    always_comb begin
      address = source_index[7:0];
      data = {vlc_head[7:0], vlc_head[15:8], vlc_head[23:16], vlc_head[31:24]};
      byte_mask = 4'b1111;
      if (mel_sel) begin
        address = mel_index[7:0];
        data = final_mel ? mel_held : mel_fifo[mel_rp];
        byte_mask = final_mel ? mel_final_mask : 4'b1111;
      end else if (vlc_sel) begin
        address = ~vlc_index[7:0];
        if (final_vlc) begin
          data = vlc_final;
          byte_mask = vlc_final_mask;
        end
      end
    end

    hte_sram_sp256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (mel_sel | vlc_sel | read_sel),
      .wen         (mel_sel | vlc_sel),
      .ren         (read_sel),
      .addr        (address),
      .wdata       (data),
      .wmask       ({{8{byte_mask[3]}}, {8{byte_mask[2]}}, {8{byte_mask[1]}}, {8{byte_mask[0]}}}),
      .rdata       (melvlc_dout[h]),
      .bist_en     (bist_en),
      .bist_sel    (bist_sel[SRAM_MELVLC_LOW + h]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr[7:0]),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[2 + h])
    );

    always_ff @(posedge clk) begin
      melvlc_capture[h] <= melvlc_dout[h];
    end
  end

  // frame descriptor queue
  logic [19:0] queue [4];
  logic [1:0]  queue_wp;
  logic [1:0]  queue_rp;
  logic [2:0]  queue_count;
  logic [19:0] queue_entry;
  logic        queue_pop;

  assign queue_full = (queue_count == 3'd4);
  assign queue_push = (accept & ~frame_coded) | ((copy_state == C_PUSH) & ~queue_full);
  assign queue_pop = desc_pop & desc_valid;

  always_comb begin
    if (copy_state == C_PUSH)
      queue_entry = {write_half, 1'b0, 1'b0, code_plane, segment_bytes};
    else
      queue_entry = {1'b0, frame_empty, frame_rejected, 5'd0, 12'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wp <= '0;
      queue_rp <= '0;
      queue_count <= '0;
    end else if (clear) begin
      queue_wp <= '0;
      queue_rp <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_wp <= queue_wp + 2'd1;
      if (queue_pop)
        queue_rp <= queue_rp + 2'd1;
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_wp] <= queue_entry;
  end

  assign desc_valid = (queue_count != 0);
  assign {desc_half, desc_empty, desc_rejected, desc_plane, desc_length} = queue[queue_rp];

  assign stream_busy = coding | (copy_state != C_IDLE);

endmodule
