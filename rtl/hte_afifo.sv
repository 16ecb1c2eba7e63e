module hte_afifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_BITS = 4
) (
  input  logic                wr_clk,
  input  logic                wr_rst_n,
  input  logic                wr_clear,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic [DEPTH_BITS:0] wr_level,
  output logic                wr_far_zero,

  input  logic                rd_clk,
  input  logic                rd_rst_n,
  input  logic                rd_clear,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_empty,
  output logic                rd_far_zero
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_BITS:0] wr_bin;
  logic [DEPTH_BITS:0] wr_gray;
  logic [DEPTH_BITS:0] wr_bin_next;
  logic [DEPTH_BITS:0] rd_bin;
  logic [DEPTH_BITS:0] rd_gray;
  logic [DEPTH_BITS:0] rd_bin_next;
  logic [DEPTH_BITS:0] rd_gray_at_wr;
  logic [DEPTH_BITS:0] rd_bin_at_wr;
  logic [DEPTH_BITS:0] wr_gray_at_rd;

  // write side
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en)
      memory[wr_bin[DEPTH_BITS-1:0]] <= wr_data;
  end

  hte_sync #(.WIDTH(DEPTH_BITS + 1)) u_sync_rd (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // gray to binary is registered, which adds one cycle to the level the writer sees
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)
      rd_bin_at_wr <= '0;
    else if (wr_clear)
      rd_bin_at_wr <= '0;
    else
      for (int i = 0; i <= DEPTH_BITS; i++)
        rd_bin_at_wr[i] <= ^(rd_gray_at_wr >> i);
  end

  assign wr_level = wr_bin - rd_bin_at_wr;

  // read side
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  hte_sync #(.WIDTH(DEPTH_BITS + 1)) u_sync_wr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_empty = (wr_gray_at_rd == rd_gray);
  assign rd_data = memory[rd_bin[DEPTH_BITS-1:0]];

  // other side's pointer seen at 0
  assign wr_far_zero = (rd_gray_at_wr == '0);
  assign rd_far_zero = (wr_gray_at_rd == '0);

endmodule
