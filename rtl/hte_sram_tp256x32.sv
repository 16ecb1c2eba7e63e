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

  logic bist_men;
  logic compare;
  logic compare_word;
  logic expect_word;
  logic [31:0] read_word;
  logic [31:0] unused_b_dout;

  assign bist_men = bist_en & bist_sel;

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
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & bist_ren),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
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
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men & bist_wen),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_wdata}}),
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
      compare <= bist_men & bist_ren;
      compare_word <= compare;
      expect_word <= bist_expect;
      if (bist_clear)
        bist_fail <= 1'b0;
      else if (compare_word && (read_word != {32{expect_word}}))
        bist_fail <= 1'b1;
    end
  end

endmodule
