module hte_sram_tp256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // read port A
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  // write port B
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // memory BIST, writes on port B and reads on port A
  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en_q;
  logic        bist_men_a_q;
  logic        bist_men_b_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic        bist_wdata_q;
  logic        compare;
  logic        compare_word;
  logic        expect_word;
  logic [31:0] read_word;
  logic [31:0] unused_b_dout;

  // BIST port registers
  // The engine's bus reaches every macro, so it is registered here and each macro's BIST
  // pins are driven from flops placed beside it. The collar compares one cycle later.
  // Kept, because synthesis would otherwise merge the equal registers of all wrappers
  // back into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_a_q <= 1'b0;
      bist_men_b_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_wdata_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_a_q <= bist_en & bist_sel & bist_ren;
      bist_men_b_q <= bist_en & bist_sel & bist_wen;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_wdata_q <= bist_wdata;
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_a_q),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_men_b_q),
    .B_BIST_WEN  (bist_wen_q),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({32{bist_wdata_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // collar
  // The read word is captured first and compared a cycle later, because the macro's read
  // leaves too little of the period for a 32-bit compare behind it.
  always_ff @(posedge clk) begin
    read_word <= rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_word <= 1'b0;
      expect_word <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare <= bist_men_a_q;
      compare_word <= compare;
      expect_word <= bist_expect;
      if (bist_clear)
        bist_fail <= 1'b0;
      else if (compare_word && (read_word != {32{expect_word}}))
        bist_fail <= 1'b1;
    end
  end

endmodule
