// where +sram_fault puts the stuck bit, and the memory test's reads of its word
module hte_tb_sram_fault #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                    clk,
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_ren,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  output bit                      stuck,
  output int                      address,
  output int                      data_bit
);

  import hte_tb_sram_pkg::*;

  bit faulty;

  // A word or bit beyond the macro places no fault, because the model's array would
  // wrap it onto another cell.
  initial begin
    int sram;
    faulty = 1'b0;
    if (fault_plusarg(sram, address, data_bit))
      faulty = fail_bit($sformatf("%m")) == sram && address >= 0 && address < 2 ** ADDRESS_BITS
               && data_bit >= 0 && data_bit < DATA_BITS;
  end

  assign stuck = faulty && !fault_removed;

  always @(posedge clk)
    if (stuck && bist_en && bist_men && bist_ren && int'(bist_addr) == address)
      fault_reads++;

endmodule

// A cell stuck at 1 is set again on every falling clock edge, so each read at the next
// rising edge returns 1 whatever was written. The model's array is found upward, by its
// instance name inside the macro, which holds in RTL and in flattened netlists. The
// single-port and two-port models name it differently, and Verilator resolves such a
// name even in a generate branch that is not built, so each model has its own module.
module hte_tb_sram_fault_sp #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input logic                    clk,
  input logic                    bist_en,
  input logic                    bist_men,
  input logic                    bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_addr
);

  bit stuck;
  int address;
  int data_bit;

  hte_tb_sram_fault #(.ADDRESS_BITS (ADDRESS_BITS), .DATA_BITS (DATA_BITS)) u_fault (
    .clk       (clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .stuck     (stuck),
    .address   (address),
    .data_bit  (data_bit)
  );

  always @(negedge clk)
    if (stuck)
      i_SRAM_1P_behavioral_bm_bist.memory[address][data_bit] = 1'b1;

endmodule

module hte_tb_sram_fault_tp #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input logic                    clk,
  input logic                    bist_en,
  input logic                    bist_men,
  input logic                    bist_ren,
  input logic [ADDRESS_BITS-1:0] bist_addr
);

  bit stuck;
  int address;
  int data_bit;

  hte_tb_sram_fault #(.ADDRESS_BITS (ADDRESS_BITS), .DATA_BITS (DATA_BITS)) u_fault (
    .clk       (clk),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .stuck     (stuck),
    .address   (address),
    .data_bit  (data_bit)
  );

  always @(negedge clk)
    if (stuck)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[address][data_bit] = 1'b1;

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist hte_tb_sram_fault_sp #(.ADDRESS_BITS (9), .DATA_BITS (64)) u_tb_fault (
  .clk (A_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_addr (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist hte_tb_sram_fault_sp #(.ADDRESS_BITS (8), .DATA_BITS (32)) u_tb_fault (
  .clk (A_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_addr (A_BIST_ADDR)
);

// the row store's BIST reads use port A
bind RM_IHPSG13_2P_256x32_c2_bm_bist hte_tb_sram_fault_tp #(.ADDRESS_BITS (8), .DATA_BITS (32)) u_tb_fault (
  .clk (A_CLK), .bist_en (A_BIST_EN), .bist_men (A_BIST_MEN), .bist_ren (A_BIST_REN), .bist_addr (A_BIST_ADDR)
);
