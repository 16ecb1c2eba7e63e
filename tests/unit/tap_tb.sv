`timescale 1ns/1ps

module tap_tb;
  import hte_pkg::*;

  localparam int BOUNDARY_BITS = 59;
  localparam logic [BOUNDARY_BITS-1:0] OUTPUT_CELLS = 59'h0ff_ffff_e002_0000 | (59'd1 << 55) | (59'd1 << 17);

  logic                     tck = 1'b0;
  logic                     trst_n = 1'b0;
  logic                     tms = 1'b1;
  logic                     tdi = 1'b0;
  logic                     tdo;
  logic                     test_mode;
  logic                     extest;
  logic [BOUNDARY_BITS-1:0] boundary_capture;
  logic [BOUNDARY_BITS-1:0] boundary_update;
  logic                     mbist_request;
  logic                     mbist_ack = 1'b0;
  logic                     mbist_running = 1'b0;
  logic                     mbist_done = 1'b0;
  logic [SRAMS-1:0]         mbist_fail = '0;
  logic                     tdo_after_rise;
  int                       requests = 0;
  logic [3:0]               ir_forced;
  realtime                  load_time;
  int                       test_mode_changes = 0;
  int                       extest_changes = 0;
  int                       skew_failures = 0;
  realtime                  test_mode_time;
  realtime                  extest_time;
  int                       errors = 0;

  always #25 tck = ~tck;

  hte_tap #(
    .BOUNDARY_BITS (BOUNDARY_BITS),
    .OUTPUT_CELLS  (OUTPUT_CELLS)
  ) dut (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .extest           (extest),
    .boundary_capture (boundary_capture),
    .boundary_update  (boundary_update),
    .mbist_request    (mbist_request),
    .mbist_ack        (mbist_ack),
    .mbist_running    (mbist_running),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // TDO may change only on rising TCK
  always @(posedge tck) begin
    #1 tdo_after_rise = tdo;
  end

  always @(negedge tck) begin
    if (trst_n && tdo !== tdo_after_rise) begin
      $display("FAIL TDO changed away from rising TCK");
      errors++;
    end
  end

  always @(test_mode) begin
    test_mode_changes++;
    test_mode_time = $realtime;
  end

  always @(extest) begin
    extest_changes++;
    extest_time = $realtime;
  end

  // core side of the MBIST request, a slow echo
  always @(posedge mbist_request)
    requests++;

  always begin
    @(mbist_request);
    #40 mbist_ack = mbist_request;
  end

  // TMS and TDI change on falling TCK, TDO is sampled at rising TCK
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic ignored;
    for (int cycle = 0; cycle < cycles; cycle++)
      step(1'b0, 1'b0, ignored);
  endtask

  task automatic logic_reset();
    logic ignored;
    for (int cycle = 0; cycle < 5; cycle++)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan(input logic is_ir, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic ignored;
    logic bit_out;
    step(1'b1, 1'b0, ignored);
    if (is_ir)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    scan(1'b1, 4, 64'(instruction), captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("FAIL IR capture %b", captured[3:0]);
      errors++;
    end
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic check_bypass(input string what);
    logic [63:0] shifted;
    scan(1'b0, 9, 64'h0b5, shifted);
    check(shifted[8:0] === 9'h16a, {what, " bypass"});
  endtask

  // Skew between the instruction flip-flops: ir keeps its old value across the event that loads
  // it, then its bits take the new value one at a time in the given order, 3 ns apart.
  task automatic hold_ir();
    ir_forced = dut.ir;
    force dut.ir = ir_forced;
  endtask

  task automatic release_ir(input logic [3:0] instruction, input int order [4]);
    load_time = $realtime;
    for (int index = 0; index < 4; index++) begin
      if (ir_forced[order[index]] !== instruction[order[index]]) begin
        #3;
        ir_forced[order[index]] = instruction[order[index]];
      end
    end
    #3;
    release dut.ir;
  endtask

  // kind 0 loads the instruction in Update-IR, kind 1 returns to IDCODE through
  // Test-Logic-Reset and kind 2 through trst_n
  task automatic change_ir(input int kind, input logic [3:0] instruction, input int order [4]);
    logic ignored;

    if (kind == 2) begin
      @(negedge tck);
      #5;
      hold_ir();
      trst_n = 1'b0;
      release_ir(4'b0001, order);
      #50;
      trst_n = 1'b1;
      idle(2);
      return;
    end

    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    if (kind == 0) begin
      step(1'b0, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
      for (int index = 0; index < 4; index++)
        step(index == 3, instruction[index], ignored);
      step(1'b1, 1'b0, ignored);
    end else begin
      step(1'b1, 1'b0, ignored);
    end
    hold_ir();
    fork
      begin
        @(negedge tck);
        release_ir(kind == 0 ? instruction : 4'b0001, order);
      end
    join_none
    if (kind == 1)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    idle(1);
  endtask

  // One change of the instruction with its bits in the given order. Each select must change
  // once at most, to the value that the new instruction gives it, within 15 ns of the event.
  task automatic skewed_change(input int kind, input logic [3:0] from, input logic [3:0] to,
                               input int order [4]);
    string kind_name [3];
    string reasons;
    int    test_mode_before;
    int    extest_before;
    logic  test_mode_from;
    logic  extest_from;
    logic  test_mode_to;
    logic  extest_to;

    kind_name = '{"Update-IR", "Test-Logic-Reset", "trst_n"};
    load_ir(from);
    check(dut.ir === from, $sformatf("load %b", from));
    test_mode_from = test_mode;
    extest_from = extest;
    test_mode_to = (to == 4'b0100);
    extest_to = (to == 4'b0000);
    test_mode_before = test_mode_changes;
    extest_before = extest_changes;
    change_ir(kind, to, order);

    reasons = "";
    if (test_mode_changes - test_mode_before > int'(test_mode_from != test_mode_to))
      reasons = {reasons, $sformatf(" test_mode pulsed (%0d changes)", test_mode_changes - test_mode_before)};
    if (extest_changes - extest_before > int'(extest_from != extest_to))
      reasons = {reasons, $sformatf(" extest pulsed (%0d changes)", extest_changes - extest_before)};
    if (test_mode !== test_mode_to || extest !== extest_to)
      reasons = {reasons, $sformatf(" test_mode %b and extest %b", test_mode, extest)};
    if (test_mode_from != test_mode_to && (test_mode_time < load_time || test_mode_time > load_time + 15.0))
      reasons = {reasons, " test_mode changed late"};
    if (extest_from != extest_to && (extest_time < load_time || extest_time > load_time + 15.0))
      reasons = {reasons, " extest changed late"};
    if (reasons != "") begin
      errors++;
      skew_failures++;
      if (skew_failures <= 40)
        $display("FAIL %s %b -> %b, bits %0d %0d %0d %0d in turn:%s", kind_name[kind], from, to,
                 order[0], order[1], order[2], order[3], reasons);
    end
  endtask

  // every instruction change, with every order of its changing bits
  task automatic skewed_changes(input int kind, input logic [3:0] from, input logic [3:0] to);
    int order [4];
    int key;
    int seen [int];

    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        for (int third = 0; third < 4; third++) begin
          if (second == first || third == first || third == second)
            continue;
          order = '{first, second, third, 6 - first - second - third};
          key = 0;
          for (int index = 0; index < 4; index++)
            if (((from ^ to) >> order[index]) & 1)
              key = key * 5 + order[index] + 1;
          if (!seen.exists(key)) begin
            seen[key] = 1;
            skewed_change(kind, from, to, order);
          end
        end
  endtask

  initial begin
    logic [63:0] shifted;
    logic [BOUNDARY_BITS-1:0] pattern;

    boundary_capture = 59'h5a5_1234_9876_fedc;
    #60 trst_n = 1'b1;
    idle(2);

    // IDCODE after reset
    check(test_mode === 1'b0 && extest === 1'b0, "modes after trst_n");
    scan(1'b0, 32, 64'd0, shifted);
    check(shifted[31:0] === 32'h0485_4001, "IDCODE after reset");
    load_ir(4'b0001);
    scan(1'b0, 32, 64'd0, shifted);
    check(shifted[31:0] === 32'h0485_4001, "IDCODE instruction");

    // BYPASS and unused codes
    load_ir(4'b1111);
    check_bypass("BYPASS");
    load_ir(4'b0111);
    check_bypass("code 0111");
    load_ir(4'b0011);
    check_bypass("code 0011");

    // SAMPLE/PRELOAD: capture, then preload the update stage
    load_ir(4'b0010);
    pattern = 59'h7c3_0f0f_aaaa_5555;
    scan(1'b0, BOUNDARY_BITS, 64'(pattern), shifted);
    check(shifted[BOUNDARY_BITS-1:0] === boundary_capture, "SAMPLE capture");
    check(boundary_update === (pattern & OUTPUT_CELLS), "PRELOAD update");
    check(extest === 1'b0, "SAMPLE leaves the pads functional");

    // EXTEST drives the preloaded values, then new ones
    load_ir(4'b0000);
    check(extest === 1'b1, "EXTEST select");
    check(boundary_update === (pattern & OUTPUT_CELLS), "EXTEST keeps the preload");
    boundary_capture = ~boundary_capture;
    scan(1'b0, BOUNDARY_BITS, 64'(~pattern), shifted);
    check(shifted[BOUNDARY_BITS-1:0] === boundary_capture, "EXTEST capture");
    check(boundary_update === (~pattern & OUTPUT_CELLS), "EXTEST update");

    // SCAN_MODE until Test-Logic-Reset
    load_ir(4'b0100);
    check(test_mode === 1'b1 && extest === 1'b0, "SCAN_MODE sets test_mode");
    check_bypass("SCAN_MODE");
    logic_reset();
    check(test_mode === 1'b0, "Test-Logic-Reset clears test_mode");
    scan(1'b0, 32, 64'd0, shifted);
    check(shifted[31:0] === 32'h0485_4001, "IDCODE after Test-Logic-Reset");

    // MBIST status and start
    mbist_done = 1'b1;
    mbist_fail = SRAMS'(10'h2a5);
    load_ir(4'b0101);
    scan(1'b0, SRAMS + 2, 64'd0, shifted);
    check(shifted[SRAMS+1:0] === {1'b0, 1'b1, SRAMS'(10'h2a5)}, "MBIST status capture");
    check(requests == 0, "no start on bit 0 = 0");
    scan(1'b0, SRAMS + 2, 64'd1, shifted);
    check(shifted[SRAMS+1:0] === {1'b0, 1'b1, SRAMS'(10'h2a5)}, "MBIST status before the start");
    mbist_running = 1'b1;
    mbist_done = 1'b0;
    idle(8);
    check(requests == 1 && mbist_request === 1'b0, "MBIST start handshake");
    scan(1'b0, SRAMS + 2, 64'd0, shifted);
    check(shifted[SRAMS+1:0] === {1'b1, 1'b0, SRAMS'(10'h2a5)}, "MBIST running capture");
    scan(1'b0, SRAMS + 2, 64'd1, shifted);
    idle(8);
    check(requests == 2, "second MBIST start");

    // trst_n clears test_mode and the update stage
    load_ir(4'b0100);
    check(test_mode === 1'b1, "SCAN_MODE again");
    @(negedge tck);
    trst_n = 1'b0;
    #10;
    check(test_mode === 1'b0 && boundary_update === '0 && mbist_request === 1'b0, "trst_n");
    #30 trst_n = 1'b1;
    idle(2);
    scan(1'b0, 32, 64'd0, shifted);
    check(shifted[31:0] === 32'h0485_4001, "IDCODE after trst_n");

    // test_mode and extest change only with the instruction that selects them, whatever
    // order the instruction bits take
    skewed_changes(0, 4'b0001, 4'b0010);
    skewed_changes(1, 4'b0010, 4'b0001);
    skewed_changes(2, 4'b0010, 4'b0001);
    skewed_changes(0, 4'b0101, 4'b0010);
    for (int kind = 0; kind < 3; kind++)
      for (int from = 0; from < 16; from++)
        for (int to = 0; to < 16; to++)
          if (from != to && (kind == 0 || to == 1))
            skewed_changes(kind, 4'(from), 4'(to));
    if (skew_failures > 40)
      $display("FAIL %0d instruction changes in all with a wrong test_mode or extest", skew_failures);

    if (errors == 0)
      $display("PASS tap");
    else
      $display("FAIL tap errors %0d", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL tap watchdog");
    $finish;
  end

endmodule
