`timescale 1ns/1ps

module netlist_tap_tb;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         tck;
  wire         tms;
  wire         tdi;
  wire         trst_n;
  wire         tdo;
  wire         smp_ready;
  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         spi_miso;

  hte_tb_tap tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  hte_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso)
  );

  `include "netlist_bench.svh"

  localparam logic [3:0] IR_EXTEST    = 4'b0000;
  localparam logic [3:0] IR_IDCODE    = 4'b0001;
  localparam logic [3:0] IR_SAMPLE    = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST     = 4'b0101;
  localparam logic [3:0] IR_BYPASS    = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0485_4001;

  // boundary register, bit 0 nearest tdo
  localparam integer BOUNDARY_BITS = 59;
  localparam logic [BOUNDARY_BITS-1:0] OUTPUT_CELLS = (59'h7ffff << 37) | (59'd1 << 17);
  localparam integer STATUS_BITS = 11;

  localparam real CORE_HALF = 4.237;
  localparam real SMP_HALF = 5.0;

  bit     clocks_on = 1'b1;
  integer errors = 0;
  real    last_rise = 0.0;
  real    tdo_delay_min = 1.0e9;
  real    tdo_delay_max = 0.0;
  integer tdo_changes = 0;

  always #(CORE_HALF) if (clocks_on) core_clk = ~core_clk;
  always #(SMP_HALF) if (clocks_on) smp_clk = ~smp_clk;

  // tdo at the pin against the last rising tck at the pin
  always @(posedge tck)
    last_rise = $realtime;

  always @(tdo) begin
    if (trst_n === 1'b1 && $realtime > last_rise && last_rise > 0.0) begin
      tdo_changes = tdo_changes + 1;
      if ($realtime - last_rise < tdo_delay_min)
        tdo_delay_min = $realtime - last_rise;
      if ($realtime - last_rise > tdo_delay_max)
        tdo_delay_max = $realtime - last_rise;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR %0t ns: %s", $time, what);
    end
  endtask

  function automatic logic [BOUNDARY_BITS-1:0] output_pins();
    output_pins = '0;
    output_pins[17] = smp_ready;
    output_pins[44:37] = out_data[7:0];
    output_pins[45] = out_clk;
    output_pins[46] = out_valid;
    output_pins[54:47] = out_data[15:8];
    output_pins[55] = spi_miso;
  endfunction

  task automatic drive_inputs(input logic [BOUNDARY_BITS-1:0] cells);
    core_clk = cells[0];
    rst_n = cells[1];
    smp_data[13:0] = cells[15:2];
    smp_valid = cells[16];
    smp_clk = cells[18];
    smp_data[31:14] = cells[36:19];
    spi_mosi = cells[56];
    spi_cs_n = cells[57];
    spi_sclk = cells[58];
  endtask

  task automatic stop_clocks();
    clocks_on = 1'b0;
    #20;
    core_clk = 1'b0;
    smp_clk = 1'b0;
    #20;
  endtask

  task automatic reset_core();
    clocks_on = 1'b1;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    spi_cs_n = 1'b1;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    #100;
    rst_n = 1'b1;
    #2000;
    check(smp_ready === 1'b1, "smp_ready is not 1 after rst_n");
  endtask

  task automatic expect_idcode(input string when);
    logic [127:0] shifted;
    tap.shift_dr(32, 128'd0, shifted);
    check(shifted[31:0] === IDCODE, $sformatf("%s: data register %h, expected IDCODE %h", when, shifted[31:0], IDCODE));
  endtask

  task automatic expect_bypass(input string when);
    logic [127:0] shifted;
    tap.shift_dr(9, 128'h0b5, shifted);
    check(shifted[8:0] === 9'h16a, $sformatf("%s: bypass gave %h, expected 16a", when, shifted[8:0]));
  endtask

  // SAMPLE/PRELOAD or EXTEST scan with the input pins at `pins`; the output cells capture
  // `core`, the values that the core drives towards the pads
  task automatic boundary_scan(input logic [BOUNDARY_BITS-1:0] pins, input logic [BOUNDARY_BITS-1:0] core,
                               input logic [BOUNDARY_BITS-1:0] update, input string when);
    logic [127:0] shifted;
    logic [BOUNDARY_BITS-1:0] expected;
    tap.shift_dr(BOUNDARY_BITS, {69'd0, update}, shifted);
    expected = (pins & ~OUTPUT_CELLS) | (core & OUTPUT_CELLS);
    check(shifted[BOUNDARY_BITS-1:0] === expected,
          $sformatf("%s: boundary capture %h, expected %h", when, shifted[BOUNDARY_BITS-1:0], expected));
  endtask

  initial begin
    logic [127:0] shifted;
    logic [BOUNDARY_BITS-1:0] pins;
    logic [BOUNDARY_BITS-1:0] core;
    logic [BOUNDARY_BITS-1:0] update;
    logic [7:0] ends;
    integer chain;

`ifdef SDF_FILE
    $sdf_annotate(`SDF_FILE, dut);
`endif
    // a tdo stuck at 0 inside the part, to see the checks fail
    if ($test$plusargs("stuck_tdo"))
      force `TDO_PAD_INPUT = 1'b0;

    // TRST, then IDCODE selected by the reset
    #1;
    tap.trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #60;
    tap.trst_n = 1'b1;
    #2000;
    stop_clocks();
    tap.idle(2);
    expect_idcode("after trst_n");

    // trst_n in Shift-DR: tdo falls within the minimum low time, and IDCODE is selected again
    tap.load(IR_BYPASS);
    tap.step(1'b1);
    tap.step(1'b0);
    tap.cycle(1'b0, 1'b1, shifted[0]);
    tap.cycle(1'b0, 1'b1, shifted[0]);
    tap.park();
    check(tdo === 1'b1, "tdo is not 1 in Shift-DR of BYPASS after a 1 was shifted in");
    tap.trst_n = 1'b0;
    #50;
    check(tdo === 1'b0, "tdo did not fall within 50 ns of trst_n");
    tap.trst_n = 1'b1;
    tap.launched_known = 1'b0;
    tap.idle(2);
    expect_idcode("after trst_n in Shift-DR");

    // IDCODE, BYPASS and an unused code, then the TMS reset
    tap.load(IR_IDCODE);
    expect_idcode("IDCODE instruction");
    tap.load(IR_BYPASS);
    expect_bypass("BYPASS");
    tap.load(4'b0111);
    expect_bypass("code 0111");
    tap.reset_tms();
    expect_idcode("after five TMS high");

    // SAMPLE/PRELOAD with two complementary pin patterns; the preload must not reach the pads
    tap.load(IR_SAMPLE);
    pins = 59'h2a5_c3f0_9e17_64b8;
    update = 59'h4d3_a61c_f0e5_1b27;
    for (integer round = 0; round < 2; round = round + 1) begin
      drive_inputs(pins);
      #200;
      core = output_pins();
      boundary_scan(pins, core, update, $sformatf("SAMPLE round %0d", round));
      tap.park();
      #100;
      check(output_pins() === core, $sformatf("PRELOAD round %0d changed the output pins", round));
      pins = ~pins;
      update = ~update;
    end

    // EXTEST drives the preloaded values, then two complementary ones; with rst_n low, and
    // never three clock edges after it rises, the core drives 0 except the out_clk echo
    update = ~update;
    drive_inputs(pins & ~59'd2);
    #200;
    tap.load(IR_EXTEST);
    tap.park();
    #100;
    check((output_pins() & OUTPUT_CELLS) === (update & OUTPUT_CELLS),
          $sformatf("EXTEST pins %h, expected the preload %h", output_pins() & OUTPUT_CELLS, update & OUTPUT_CELLS));
    pins = 59'h1b6_0d2e_c975_3a0c & ~59'd2;
    for (integer round = 0; round < 2; round = round + 1) begin
      drive_inputs(pins);
      #200;
      core = '0;
      core[45] = smp_clk;
      update = ~update;
      boundary_scan(pins, core, update, $sformatf("EXTEST round %0d", round));
      tap.park();
      #100;
      check((output_pins() & OUTPUT_CELLS) === (update & OUTPUT_CELLS),
            $sformatf("EXTEST round %0d pins %h, expected %h", round, output_pins() & OUTPUT_CELLS, update & OUTPUT_CELLS));
      pins = ~pins;
    end

    // back to the core's values
    tap.load(IR_BYPASS);
    tap.park();
    #100;
    core = '0;
    core[45] = smp_clk;
    check((output_pins() & OUTPUT_CELLS) === core, "the output pins did not return to the core's values after EXTEST");

    // SCAN_MODE: the chain ends appear at out_data[7:0]
    reset_core();
    stop_clocks();
    tap.load(IR_SCAN_MODE);
    tap.park();
    #100;
    check(`TEST_MODE === 1'b1, "test_mode is not 1 in SCAN_MODE");
    for (chain = 0; chain < 8; chain = chain + 1)
      ends[chain] = chain_q(chain) >> (chain_length(chain) - 1) ^ out_invert(chain);
    check(out_data[7:0] === ends, $sformatf("out_data[7:0] %b, chain ends %b", out_data[7:0], ends));
    $display("RESULT scan_mode_out_data %b", out_data[7:0]);
    expect_bypass("SCAN_MODE");
    tap.reset_tms();
    tap.park();
    #100;
    check(`TEST_MODE === 1'b0, "test_mode is still 1 after the TMS reset");

    // MBIST start and status, then rst_n stops the run
    reset_core();
    tap.load(IR_MBIST);
    tap.shift_dr(STATUS_BITS, 128'd0, shifted);
    check(shifted[STATUS_BITS-1:0] === '0, $sformatf("MBIST register %b after reset", shifted[STATUS_BITS-1:0]));
    tap.shift_dr(STATUS_BITS, 128'd1, shifted);
    tap.idle(10);
    tap.shift_dr(STATUS_BITS, 128'd0, shifted);
    check(shifted[STATUS_BITS-1:STATUS_BITS-2] === 2'b10, $sformatf("MBIST register %b, expected running", shifted[STATUS_BITS-1:0]));
    check(smp_ready === 1'b0, "smp_ready is not 0 during the memory test");
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #2000;
    tap.shift_dr(STATUS_BITS, 128'd0, shifted);
    check(shifted[STATUS_BITS-1:0] === '0, $sformatf("MBIST register %b after rst_n stopped the run", shifted[STATUS_BITS-1:0]));
    check(smp_ready === 1'b1, "smp_ready is not 1 after rst_n stopped the run");

    $display("RESULT tdo_changes %0d", tdo_changes);
    $display("RESULT tdo_after_tck_min_ns %0.3f", tdo_delay_min);
    $display("RESULT tdo_after_tck_max_ns %0.3f", tdo_delay_max);
    check(tdo_changes > 0 && tdo_delay_max <= 30.0, "tdo is not valid 20 ns before the next rising tck");
    $display("RESULT tap_errors %0d", tap.errors);
    $display("RESULT errors %0d", errors);
    if (errors == 0 && tap.errors == 0)
      $display("RESULT verdict PASS");
    else
      $display("RESULT verdict FAIL");
    $finish;
  end

endmodule
