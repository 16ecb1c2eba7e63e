module hte_sequencer
  import hte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   soft_reset,
  input  logic                   mbist_hold,

  // loaded halves
  input  logic [1:0]             half_full,
  input  logic [63:0]            half_header,
  output logic [1:0]             half_release,

  // sample buffer reads
  output logic                   rd_en,
  output logic                   rd_half,
  output logic [8:0]             rd_addr,
  input  logic [63:0]            rd_even,
  input  logic [63:0]            rd_odd,

  // lanes
  output logic [LANES-1:0]       lane_valid,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic                   lane_row_first,
  output logic                   lane_row_start,
  output logic                   lane_row_end,
  output logic                   lane_q1_present,
  output logic [7:0]             lane_col,
  output logic [63:0]            lane_even,
  output logic [63:0]            lane_odd,
  output logic [5*LANES-1:0]     lane_plane,
  output logic                   lane_code,
  output logic [LANES-1:0]       lane_clk_en,
  input  logic                   lane_hold,
  input  logic [LANES-1:0]       lane_done,
  input  logic [15*LANES-1:0]    lane_ms_len,
  input  logic [15*LANES-1:0]    lane_mel_len,
  input  logic [15*LANES-1:0]    lane_vlc_len,

  // stream buffer
  output logic                   frame_valid,
  output logic                   frame_coded,
  output logic                   frame_empty,
  output logic                   frame_rejected,
  output logic [4:0]             frame_plane,
  input  logic                   frame_ready,
  input  logic                   code_done,

  // status
  output logic                   seq_busy,
  output logic [15:0]            max_cycles
);

  localparam int FLUSH_CYCLES = 32;
  localparam int CAND_BITS = $clog2(CANDIDATES);

  typedef struct packed {
    logic       first;
    logic       last;
    logic       row_first;
    logic       row_start;
    logic       row_end;
    logic       q1_present;
    logic       odd_zero;
    logic [7:0] col;
    logic       code;
    logic       second;
    logic [4:0] plane;
    logic       half;
  } pair_tag_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_READ,
    R_SELECT,
    R_CODE,
    R_FRAME
  } reader_t;

  logic             clear;
  logic [LANES-1:0] done_now;

  assign clear = soft_reset | mbist_hold;

  // a held lane shows its done again after the hold
  assign done_now = lane_done & ~{LANES{lane_hold}};

  // flush after a clear so that interrupted lanes drain
  logic [5:0] flush_count;
  logic       flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flush_count <= '0;
    else if (clear)
      flush_count <= 6'(FLUSH_CYCLES);
    else if (flush_count != 0)
      flush_count <= flush_count - 1'b1;
  end

  assign flushing = clear | (flush_count != 0);

  // block parameters
  reader_t    reader;
  logic       read_half;
  logic [7:0] group_last;
  logic [6:0] pair_last;
  logic       q1_in_last;
  logic       odd_in_last;
  logic [4:0] base_plane;
  logic [12:0] limit;
  logic [1:0] sweep;
  logic [7:0] group;
  logic [6:0] pair_row;
  logic [31:0] header;
  logic        header_rejected;
  logic [12:0] budget_bytes;

  assign header = read_half ? half_header[63:32] : half_header[31:0];
  assign header_rejected = header[0];
  assign budget_bytes = {1'b0, header[31:22], 2'b00} + 13'd4;

  // selection result
  logic                 select_valid;
  logic                 select_found;
  logic [CAND_BITS-1:0] select_index;

  // presentation pipeline
  logic      block;
  logic      read_last;
  pair_tag_t read_tag;
  pair_tag_t dout_tag;
  pair_tag_t capture_tag;
  logic      dout_new;
  logic      capture_valid;
  logic      skid_valid;
  pair_tag_t skid_tag;
  logic [63:0] skid_even;
  logic [63:0] skid_odd;
  logic      hold_valid;
  logic [63:0] lane_odd_word;
  pair_tag_t hold_tag;
  logic      primed;
  logic      sweep_busy;
  logic      pair_valid;
  logic      consume;

  assign read_last = (group == group_last) & (pair_row == pair_last);

  always_comb begin
    read_tag.first = (group == 8'd0) & (pair_row == 7'd0);
    read_tag.last = read_last;
    read_tag.row_first = (pair_row == 7'd0);
    read_tag.row_start = (group == 8'd0);
    read_tag.row_end = (group == group_last);
    read_tag.q1_present = (group != group_last) | q1_in_last;
    read_tag.odd_zero = (pair_row == pair_last) & ~odd_in_last;
    read_tag.col = group;
    read_tag.code = (sweep == 2'd3);
    read_tag.second = (sweep == 2'd2);
    read_tag.plane = base_plane;
    if (sweep == 2'd2)
      read_tag.plane = base_plane + 5'(LANES);
    else if (sweep == 2'd3)
      read_tag.plane = base_plane + 5'(select_index);
    read_tag.half = read_half;
  end

  assign rd_en = (reader == R_READ) & ~block & ~flushing;
  assign rd_half = read_half;

  // reader
  logic        frame_accept;
  logic        release_coded;
  logic        release_reader;
  logic        cycles_start;
  logic        cycles_handover;

  assign frame_accept = frame_valid & frame_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader <= R_IDLE;
      read_half <= 1'b0;
      group_last <= '0;
      pair_last <= '0;
      q1_in_last <= 1'b0;
      odd_in_last <= 1'b0;
      base_plane <= '0;
      limit <= '0;
      sweep <= 2'd1;
      group <= '0;
      pair_row <= '0;
      rd_addr <= '0;
      frame_valid <= 1'b0;
      frame_coded <= 1'b0;
      frame_empty <= 1'b0;
      frame_rejected <= 1'b0;
      frame_plane <= '0;
    end else if (clear) begin
      reader <= R_IDLE;
      read_half <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      if (frame_accept)
        frame_valid <= 1'b0;

      case (reader)
        R_IDLE: begin
          if (half_full[read_half] && !flushing) begin
            group_last <= header[9:2];
            q1_in_last <= header[1];
            pair_last <= header[17:11];
            odd_in_last <= header[10];
            base_plane <= {1'b0, header[21:18]};
            limit <= (budget_bytes > 13'(MAX_SEGMENT)) ? 13'(MAX_SEGMENT) : budget_bytes;
            sweep <= 2'd1;
            group <= '0;
            pair_row <= '0;
            rd_addr <= '0;
            if (header_rejected) begin
              frame_valid <= 1'b1;
              frame_coded <= 1'b0;
              frame_empty <= 1'b0;
              frame_rejected <= 1'b1;
              frame_plane <= '0;
              reader <= R_FRAME;
            end else begin
              reader <= R_READ;
            end
          end
        end
        R_READ: begin
          if (rd_en) begin
            if (read_last) begin
              group <= '0;
              pair_row <= '0;
              rd_addr <= '0;
              if (sweep == 2'd1) begin
                sweep <= 2'd2;
              end else if (sweep == 2'd2) begin
                reader <= R_SELECT;
              end else begin
                read_half <= ~read_half;
                reader <= R_IDLE;
              end
            end else begin
              rd_addr <= rd_addr + 9'd1;
              if (group == group_last) begin
                group <= '0;
                pair_row <= pair_row + 7'd1;
              end else begin
                group <= group + 8'd1;
              end
            end
          end
        end
        R_SELECT: begin
          if (select_valid) begin
            frame_valid <= 1'b1;
            frame_coded <= select_found;
            frame_empty <= ~select_found;
            frame_rejected <= 1'b0;
            frame_plane <= select_found ? base_plane + 5'(select_index) : 5'd0;
            reader <= select_found ? R_CODE : R_FRAME;
          end
        end
        R_CODE: begin
          if (frame_accept) begin
            sweep <= 2'd3;
            reader <= R_READ;
          end
        end
        R_FRAME: begin
          if (frame_accept) begin
            read_half <= ~read_half;
            reader <= R_IDLE;
          end
        end
        default: reader <= R_IDLE;
      endcase
    end
  end

  // rejected halves go back at once, empty ones after the selection, coded ones after the last pair
  assign release_reader = ~clear & (((reader == R_IDLE) & half_full[read_half] & ~flushing & header_rejected)
                                    | ((reader == R_SELECT) & select_valid & ~select_found));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      half_release <= '0;
    else begin
      half_release <= '0;
      if (release_reader)
        half_release[read_half] <= 1'b1;
      if (release_coded)
        half_release[hold_tag.half] <= 1'b1;
    end
  end

  // read pipeline: SRAM output, capture, skid, lane registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dout_new <= 1'b0;
    else
      dout_new <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (rd_en)
      dout_tag <= read_tag;
    capture_tag <= dout_tag;
  end

  // the capture stage keeps its word while no read follows, so it only spills into the skid
  // register when a newer word is on the way
  logic lane_load;
  logic load_from_skid;
  logic load_from_capture;
  logic capture_to_skid;

  assign block = lane_hold | (hold_valid & ~pair_valid);
  assign lane_load = ~block;
  assign load_from_skid = lane_load & skid_valid;
  assign load_from_capture = lane_load & ~skid_valid & capture_valid;
  assign capture_to_skid = capture_valid & ~load_from_capture & dout_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (clear) begin
      capture_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      capture_valid <= dout_new | (capture_valid & ~load_from_capture & ~capture_to_skid);
      skid_valid <= capture_to_skid | (skid_valid & ~load_from_skid);
      if (lane_load)
        hold_valid <= skid_valid | capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_to_skid) begin
      skid_tag <= capture_tag;
      skid_even <= rd_even;
      skid_odd <= rd_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_tag <= '0;
    else if (load_from_skid)
      hold_tag <= skid_tag;
    else if (load_from_capture)
      hold_tag <= capture_tag;
  end

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      lane_even <= skid_even;
      lane_odd_word <= skid_odd;
    end else if (load_from_capture) begin
      lane_even <= rd_even;
      lane_odd_word <= rd_odd;
    end
  end

  // odd row below the block
  assign lane_odd = hold_tag.odd_zero ? 64'd0 : lane_odd_word;

  assign release_coded = consume & hold_tag.last & hold_tag.code;

  // sweep start and end
  logic             prime;
  logic [LANES-1:0] done_seen;
  logic [LANES-1:0] done_needed;
  logic             sweep_code;
  logic             sweep_second;
  logic             sweep_end;

  assign prime = hold_valid & hold_tag.first & ~primed & ~sweep_busy & ~flushing;
  assign pair_valid = hold_valid & (~hold_tag.first | primed);
  assign consume = pair_valid & ~lane_hold;

  // Lanes 1 and up take no pairs in the coding sweep, so they hold no work while their
  // clock enable is low. A pair taken there could be frozen by a gate_en write and come
  // out as a stale done in the next sweep.
  for (genvar k = 0; k < LANES; k++) begin : g_valid
    assign lane_valid[k] = pair_valid & (~lane_code | (k == 0));
  end

  assign done_needed = sweep_code ? LANES'(1) : {LANES{1'b1}};
  assign sweep_end = sweep_busy & (((done_seen | done_now) & done_needed) == done_needed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 1'b0;
      sweep_busy <= 1'b0;
      sweep_code <= 1'b0;
      sweep_second <= 1'b0;
      done_seen <= '0;
      lane_plane <= '0;
      lane_code <= 1'b0;
    end else if (flushing) begin
      primed <= 1'b0;
      sweep_busy <= 1'b0;
      done_seen <= '0;
    end else begin
      if (prime) begin
        primed <= 1'b1;
        lane_code <= hold_tag.code;
        for (int k = 0; k < LANES; k++)
          lane_plane[5*k +: 5] <= hold_tag.plane + 5'(k);
      end
      if (consume && hold_tag.first) begin
        primed <= 1'b0;
        sweep_busy <= 1'b1;
        sweep_code <= hold_tag.code;
        sweep_second <= hold_tag.second;
      end
      if (sweep_end) begin
        sweep_busy <= 1'b0;
        done_seen <= '0;
      end else if (sweep_busy) begin
        done_seen <= done_seen | done_now;
      end
    end
  end

  assign lane_first = hold_tag.first;
  assign lane_last = hold_tag.last;
  assign lane_row_first = hold_tag.row_first;
  assign lane_row_start = hold_tag.row_start;
  assign lane_row_end = hold_tag.row_end;
  assign lane_q1_present = hold_tag.q1_present;
  assign lane_col = hold_tag.col;

  // lane clock enables
  logic [LANES-1:0] lane_work;
  logic [2:0]       tail [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_enable
    assign lane_work[k] = prime & (~hold_tag.code | (k == 0));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_clk_en[k] <= 1'b0;
        tail[k] <= '0;
      end else if (flushing) begin
        lane_clk_en[k] <= 1'b1;
        tail[k] <= '0;
      end else if (lane_work[k]) begin
        lane_clk_en[k] <= 1'b1;
        tail[k] <= '0;
      end else if (tail[k] != 0) begin
        tail[k] <= tail[k] - 1'b1;
        if (tail[k] == 3'd1)
          lane_clk_en[k] <= 1'b0;
      end else if (sweep_busy && done_now[k] && done_needed[k]) begin
        tail[k] <= 3'd4;
      end else if (!sweep_busy && !primed) begin
        lane_clk_en[k] <= 1'b0;
      end
    end
  end

  // lengths and fit test, two stages per lane
  logic [LANES-1:0]  fit_stage1;
  logic [LANES-1:0]  fit_stage2;
  logic [15:0]       mel_vlc [LANES];
  logic [14:0]       ms_len [LANES];
  logic [16:0]       total [LANES];
  logic [LANES-1:0]  mel_vlc_ok;
  logic [LANES-1:0]  fit_second;
  logic [LANES-1:0]  fit_second_d;
  logic [CANDIDATES-1:0] fits;

  for (genvar k = 0; k < LANES; k++) begin : g_fit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fit_stage1[k] <= 1'b0;
        fit_stage2[k] <= 1'b0;
      end else begin
        fit_stage1[k] <= sweep_busy & ~sweep_code & done_now[k] & ~done_seen[k] & ~flushing;
        fit_stage2[k] <= fit_stage1[k];
      end
    end

    always_ff @(posedge clk) begin
      if (done_now[k]) begin
        mel_vlc[k] <= {1'b0, lane_mel_len[15*k +: 15]} + {1'b0, lane_vlc_len[15*k +: 15]};
        ms_len[k] <= lane_ms_len[15*k +: 15];
        fit_second[k] <= sweep_second;
      end
      if (fit_stage1[k]) begin
        total[k] <= {2'b00, ms_len[k]} + {1'b0, mel_vlc[k]};
        mel_vlc_ok[k] <= (mel_vlc[k] <= 16'(MAX_MEL_VLC));
        fit_second_d[k] <= fit_second[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fits <= '0;
    else begin
      for (int k = 0; k < LANES; k++) begin
        if (fit_stage2[k]) begin
          if (fit_second_d[k])
            fits[LANES + k] <= mel_vlc_ok[k] & (total[k] <= {4'd0, limit});
          else
            fits[k] <= mel_vlc_ok[k] & (total[k] <= {4'd0, limit});
        end
      end
    end
  end

  // the selection waits for the fit stages after the last done of sweep 2
  logic [2:0] select_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_wait <= '0;
      select_valid <= 1'b0;
      select_found <= 1'b0;
      select_index <= '0;
    end else if (flushing) begin
      select_wait <= '0;
      select_valid <= 1'b0;
    end else begin
      select_valid <= 1'b0;
      if (sweep_end && !sweep_code && sweep_second)
        select_wait <= 3'd3;
      else if (select_wait != 0) begin
        select_wait <= select_wait - 1'b1;
        if (select_wait == 3'd1) begin
          select_valid <= 1'b1;
          select_found <= |fits;
          select_index <= '0;
          for (int j = CANDIDATES - 1; j >= 0; j--)
            if (fits[j])
              select_index <= CAND_BITS'(j);
        end
      end
    end
  end

  // block cycles: sweep 1 first read to the last MagSgn write
  logic        count_running;
  logic [15:0] count_sizing;
  logic        code_running;
  logic [15:0] count_coding;

  assign cycles_start = rd_en & read_tag.first & (sweep == 2'd1);
  assign cycles_handover = (reader == R_CODE) & frame_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_running <= 1'b0;
      count_sizing <= '0;
      code_running <= 1'b0;
      count_coding <= '0;
      max_cycles <= '0;
    end else if (clear) begin
      count_running <= 1'b0;
      code_running <= 1'b0;
    end else begin
      if (cycles_start) begin
        count_running <= 1'b1;
        count_sizing <= 16'd1;
      end else if (cycles_handover) begin
        count_running <= 1'b0;
      end else if (count_running && count_sizing != 16'hffff) begin
        count_sizing <= count_sizing + 1'b1;
      end

      if (cycles_handover) begin
        code_running <= 1'b1;
        count_coding <= (count_sizing == 16'hffff) ? count_sizing : count_sizing + 1'b1;
      end else if (code_running) begin
        if (code_done) begin
          code_running <= 1'b0;
          if (count_coding > max_cycles)
            max_cycles <= count_coding;
        end else if (count_coding != 16'hffff) begin
          count_coding <= count_coding + 1'b1;
        end
      end
    end
  end

  assign seq_busy = (reader != R_IDLE) | capture_valid | skid_valid | hold_valid | sweep_busy | code_running;

endmodule
