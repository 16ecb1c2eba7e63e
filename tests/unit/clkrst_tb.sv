`timescale 1ns/1ps

module clkrst_tb;
  import hte_pkg::*;

  logic             core_clk = 1'b0;
  logic             smp_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [LANES-1:0] lane_clk_en = '0;
  logic             gate_en_ctrl = 1'b1;
  logic             mbist_running = 1'b0;
  logic [3:0]       clk_group;
  logic             smp_clk_in;
  logic             smp_clk_out;
  logic             core_rst_n;
  logic             smp_rst_n;

  logic [3:0]       pulsed = 4'd0;
  int               errors = 0;

  always #5 core_clk = ~core_clk;
  always #5.3 smp_clk = ~smp_clk;

  hte_clkrst dut (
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
    .core_rst_n    (core_rst_n),
    .smp_rst_n     (smp_rst_n)
  );

  for (genvar group = 0; group < 4; group++) begin : g_watch
    always @(posedge clk_group[group])
      pulsed[group] = 1'b1;
  end

  // groups that pulsed on the next pad cycle; inputs change 1 ns after the edge
  task automatic pad_cycle(output logic [3:0] groups);
    pulsed = 4'd0;
    @(posedge core_clk);
    #1;
    groups = pulsed;
  endtask

  task automatic expect_groups(input logic [3:0] expected, input string what);
    logic [3:0] groups;
    pad_cycle(groups);
    if (groups !== expected) begin
      $display("FAIL %s: groups %b, expected %b", what, groups, expected);
      errors++;
    end
  endtask

  initial begin
    logic [3:0] groups;

    // reset release
    repeat (4) @(posedge core_clk);
    #1 rst_n = 1'b1;
    if (core_rst_n !== 1'b0 || smp_rst_n !== 1'b0) begin
      $display("FAIL reset released asynchronously");
      errors++;
    end
    repeat (3) @(posedge core_clk);
    #1;
    if (core_rst_n !== 1'b1) begin
      $display("FAIL core reset not released within 3 cycles");
      errors++;
    end
    repeat (3) @(posedge smp_clk);
    #1;
    if (smp_rst_n !== 1'b1) begin
      $display("FAIL port reset not released within 3 cycles");
      errors++;
    end

    // functional gating
    expect_groups(4'b1100, "func idle lanes");
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] lane_groups;
      lane_groups = 4'b1100;
      lane_groups[lane_front_group(lane)] = 1'b1;
      lane_groups[lane_streams_group(lane)] = 1'b1;
      lane_clk_en = '0;
      lane_clk_en[lane] = 1'b1;
      expect_groups(lane_groups, $sformatf("func lane %0d", lane));
    end
    lane_clk_en = '0;
    gate_en_ctrl = 1'b0;
    expect_groups(4'b1111, "func gating off");
    gate_en_ctrl = 1'b1;
    expect_groups(4'b1100, "func gating on");
    mbist_running = 1'b1;
    expect_groups(4'b1111, "func memory test");
    mbist_running = 1'b0;
    expect_groups(4'b1100, "func after memory test");
    if (smp_clk_in !== smp_clk || smp_clk_out !== smp_clk) begin
      $display("FAIL port clocks not from smp_clk in func mode");
      errors++;
    end

    // capture
    test_mode = 1'b1;
    expect_groups(4'b1111, "capture");
    expect_groups(4'b1111, "capture");

    // shift, first pad cycle with scan_en high shifts group 0
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 9; cycle++)
      expect_groups(4'b0001 << (cycle % 4), "shift");

    // capture, then shift again from group 0
    scan_en = 1'b0;
    expect_groups(4'b1111, "capture between shifts");
    scan_en = 1'b1;
    expect_groups(4'b0001, "second shift group 0");
    expect_groups(4'b0010, "second shift group 1");
    scan_en = 1'b0;
    expect_groups(4'b1111, "capture after two shift cycles");
    scan_en = 1'b1;
    expect_groups(4'b0001, "third shift group 0");

    // port clocks follow groups 2 and 3 in test mode
    scan_en = 1'b0;
    @(negedge core_clk);
    #1;
    if (smp_clk_in !== clk_group[2] || smp_clk_out !== clk_group[3]) begin
      $display("FAIL port clocks not from their groups in test mode");
      errors++;
    end

    // reset straight from the pin in test mode
    rst_n = 1'b0;
    #0.5;
    if (core_rst_n !== 1'b0 || smp_rst_n !== 1'b0) begin
      $display("FAIL test mode reset");
      errors++;
    end
    rst_n = 1'b1;
    #0.5;
    if (core_rst_n !== 1'b1 || smp_rst_n !== 1'b1) begin
      $display("FAIL test mode reset release");
      errors++;
    end

    if (errors == 0)
      $display("PASS clkrst");
    else
      $display("FAIL clkrst errors %0d", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL clkrst watchdog");
    $finish;
  end

endmodule
