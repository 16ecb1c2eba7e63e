module hte_row_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [23:0] rd_data,

  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [23:0] wr_data,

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

  logic        read;
  logic        write;
  logic [31:0] sram_data;
  logic [23:0] capture;
  logic [23:0] shadow;
  logic        fresh;

  assign read = rd_en & ~hold;
  assign write = wr_en & ~hold;

  hte_sram_tp256x32 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_en       (read),
    .rd_addr     (rd_addr),
    .rd_data     (sram_data),
    .wr_en       (write),
    .wr_addr     (wr_addr),
    .wr_data     ({8'd0, wr_data}),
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

  // capture at the macro pins
  always_ff @(posedge clk)
    capture <= sram_data[23:0];

  // The macro keeps its output until the next read, but the next pair's read can
  // land while this pair is held, so the first captured word is kept in a shadow.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fresh <= 1'b0;
    else
      fresh <= ~hold;

  always_ff @(posedge clk)
    if (fresh)
      shadow <= capture;

  assign rd_data = fresh ? capture : shadow;

  logic [7:0] unused_data;
  assign unused_data = sram_data[31:24];

endmodule
