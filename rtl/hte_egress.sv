module hte_egress
  import hte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_clk_port,   // smp_clk on the output registers' own branch
  input  logic        smp_rst_n,
  input  logic        soft_reset,
  input  logic        mbist_hold,

  // frame descriptors
  input  logic        desc_valid,
  input  logic        desc_half,
  input  logic        desc_empty,
  input  logic        desc_rejected,
  input  logic [11:0] desc_length,
  input  logic [4:0]  desc_plane,
  output logic        desc_pop,

  // MagSgn half reads
  output logic        ms_rd_en,
  output logic        ms_rd_half,
  output logic [8:0]  ms_rd_addr,
  input  logic [63:0] ms_rd_data,
  output logic        ms_release,
  output logic        ms_release_half,

  // output port
  output logic        out_valid,
  output logic [15:0] out_data,

  // status
  output logic        egress_busy,
  output logic [15:0] blocks_out,
  output logic [15:0] last_length,
  output logic [15:0] last_status
);

  localparam int FIFO_BITS = 4;
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;

  typedef enum logic [1:0] {
    E_IDLE,
    E_LENGTH,
    E_STATUS,
    E_BODY
  } egress_t;

  // clear handshake, core side
  logic clear_request;
  logic request_q;
  logic release_q;
  logic request_ack;
  logic core_clear;
  logic pointer_clear;

  assign clear_request = soft_reset | mbist_hold;
  assign core_clear = clear_request | request_q | release_q;

  // The write pointer is cleared only once the port side has acknowledged and holds its clear.
  // The step to 0 changes several Gray bits at once, and seen outside that clear it would make
  // the port side send stale words.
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
  logic write_zero;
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

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      request_seen <= 1'b0;
    else if (request_at_smp)
      request_seen <= 1'b1;
  end

  // after the request falls the clear is held until the cleared write pointer has crossed
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      pointer_wait <= 1'b0;
    else
      pointer_wait <= request_at_smp | (pointer_wait & ~write_zero);
  end

  assign smp_clear = request_at_smp | (pointer_wait & ~write_zero) | ~request_seen;

  // beat fifo
  logic               push;
  logic [15:0]        push_data;
  logic [FIFO_BITS:0] fifo_level;
  logic               fifo_room;
  logic               pop;
  logic [15:0]        pop_data;
  logic               fifo_empty;

  assign fifo_room = (fifo_level < (FIFO_BITS + 1)'(FIFO_DEPTH));

  /* verilator lint_off PINCONNECTEMPTY */
  hte_afifo #(.WIDTH(16), .DEPTH_BITS(FIFO_BITS)) u_fifo (
    .wr_clk      (clk),
    .wr_rst_n    (rst_n),
    .wr_clear    (pointer_clear),
    .wr_en       (push),
    .wr_data     (push_data),
    .wr_level    (fifo_level),
    .wr_far_zero (),
    .rd_clk      (smp_clk),
    .rd_rst_n    (smp_rst_n),
    .rd_clear    (smp_clear),
    .rd_en       (pop),
    .rd_data     (pop_data),
    .rd_empty    (fifo_empty),
    .rd_far_zero (write_zero)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // output registers
  assign pop = ~smp_clear & ~fifo_empty;

  always_ff @(posedge smp_clk_port or negedge smp_rst_n) begin
    if (!smp_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= pop;
  end

  always_ff @(posedge smp_clk_port or negedge smp_rst_n) begin
    if (!smp_rst_n)
      out_data <= '0;
    else if (pop)
      out_data <= pop_data;
  end

  // framing
  egress_t     state;
  logic        frame_half;
  logic        frame_coded;
  logic [11:0] frame_length;
  logic [15:0] frame_status;
  logic [10:0] beat_index;
  logic [10:0] beat_last;
  logic [8:0]  word_last;
  logic [63:16] word;
  logic [1:0]  fetch_wait;
  logic        body_beat;
  logic        frame_end;
  logic [15:0] body_data;

  assign body_beat = (state == E_BODY) & fifo_room & ~core_clear
                     & ((beat_index[1:0] != 2'd0) | (fetch_wait == 2'd0));

  always_comb begin
    case (beat_index[1:0])
      2'd1: body_data = word[31:16];
      2'd2: body_data = word[47:32];
      2'd3: body_data = word[63:48];
      default: body_data = ms_rd_data[15:0];
    endcase
    if (beat_index == beat_last && frame_length[0])
      body_data[15:8] = 8'd0;
  end

  always_comb begin
    push = 1'b0;
    push_data = body_data;
    if (!core_clear && fifo_room) begin
      if (state == E_LENGTH) begin
        push = 1'b1;
        push_data = {4'd0, frame_length};
      end else if (state == E_STATUS) begin
        push = 1'b1;
        push_data = frame_status;
      end else if (body_beat) begin
        push = 1'b1;
      end
    end
  end

  assign frame_end = ((state == E_STATUS) & push & ~frame_coded)
                     | (body_beat & (beat_index == beat_last));

  assign desc_pop = (state == E_IDLE) & desc_valid & ~core_clear;

  // one word is read ahead: word 0 when the frame starts, word n + 1 when word n is taken
  always_comb begin
    ms_rd_en = 1'b0;
    ms_rd_addr = '0;
    if (desc_pop && !desc_empty && !desc_rejected && desc_length != 0) begin
      ms_rd_en = 1'b1;
    end else if (body_beat && beat_index[1:0] == 2'd0 && beat_index[10:2] != word_last) begin
      ms_rd_en = 1'b1;
      ms_rd_addr = beat_index[10:2] + 9'd1;
    end
  end

  assign ms_rd_half = (state == E_IDLE) ? desc_half : frame_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= E_IDLE;
      frame_half <= 1'b0;
      frame_coded <= 1'b0;
      frame_length <= '0;
      frame_status <= '0;
      beat_index <= '0;
      beat_last <= '0;
      word_last <= '0;
      fetch_wait <= '0;
    end else if (core_clear) begin
      state <= E_IDLE;
      fetch_wait <= '0;
    end else begin
      if (ms_rd_en)
        fetch_wait <= 2'd1;
      else if (fetch_wait != 0)
        fetch_wait <= fetch_wait - 1'b1;

      case (state)
        E_IDLE: begin
          if (desc_pop) begin
            frame_half <= desc_half;
            frame_coded <= (desc_length != 0);
            frame_length <= desc_length;
            frame_status <= '0;
            frame_status[4:0] <= desc_plane;
            frame_status[STATUS_EMPTY] <= desc_empty;
            frame_status[STATUS_REJECTED] <= desc_rejected;
            beat_index <= '0;
            beat_last <= 11'((desc_length + 12'd1) >> 1) - 11'd1;
            word_last <= 9'((desc_length - 12'd1) >> 3);
            state <= E_LENGTH;
          end
        end
        E_LENGTH: begin
          if (push)
            state <= E_STATUS;
        end
        E_STATUS: begin
          if (push)
            state <= frame_coded ? E_BODY : E_IDLE;
        end
        E_BODY: begin
          if (body_beat) begin
            beat_index <= beat_index + 11'd1;
            if (beat_index == beat_last)
              state <= E_IDLE;
          end
        end
        default: state <= E_IDLE;
      endcase
    end
  end

  // the first beat of a word is sent straight from the read data, so only the other three are held
  always_ff @(posedge clk) begin
    if (body_beat && beat_index[1:0] == 2'd0)
      word <= ms_rd_data[63:16];
  end

  // half release and frame counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_release <= 1'b0;
      ms_release_half <= 1'b0;
      blocks_out <= '0;
      last_length <= '0;
      last_status <= '0;
    end else begin
      ms_release <= ~core_clear & frame_end & frame_coded;
      ms_release_half <= frame_half;
      if (!core_clear && frame_end) begin
        blocks_out <= blocks_out + 1'b1;
        last_length <= {4'd0, frame_length};
        last_status <= frame_status;
      end
    end
  end

  assign egress_busy = (state != E_IDLE) | desc_valid | (fifo_level != 0);

endmodule
