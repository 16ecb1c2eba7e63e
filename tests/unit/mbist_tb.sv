`timescale 1ns/1ps

module mbist_tb;
  import hte_pkg::*;

  localparam int SRAM_CYCLES = 10 * (6 * 512 + (2 + LANES) * 256);

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             request = 1'b0;
  logic             ack;
  logic             running;
  logic             done;
  logic [SRAMS-1:0] fail;
  logic             bist_en;
  logic [SRAMS-1:0] bist_sel;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic             bist_wdata;
  logic             bist_expect;
  logic             bist_clear;
  logic [SRAMS-1:0] bist_fail;
  logic [63:0]      unused_rdata_wide [6];
  logic [31:0]      unused_rdata_narrow [4];
  int               errors = 0;

  always #4.237 clk = ~clk;

  hte_mbist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request),
    .ack         (ack),
    .running     (running),
    .done        (done),
    .fail        (fail),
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

  // sample and MagSgn macros
  for (genvar index = 0; index < 6; index++) begin : g_wide
    hte_sram_sp512x64 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (1'b0),
      .wen         (1'b0),
      .ren         (1'b0),
      .addr        (9'd0),
      .wdata       (64'd0),
      .wmask       (64'd0),
      .rdata       (unused_rdata_wide[index]),
      .bist_en     (bist_en),
      .bist_sel    (bist_sel[index]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[index])
    );
  end

  // MEL/VLC macros
  for (genvar index = 0; index < 2; index++) begin : g_narrow
    hte_sram_sp256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .men         (1'b0),
      .wen         (1'b0),
      .ren         (1'b0),
      .addr        (8'd0),
      .wdata       (32'd0),
      .wmask       (32'd0),
      .rdata       (unused_rdata_narrow[index]),
      .bist_en     (bist_en),
      .bist_sel    (bist_sel[SRAM_MELVLC_LOW + index]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr[7:0]),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[SRAM_MELVLC_LOW + index])
    );
  end

  // row stores
  for (genvar index = 0; index < LANES; index++) begin : g_row
    hte_sram_tp256x32 u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .rd_en       (1'b0),
      .rd_addr     (8'd0),
      .rd_data     (unused_rdata_narrow[2 + index]),
      .wr_en       (1'b0),
      .wr_addr     (8'd0),
      .wr_data     (32'd0),
      .bist_en     (bist_en),
      .bist_sel    (bist_sel[SRAM_ROW_STORE_0 + index]),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr[7:0]),
      .bist_wdata  (bist_wdata),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[SRAM_ROW_STORE_0 + index])
    );
  end

  // one SRAM selected at a time, and only while running
  always @(posedge clk) begin
    if ($countones(bist_sel) > 1 || (bist_sel != '0 && !bist_en)) begin
      $display("FAIL BIST select %b with enable %b", bist_sel, bist_en);
      errors++;
    end
  end

  // start through the four-phase handshake and time the run
  task automatic run(output int cycles);
    request = 1'b1;
    wait (ack === 1'b1);
    request = 1'b0;
    wait (running === 1'b1);
    cycles = 0;
    while (!done) begin
      @(posedge clk);
      cycles++;
    end
    wait (ack === 1'b0);
  endtask

  initial begin
    int cycles;

    #30 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (running !== 1'b0 || done !== 1'b0 || fail !== '0) begin
      $display("FAIL MBIST state after reset");
      errors++;
    end

    // fault-free pass
    run(cycles);
    $display("MBIST pass took %0d cycles", cycles);
    if (fail !== '0) begin
      $display("FAIL fault-free run reported %b", fail);
      errors++;
    end
    if (cycles < SRAM_CYCLES || cycles > SRAM_CYCLES + 32) begin
      $display("FAIL run took %0d cycles, expected about %0d", cycles, SRAM_CYCLES);
      errors++;
    end

    // stuck-at-0 on one data output bit of the odd sample SRAM of half 1
    force g_wide[SRAM_SAMPLE_H1_ODD].u_sram.rdata[37] = 1'b0;
    run(cycles);
    release g_wide[SRAM_SAMPLE_H1_ODD].u_sram.rdata[37];
    if (fail !== (SRAMS'(1) << SRAM_SAMPLE_H1_ODD)) begin
      $display("FAIL stuck-at run reported %b", fail);
      errors++;
    end

    // a clean run clears the old fail bits
    run(cycles);
    if (fail !== '0) begin
      $display("FAIL fail bits not cleared by a new run: %b", fail);
      errors++;
    end

    if (errors == 0)
      $display("PASS mbist");
    else
      $display("FAIL mbist errors %0d", errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL mbist watchdog");
    $finish;
  end

endmodule
