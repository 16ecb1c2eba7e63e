`timescale 1ns/1ps

module mbist_tb;
  import hte_pkg::*;

  localparam int SRAM_CYCLES = 10 * (6 * 512 + (2 + LANES) * 256);
  localparam int RUN_CYCLES = SRAM_CYCLES + 40;
  localparam int PIPELINE_QUIET = 30;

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
  logic             traffic_allowed;
  logic             traffic_men = 1'b0;
  logic             traffic_write = 1'b0;
  logic [7:0]       traffic_addr = 8'd0;
  int               running_cycles = 0;
  logic [SRAMS-1:0] pin_bist_en;
  logic [SRAMS-1:0] pin_access;
  logic             run_seen = 1'b0;
  logic [SRAMS-1:0] fail_at_done;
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
      .men         (index == 0 ? traffic_men : 1'b0),
      .wen         (index == 0 ? traffic_write : 1'b0),
      .ren         (index == 0 ? ~traffic_write : 1'b0),
      .addr        ({1'b0, traffic_addr}),
      .wdata       ({64{traffic_addr[0]}}),
      .wmask       ({64{1'b1}}),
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
      .rd_en       (traffic_men & ~traffic_write),
      .rd_addr     (traffic_addr),
      .rd_data     (unused_rdata_narrow[2 + index]),
      .wr_en       (traffic_men & traffic_write),
      .wr_addr     (traffic_addr),
      .wr_data     ({32{traffic_addr[1]}}),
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

  // macro pins
  for (genvar index = 0; index < 6; index++) begin : g_wide_pins
    assign pin_bist_en[index] = g_wide[index].u_sram.u_macro.A_BIST_EN;
    assign pin_access[index] = g_wide[index].u_sram.u_macro.A_MEN | g_wide[index].u_sram.u_macro.A_BIST_MEN;
  end

  for (genvar index = 0; index < 2; index++) begin : g_narrow_pins
    assign pin_bist_en[SRAM_MELVLC_LOW + index] = g_narrow[index].u_sram.u_macro.A_BIST_EN;
    assign pin_access[SRAM_MELVLC_LOW + index] = g_narrow[index].u_sram.u_macro.A_MEN | g_narrow[index].u_sram.u_macro.A_BIST_MEN;
  end

  for (genvar index = 0; index < LANES; index++) begin : g_row_pins
    always @(posedge clk) begin
      if (g_row[index].u_sram.u_macro.A_BIST_EN !== g_row[index].u_sram.u_macro.B_BIST_EN) begin
        $display("FAIL row store %0d ports disagree on BIST_EN", index);
        errors++;
      end
    end

    assign pin_bist_en[SRAM_ROW_STORE_0 + index] = g_row[index].u_sram.u_macro.A_BIST_EN;
    assign pin_access[SRAM_ROW_STORE_0 + index] = g_row[index].u_sram.u_macro.A_MEN | g_row[index].u_sram.u_macro.B_MEN
                                                | g_row[index].u_sram.u_macro.A_BIST_MEN | g_row[index].u_sram.u_macro.B_BIST_MEN;
  end

  // Every port of a macro must be idle on the two rising edges before and the two after
  // each change of BIST_EN.
  for (genvar index = 0; index < SRAMS; index++) begin : g_guard
    logic [1:0] enable_history = 2'b00;
    logic [1:0] access_history = 2'b00;
    int         idle_needed = 0;

    always @(posedge clk) begin
      if (pin_bist_en[index] !== enable_history[0]) begin
        if (access_history != 2'b00 || pin_access[index]) begin
          $display("FAIL SRAM %0d accessed next to a BIST_EN change at %0t", index, $time);
          errors++;
        end
        idle_needed = 1;
      end else if (idle_needed > 0) begin
        if (pin_access[index]) begin
          $display("FAIL SRAM %0d accessed next to a BIST_EN change at %0t", index, $time);
          errors++;
        end
        idle_needed--;
      end
      enable_history <= {enable_history[0], pin_bist_en[index]};
      access_history <= {access_history[0], pin_access[index]};
    end
  end

  // functional traffic that a start cuts off within the pipeline's quiet time
  assign traffic_allowed = !running || running_cycles < PIPELINE_QUIET;

  always @(posedge clk) begin
    running_cycles <= running ? running_cycles + 1 : 0;
    traffic_men <= traffic_allowed && ($urandom % 4 != 0);
    traffic_write <= $urandom % 2 == 0;
    traffic_addr <= 8'($urandom);
    if (running)
      run_seen <= 1'b1;
  end

  // one SRAM selected at a time, and only while running
  always @(posedge clk) begin
    if ($countones(bist_sel) > 1 || (bist_sel != '0 && !bist_en)) begin
      $display("FAIL BIST select %b with enable %b", bist_sel, bist_en);
      errors++;
    end
  end

  // fail bits at the rising edge of done, after every compare of the run
  always @(posedge done)
    fail_at_done = fail;

  // start through the four-phase handshake and time the run
  task automatic run(output int cycles);
    request = 1'b1;
    wait (ack === 1'b1);
    request = 1'b0;
    wait (running === 1'b1);
    cycles = 0;
    forever begin
      @(negedge clk);
      if (!running)
        break;
      cycles++;
    end
    if (done !== 1'b1) begin
      $display("FAIL done is low when running falls");
      errors++;
    end
    wait (ack === 1'b0);
  endtask

  initial begin
    int cycles;

    // a request held through reset is acknowledged and dropped
    request = 1'b1;
    #30 rst_n = 1'b1;
    wait (ack === 1'b1);
    request = 1'b0;
    wait (ack === 1'b0);
    repeat (100) @(posedge clk);
    if (run_seen || done !== 1'b0) begin
      $display("FAIL a request held through reset started a run");
      errors++;
    end
    if (fail !== '0) begin
      $display("FAIL MBIST state after reset");
      errors++;
    end

    // a request that rises while rst_n is low is dropped too
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    request = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (ack === 1'b1);
    request = 1'b0;
    wait (ack === 1'b0);
    repeat (100) @(posedge clk);
    if (run_seen || done !== 1'b0) begin
      $display("FAIL a request loaded during reset started a run");
      errors++;
    end

    // a request raised on the third edge after reset is taken
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);

    // fault-free pass, started during functional traffic
    run(cycles);
    $display("MBIST pass took %0d cycles", cycles);
    if (fail !== '0) begin
      $display("FAIL fault-free run reported %b", fail);
      errors++;
    end
    if (cycles != RUN_CYCLES) begin
      $display("FAIL run took %0d cycles, expected %0d", cycles, RUN_CYCLES);
      errors++;
    end

    // stuck-at-0 on one data output bit of one SRAM behind each kind of wrapper
    force g_wide[SRAM_SAMPLE_H1_ODD].u_sram.rdata[37] = 1'b0;
    force g_narrow[1].u_sram.rdata[5] = 1'b0;
    force g_row[0].u_sram.rd_data[30] = 1'b0;
    run(cycles);
    release g_wide[SRAM_SAMPLE_H1_ODD].u_sram.rdata[37];
    release g_narrow[1].u_sram.rdata[5];
    release g_row[0].u_sram.rd_data[30];
    if (fail !== ((SRAMS'(1) << SRAM_SAMPLE_H1_ODD) | (SRAMS'(1) << SRAM_MELVLC_HIGH) | (SRAMS'(1) << SRAM_ROW_STORE_0))) begin
      $display("FAIL stuck-at run reported %b", fail);
      errors++;
    end

    // a clean run clears the old fail bits
    run(cycles);
    if (fail !== '0) begin
      $display("FAIL fail bits not cleared by a new run: %b", fail);
      errors++;
    end

    // a fault in the last word read of the run is reported when done rises
    fork
      run(cycles);
      begin
        wait (dut.phase == dut.TEST && dut.sram == 4'(SRAMS - 1) && dut.element == 3'd5);
        g_row[LANES - 1].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255] = 32'h0000_0100;
      end
    join
    if (fail_at_done !== (SRAMS'(1) << (SRAMS - 1))) begin
      $display("FAIL last read fault reported %b when done rose", fail_at_done);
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
