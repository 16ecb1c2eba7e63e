module hte_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_clk_port,   // smp_clk on the port registers' own branch
  input  logic        smp_clk_ready,  // smp_clk on the smp_ready register's own branch
  input  logic        smp_rst_n,
  input  logic        soft_reset,
  input  logic        mbist_hold,

  // sample port
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,

  // sample buffer writes
  output logic        wr_en,
  output logic        wr_half,
  output logic        wr_odd,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,

  // loaded halves
  output logic [1:0]  half_full,
  output logic [63:0] half_header,
  input  logic [1:0]  half_release,

  // status
  output logic        ingest_busy,
  output logic [15:0] blocks_in,
  output logic [15:0] rejected_count,
  output logic [15:0] stall_cycles
);

  localparam int FIFO_BITS = 4;
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;
  localparam int READY_LIMIT = FIFO_DEPTH - 4;

  typedef enum logic [2:0] {
    S_HEADER,
    S_PRODUCT,
    S_CHECK,
    S_WAIT,
    S_SAMPLES
  } state_t;

  // clear handshake, core side
  logic clear_request;
  logic request_q;
  logic release_q;
  logic request_ack;
  logic core_clear;
  logic pointer_clear;

  assign clear_request = soft_reset | mbist_hold;
  assign core_clear = clear_request | request_q | release_q;

  // The read pointer is cleared only once the port side has acknowledged and holds its clear.
  // The step to 0 changes several Gray bits at once, and seen outside that clear it would give
  // the port side a false FIFO level.
  assign pointer_clear = request_q & request_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b1;
      release_q <= 1'b0;
    end else if (request_q) begin
      if (request_ack && !clear_request) begin
        request_q <= 1'b0;
        release_q <= 1'b1;
      end
    end else if (release_q) begin
      if (!request_ack)
        release_q <= 1'b0;
    end else if (clear_request) begin
      request_q <= 1'b1;
    end
  end

  // clear handshake, port side
  logic request_at_smp;
  logic request_seen;
  logic pointer_wait;
  logic read_zero;
  logic smp_clear;

  hte_sync #(.WIDTH(1)) u_sync_request (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (request_q),
    .q     (request_at_smp)
  );

  hte_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_at_smp),
    .q     (request_ack)
  );

  // the port side stays cleared after its own reset until the core has completed one handshake
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      request_seen <= 1'b0;
    else if (request_at_smp)
      request_seen <= 1'b1;
  end

  // after the request falls the clear is held until the cleared read pointer has crossed
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      pointer_wait <= 1'b0;
    else
      pointer_wait <= request_at_smp | (pointer_wait & ~read_zero);
  end

  assign smp_clear = request_at_smp | (pointer_wait & ~read_zero) | ~request_seen;

  // port registers
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_ready;
  logic        port_take;

  always_ff @(posedge smp_clk_port or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_ready <= smp_ready;
    end
  end

  always_ff @(posedge smp_clk_port) begin
    port_data <= smp_data;
  end

  assign port_take = port_valid & port_ready;

  // ready with four entries of skid
  logic [FIFO_BITS:0] fifo_level;
  logic [FIFO_BITS+1:0] committed;

  assign committed = {1'b0, fifo_level} + {5'd0, port_take} + {5'd0, smp_valid & smp_ready};

  always_ff @(posedge smp_clk_ready or negedge smp_rst_n) begin
    if (!smp_rst_n)
      smp_ready <= 1'b0;
    else
      smp_ready <= ~smp_clear & (committed <= (FIFO_BITS + 2)'(READY_LIMIT));
  end

  // stall counter in gray code for the core side
  logic        port_armed;
  logic [15:0] stall_count;
  logic [15:0] stall_gray;
  logic [15:0] stall_gray_at_core;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      port_armed <= 1'b0;
      stall_count <= '0;
      stall_gray <= '0;
    end else begin
      if (smp_clear)
        port_armed <= 1'b0;
      else if (port_ready)
        port_armed <= 1'b1;
      if (port_valid && !port_ready && port_armed && !smp_clear && stall_count != 16'hffff)
        stall_count <= stall_count + 1'b1;
      stall_gray <= stall_count ^ (stall_count >> 1);
    end
  end

  hte_sync #(.WIDTH(16)) u_sync_stall (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stall_gray),
    .q     (stall_gray_at_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall_cycles <= '0;
    else
      for (int i = 0; i < 16; i++)
        stall_cycles[i] <= ^(stall_gray_at_core >> i);
  end

  // beat fifo
  logic        fifo_pop;
  logic [31:0] fifo_data;
  logic        fifo_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  hte_afifo #(.WIDTH(32), .DEPTH_BITS(FIFO_BITS)) u_fifo (
    .wr_clk      (smp_clk),
    .wr_rst_n    (smp_rst_n),
    .wr_clear    (smp_clear),
    .wr_en       (port_take & ~smp_clear),
    .wr_data     (port_data),
    .wr_level    (fifo_level),
    .wr_far_zero (read_zero),
    .rd_clk      (clk),
    .rd_rst_n    (rst_n),
    .rd_clear    (pointer_clear),
    .rd_en       (fifo_pop),
    .rd_data     (fifo_data),
    .rd_empty    (fifo_empty),
    .rd_far_zero ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // beat register
  state_t      state;
  logic        beat_valid;
  logic [31:0] beat;
  logic        consume;

  assign fifo_pop = ~core_clear & ~fifo_empty & (~beat_valid | consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (core_clear)
      beat_valid <= 1'b0;
    else if (fifo_pop)
      beat_valid <= 1'b1;
    else if (consume)
      beat_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fifo_pop)
      beat <= fifo_data;
  end

  // header fields
  logic [31:0] header;
  logic [9:0]  width_m1;
  logic [7:0]  height_m1;
  logic [3:0]  base_plane;
  logic [8:0]  groups;
  logic [7:0]  pair_rows;
  logic [12:0] product_low;
  logic [12:0] product_high;
  logic [9:0]  width_m2;
  logic        rejected;

  assign width_m1 = header[9:0];
  assign height_m1 = header[17:10];
  assign base_plane = header[21:18];
  assign groups = {1'b0, width_m1[9:2]} + 9'd1;
  assign pair_rows = {1'b0, height_m1[7:1]} + 8'd1;

  // W < 16, plane 15, or more than 512 words per SRAM
  logic reject_header;

  assign reject_header = (width_m1 < 10'd15) | (base_plane == 4'd15)
                         | ({4'd0, product_low} + {product_high, 4'd0} > 17'd512);

  // sample position
  logic [9:0]  column;
  logic [8:0]  row;
  logic [8:0]  row_base;
  logic [63:0] word;
  logic        second_only;

  logic [15:0] sample0;
  logic        last_column0;
  logic        end0;
  logic [1:0]  slot0;
  logic [63:0] word0;
  logic [63:0] word01;
  logic        complete0;
  logic        use1;
  logic [9:0]  column1;
  logic [8:0]  row1;
  logic        last_column1;
  logic        end1;
  logic        complete1;

  assign sample0 = second_only ? beat[31:16] : beat[15:0];
  assign last_column0 = (column == width_m1);
  assign end0 = last_column0 & (row[7:0] == height_m1);
  assign slot0 = column[1:0];
  assign complete0 = (slot0 == 2'd3) | last_column0;
  assign use1 = ~second_only & ~end0;

  assign column1 = last_column0 ? 10'd0 : column + 10'd1;
  assign row1 = last_column0 ? row + 9'd1 : row;
  assign last_column1 = last_column0 ? (width_m1 == 10'd0) : (column == width_m2);
  // end1 is only read when the first sample does not end its row, so both samples lie on one row
  assign end1 = last_column1 & (row[7:0] == height_m1);
  assign complete1 = (slot0 == 2'd2) | last_column1;

  always_comb begin
    word0 = word;
    // constant slot selects, because Verilator misreads the negative-offset select that Yosys writes for a variable one
    for (int k = 0; k < 4; k++)
      if (slot0 == 2'(k))
        word0[16*k +: 16] = sample0;
    word01 = word0;
    for (int k = 0; k < 4; k++)
      if (2'(slot0 + 2'd1) == 2'(k))
        word01[16*k +: 16] = beat[31:16];
  end

  // beat step
  logic        write_now;
  logic [63:0] write_word;
  logic        split;
  logic        block_end;
  logic [9:0]  column_next;
  logic [8:0]  row_next;
  logic [63:0] word_next;

  always_comb begin
    write_now = 1'b0;
    write_word = word0;
    split = 1'b0;
    block_end = 1'b0;
    column_next = column;
    row_next = row;
    word_next = word;
    if (complete0) begin
      write_now = 1'b1;
      word_next = '0;
      if (!use1) begin
        block_end = end0;
        column_next = last_column0 ? 10'd0 : column + 10'd1;
        row_next = last_column0 ? row + 9'd1 : row;
      end else if (last_column1) begin
        split = 1'b1;
        column_next = column1;
        row_next = row1;
      end else begin
        word_next = {48'd0, beat[31:16]};
        column_next = column1 + 10'd1;
        row_next = row1;
      end
    end else if (!use1) begin
      word_next = word0;
      column_next = column + 10'd1;
    end else begin
      write_now = complete1;
      write_word = word01;
      word_next = complete1 ? 64'd0 : word01;
      block_end = end1;
      column_next = last_column1 ? 10'd0 : column + 10'd2;
      row_next = last_column1 ? row + 9'd1 : row;
    end
  end

  assign consume = beat_valid & ((state == S_HEADER) | ((state == S_SAMPLES) & ~split));

  // block state
  logic       load_half;
  logic [1:0] full;
  logic [31:0] header_h0;
  logic [31:0] header_h1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_HEADER;
      header <= '0;
      product_low <= '0;
      product_high <= '0;
      width_m2 <= '0;
      rejected <= 1'b0;
      column <= '0;
      row <= '0;
      row_base <= '0;
      word <= '0;
      second_only <= 1'b0;
      load_half <= 1'b0;
      blocks_in <= '0;
      rejected_count <= '0;
    end else if (core_clear) begin
      state <= S_HEADER;
      second_only <= 1'b0;
      load_half <= 1'b0;
    end else begin
      case (state)
        S_HEADER: begin
          if (beat_valid) begin
            header <= beat;
            blocks_in <= blocks_in + 1'b1;
            state <= S_PRODUCT;
          end
        end
        S_PRODUCT: begin
          product_low <= groups * pair_rows[3:0];
          product_high <= groups * pair_rows[7:4];
          width_m2 <= width_m1 - 10'd1;
          state <= S_CHECK;
        end
        S_CHECK: begin
          rejected <= reject_header;
          if (reject_header)
            rejected_count <= rejected_count + 1'b1;
          state <= S_WAIT;
        end
        S_WAIT: begin
          if (!full[load_half]) begin
            column <= '0;
            row <= '0;
            row_base <= '0;
            word <= '0;
            second_only <= 1'b0;
            state <= S_SAMPLES;
          end
        end
        S_SAMPLES: begin
          if (beat_valid) begin
            column <= column_next;
            row <= row_next;
            word <= word_next;
            second_only <= split;
            if (row_next != row && row[0])
              row_base <= row_base + groups;
            if (block_end) begin
              load_half <= ~load_half;
              state <= S_HEADER;
            end
          end
        end
        default: state <= S_HEADER;
      endcase
    end
  end

  // sample buffer write registers
  logic block_loaded;

  assign block_loaded = (state == S_SAMPLES) & beat_valid & block_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= ~core_clear & (state == S_SAMPLES) & beat_valid & write_now & ~rejected;
  end

  always_ff @(posedge clk) begin
    wr_half <= load_half;
    wr_odd <= row[0];
    wr_addr <= row_base + {1'b0, column[9:2]};
    wr_data <= write_word;
  end

  // loaded halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      header_h0 <= '0;
      header_h1 <= '0;
    end else if (core_clear) begin
      full <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_release[h])
          full[h] <= 1'b0;
      end
      if (block_loaded) begin
        full[load_half] <= 1'b1;
        // bit 0 of W - 1 is not needed by the sequencer and carries the rejected flag
        if (load_half)
          header_h1 <= {header[31:1], rejected};
        else
          header_h0 <= {header[31:1], rejected};
      end
    end
  end

  assign half_full = full;
  assign half_header = {header_h1, header_h0};
  assign ingest_busy = (state != S_HEADER) | beat_valid | ~fifo_empty;

endmodule
