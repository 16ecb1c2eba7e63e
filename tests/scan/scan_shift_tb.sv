`timescale 1ns/1ps

module scan_shift_tb;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         smp_ready;
  wire         out_clk;
  wire         out_valid;
  wire  [15:0] out_data;
  wire         tdo;
  wire         spi_miso;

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

  `include "scan_chains.svh"

  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;

  logic [MAX_LENGTH-1:0] model [8];
  logic [MAX_LENGTH-1:0] known [8];
  logic [31:0]           seed [8];
  int                    checked [8];
  int                    errors [8];
  int                    load_errors = 0;
  int                    capture_changed = 0;
  int                    shifts = 0;
  int                    pad_cycles = 0;
  int                    lead_in_ns = 0;
  int                    phase = 0;
  string                 activity;

  function automatic logic [MAX_LENGTH-1:0] length_mask(int chain);
    return {MAX_LENGTH{1'b1}} >> (MAX_LENGTH - CHAIN_LENGTH[chain]);
  endfunction

  function automatic logic next_bit(int chain);
    seed[chain] ^= seed[chain] << 13;
    seed[chain] ^= seed[chain] >> 17;
    seed[chain] ^= seed[chain] << 5;
    return seed[chain][0];
  endfunction

  task automatic tap_step(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #5 tck = 1'b1;
    #5 tck = 1'b0;
  endtask

  // The pad clock is low here. A chain counts as checked once per shift of its group.
  task automatic check_outputs();
    for (int chain = 0; chain < 8; chain++) begin
      int last = CHAIN_LENGTH[chain] - 1;
      if (known[chain][last]) begin
        if (out_data[chain] !== (model[chain][last] ^ OUT_INVERT[chain])) begin
          errors[chain]++;
          if (errors[chain] <= 4)
            $display("mismatch chain %0d at %0t: out_data %b, expected %b", chain, $time,
                     out_data[chain], model[chain][last] ^ OUT_INVERT[chain]);
        end
        if (smp_valid && CHAIN_GROUP[chain] == phase)
          checked[chain]++;
      end
    end
  endtask

  task automatic check_load();
    for (int chain = 0; chain < 8; chain++) begin
      logic [MAX_LENGTH-1:0] wrong;
      wrong = (chain_q[chain] ^ model[chain]) & known[chain] & length_mask(chain);
      load_errors += $countones(wrong);
      if (wrong != '0)
        $display("mismatch chain %0d at %0t: flops hold %h, expected %h", chain, $time,
                 chain_q[chain] & length_mask(chain), model[chain] & length_mask(chain));
    end
  endtask

  // one pad cycle: group `phase` shifts while scan_en is high, every group captures while it is low
  task automatic pad_cycle(input int half_ns, input bit follow);
    bit shift;
    shift = smp_valid;
    #(half_ns) core_clk = 1'b1;
    #1;
    if (follow && shift) begin
      for (int chain = 0; chain < 8; chain++) begin
        if (CHAIN_GROUP[chain] == phase) begin
          model[chain] = ({model[chain][MAX_LENGTH-2:0], smp_data[chain]} ^ HOP_INVERT[chain]) & length_mask(chain);
          known[chain] = {known[chain][MAX_LENGTH-2:0], 1'b1} & length_mask(chain);
        end
      end
      phase = (phase + 1) % 4;
      shifts++;
    end else if (follow) begin
      for (int chain = 0; chain < 8; chain++) begin
        capture_changed += $countones((chain_q[chain] ^ model[chain]) & length_mask(chain));
        model[chain] = chain_q[chain] & length_mask(chain);
        known[chain] = length_mask(chain);
      end
      phase = 0;
    end
    #(half_ns - 1) core_clk = 1'b0;
    pad_cycles++;
  endtask

  task automatic shift_burst(input int group_shifts);
    smp_valid = 1'b1;
    repeat (4 * group_shifts) begin
      for (int chain = 0; chain < 8; chain++)
        if (CHAIN_GROUP[chain] == phase)
          smp_data[chain] = next_bit(chain);
      check_outputs();
      pad_cycle(5, 1'b1);
    end
  endtask

  initial begin
    int total_checked;
    int total_errors;

    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(0, dut);
    end
    for (int chain = 0; chain < 8; chain++) begin
      seed[chain] = 32'h9e3779b9 * (chain + 1);
      model[chain] = '0;
      known[chain] = '0;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // both resets with the pad clock running
    repeat (4) pad_cycle(5, 1'b0);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) pad_cycle(5, 1'b0);

    // TAP to SCAN_MODE, IR shifted in LSB first. TCK runs at 100 MHz because the
    // zero-delay netlist does not care and the activity file then has a short lead-in.
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, IR_SCAN_MODE[index]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    lead_in_ns = int'($time);

    // load and unload, capture, unload and load
    shift_burst(2 * MAX_LENGTH + 8);
    smp_valid = 1'b0;
    check_outputs();
    check_load();
    pad_cycle(20, 1'b1);
    shift_burst(2 * MAX_LENGTH + 8);
    smp_valid = 1'b0;
    check_outputs();
    check_load();

    total_checked = 0;
    total_errors = 0;
    for (int chain = 0; chain < 8; chain++) begin
      $display("SCAN chain %0d group %0d length %0d checked %0d errors %0d",
               chain, CHAIN_GROUP[chain], CHAIN_LENGTH[chain], checked[chain], errors[chain]);
      total_checked += checked[chain];
      total_errors += errors[chain];
    end
    $display("SCAN load_errors %0d", load_errors);
    $display("SCAN capture_changed %0d", capture_changed);
    $display("SCAN shifts %0d pad_cycles %0d lead_in_ns %0d end_ns %0d", shifts, pad_cycles, lead_in_ns, int'($time));
    $display("SCAN checked %0d errors %0d", total_checked, total_errors);
    if (total_errors == 0 && load_errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
