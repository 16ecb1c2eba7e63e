`timescale 1ns/1ps

module netlist_scan_tb;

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

  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;

  // pad clock 100 MHz in shift, 25 MHz in capture; scan outputs are strobed 4.5 ns before
  // their group's next shift edge
  localparam real SHIFT_HALF = 5.0;
  localparam real CAPTURE_HALF = 20.0;
  localparam real OUTPUT_VALID = 4.5;

  real                   input_delay;
  logic [MAX_LENGTH-1:0] model [0:7];
  logic [MAX_LENGTH-1:0] known [0:7];
  logic [MAX_LENGTH-1:0] predicted [0:7];
  logic [31:0]           seed [0:7];
  integer                checked [0:7];
  integer                errors [0:7];
  integer                load_errors = 0;
  integer                capture_bits = 0;
  integer                capture_changed = 0;
  integer                capture_errors = 0;
  integer                capture_unknown = 0;
  integer                shifts = 0;
  integer                pad_cycles = 0;
  integer                phase = 0;
  bit                    scanning = 1'b0;
  real                   group_edge [0:3];
  real                   out_delay_min = 1.0e9;
  real                   out_delay_max = 0.0;

  // scan outputs against the last edge of their group
  for (genvar chain = 0; chain < 8; chain++) begin : g_output
    always @(out_data[chain]) begin
      if (scanning) begin
        if ($realtime - group_edge[chain_group(chain)] < out_delay_min)
          out_delay_min = $realtime - group_edge[chain_group(chain)];
        if ($realtime - group_edge[chain_group(chain)] > out_delay_max)
          out_delay_max = $realtime - group_edge[chain_group(chain)];
      end
    end
  end

  function automatic logic [MAX_LENGTH-1:0] length_mask(input integer chain);
    length_mask = {MAX_LENGTH{1'b1}} >> (MAX_LENGTH - chain_length(chain));
  endfunction

  function automatic logic next_bit(input integer chain);
    seed[chain] = seed[chain] ^ (seed[chain] << 13);
    seed[chain] = seed[chain] ^ (seed[chain] >> 17);
    seed[chain] = seed[chain] ^ (seed[chain] << 5);
    next_bit = seed[chain][0];
  endfunction

  task automatic strobe(input integer group);
    integer chain;
    integer last;
    logic expected;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      last = chain_length(chain) - 1;
      if (chain_group(chain) == group && known[chain][last]) begin
        expected = model[chain][last] ^ out_invert(chain);
        checked[chain] = checked[chain] + 1;
        if (out_data[chain] !== expected) begin
          errors[chain] = errors[chain] + 1;
          if (errors[chain] <= 4)
            $display("mismatch chain %0d at %0t: out_data %b, expected %b", chain, $time, out_data[chain], expected);
        end
      end
    end
  endtask

  task automatic check_load(input string step);
    integer chain;
    integer first;
    logic [MAX_LENGTH-1:0] wrong;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      wrong = (chain_q(chain) ^ model[chain]) & known[chain] & length_mask(chain);
      if (wrong != '0) begin
        load_errors = load_errors + $countones(wrong);
        first = 0;
        while (wrong[first] !== 1'b1)
          first = first + 1;
        $display("mismatch chain %0d %s: %0d flops differ from the shifted pattern, the first at position %0d",
                 chain, step, $countones(wrong), first);
      end
    end
  endtask

  // One shift pad cycle, entered just after a falling edge: the group that owns the next
  // rising edge is strobed, shifts, and then takes its next scan input bits.
  task automatic shift_cycle();
    integer chain;
    #(SHIFT_HALF - OUTPUT_VALID);
    strobe(phase);
    #(OUTPUT_VALID);
    for (chain = 0; chain < 8; chain = chain + 1) begin
      if (chain_group(chain) == phase) begin
        model[chain] = ({model[chain][MAX_LENGTH-2:0], smp_data[chain]} ^ hop_invert(chain)) & length_mask(chain);
        known[chain] = {known[chain][MAX_LENGTH-2:0], 1'b1} & length_mask(chain);
      end
    end
    core_clk = 1'b1;
    group_edge[phase] = $realtime;
    scanning = 1'b1;
    if (input_delay > 0.0)
      #(input_delay);
    for (chain = 0; chain < 8; chain = chain + 1)
      if (chain_group(chain) == phase)
        smp_data[chain] = next_bit(chain);
    #(SHIFT_HALF - input_delay);
    core_clk = 1'b0;
    phase = (phase + 1) % 4;
    shifts = shifts + 1;
    pad_cycles = pad_cycles + 1;
    if (pad_cycles % 2000 == 0)
      $display("at %0t ns: %0d pad cycles", $time, pad_cycles);
  endtask

  task automatic shift_burst(input integer group_shifts);
    repeat (4 * group_shifts)
      shift_cycle();
  endtask

  // The capture cycle runs at 25 MHz, and scan_en changes at the falling pad edges around it.
  // The expectation is each flop's D input at the pad edge, before the edge has reached any flop.
  task automatic capture();
    integer chain;
    integer group;
    integer position;
    logic [MAX_LENGTH-1:0] captured;
    smp_valid = 1'b0;
    #(2.0 * CAPTURE_HALF - SHIFT_HALF - 1.0);
    check_load("after the load");
    #1.0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      predicted[chain] = chain_d(chain) & length_mask(chain);
      capture_changed = capture_changed + $countones((predicted[chain] ^ chain_q(chain)) & length_mask(chain));
    end
    core_clk = 1'b1;
    for (group = 0; group < 4; group = group + 1)
      group_edge[group] = $realtime;
    #(CAPTURE_HALF);
    core_clk = 1'b0;
    smp_valid = 1'b1;
    pad_cycles = pad_cycles + 1;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      captured = chain_q(chain);
      for (position = 0; position < chain_length(chain); position = position + 1) begin
        if ($isunknown(predicted[chain][position]))
          capture_unknown = capture_unknown + 1;
        else if (captured[position] !== predicted[chain][position]) begin
          capture_errors = capture_errors + 1;
          if (capture_errors <= 8)
            $display("capture mismatch chain %0d flop %0d: Q %b, D before the edge %b", chain, position,
                     captured[position], predicted[chain][position]);
        end
      end
      capture_bits = capture_bits + chain_length(chain);
      model[chain] = predicted[chain];
      known[chain] = length_mask(chain);
    end
    phase = 0;
    #(CAPTURE_HALF - SHIFT_HALF);
  endtask

  initial begin
    integer chain;
    integer total_checked;
    integer total_errors;

`ifdef SDF_FILE
    $sdf_annotate(`SDF_FILE, dut);
`endif
    if (!$value$plusargs("input_delay=%f", input_delay))
      input_delay = 4.0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      seed[chain] = 32'h9e3779b9 * (chain + 1);
      model[chain] = '0;
      known[chain] = '0;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // The capture reads the SRAMs, whose models start unknown, so every word starts at zero.
    preset_srams();

    // both resets, with the pad clocks running
    #1;
    tap.trst_n = 1'b0;
    repeat (10) begin
      #(SHIFT_HALF);
      core_clk = 1'b1;
      smp_clk = 1'b1;
      #(SHIFT_HALF);
      core_clk = 1'b0;
      smp_clk = 1'b0;
    end
    rst_n = 1'b1;
    tap.trst_n = 1'b1;
    repeat (10) begin
      #(SHIFT_HALF);
      core_clk = 1'b1;
      smp_clk = 1'b1;
      #(SHIFT_HALF);
      core_clk = 1'b0;
      smp_clk = 1'b0;
    end

    // SCAN_MODE through the TAP, then scan_en rises on a falling pad edge
    tap.idle(2);
    tap.load(IR_SCAN_MODE);
    tap.park();
    #(SHIFT_HALF);
    for (chain = 0; chain < 8; chain = chain + 1)
      smp_data[chain] = next_bit(chain);
    smp_valid = 1'b1;

    // a pattern through every chain, a second one left in, capture, and the captured bits out
    shift_burst(2 * MAX_LENGTH);
    capture();
    shift_burst(MAX_LENGTH);
    #(2.0 * CAPTURE_HALF);
    check_load("after the unload");

    total_checked = 0;
    total_errors = 0;
    for (chain = 0; chain < 8; chain = chain + 1) begin
      $display("CHAIN %0d group %0d length %0d checked %0d errors %0d",
               chain, chain_group(chain), chain_length(chain), checked[chain], errors[chain]);
      total_checked = total_checked + checked[chain];
      total_errors = total_errors + errors[chain];
    end
    $display("RESULT input_delay_ns %0.1f", input_delay);
    $display("RESULT shift_bits_checked %0d", total_checked);
    $display("RESULT shift_errors %0d", total_errors);
    $display("RESULT load_errors %0d", load_errors);
    $display("RESULT capture_bits %0d", capture_bits);
    $display("RESULT capture_changed %0d", capture_changed);
    $display("RESULT capture_errors %0d", capture_errors);
    $display("RESULT capture_unknown %0d", capture_unknown);
    $display("RESULT scan_out_after_edge_min_ns %0.3f", out_delay_min);
    $display("RESULT scan_out_after_edge_max_ns %0.3f", out_delay_max);
    $display("RESULT shifts %0d", shifts);
    $display("RESULT pad_cycles %0d", pad_cycles);
    $display("RESULT tap_errors %0d", tap.errors);
    if (total_errors == 0 && load_errors == 0 && capture_errors == 0 && capture_unknown == 0
        && capture_changed > 0 && tap.errors == 0)
      $display("RESULT verdict PASS");
    else
      $display("RESULT verdict FAIL");
    $finish;
  end

endmodule
