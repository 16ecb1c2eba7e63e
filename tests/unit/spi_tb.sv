`timescale 1ns/1ps

module spi_tb;

  localparam real SCLK_PERIOD = 100.0;
  localparam real BUDGET = 45.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        gate_en_ctrl;
  logic        soft_reset;
  logic [15:0] counters [7];
  int          soft_reset_cycles = 0;
  int          errors = 0;

  always #4.237 clk = ~clk;

  hte_spi dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .gate_en_ctrl   (gate_en_ctrl),
    .soft_reset     (soft_reset),
    .ingest_busy    (1'b0),
    .coder_busy     (1'b1),
    .egress_busy    (1'b0),
    .mbist_running  (1'b1),
    .blocks_in      (counters[0]),
    .blocks_out     (counters[1]),
    .rejected_count (counters[2]),
    .last_length    (counters[3]),
    .last_status    (counters[4]),
    .max_cycles     (counters[5]),
    .stall_cycles   (counters[6])
  );

  always @(posedge clk)
    if (soft_reset)
      soft_reset_cycles++;

  // One frame, mode 0. MOSI changes at the late end of its 45% budget and MISO is checked
  // 45 ns ahead of each rising edge and again at the edge.
  task automatic frame(input logic [7:0] command, input logic [15:0] data, input int bits,
                       output logic [15:0] read_data);
    logic [23:0] frame_bits;
    logic        early;

    frame_bits = {command, data};
    read_data = 16'd0;
    spi_cs_n = 1'b0;
    for (int index = 0; index < bits; index++) begin
      #(SCLK_PERIOD - BUDGET - SCLK_PERIOD / 2);
      early = spi_miso;
      #(BUDGET - (SCLK_PERIOD - BUDGET - SCLK_PERIOD / 2));
      spi_mosi = frame_bits[23 - index];
      #(SCLK_PERIOD / 2 - BUDGET);
      spi_sclk = 1'b1;
      if (index >= 8) begin
        read_data = {read_data[14:0], spi_miso};
        if (early !== spi_miso) begin
          $display("FAIL MISO not stable for 45 ns before rising SCLK, bit %0d", index);
          errors++;
        end
      end else if (spi_miso !== 1'b0 || early !== 1'b0) begin
        $display("FAIL MISO not 0 in the command phase, bit %0d", index);
        errors++;
      end
      #(SCLK_PERIOD / 2);
      spi_sclk = 1'b0;
    end
    #(SCLK_PERIOD / 2);
    spi_cs_n = 1'b1;
    #(SCLK_PERIOD);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    frame({1'b0, address}, value, 24, ignored);
  endtask

  task automatic check_register(input logic [6:0] address, input logic [15:0] expected,
                                input string what);
    logic [15:0] value;
    frame({1'b1, address}, 16'hffff, 24, value);
    if (value !== expected) begin
      $display("FAIL read %s at 0x%02x: 0x%04x, expected 0x%04x", what, address, value, expected);
      errors++;
    end
  endtask

  initial begin
    logic [15:0] ignored;

    for (int index = 0; index < 7; index++)
      counters[index] = 16'h1111 * 16'(index + 1) ^ 16'h8000;

    #100 rst_n = 1'b1;
    #237;

    // reset values and read-only registers
    check_register(7'h00, 16'h4854, "ID");
    check_register(7'h01, 16'h0001, "CTRL");
    check_register(7'h02, 16'h000a, "STATUS");
    for (int index = 0; index < 7; index++)
      check_register(7'(3 + index), counters[index], "counter");
    check_register(7'h0a, 16'h0000, "SCRATCH");
    check_register(7'h0b, 16'h0000, "unused");
    check_register(7'h7f, 16'h0000, "unused");
    if (gate_en_ctrl !== 1'b1) begin
      $display("FAIL gate enable reset value");
      errors++;
    end

    // read/write and ignored writes
    write_register(7'h0a, 16'ha5c3);
    check_register(7'h0a, 16'ha5c3, "SCRATCH");
    #3.1;
    write_register(7'h0a, 16'h5a3c);
    check_register(7'h0a, 16'h5a3c, "SCRATCH");
    write_register(7'h00, 16'h0000);
    write_register(7'h05, 16'h0000);
    check_register(7'h00, 16'h4854, "ID after write");
    check_register(7'h05, counters[2], "REJECTED after write");

    // a frame cut short writes nothing
    frame({1'b0, 7'h0a}, 16'h1234, 20, ignored);
    check_register(7'h0a, 16'h5a3c, "SCRATCH after short frame");

    // CTRL
    #1.7;
    write_register(7'h01, 16'h0000);
    if (gate_en_ctrl !== 1'b0) begin
      $display("FAIL gate enable not cleared");
      errors++;
    end
    check_register(7'h01, 16'h0000, "CTRL");
    if (soft_reset_cycles != 0) begin
      $display("FAIL soft reset without request");
      errors++;
    end
    write_register(7'h01, 16'h0003);
    if (soft_reset_cycles != 1) begin
      $display("FAIL soft reset lasted %0d cycles, expected 1", soft_reset_cycles);
      errors++;
    end
    check_register(7'h01, 16'h0001, "CTRL after soft reset");
    if (gate_en_ctrl !== 1'b1) begin
      $display("FAIL gate enable not set");
      errors++;
    end
    if (spi_miso !== 1'b0) begin
      $display("FAIL MISO not 0 with chip select high");
      errors++;
    end

    if (errors == 0)
      $display("PASS spi");
    else
      $display("FAIL spi errors %0d", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL spi watchdog");
    $finish;
  end

endmodule
