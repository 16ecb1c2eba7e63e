`timescale 1ns/1ps

module netlist_mbist_tb;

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

  localparam logic [3:0] IR_MBIST = 4'b0101;
  localparam real CORE_HALF = 4.237;
  localparam real POLL_NS = 20000.0;

  // the MBIST register: running, done, one fail bit per SRAM
  localparam integer STATUS_BITS = SRAMS + 2;

  bit                     fault;
  integer                 errors = 0;
  integer                 polls = 0;
  integer                 ready_low_polls = 0;
  real                    start_ns;
  real                    done_ns;
  logic [STATUS_BITS-1:0] status;
  logic [SRAMS-1:0]       expected_fail;
  logic                   ready;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #5.0 smp_clk = ~smp_clk;

  // a stuck-at-1 cell: the bit is set again after every clock edge of the macro
  always @(negedge `FAULT_CLOCK)
    if (fault)
      `FAULT_MEMORY[FAULT_ADDRESS][FAULT_BIT] = 1'b1;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors = errors + 1;
      $display("ERROR %0t ns: %s", $time, what);
    end
  endtask

  task automatic read_status();
    logic [127:0] shifted;
    tap.shift_dr(STATUS_BITS, 128'd0, shifted);
    status = shifted[STATUS_BITS-1:0];
    polls = polls + 1;
  endtask

  initial begin
    logic [127:0] shifted;

`ifdef SDF_FILE
    $sdf_annotate(`SDF_FILE, dut);
`endif
    fault = $test$plusargs("fault");
    expected_fail = fault ? (1 << FAULT_SRAM) : '0;

    #1;
    tap.trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    tap.trst_n = 1'b1;
    #2000;
    check(smp_ready === 1'b1, "smp_ready is not 1 after the reset");

    // status after reset, then the start
    tap.idle(2);
    tap.load(IR_MBIST);
    read_status();
    check(status === '0, $sformatf("MBIST register after reset %b, expected all 0", status));
    tap.shift_dr(STATUS_BITS, 128'd1, shifted);
    start_ns = $realtime;

    // running until done, with the pipeline held
    tap.idle(20);
    read_status();
    check(status[STATUS_BITS-1] === 1'b1 && status[STATUS_BITS-2] === 1'b0,
          $sformatf("MBIST register %b after the start, expected running", status));
    // smp_ready is sampled before each poll and counts only when the poll still reads running
    while (status[STATUS_BITS-1] === 1'b1 && $realtime - start_ns < 2.0 * RUN_CYCLES * 2.0 * CORE_HALF) begin
      tap.park();
      #(POLL_NS);
      ready = smp_ready;
      read_status();
      if (status[STATUS_BITS-1] === 1'b1 && ready !== 1'b0)
        ready_low_polls = ready_low_polls + 1;
    end
    done_ns = $realtime;
    check(ready_low_polls == 0, $sformatf("smp_ready was not 0 at %0d polls during the run", ready_low_polls));
    check(status[STATUS_BITS-1] === 1'b0 && status[STATUS_BITS-2] === 1'b1,
          $sformatf("MBIST register %b at the end, expected done", status));
    check(status[SRAMS-1:0] === expected_fail,
          $sformatf("fail bits %b, expected %b", status[SRAMS-1:0], expected_fail));

    // the pipeline is released
    tap.park();
    #2000;
    check(smp_ready === 1'b1, "smp_ready is not 1 after the run");

    $display("RESULT fault %0d", fault);
    $display("RESULT fault_sram %0d", fault ? FAULT_SRAM : -1);
    $display("RESULT fail_bits %b", status[SRAMS-1:0]);
    $display("RESULT done %b", status[STATUS_BITS-2]);
    $display("RESULT run_us_at_most %0.1f", (done_ns - start_ns) / 1000.0);
    $display("RESULT polls %0d", polls);
    $display("RESULT tap_errors %0d", tap.errors);
    $display("RESULT errors %0d", errors);
    if (errors == 0 && tap.errors == 0)
      $display("RESULT verdict PASS");
    else
      $display("RESULT verdict FAIL");
    $finish;
  end

endmodule
