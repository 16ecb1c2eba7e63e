module hte_sample_buf
  import hte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // ingest writes
  input  logic              wr_en,
  input  logic              wr_half,
  input  logic              wr_odd,
  input  logic [8:0]        wr_addr,
  input  logic [63:0]       wr_data,

  // sequencer reads
  input  logic              rd_en,
  input  logic              rd_half,
  input  logic [8:0]        rd_addr,
  output logic [63:0]       rd_even,
  output logic [63:0]       rd_odd,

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

  // SRAM index = 2 * half + odd
  logic [3:0]  write_sel;
  logic [3:0]  read_sel;
  logic [63:0] dout [4];
  logic [63:0] capture [4];
  logic        read_half_d1;
  logic        read_half_d2;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    assign write_sel[m] = wr_en & (wr_half == m[1]) & (wr_odd == m[0]);
    assign read_sel[m] = rd_en & (rd_half == m[1]);

    hte_sram_sp512x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (write_sel[m] | read_sel[m]),
      .wen         (write_sel[m]),
      .ren         (read_sel[m]),
      .addr        (write_sel[m] ? wr_addr : rd_addr),
      .wdata       (wr_data),
      .wmask       ({64{1'b1}}),
      .rdata       (dout[m]),
      .bist_en     (bist_en),
      .bist_sel    (bist_sel[SRAM_SAMPLE_H0_EVEN + m]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[m])
    );

    // capture at the macro pins, no logic in front
    always_ff @(posedge clk) begin
      capture[m] <= dout[m];
    end
  end

  // half of the word now in the capture registers
  always_ff @(posedge clk) begin
    if (rd_en)
      read_half_d1 <= rd_half;
    read_half_d2 <= read_half_d1;
  end

  assign rd_even = read_half_d2 ? capture[2] : capture[0];
  assign rd_odd = read_half_d2 ? capture[3] : capture[1];

  // the ingest fills one half while the sequencer reads the other
  always_ff @(posedge clk) begin
    assert (!(wr_en && rd_en && wr_half == rd_half));
  end

endmodule
