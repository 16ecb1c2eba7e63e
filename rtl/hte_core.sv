module hte_core
  import hte_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // sample and output ports
  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,
  output logic        out_clk,
  output logic        out_valid,
  output logic [15:0] out_data,

  // test access port
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  // register port
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // boundary register cells in pad ring order, TAP pins excluded
  localparam int BOUNDARY_BITS = 59;
  localparam int CELL_SMP_READY = 17;
  localparam int CELL_OUT_DATA_LOW = 37;
  localparam int CELL_OUT_CLK = 45;
  localparam int CELL_OUT_VALID = 46;
  localparam int CELL_OUT_DATA_HIGH = 47;
  localparam int CELL_SPI_MISO = 55;
  localparam logic [BOUNDARY_BITS-1:0] OUTPUT_CELLS =
    (59'd1 << CELL_SMP_READY) |
    (59'hff << CELL_OUT_DATA_LOW) |
    (59'd1 << CELL_OUT_CLK) |
    (59'd1 << CELL_OUT_VALID) |
    (59'hff << CELL_OUT_DATA_HIGH) |
    (59'd1 << CELL_SPI_MISO);

  // clocks and resets
  logic [3:0]             clk_group;
  logic                   smp_clk_in;
  logic                   smp_clk_out;
  logic                   smp_clk_in_port;
  logic                   smp_clk_ready;
  logic                   smp_clk_out_port;
  logic                   smp_clk_east;
  logic                   smp_clk_observe;
  logic                   core_rst_n;
  logic                   smp_rst_n;
  logic                   tap_test_mode;
  logic                   test_mode;
  logic                   scan_en;
  logic [7:0]             scan_out;
  logic [LANES-1:0]       lane_clk;
  logic [LANES-1:0]       lane_streams_clk;
  logic [LANES-1:0]       lane_clk_en;
  logic                   gate_en_ctrl;

  // control
  logic                   soft_reset;
  logic                   tap_extest;
  logic                   extest;
  logic [BOUNDARY_BITS-1:0] boundary_capture;
  logic [BOUNDARY_BITS-1:0] boundary_update;
  logic                   mbist_request;
  logic                   mbist_ack;
  logic                   mbist_running;
  logic                   mbist_done;
  logic [SRAMS-1:0]       mbist_fail;

  // memory BIST bus
  logic                   bist_en;
  logic [SRAMS-1:0]       bist_sel;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [8:0]             bist_addr;
  logic                   bist_wdata;
  logic                   bist_expect;
  logic                   bist_clear;
  logic [SRAMS-1:0]       bist_fail;

  // ingest to sample buffer and sequencer
  logic                   wr_en;
  logic                   wr_half;
  logic                   wr_odd;
  logic [8:0]             wr_addr;
  logic [63:0]            wr_data;
  logic [1:0]             half_full;
  logic [63:0]            half_header;
  logic [1:0]             half_release;
  logic                   rd_en;
  logic                   rd_half;
  logic [8:0]             rd_addr;
  logic [63:0]            rd_even;
  logic [63:0]            rd_odd;

  // sequencer to lanes
  logic [LANES-1:0]       lane_valid;
  logic                   lane_hold;
  logic                   lane_first;
  logic                   lane_last;
  logic                   lane_row_first;
  logic                   lane_row_start;
  logic                   lane_row_end;
  logic                   lane_q1_present;
  logic [7:0]             lane_col;
  logic [63:0]            lane_even;
  logic [63:0]            lane_odd;
  logic [5*LANES-1:0]     lane_plane;
  logic                   lane_code;

  // lane results
  logic [2*LANES-1:0]     lane_ms_wcount;
  logic [192*LANES-1:0]   lane_ms_words;
  logic [LANES-1:0]       lane_mel_wvalid;
  logic [32*LANES-1:0]    lane_mel_word;
  logic [2*LANES-1:0]     lane_vlc_wcount;
  logic [64*LANES-1:0]    lane_vlc_words;
  logic [LANES-1:0]       lane_done;
  logic [15*LANES-1:0]    lane_ms_len;
  logic [15*LANES-1:0]    lane_mel_len;
  logic [15*LANES-1:0]    lane_vlc_len;

  // frames
  logic                   frame_valid;
  logic                   frame_coded;
  logic                   frame_empty;
  logic                   frame_rejected;
  logic [4:0]             frame_plane;
  logic                   frame_ready;
  logic                   code_done;
  logic                   desc_valid;
  logic                   desc_half;
  logic                   desc_empty;
  logic                   desc_rejected;
  logic [11:0]            desc_length;
  logic [4:0]             desc_plane;
  logic                   desc_pop;
  logic                   ms_rd_en;
  logic                   ms_rd_half;
  logic [8:0]             ms_rd_addr;
  logic [63:0]            ms_rd_data;
  logic                   ms_release;
  logic                   ms_release_half;

  // status
  logic                   ingest_busy;
  logic                   seq_busy;
  logic                   stream_busy;
  logic                   egress_busy;
  logic [15:0]            blocks_in;
  logic [15:0]            blocks_out;
  logic [15:0]            rejected_count;
  logic [15:0]            last_length;
  logic [15:0]            last_status;
  logic [15:0]            max_cycles;
  logic [15:0]            stall_cycles;

  // functional outputs ahead of the test muxes
  logic                   smp_ready_func;
  logic                   out_valid_func;
  logic [15:0]            out_data_func;
  logic                   spi_miso_func;
  logic [15:0]            out_data_system;

  // test mode anchors
  // Kept buffers give the constraints one pin each on which to hold the mode.
  hte_scan_port u_test_mode (
    .d (tap_test_mode),
    .q (test_mode)
  );

  hte_scan_port u_extest (
    .d (tap_extest),
    .q (extest)
  );

  // scan enable
  // The kept buffer gives the scan insertion script one net to find, and smp_valid
  // doubles as scan enable only while the TAP holds SCAN_MODE.
  hte_scan_port u_scan_enable (
    .d (test_mode & smp_valid),
    .q (scan_en)
  );

  hte_clkrst u_clkrst (
    .core_clk      (core_clk),
    .smp_clk       (smp_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .lane_clk_en   (lane_clk_en),
    .gate_en_ctrl  (gate_en_ctrl),
    .mbist_running (mbist_running),
    .clk_group     (clk_group),
    .smp_clk_in    (smp_clk_in),
    .smp_clk_out   (smp_clk_out),
    .smp_clk_in_port  (smp_clk_in_port),
    .smp_clk_ready    (smp_clk_ready),
    .smp_clk_out_port (smp_clk_out_port),
    .smp_clk_east     (smp_clk_east),
    .smp_clk_observe  (smp_clk_observe),
    .core_rst_n    (core_rst_n),
    .smp_rst_n     (smp_rst_n)
  );

  // ingest side, group 2
  hte_ingest u_ingest (
    .clk            (clk_group[2]),
    .rst_n          (core_rst_n),
    .smp_clk        (smp_clk_in),
    .smp_clk_port   (smp_clk_in_port),
    .smp_clk_ready  (smp_clk_ready),
    .smp_rst_n      (smp_rst_n),
    .soft_reset     (soft_reset),
    .mbist_hold     (mbist_running),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready_func),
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
    .clk         (clk_group[2]),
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
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[SRAM_SAMPLE_H0_EVEN +: 4])
  );

  hte_sequencer u_seq (
    .clk             (clk_group[2]),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_running),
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

  // lanes on groups 0 and 1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clk
    assign lane_clk[lane] = clk_group[lane_front_group(lane)];
    assign lane_streams_clk[lane] = clk_group[lane_streams_group(lane)];
  end

  hte_lane u_lane [LANES-1:0] (
    .clk             (lane_clk),
    .clk_streams     (lane_streams_clk),
    .rst_n           (core_rst_n),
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
    .lane_code       (lane_code),
    .ms_wcount       (lane_ms_wcount),
    .ms_words        (lane_ms_words),
    .mel_wvalid      (lane_mel_wvalid),
    .mel_word        (lane_mel_word),
    .vlc_wcount      (lane_vlc_wcount),
    .vlc_words       (lane_vlc_words),
    .done            (lane_done),
    .ms_len          (lane_ms_len),
    .mel_len         (lane_mel_len),
    .vlc_len         (lane_vlc_len),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel[SRAM_ROW_STORE_0 +: LANES]),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr[7:0]),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[SRAM_ROW_STORE_0 +: LANES])
  );

  // only lane 0 streams are stored, other lanes report lengths alone
  if (LANES > 1) begin : g_sizing_only
    logic unused_streams;
    assign unused_streams = ^{
      lane_ms_wcount[2*LANES-1:2], lane_ms_words[192*LANES-1:192],
      lane_mel_wvalid[LANES-1:1], lane_mel_word[32*LANES-1:32],
      lane_vlc_wcount[2*LANES-1:2], lane_vlc_words[64*LANES-1:64]
    };
  end

  // output side, group 3
  hte_stream_buf u_stream (
    .clk             (clk_group[3]),
    .rst_n           (core_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_running),
    .ms_wcount       (lane_ms_wcount[1:0]),
    .ms_words        (lane_ms_words[191:0]),
    .mel_wvalid      (lane_mel_wvalid[0]),
    .mel_word        (lane_mel_word[31:0]),
    .vlc_wcount      (lane_vlc_wcount[1:0]),
    .vlc_words       (lane_vlc_words[63:0]),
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
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[SRAM_MAGSGN_H0 +: 4])
  );

  hte_egress u_egress (
    .clk             (clk_group[3]),
    .rst_n           (core_rst_n),
    .smp_clk         (smp_clk_out),
    .smp_clk_port    (smp_clk_out_port),
    .smp_rst_n       (smp_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_running),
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
    .out_valid       (out_valid_func),
    .out_data        (out_data_func),
    .egress_busy     (egress_busy),
    .blocks_out      (blocks_out),
    .last_length     (last_length),
    .last_status     (last_status)
  );

  // register port
  hte_spi u_spi (
    .clk            (clk_group[3]),
    .rst_n          (core_rst_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso_func),
    .gate_en_ctrl   (gate_en_ctrl),
    .soft_reset     (soft_reset),
    .ingest_busy    (ingest_busy),
    .coder_busy     (seq_busy | stream_busy),
    .egress_busy    (egress_busy),
    .mbist_running  (mbist_running),
    .blocks_in      (blocks_in),
    .blocks_out     (blocks_out),
    .rejected_count (rejected_count),
    .last_length    (last_length),
    .last_status    (last_status),
    .max_cycles     (max_cycles),
    .stall_cycles   (stall_cycles)
  );

  // test access
  hte_tap #(
    .BOUNDARY_BITS (BOUNDARY_BITS),
    .OUTPUT_CELLS  (OUTPUT_CELLS)
  ) u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (tap_test_mode),
    .extest           (tap_extest),
    .boundary_capture (boundary_capture),
    .boundary_update  (boundary_update),
    .mbist_request    (mbist_request),
    .mbist_ack        (mbist_ack),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  hte_mbist u_mbist (
    .clk         (clk_group[3]),
    .rst_n       (core_rst_n),
    .request     (mbist_request),
    .ack         (mbist_ack),
    .running     (mbist_running),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // scan outputs
  // Each chain end is a kept buffer with its input tied low here. The stitch script
  // reconnects the input to the last flop of the chain after placement.
  hte_scan_port u_scan_out_0 (.d(1'b0), .q(scan_out[0]));
  hte_scan_port u_scan_out_1 (.d(1'b0), .q(scan_out[1]));
  hte_scan_port u_scan_out_2 (.d(1'b0), .q(scan_out[2]));
  hte_scan_port u_scan_out_3 (.d(1'b0), .q(scan_out[3]));
  hte_scan_port u_scan_out_4 (.d(1'b0), .q(scan_out[4]));
  hte_scan_port u_scan_out_5 (.d(1'b0), .q(scan_out[5]));
  hte_scan_port u_scan_out_6 (.d(1'b0), .q(scan_out[6]));
  hte_scan_port u_scan_out_7 (.d(1'b0), .q(scan_out[7]));

  assign out_data_system = {out_data_func[15:8], test_mode ? scan_out : out_data_func[7:0]};

  // boundary capture, inputs at the pad and outputs ahead of the EXTEST mux
  assign boundary_capture = {
    spi_sclk, spi_cs_n, spi_mosi, spi_miso_func,
    out_data_system[15:8], out_valid_func, smp_clk_observe, out_data_system[7:0],
    smp_data[31:14],
    smp_clk_observe, smp_ready_func, smp_valid, smp_data[13:0], rst_n, core_clk
  };

  // output pads, driven from the boundary update stage under EXTEST
  assign smp_ready = extest ? boundary_update[CELL_SMP_READY] : smp_ready_func;
  assign out_valid = extest ? boundary_update[CELL_OUT_VALID] : out_valid_func;
  assign out_data[7:0] = extest ? boundary_update[CELL_OUT_DATA_LOW +: 8] : out_data_system[7:0];
  assign out_data[15:8] = extest ? boundary_update[CELL_OUT_DATA_HIGH +: 8] : out_data_system[15:8];
  assign spi_miso = extest ? boundary_update[CELL_SPI_MISO] : spi_miso_func;

  hte_clkmux u_out_clock_mux (
    .clk_0  (smp_clk_east),
    .clk_1  (boundary_update[CELL_OUT_CLK]),
    .select (extest),
    .clk    (out_clk)
  );

endmodule
