// One port of a macro as the macro sees it on its rising clock edge. A port is
// busy in a cycle when its functional MEN or its BIST MEN is high.
module hte_tb_sram_port_watch (
  input logic clk,
  input logic men,
  input logic bist_en,
  input logic bist_men
);

  import hte_tb_sram_pkg::*;

  int index;
  bit seen;
  logic enable_before;
  logic busy_before;
  int resets_before;
  int idle_edges;

  initial begin
    index = register_port($sformatf("%m"));
    seen = 1'b0;
    idle_edges = 0;
  end

  always @(posedge clk) begin
    logic busy;
    busy = men | bist_men;
    clock_edges[index]++;

    // the macro allows no access in the cycle before or after a change of BIST_EN
    if (armed && seen && resets == resets_before && !$isunknown({bist_en, enable_before})
        && bist_en !== enable_before) begin
      if (busy_before !== 1'b0)
        report($sformatf("%s accessed in the cycle before BIST_EN changed to %b", port_name[index], bist_en));
      if (busy !== 1'b0)
        report($sformatf("%s accessed in the first cycle after BIST_EN changed to %b", port_name[index], bist_en));
    end
    if (seen && bist_en === 1'b1 && enable_before === 1'b0) begin
      enable_rises[index]++;
      idle_before_rise[index] = idle_edges;
    end
    if (seen && bist_en === 1'b0 && enable_before === 1'b1)
      enable_falls[index]++;
    idle_edges = (busy === 1'b0) ? idle_edges + 1 : 0;

    seen = 1'b1;
    enable_before = bist_en;
    busy_before = busy;
    resets_before = resets;
  end

endmodule

module hte_tb_sram_watch #(
  parameter bit TWO_PORTS = 1'b0
) (
  input logic a_clk,
  input logic a_men,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic b_clk,
  input logic b_men,
  input logic b_bist_en,
  input logic b_bist_men
);

  hte_tb_sram_port_watch u_port_a (
    .clk      (a_clk),
    .men      (a_men),
    .bist_en  (a_bist_en),
    .bist_men (a_bist_men)
  );

  if (TWO_PORTS) begin : g_port_b
    hte_tb_sram_port_watch u_port_b (
      .clk      (b_clk),
      .men      (b_men),
      .bist_en  (b_bist_en),
      .bist_men (b_bist_men)
    );
  end

endmodule

// every macro, in RTL and in netlists alike, by its kit module name
bind RM_IHPSG13_1P_512x64_c2_bm_bist hte_tb_sram_watch u_tb_watch (
  .a_clk (A_CLK), .a_men (A_MEN), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
  .b_clk (1'b0), .b_men (1'b0), .b_bist_en (1'b0), .b_bist_men (1'b0)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist hte_tb_sram_watch u_tb_watch (
  .a_clk (A_CLK), .a_men (A_MEN), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
  .b_clk (1'b0), .b_men (1'b0), .b_bist_en (1'b0), .b_bist_men (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist hte_tb_sram_watch #(.TWO_PORTS (1'b1)) u_tb_watch (
  .a_clk (A_CLK), .a_men (A_MEN), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
  .b_clk (B_CLK), .b_men (B_MEN), .b_bist_en (B_BIST_EN), .b_bist_men (B_BIST_MEN)
);
