module hte_sram_sp512x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_sel,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic        bist_wdata_q;
  logic        compare;
  logic        compare_word;
  logic        expect_word;
  logic [63:0] read_word;

  // BIST port registers
  // The engine's bus reaches every macro, so it is registered here and each macro's BIST
  // pins are driven from flops placed beside it. The collar compares one cycle later.
  // Kept, because synthesis would otherwise merge the equal registers of all wrappers
  // back into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_wdata_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_en & bist_sel;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_wdata_q <= bist_wdata;
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_wdata_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // collar
  // The read word is captured first and compared a cycle later, because the macro's read
  // leaves too little of the period for a 64-bit compare behind it.
  always_ff @(posedge clk) begin
    read_word <= rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_word <= 1'b0;
      expect_word <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare <= bist_men_q & bist_ren_q;
      compare_word <= compare;
      expect_word <= bist_expect;
      if (bist_clear)
        bist_fail <= 1'b0;
      else if (compare_word && (read_word != {64{expect_word}}))
        bist_fail <= 1'b1;
    end
  end

endmodule
