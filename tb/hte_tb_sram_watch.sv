// One port of a macro as the macro sees it on its rising clock edge. A port is
// busy in a cycle when its functional MEN or its BIST MEN is high.
module hte_tb_sram_port_watch (
  input logic clk,
  input logic men,
  input logic ren,
  input logic bist_en,
  input logic bist_men
);

  import hte_tb_sram_pkg::*;

  int index;
  bit sample_buffer;
  bit seen;
  logic enable_before;
  logic busy_before;
  int resets_before;

  initial begin
    index = register_port($sformatf("%m"));
    sample_buffer = has_text(port_name[index], "u_sbuf.");
    seen = 1'b0;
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
    if (seen && bist_en === 1'b1 && enable_before === 1'b0)
      enable_rises[index]++;
    if (seen && bist_en === 1'b0 && enable_before === 1'b1)
      enable_falls[index]++;
    if (men === 1'b1 && bist_en === 1'b0)
      accesses[index]++;

    // a sweep reads one even and one odd word per cycle
    if (armed && sample_buffer && men === 1'b1 && ren === 1'b1 && bist_en === 1'b0) begin
      if (sample_read_time != $realtime) begin
        sample_read_time = $realtime;
        sample_reads = 0;
      end
      sample_reads++;
      if (sample_reads > 2)
        report($sformatf("%0d sample buffer SRAMs read in one cycle", sample_reads));
    end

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
  input logic a_ren,
  input logic a_bist_en,
  input logic a_bist_men,
  input logic b_clk,
  input logic b_men,
  input logic b_ren,
  input logic b_bist_en,
  input logic b_bist_men
);

  hte_tb_sram_port_watch u_port_a (
    .clk      (a_clk),
    .men      (a_men),
    .ren      (a_ren),
    .bist_en  (a_bist_en),
    .bist_men (a_bist_men)
  );

  if (TWO_PORTS) begin : g_port_b
    hte_tb_sram_port_watch u_port_b (
      .clk      (b_clk),
      .men      (b_men),
      .ren      (b_ren),
      .bist_en  (b_bist_en),
      .bist_men (b_bist_men)
    );
  end

endmodule

// every macro, in RTL and in netlists alike, by its kit module name
bind RM_IHPSG13_1P_512x64_c2_bm_bist hte_tb_sram_watch u_tb_watch (
  .a_clk (A_CLK), .a_men (A_MEN), .a_ren (A_REN), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
  .b_clk (1'b0), .b_men (1'b0), .b_ren (1'b0), .b_bist_en (1'b0), .b_bist_men (1'b0)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist hte_tb_sram_watch u_tb_watch (
  .a_clk (A_CLK), .a_men (A_MEN), .a_ren (A_REN), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
  .b_clk (1'b0), .b_men (1'b0), .b_ren (1'b0), .b_bist_en (1'b0), .b_bist_men (1'b0)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist hte_tb_sram_watch #(.TWO_PORTS (1'b1)) u_tb_watch (
  .a_clk (A_CLK), .a_men (A_MEN), .a_ren (A_REN), .a_bist_en (A_BIST_EN), .a_bist_men (A_BIST_MEN),
  .b_clk (B_CLK), .b_men (B_MEN), .b_ren (B_REN), .b_bist_en (B_BIST_EN), .b_bist_men (B_BIST_MEN)
);
