module hte_tb;

  localparam logic [15:0] CHIP_ID = 16'h4854;
  localparam logic [31:0] IDCODE = 32'h0485_4001;
  localparam int BOUNDARY_CELLS = 59;
  localparam int MAX_BLOCKS = 4096;

  // registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_BLOCKS_IN = 7'h03;
  localparam logic [6:0] REG_BLOCKS_OUT = 7'h04;
  localparam logic [6:0] REG_REJECTED = 7'h05;
  localparam logic [6:0] REG_LAST_LENGTH = 7'h06;
  localparam logic [6:0] REG_LAST_STATUS = 7'h07;
  localparam logic [6:0] REG_MAX_CYCLES = 7'h08;
  localparam logic [6:0] REG_STALL_CYCLES = 7'h09;
  localparam logic [6:0] REG_SCRATCH = 7'h0A;

  // instructions
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // clocks
  real core_period;
  real smp_period;
  bit core_run;
  bit smp_run;
  logic core_clk;
  logic smp_clk;
  logic rst_n;

  // pins
  logic        smp_valid;
  logic [31:0] smp_data;
  logic        smp_ready;
  logic        out_clk;
  logic        out_valid;
  logic [15:0] out_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        tdo;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

  hte_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_data  (smp_data),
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

  hte_tb_source u_source (
    .smp_clk   (smp_clk),
    .smp_ready (smp_ready),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  hte_tb_sink u_sink (
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  hte_tb_spi u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  hte_tb_tap u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // run state
  string test;
  bit sram_watch;
  string case_dir;
  int seed;
  int errors;
  bit check_echo;
  realtime run_start;

  // blocks of the loaded case
  int blocks;
  int block_first [MAX_BLOCKS + 1];
  bit block_rejected [MAX_BLOCKS];
  int block_words [MAX_BLOCKS];

  task automatic error(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0t ns %s: %s", $realtime, test, message);
  endtask

  task automatic section(input string name);
    $display("%0.3f us %s: %s", $realtime / 1000.0, test, name);
  endtask

  function automatic int total_errors();
    return errors + u_sink.errors + u_spi.errors + u_tap.errors + hte_tb_sram_pkg::errors;
  endfunction

  task automatic finish();
    if (total_errors() == 0) begin
      $display("run %s took %0.1f us of simulated time", test, ($realtime - run_start) / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  // a stopped clock rests low
  initial begin
    core_clk = 1'b0;
    #0.71;
    forever begin
      #(core_period / 2.0);
      if (core_run || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    #3.3;
    forever begin
      #(smp_period / 2.0);
      if (smp_run || smp_clk)
        smp_clk = ~smp_clk;
    end
  end

  task automatic stop_smp_clock();
    smp_run = 1'b0;
    #(smp_period);
  endtask

  // one rising edge from a stopped clock, which then rests low again
  task automatic pulse_smp_clock();
    smp_run = 1'b1;
    @(posedge smp_clk);
    smp_run = 1'b0;
    #(smp_period);
  endtask

  task automatic stop_core_clock();
    core_run = 1'b0;
    #(core_period);
  endtask

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_smp(input int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // monitors
  always @(smp_clk) begin
    if (check_echo) begin
      #0.5;
      if (check_echo && out_clk !== smp_clk)
        error($sformatf("out_clk is %b half a nanosecond after smp_clk became %b", out_clk, smp_clk));
    end
  end

  // in SCAN_MODE out_data[7:0] show the chains' last flip-flops, which are
  // undefined until shifted
  function automatic bit outputs_cleared();
    logic [15:0] judged;
    judged = u_tap.scan_mode ? 16'hFF00 : 16'hFFFF;
    return smp_ready === 1'b0 && out_valid === 1'b0 && (out_data & judged) === 16'h0000 && spi_miso === 1'b0;
  endfunction

  // from a random start the first fall of rst_n may meet reset nets that are
  // already low, and the flops then clear on their next clock edge instead
  realtime reset_fell;
  bit reset_released;

  always @(posedge rst_n)
    reset_released = 1'b1;

  always @(negedge rst_n) begin
    hte_tb_sram_pkg::resets++;
    reset_fell = $realtime;
    #0.5;
    if (reset_released && !outputs_cleared())
      error($sformatf("right after rst_n fell: smp_ready %b, out_valid %b, out_data 0x%04h, spi_miso %b",
                      smp_ready, out_valid, out_data, spi_miso));
  end

  always @(negedge smp_clk) begin
    if (rst_n === 1'b0 && $realtime - reset_fell >= 0.5 && !outputs_cleared())
      error($sformatf("while rst_n is low: smp_ready %b, out_valid %b, out_data 0x%04h, spi_miso %b",
                      smp_ready, out_valid, out_data, spi_miso));
  end

  // during a soft reset out_valid follows smp_ready down within a few cycles
  bit watch_soft_reset;
  int ready_low_cycles;

  always @(negedge smp_clk) begin
    if (smp_ready === 1'b0)
      ready_low_cycles++;
    else
      ready_low_cycles = 0;
    if (watch_soft_reset && ready_low_cycles > 4 && out_valid !== 1'b0)
      error($sformatf("out_valid is high %0d cycles into a soft reset", ready_low_cycles));
  end

  // the SRAM pin watch judges only a chip out of reset and out of test mode, since
  // registers hold scan data from SCAN_MODE until the next rst_n outside it
  bit scan_data;

  always @(posedge u_tap.scan_mode)
    scan_data = 1'b1;

  always @(posedge rst_n)
    if (!u_tap.scan_mode)
      scan_data = 1'b0;

  always @(rst_n or scan_data or reset_released)
    hte_tb_sram_pkg::armed = reset_released && rst_n === 1'b1 && !scan_data;

  int ready_falls;
  int ready_rises;

  always @(posedge smp_ready) begin
    ready_rises++;
    if (rst_n !== 1'b1)
      error("smp_ready rose while rst_n is low");
  end

  always @(negedge smp_ready)
    ready_falls++;

  // smp_ready changes only at a clock edge of its register: smp_clk in functional
  // mode, group 2's clock in SCAN_MODE (checked with the shift phases further down)
  bit watch_ready;
  realtime smp_rise;
  realtime core_rise;

  always @(posedge smp_clk)
    smp_rise = $realtime;

  always @(posedge core_clk)
    core_rise = $realtime;

  initial begin
    forever begin
      #1000.0;
      if (total_errors() >= 8)
        finish();
    end
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 4000.0;
    #(limit_us * 1000.0);
    error($sformatf("watchdog: the run is still going after %0.0f us", limit_us));
    finish();
  end

  // case files
  function automatic int header_beats(input logic [31:0] header);
    int width;
    int height;
    width = int'(header[9:0]) + 1;
    height = int'(header[17:10]) + 1;
    return (width * height + 1) / 2;
  endfunction

  function automatic bit header_rejected(input logic [31:0] header);
    int width;
    int height;
    width = int'(header[9:0]) + 1;
    height = int'(header[17:10]) + 1;
    return width < 16 || header[21:18] == 4'd15 || ((width + 3) / 4) * ((height + 1) / 2) > 512;
  endfunction

  task automatic load_case(input string name);
    logic [31:0] lengths [2];
    string base;
    int index;

    base = {case_dir, "/", name};
    lengths[0] = '0;
    lengths[1] = '0;
    $readmemh({base, ".len.hex"}, lengths);
    if (lengths[0] == 0 || lengths[1] == 0) begin
      $display("BENCH FAIL %s.len.hex is missing or empty", base);
      $finish;
    end
    u_source.load({base, ".in.hex"}, int'(lengths[0]));
    u_sink.load({base, ".out.hex"}, int'(lengths[1]));

    blocks = 0;
    index = 0;
    while (index < u_source.count && blocks < MAX_BLOCKS) begin
      block_first[blocks] = index;
      block_rejected[blocks] = header_rejected(u_source.beats[index]);
      block_words[blocks] = ((int'(u_source.beats[index][9:0]) + 4) / 4) * ((int'(u_source.beats[index][17:10]) + 2) / 2);
      index += 1 + header_beats(u_source.beats[index]);
      blocks++;
    end
    block_first[blocks] = index;
    if (index != u_source.count || blocks != u_sink.frames) begin
      $display("BENCH FAIL case %s: %0d blocks in %0d beats (%0d read), %0d frames expected",
               name, blocks, index, u_source.count, u_sink.frames);
      $finish;
    end
  endtask

  function automatic int frame_length(input int frame);
    return int'(u_sink.beats[u_sink.frame_first[frame]]);
  endfunction

  function automatic int frame_status(input int frame);
    return int'(u_sink.beats[u_sink.frame_first[frame] + 1]);
  endfunction

  function automatic int headers_taken();
    int count = 0;
    for (int b = 0; b < blocks; b++)
      count += block_first[b] < u_source.next;
    return count;
  endfunction

  function automatic int rejected_count(input int first, input int stop);
    int count = 0;
    for (int b = first; b < stop; b++)
      count += block_rejected[b];
    return count;
  endfunction

  // traffic
  task automatic send_blocks(input int first, input int stop);
    u_sink.expect_frames(first, stop);
    u_source.start(block_first[first], block_first[stop]);
  endtask

  // a run that stops moving fails
  task automatic wait_frames(input real quiet_us);
    int seen;
    realtime moved;
    seen = -1;
    moved = $realtime;
    while (!u_sink.done()) begin
      #1000.0;
      if (u_sink.next + u_source.next != seen) begin
        seen = u_sink.next + u_source.next;
        moved = $realtime;
      end else if ($realtime - moved > quiet_us * 1000.0) begin
        error($sformatf("no progress for %0.0f us: %0d of %0d input beats taken, %0d of %0d output beats seen",
                        quiet_us, u_source.next - u_source.first, u_source.last - u_source.first,
                        u_sink.next - u_sink.first, u_sink.last - u_sink.first));
        report_state();
        finish();
      end
    end
  endtask

  // the port must stay silent after the last expected beat
  task automatic wait_quiet(input real ns);
    #(ns);
  endtask

  task automatic report_state();
    int value;
    $display("state: smp_ready %b, out_valid %b", smp_ready, out_valid);
    for (logic [6:0] address = REG_STATUS; address <= REG_STALL_CYCLES; address++) begin
      spi_value(address, value);
      $display("state: register 0x%02h reads 0x%04h", address, value);
    end
  endtask

  task automatic wait_ready(input int smp_cycles, input string when);
    int count = 0;
    while (smp_ready !== 1'b1) begin
      @(negedge smp_clk);
      count++;
      if (count > smp_cycles) begin
        error($sformatf("smp_ready still low %0d smp_clk cycles after %s", smp_cycles, when));
        finish();
      end
    end
  endtask

  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  // chip and TAP reset together at their minimum length
  task automatic power_on();
    u_source.halt();
    u_sink.drop_beats();
    fork
      u_tap.reset_pin(50.0);
      pulse_reset(40.0);
    join
    u_tap.step(1'b0);
    wait_ready(32, "reset");
    u_sink.expect_frames(0, 0);
  endtask

  // registers
  task automatic spi_expect(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected,
                            input string name);
    logic [15:0] value;
    u_spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s (0x%02h) reads 0x%04h, expected 0x%04h under mask 0x%04h", name, address, value, expected, mask));
  endtask

  task automatic spi_value(input logic [6:0] address, output int value);
    logic [15:0] word;
    u_spi.read(address, word);
    value = int'(word);
  endtask

  // counters after the blocks [first, stop) since the last reset
  task automatic check_counters(input int first, input int stop, input bit stalls_exact);
    int headers;
    int stall_cycles;
    int max_cycles;
    headers = stop - first;
    spi_expect(REG_BLOCKS_IN, 16'hFFFF, 16'(headers), "BLOCKS_IN");
    spi_expect(REG_BLOCKS_OUT, 16'hFFFF, 16'(headers), "BLOCKS_OUT");
    spi_expect(REG_REJECTED, 16'hFFFF, 16'(rejected_count(first, stop)), "REJECTED");
    spi_expect(REG_LAST_LENGTH, 16'hFFFF, 16'(frame_length(stop - 1)), "LAST_LENGTH");
    spi_expect(REG_LAST_STATUS, 16'hFFFF, 16'(frame_status(stop - 1)), "LAST_STATUS");
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS");
    spi_value(REG_STALL_CYCLES, stall_cycles);
    if (stalls_exact && stall_cycles != u_source.stalls)
      error($sformatf("STALL_CYCLES reads %0d, the port saw %0d stalled cycles", stall_cycles, u_source.stalls));
    spi_value(REG_MAX_CYCLES, max_cycles);
    if (max_cycles < 3 * largest_block(first, stop) - 1 || max_cycles >= 65535)
      error($sformatf("MAX_CYCLES reads %0d for blocks of up to %0d words", max_cycles, largest_block(first, stop)));
  endtask

  function automatic int largest_block(input int first, input int stop);
    int words = 0;
    for (int b = first; b < stop; b++)
      if (!block_rejected[b] && block_words[b] > words && frame_length(b) != 0)
        words = block_words[b];
    return words;
  endfunction

  // sustained traffic at full rate over a whole case
  task automatic run_case(input string name);
    int max_cycles;

    load_case(name);
    power_on();
    u_source.clear_counts();

    // the shapes run also drops smp_valid at random edges
    u_source.idle_percent = (name == "shapes") ? 25 : 0;
    send_blocks(0, blocks);

    // power window: first output beat to last input beat, with ingest, coding and egress all busy
    if (name == "workload") begin
      wait (out_valid === 1'b1);
      $display("FIGURE power_start_ns %0.1f", $realtime);
      wait (u_source.next >= u_source.last);
      $display("FIGURE power_end_ns %0.1f", u_source.last_accept_time);
    end
    wait_frames(200.0);
    wait_quiet(2000.0);
    check_counters(0, blocks, 1'b1);

    spi_value(REG_MAX_CYCLES, max_cycles);
    $display("case %s: %0d blocks, %0d input beats with %0d%% idle cycles, %0d output beats, %0d stalled input cycles, longest gap in a frame %0d cycles",
             name, blocks, u_source.accepted, u_source.idle_percent, u_sink.received, u_source.stalls, u_sink.max_gap);
    $display("FIGURE block_cycles %0d", max_cycles);
    if (name == "workload" || name == "budgets")
      $display("FIGURE ingest_stall_cycles %0d", u_source.stalls);
  endtask

  // CTRL.gate_en set while the first block ends its third sweep must not change the second
  // block's frame. The expected frames follow the lane count, which the MBIST register shows.
  task automatic run_gate_lanes();
    realtime origin;
    realtime first_last_beat;
    real offset;
    int lanes;

    power_on();
    u_tap.load(IR_MBIST);
    measure_mbist();
    u_tap.load(IR_BYPASS);
    lanes = mbist_bits - 10;
    load_case($sformatf("gate_lanes_%0d", lanes));

    for (int step = 0; step < 5; step++) begin
      offset = 1220.0 + 30.0 * step;
      section($sformatf("gate_en set %0.0f ns after the first block's last beat, %0d lanes", offset, lanes));
      power_on();
      u_spi.write(REG_CTRL, 16'h0000);

      // the first block's last beat is taken 1,160 ns after origin, and the
      // write's 24th rising edge comes 2,350 ns after its start
      @(posedge smp_clk);
      origin = $realtime;
      u_sink.expect_frames(0, blocks);
      fork
        begin
          #101.0;
          u_source.start(block_first[0], block_first[blocks]);
          wait (u_source.next >= block_first[1]);
          first_last_beat = u_source.last_accept_time;
        end
        begin
          #(1160.0 + offset - 2350.0);
          u_spi.write(REG_CTRL, 16'h0001);
        end
      join
      if (u_spi.last_rise - first_last_beat < offset - 5.0 || u_spi.last_rise - first_last_beat > offset + 5.0)
        error($sformatf("the gate_en write's 24th edge came %0.1f ns after the first block's last beat, aimed at %0.0f ns",
                        u_spi.last_rise - first_last_beat, offset));
      wait_frames(100.0);
      spi_expect(REG_LAST_LENGTH, 16'hFFFF, 16'(frame_length(blocks - 1)), "LAST_LENGTH");
      spi_expect(REG_LAST_STATUS, 16'hFFFF, 16'(frame_status(blocks - 1)), "LAST_STATUS");
    end
  endtask

  // register map while idle
  task automatic check_register_map();
    logic [6:0] unused [10] = '{7'h0B, 7'h0C, 7'h0F, 7'h10, 7'h1A, 7'h2A, 7'h40, 7'h41, 7'h4A, 7'h7F};
    logic [15:0] patterns [5] = '{16'hA5C3, 16'h5A3C, 16'hFFFF, 16'h0000, 16'h8001};
    logic [15:0] value;

    spi_expect(REG_ID, 16'hFFFF, CHIP_ID, "ID");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL");
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS");
    for (logic [6:0] address = REG_BLOCKS_IN; address <= REG_STALL_CYCLES; address++)
      spi_expect(address, 16'hFFFF, 16'h0000, "counter after reset");

    foreach (patterns[i]) begin
      u_spi.write(REG_SCRATCH, patterns[i]);
      spi_expect(REG_SCRATCH, 16'hFFFF, patterns[i], "SCRATCH");
    end
    u_spi.write(REG_SCRATCH, 16'h3C96);

    // a frame cut short writes nothing, edges after the 24th are ignored
    u_spi.transfer_bits({12'd0, 1'b0, REG_SCRATCH, 12'hDEA}, 20, 1'b0, value);
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h3C96, "SCRATCH after a frame of 20 bits");
    u_spi.transfer_bits({1'b0, REG_SCRATCH, 16'h3C97, 8'hFF}, 32, 1'b0, value);
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h3C97, "SCRATCH after a frame of 32 bits");
    u_spi.transfer_bits({1'b1, REG_ID, 16'h0000, 8'hFF}, 32, 1'b1, value);
    if (value !== CHIP_ID)
      error($sformatf("ID read in a frame of 32 bits gives 0x%04h", value));
    u_spi.write(REG_SCRATCH, 16'h3C96);

    // read-only and unused addresses ignore writes
    u_spi.write(REG_ID, 16'h1234);
    spi_expect(REG_ID, 16'hFFFF, CHIP_ID, "ID after a write");
    for (logic [6:0] address = REG_STATUS; address <= REG_STALL_CYCLES; address++)
      u_spi.write(address, 16'hFFFF);
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS after a write");
    for (logic [6:0] address = REG_BLOCKS_IN; address <= REG_STALL_CYCLES; address++)
      spi_expect(address, 16'hFFFF, 16'h0000, "read-only register after a write");
    foreach (unused[i]) begin
      u_spi.write(unused[i], 16'hFFFF);
      spi_expect(unused[i], 16'hFFFF, 16'h0000, "unused address");
    end
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h3C96, "SCRATCH after writes elsewhere");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL after writes elsewhere");

    u_spi.write(REG_CTRL, 16'h0000);
    spi_expect(REG_CTRL, 16'h0003, 16'h0000, "CTRL with gating off");
    u_spi.write(REG_CTRL, 16'h0001);
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL with gating on");
  endtask

  task automatic run_idle_spi();
    logic [15:0] status;
    logic [15:0] status_seen;
    int blocks_in;
    int blocks_out;
    int previous_in;
    int previous_out;
    int reads;

    load_case("workload");
    power_on();
    u_source.clear_counts();

    section("long idle with only the lane clocks gated");
    #50000.0;
    check_register_map();
    #50000.0;
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS after a long idle");

    section("registers while two blocks are coded, with gating off for the second half");
    send_blocks(0, 2);
    status_seen = '0;
    previous_in = 0;
    previous_out = 0;
    reads = 0;
    while (!u_sink.done()) begin
      u_spi.read(REG_STATUS, status);
      status_seen |= status;
      reads++;
      if (reads % 3 == 0) begin
        spi_value(REG_BLOCKS_IN, blocks_in);
        spi_value(REG_BLOCKS_OUT, blocks_out);
        if (blocks_in < previous_in || blocks_out < previous_out || blocks_out > blocks_in)
          error($sformatf("BLOCKS_IN %0d and BLOCKS_OUT %0d after %0d and %0d", blocks_in, blocks_out, previous_in, previous_out));
        if (blocks_in > headers_taken())
          error($sformatf("BLOCKS_IN %0d while the port has taken %0d headers", blocks_in, headers_taken()));
        if (blocks_out > u_sink.frames_started())
          error($sformatf("BLOCKS_OUT %0d while %0d frames have started at the port", blocks_out, u_sink.frames_started()));
        previous_in = blocks_in;
        previous_out = blocks_out;
      end
      if (reads % 5 == 0) begin
        u_spi.write(REG_SCRATCH, 16'(reads * 16'h1111 + 16'h0F0F));
        spi_expect(REG_SCRATCH, 16'hFFFF, 16'(reads * 16'h1111 + 16'h0F0F), "SCRATCH while coding");
      end
      if (reads == 12)
        u_spi.write(REG_CTRL, 16'h0000);
      if (reads > 400) begin
        error("the two blocks did not leave within 200 register rounds");
        finish();
      end
    end
    u_spi.write(REG_CTRL, 16'h0001);
    if (status_seen[2:0] !== 3'b111)
      error($sformatf("STATUS busy bits seen while coding: %b, expected all of ingest, coder and egress", status_seen[2:0]));
    if (status_seen[3] !== 1'b0)
      error("STATUS shows MBIST running during functional traffic");
    wait_quiet(2000.0);
    check_counters(0, 2, 1'b1);
    spi_expect(REG_ID, 16'hFFFF, CHIP_ID, "ID at the end");

    // 600 us are over 70,000 core cycles, so the count passes 0xFFFF
    section("a block that waits for a stopped port clock saturates MAX_CYCLES");
    load_case("short_after_long");
    power_on();
    send_blocks(0, blocks);
    wait (u_sink.next >= u_sink.first + 10);
    stop_smp_clock();
    #600000.0;
    smp_run = 1'b1;
    wait_frames(100.0);
    spi_expect(REG_MAX_CYCLES, 16'hFFFF, 16'hFFFF, "MAX_CYCLES after a block waited 600 us for the port");
    $display("idle_spi: %0d SPI frames, STATUS bits seen %b", u_spi.frames, status_seen[3:0]);
  endtask

  // rst_n inside an SPI frame loses the frame, and the slave waits for spi_cs_n to rise
  task automatic run_spi_reset();
    logic [15:0] unused;

    load_case("small");
    power_on();

    // edge 24 rises at 2,350 ns and edge 25 at 2,450 ns
    section("rst_n between edge 24 and edge 25, then 24 more edges of a write");
    fork
      u_spi.transfer_bits({1'b0, REG_SCRATCH, 16'hBEEF, 1'b0, REG_SCRATCH, 16'h5A5A}, 48, 1'b0, unused);
      begin
        #2380.0;
        pulse_reset(40.0);
      end
    join
    wait_ready(32, "rst_n inside an SPI frame");
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h0000, "SCRATCH after rst_n between edge 24 and edge 25");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL after rst_n between edge 24 and edge 25");

    // edge 1 rises at 50 ns, and spi_sclk is still high when the core leaves reset
    section("rst_n across the first rising edge of a write");
    fork
      u_spi.write(REG_SCRATCH, 16'hBEEF);
      begin
        #20.0;
        pulse_reset(40.0);
      end
    join
    wait_ready(32, "rst_n across the first SPI edge");
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h0000, "SCRATCH after rst_n across the first rising edge");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL after rst_n across the first rising edge");

    section("whole frames after both");
    u_spi.write(REG_SCRATCH, 16'hC35A);
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'hC35A, "SCRATCH written after the reset frames");
    spi_expect(REG_ID, 16'hFFFF, CHIP_ID, "ID after the reset frames");
    send_blocks(0, blocks);
    wait_frames(100.0);
  endtask

  // resets
  task automatic reset_mid_traffic(input int first, input int stop, input real after_ns);
    #(after_ns);
    u_source.halt();
    u_sink.drop_beats();
    pulse_reset(40.0);
    u_source.start(block_first[first], block_first[stop]);
    u_sink.expect_frames(first, stop);
    wait_ready(32, "a reset in traffic");
    wait_frames(100.0);
  endtask

  task automatic run_resets();
    logic [127:0] captured;
    realtime accepted_at;
    real offset;
    int previous;
    int falls;
    int blocks_before;
    logic [15:0] scratch;

    load_case("small");

    // a beat waits for the first ready edge and an SPI frame for the third core edge
    section("both resets together from the start state");
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.drop_beats();
    fork
      u_tap.reset_pin(50.0);
      pulse_reset(40.0);
    join
    u_sink.expect_frames(0, blocks);
    wait_core(3);
    spi_expect(REG_ID, 16'hFFFF, CHIP_ID, "ID right after reset");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL right after reset");
    if (u_source.accepted == 0)
      error("no header taken while the first SPI frame ran");
    u_tap.step(1'b0);
    wait_frames(100.0);
    check_counters(0, blocks, 1'b0);

    section("rst_n in mid-traffic at random points");
    for (int trial = 0; trial < 6; trial++) begin
      u_source.start(block_first[0], block_first[blocks]);
      u_sink.expect_frames(0, 0);
      u_sink.drop_beats();
      reset_mid_traffic(0, blocks, 200.0 + real'($urandom_range(2500)));
    end

    section("SPI writes while the chip is in reset are not taken");
    u_source.halt();
    rst_n = 1'b0;
    u_spi.write(REG_CTRL, 16'h0000);
    u_spi.write(REG_SCRATCH, 16'h5AA5);
    rst_n = 1'b1;
    wait_ready(32, "a reset during SPI writes");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL written during reset");
    u_spi.read(REG_SCRATCH, scratch);
    if (scratch === 16'h5AA5)
      error("SCRATCH took a write while rst_n was low");

    section("port clock stopped: the port domain stays in reset");
    stop_smp_clock();
    pulse_reset(40.0);
    #1000.0;
    if (smp_ready !== 1'b0)
      error("smp_ready rose without smp_clk after a reset");
    smp_run = 1'b1;
    wait_ready(32, "smp_clk restarted");
    send_blocks(0, 1);
    wait_frames(100.0);

    section("core clock stopped: smp_ready waits for the core domain");
    stop_core_clock();
    pulse_reset(40.0);
    #1000.0;
    if (smp_ready !== 1'b0)
      error("smp_ready rose while core_clk was stopped after a reset");
    core_run = 1'b1;
    wait_ready(32, "core_clk restarted");
    send_blocks(0, 1);
    wait_frames(100.0);

    section("port clock stopped in mid-traffic");
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.drop_beats();
    #700.0;
    stop_smp_clock();
    pulse_reset(40.0);
    #300.0;
    smp_run = 1'b1;
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.expect_frames(0, blocks);
    wait_ready(32, "smp_clk restarted in traffic");
    wait_frames(100.0);

    section("reset phase swept over the input FIFO crossing, from the edge that takes a header");
    for (int step = 0; step < 16; step++) begin
      offset = 1.0 + 2.7 * step;
      u_sink.drop_beats();
      previous = u_source.accepted;
      u_source.start(block_first[0], block_first[1]);
      wait (u_source.accepted != previous);
      accepted_at = u_source.last_accept_time;
      #(accepted_at + offset - $realtime);
      u_source.halt();
      pulse_reset(40.0);
      u_source.start(block_first[1], block_first[2]);
      u_sink.expect_frames(1, 2);
      wait_ready(32, "a reset over the input crossing");
      wait_frames(100.0);
    end

    section("reset phase swept over the output FIFO crossing, from the first beat");
    for (int step = 0; step < 16; step++) begin
      offset = 1.0 + 2.7 * step;
      u_sink.drop_beats();
      previous = u_sink.received;
      u_source.start(block_first[0], block_first[1]);
      wait (u_sink.received != previous);
      #(u_sink.last_beat_time + offset - $realtime);
      u_source.halt();
      pulse_reset(40.0);
      u_source.start(block_first[1], block_first[2]);
      u_sink.expect_frames(1, 2);
      wait_ready(32, "a reset over the output crossing");
      wait_frames(100.0);
    end

    section("rst_n leaves the TAP alone");
    u_tap.load(IR_BYPASS);
    pulse_reset(40.0);
    wait_ready(32, "reset with BYPASS loaded");
    u_tap.shift_dr(8, 128'hA5, captured);
    if (captured[7:0] !== 8'h4A)
      error($sformatf("BYPASS after rst_n shifted 0x%02h, expected 0x4A", captured[7:0]));

    section("trst_n in mid-traffic leaves the coder alone");
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.expect_frames(0, blocks);
    #1500.0;
    u_tap.reset_pin(50.0);
    u_tap.step(1'b0);
    u_tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE)
      error($sformatf("IDCODE right after trst_n reads 0x%08h", captured[31:0]));
    wait_frames(100.0);

    section("trst_n clears SCAN_MODE");
    u_tap.load(IR_SCAN_MODE);
    u_tap.reset_pin(50.0);
    u_tap.step(1'b0);
    send_blocks(0, blocks);
    wait_frames(100.0);

    section("both resets together in mid-traffic");
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.drop_beats();
    #900.0;
    u_source.halt();
    fork
      u_tap.reset_pin(50.0);
      pulse_reset(40.0);
    join
    u_tap.step(1'b0);
    send_blocks(0, blocks);
    wait_ready(32, "both resets in traffic");
    wait_frames(100.0);

    section("soft reset in mid-traffic keeps SPI registers and the TAP");
    u_tap.load(IR_BYPASS);
    u_spi.write(REG_SCRATCH, 16'hC3A5);
    watch_soft_reset = 1'b1;
    for (int trial = 0; trial < 4; trial++) begin
      // the port stops before the write, so that no old beat follows the soft reset
      u_source.start(block_first[0], block_first[blocks]);
      u_sink.drop_beats();
      #(300.0 + real'($urandom_range(1500)));
      u_source.halt();
      spi_value(REG_BLOCKS_IN, blocks_before);
      falls = ready_falls;
      u_spi.write(REG_CTRL, trial % 2 == 0 ? 16'h0003 : 16'h0002);
      if (ready_falls == falls)
        error("smp_ready did not fall after CTRL.soft_reset");
      send_blocks(0, blocks);
      wait_ready(64, "soft reset");
      wait_frames(100.0);
      spi_expect(REG_BLOCKS_IN, 16'hFFFF, 16'(blocks_before + blocks), "BLOCKS_IN across a soft reset");
      spi_expect(REG_CTRL, 16'h0003, trial % 2 == 0 ? 16'h0001 : 16'h0000, "CTRL after soft reset");
      spi_expect(REG_SCRATCH, 16'hFFFF, 16'hC3A5, "SCRATCH after soft reset");
    end
    watch_soft_reset = 1'b0;
    u_spi.write(REG_CTRL, 16'h0001);
    u_tap.shift_dr(8, 128'h3C, captured);
    if (captured[7:0] !== 8'h78)
      error($sformatf("BYPASS after soft reset shifted 0x%02h, expected 0x78", captured[7:0]));

    // the SPI write takes 2.5 us, so the soft reset comes in the middle of the long
    // first block's second sweep
    section("soft reset while a 64x64 block is swept");
    load_case("short_after_long");
    power_on();
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.drop_beats();
    wait (u_source.next >= block_first[1]);
    #(3200.0 + real'($urandom_range(2000)));
    u_source.halt();
    u_spi.write(REG_CTRL, 16'h0003);
    send_blocks(0, blocks);
    wait_ready(64, "a soft reset in a sweep");
    wait_frames(100.0);
  endtask

  // TAP
  task automatic check_idcode(input string when);
    logic [127:0] captured;
    logic [31:0] pattern;
    pattern = $urandom;
    u_tap.shift_dr(64, {96'd0, pattern}, captured);
    if (captured[31:0] !== IDCODE)
      error($sformatf("IDCODE %s reads 0x%08h", when, captured[31:0]));
    if (captured[63:32] !== pattern)
      error($sformatf("IDCODE register %s is not 32 bits long", when));
  endtask

  task automatic check_bypass(input string when);
    logic [127:0] captured;
    logic [39:0] pattern;
    pattern = {$urandom, 8'($urandom)};
    u_tap.shift_dr(40, {88'd0, pattern}, captured);
    if (captured[0] !== 1'b0 || captured[39:1] !== pattern[38:0])
      error($sformatf("BYPASS %s shifted 0x%010h for 0x%010h", when, captured[39:0], pattern));
  endtask

  // boundary cells in shift order, bit 0 leaving first
  function automatic logic [58:0] pad_vector();
    return {spi_sclk, spi_cs_n, spi_mosi, spi_miso, out_data[15:8], out_valid, out_clk, out_data[7:0],
            smp_data[31:14], smp_clk, smp_ready, smp_valid, smp_data[13:0], rst_n, core_clk};
  endfunction

  // boundary cell of each bit of output_pins()
  localparam int OUTPUT_CELL [20] = '{17, 45, 46, 37, 38, 39, 40, 41, 42, 43, 44,
                                      47, 48, 49, 50, 51, 52, 53, 54, 55};

  task automatic pin_inputs(input logic [35:0] pattern);
    u_source.pin(pattern[0], pattern[32:1]);
    u_spi.pin(pattern[33], pattern[34], pattern[35]);
  endtask

  function automatic logic [19:0] output_pins();
    return {spi_miso, out_data, out_valid, out_clk, smp_ready};
  endfunction

  task automatic run_tap();
    logic [127:0] captured;
    logic [127:0] first_capture;
    logic [3:0] undefined [10] = '{4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001,
                                   4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    logic [58:0] drives;
    int owner [20];
    int cell_of_pin [20];
    int flipped;
    int input_cells;
    logic [35:0] pattern;
    logic [19:0] pins;
    logic running;
    logic done;
    logic [15:0] fail;
    logic [58:0] pads;
    logic bit_out;

    power_on();

    section("reset instruction, register lengths, capture values");
    check_idcode("after trst_n");
    u_tap.shift_ir(8, {120'd0, IR_BYPASS, 4'b1010}, captured);
    if (captured[7:0] !== 8'b1010_0001)
      error($sformatf("an 8-bit Shift-IR returned %b, expected 0001 then 1010", captured[7:0]));
    check_bypass("loaded as 1111");
    u_tap.load(IR_IDCODE);
    check_idcode("loaded as 0001");
    u_tap.load(IR_BYPASS);
    foreach (undefined[i]) begin
      u_tap.load(undefined[i]);
      check_bypass($sformatf("for the unused code %b", undefined[i]));
    end

    section("Test-Logic-Reset by TMS, from Run-Test/Idle and from Shift-DR");
    u_tap.load(IR_BYPASS);
    u_tap.reset_tms();
    check_idcode("after a TMS reset");
    u_tap.load(IR_BYPASS);
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    u_tap.reset_tms();
    check_idcode("after a TMS reset from Shift-DR");

    section("Pause-DR and Exit2-DR keep the shift going");
    u_tap.shift_dr_paused(64, 13, {96'd0, 32'h9E37_79B9}, captured);
    if (captured[31:0] !== IDCODE || captured[63:32] !== 32'h9E37_79B9)
      error($sformatf("IDCODE through Pause-DR shifted 0x%016h", captured[63:0]));

    section("Pause-IR and Exit2-IR keep the shift going");
    u_tap.shift_ir_paused(8, 3, {120'd0, IR_BYPASS, IR_IDCODE}, captured);
    if (captured[7:0] !== 8'b0001_0001)
      error($sformatf("an 8-bit Shift-IR through Pause-IR returned %b, expected 0001 twice", captured[7:0]));
    check_bypass("loaded through Pause-IR");

    // Update-IR right after Capture-IR loads the captured 0001, which is IDCODE
    section("Exit1 straight from Capture-DR and Capture-IR");
    u_tap.capture_only(1'b0);
    check_bypass("after a Capture-DR with no shift");
    u_tap.capture_only(1'b1);
    check_idcode("after a Capture-IR with no shift");

    section("boundary register length under SAMPLE/PRELOAD");
    u_tap.load(IR_SAMPLE);
    u_tap.shift_dr(BOUNDARY_CELLS + 40, {88'd0, 40'hC3_5A96_0F1E}, captured);
    if (captured[BOUNDARY_CELLS +: 40] !== 40'hC3_5A96_0F1E)
      error("the boundary register is not 59 cells long");

    // clocks rest low so that the capture of every input is known
    section("SAMPLE captures every input pad and leaves the outputs working");
    check_echo = 1'b0;
    u_sink.drop_beats();
    stop_smp_clock();
    stop_core_clock();
    pattern = {$urandom, 4'($urandom)};
    pin_inputs(pattern);
    u_tap.shift_dr(BOUNDARY_CELLS, '0, first_capture);
    if (first_capture[58:0] !== pad_vector())
      error($sformatf("SAMPLE captured 0x%015h with the pads at 0x%015h", first_capture[58:0], pad_vector()));
    pin_inputs(~pattern);
    u_tap.shift_dr(BOUNDARY_CELLS, '0, captured);
    if (captured[58:0] !== pad_vector())
      error($sformatf("SAMPLE captured 0x%015h with the pads at 0x%015h", captured[58:0], pad_vector()));
    flipped = $countones(first_capture[58:0] ^ captured[58:0]);
    if (flipped != 36)
      error($sformatf("SAMPLE saw %0d cells follow 36 inverted input pads", flipped));
    if (smp_ready !== 1'b1 || out_valid !== 1'b0)
      error("SAMPLE/PRELOAD disturbed the output pads");

    // a single one walked through the update stage must reach exactly one output pad
    section("EXTEST drives the output pads from the update stage");
    u_tap.shift_dr(BOUNDARY_CELLS, '0, captured);
    u_tap.load(IR_EXTEST);
    if (output_pins() !== 20'd0)
      error($sformatf("EXTEST with a preloaded zero drives the output pads to 0x%05h", output_pins()));
    foreach (owner[i])
      owner[i] = 0;
    input_cells = 0;
    for (int position = 0; position < BOUNDARY_CELLS; position++) begin
      drives = 59'd1 << position;
      u_tap.shift_dr(BOUNDARY_CELLS, {69'd0, drives}, captured);
      if ($countones(output_pins()) > 1)
        error($sformatf("boundary position %0d drives the output pads to 0x%05h", position, output_pins()));
      else if (output_pins() == 20'd0)
        input_cells++;
      pins = output_pins();
      for (int pin = 0; pin < 20; pin++)
        if (pins[pin]) begin
          owner[pin]++;
          cell_of_pin[pin] = position;
        end
    end
    foreach (owner[pin])
      if (owner[pin] != 1)
        error($sformatf("output pad %0d is driven by %0d boundary cells", pin, owner[pin]));
      else if (cell_of_pin[pin] != OUTPUT_CELL[pin])
        error($sformatf("output pad %0d is driven by boundary cell %0d, expected %0d", pin, cell_of_pin[pin], OUTPUT_CELL[pin]));
    if (input_cells != 39)
      error($sformatf("%0d boundary cells drive no output pad, expected 39", input_cells));
    u_tap.shift_dr(BOUNDARY_CELLS, {69'd0, 59'h7FF_FFFF_FFFF_FFFF}, captured);
    if (output_pins() !== 20'hFFFFF)
      error($sformatf("EXTEST with all ones drives the output pads to 0x%05h", output_pins()));

    section("EXTEST holds the output pads through a shift until Update-DR");
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    u_tap.step(1'b0);
    for (int i = 0; i < BOUNDARY_CELLS; i++)
      u_tap.cycle(i == BOUNDARY_CELLS - 1, 1'b0, bit_out);
    if (output_pins() !== 20'hFFFFF)
      error($sformatf("EXTEST output pads read 0x%05h in Exit1-DR after shifting zeros, before Update-DR", output_pins()));
    u_tap.step(1'b1);
    u_tap.step(1'b0);
    if (output_pins() !== 20'd0)
      error($sformatf("EXTEST output pads read 0x%05h after Update-DR of all zeros", output_pins()));

    section("EXTEST captures the input pads");
    pin_inputs(pattern);
    u_tap.shift_dr(BOUNDARY_CELLS, {69'd0, 59'h7FF_FFFF_FFFF_FFFF}, first_capture);
    pin_inputs(~pattern);
    u_tap.shift_dr(BOUNDARY_CELLS, {69'd0, 59'h7FF_FFFF_FFFF_FFFF}, captured);
    flipped = $countones(first_capture[58:0] ^ captured[58:0]);
    if (flipped != 36)
      error($sformatf("EXTEST saw %0d cells follow 36 inverted input pads", flipped));
    pads = pad_vector();
    for (int position = 0; position < BOUNDARY_CELLS; position++)
      if (!(position inside {OUTPUT_CELL}) && captured[position] !== pads[position])
        error($sformatf("EXTEST captured %b in input cell %0d, the pad is %b", captured[position], position, pads[position]));
    for (int pin = 0; pin < 20; pin++)
      if (first_capture[OUTPUT_CELL[pin]] !== captured[OUTPUT_CELL[pin]])
        error($sformatf("the output cell of pad %0d followed an input", pin));

    section("back to the functional pads");
    u_tap.load(IR_BYPASS);
    u_source.unpin();
    u_spi.unpin();
    core_run = 1'b1;
    smp_run = 1'b1;
    wait_smp(4);
    check_echo = 1'b1;
    if ((output_pins() & 20'h80005) !== 20'h00001)
      error($sformatf("output pads after EXTEST read 0x%05h", output_pins()));
    u_sink.expect_frames(0, 0);

    // in SCAN_MODE rst_n reaches the port logic directly and group 2 clocks it, so
    // the clear handshake completes and smp_ready rises with smp_clk stopped
    section("SCAN_MODE clocks the port logic and smp_ready from the core clock");
    stop_smp_clock();
    pulse_reset(40.0);
    #1000.0;
    if (smp_ready !== 1'b0)
      error("smp_ready rose without smp_clk in functional mode");
    u_tap.load(IR_SCAN_MODE);
    u_tap.park();
    watch_ready = 1'b1;
    wait_core(64);
    if (smp_ready !== 1'b1)
      error("smp_ready did not rise in SCAN_MODE with scan_en low, core_clk running and smp_clk stopped");
    pulse_smp_clock();
    wait_core(64);
    if (smp_ready !== 1'b1)
      error("smp_ready fell in SCAN_MODE with scan_en low");
    check_bypass("under SCAN_MODE");

    // registers are undefined after test mode until rst_n is pulsed
    watch_ready = 1'b0;
    u_tap.load(IR_BYPASS);
    pulse_reset(40.0);
    #1000.0;
    if (smp_ready !== 1'b0)
      error("smp_ready rose without smp_clk after SCAN_MODE was left");
    smp_run = 1'b1;
    wait_ready(32, "SCAN_MODE was left");

    section("MBIST entry, then both resets stop it");
    u_tap.load(IR_MBIST);
    measure_mbist();
    mbist_status(running, done, fail);
    if ({running, done, fail} !== '0)
      error($sformatf("MBIST status after reset reads running %b, done %b, fail 0x%04h", running, done, fail));
    mbist_start();
    u_tap.idle(8);
    mbist_status(running, done, fail);
    if ({running, done} !== 2'b10)
      error($sformatf("MBIST status after a start reads running %b, done %b, expected running", running, done));
    if (smp_ready !== 1'b0)
      error("smp_ready is high while MBIST runs");
    spi_expect(REG_STATUS, 16'h0008, 16'h0008, "STATUS while MBIST runs");
    fork
      u_tap.reset_pin(50.0);
      pulse_reset(40.0);
    join
    u_tap.step(1'b0);
    wait_ready(32, "both resets stopped MBIST");
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS after MBIST was stopped");
    check_idcode("after MBIST was stopped");
  endtask

  // the MBIST register holds running, done and one fail bit per SRAM, and the
  // SRAM count follows LANES, so its length is measured with a marker bit
  int mbist_bits;

  task automatic measure_mbist();
    logic [127:0] captured;
    u_tap.shift_dr(64, 128'd1, captured);
    mbist_bits = 0;
    for (int i = 0; i < 64; i++)
      if (captured[i])
        mbist_bits = i;
    if (mbist_bits < 11 || mbist_bits > 13) begin
      error($sformatf("the MBIST register is %0d bits long, expected 2 + 8 + LANES for LANES 1 to 3", mbist_bits));
      finish();
    end
    $display("MBIST register: %0d bits, %0d SRAMs", mbist_bits, mbist_bits - 2);
  endtask

  task automatic mbist_status(output logic running, output logic done, output logic [15:0] fail);
    logic [127:0] captured;
    u_tap.shift_dr(mbist_bits, '0, captured);
    running = captured[mbist_bits - 1];
    done = captured[mbist_bits - 2];
    fail = 16'(captured & ((128'd1 << (mbist_bits - 2)) - 1));
  endtask

  // polls every 20 us, so a run time is known to 20 us
  task automatic mbist_wait(input realtime started, output logic running, output logic [15:0] fail);
    logic done;
    int polls = 0;
    do begin
      #20000.0;
      mbist_status(running, done, fail);
      polls++;
      if (polls > 150) begin
        error($sformatf("MBIST still running after %0.0f us, running %b, done %b", ($realtime - started) / 1000.0, running, done));
        finish();
      end
    end while (done !== 1'b1);
  endtask

  task automatic mbist_start();
    logic [127:0] captured;
    u_tap.shift_dr(mbist_bits, 128'd1, captured);
  endtask

  // BIST_EN changes seen on every SRAM port since the mark
  int rises_at_mark [hte_tb_sram_pkg::MAX_PORTS];
  int falls_at_mark [hte_tb_sram_pkg::MAX_PORTS];

  task automatic mark_enable_changes();
    rises_at_mark = hte_tb_sram_pkg::enable_rises;
    falls_at_mark = hte_tb_sram_pkg::enable_falls;
  endtask

  task automatic check_enable_changes(input int rises, input int falls, input string when);
    int port_rises;
    int port_falls;
    if (!sram_watch)
      return;
    for (int p = 0; p < hte_tb_sram_pkg::ports; p++) begin
      port_rises = hte_tb_sram_pkg::enable_rises[p] - rises_at_mark[p];
      port_falls = hte_tb_sram_pkg::enable_falls[p] - falls_at_mark[p];
      if (port_rises != rises || port_falls != falls)
        error($sformatf("BIST_EN rose %0d and fell %0d times %s at %s, expected %0d and %0d",
                        port_rises, port_falls, when, hte_tb_sram_pkg::port_name[p], rises, falls));
    end
  endtask

  function automatic int sram_accesses();
    int count = 0;
    for (int p = 0; p < hte_tb_sram_pkg::ports; p++)
      count += hte_tb_sram_pkg::accesses[p];
    return count;
  endfunction

  // one March C- run over every SRAM, with the TAP's poll and its synchronizers
  function automatic real mbist_run_limit();
    return 38400.0 * core_period + 22000.0;
  endfunction

  task automatic run_mbist_enable();
    logic running;
    logic done;
    logic [15:0] fail;
    realtime started;
    realtime first_run;
    int rises;
    int falls_at_ready [hte_tb_sram_pkg::MAX_PORTS];
    bit ready_seen;
    realtime ready_at;
    int accesses_at_start;

    load_case("short_after_long");
    power_on();
    u_tap.load(IR_MBIST);
    measure_mbist();

    // the long first block's three sweeps of 512 cycles follow its last beat, and the
    // start is aimed at the middle of the second, 6.5 us after that beat
    section("a memory test started while a block is swept");
    mark_enable_changes();
    u_source.start(block_first[0], block_first[blocks]);
    u_sink.drop_beats();
    wait (u_source.next >= block_first[1]);
    #(4600.0 + real'($urandom_range(2000)));
    accesses_at_start = -sram_accesses();
    mbist_start();
    started = $realtime;
    accesses_at_start += sram_accesses();
    u_source.halt();
    u_tap.idle(4);
    if (smp_ready !== 1'b0)
      error("smp_ready is high after MBIST started");
    rises = ready_rises;

    if (sram_watch && accesses_at_start == 0)
      error("no SRAM port was accessed in the TAP shift that started the memory test, so the start met no traffic");

    spi_expect(REG_STATUS, 16'h0008, 16'h0008, "STATUS while MBIST runs");
    u_spi.write(REG_SCRATCH, 16'h6B2D);
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h6B2D, "SCRATCH while MBIST runs");

    // traffic waits at the port for the end of the test
    send_blocks(0, blocks);
    ready_seen = 1'b0;
    fork
      begin
        wait (smp_ready === 1'b1);
        falls_at_ready = hte_tb_sram_pkg::enable_falls;
        ready_at = $realtime;
        ready_seen = 1'b1;
      end
    join_none
    mbist_wait(started, running, fail);
    first_run = $realtime - started;
    if (running !== 1'b0 || fail !== 16'h0000)
      error($sformatf("MBIST finished with running %b and fail bits 0x%04h", running, fail));
    $display("mbist_enable: March C- over all SRAMs finished within %0.1f us", first_run / 1000.0);
    check_enable_changes(1, 1, "over a memory test");
    if (!ready_seen)
      error("smp_ready stayed low after the memory test");
    else if (ready_at - started < 38400.0 * core_period)
      error($sformatf("smp_ready rose %0.1f us after the start, before the memory test could have ended",
                      (ready_at - started) / 1000.0));
    else if (sram_watch)
      for (int p = 0; p < hte_tb_sram_pkg::ports; p++)
        if (falls_at_ready[p] == falls_at_mark[p])
          error($sformatf("smp_ready rose before BIST_EN fell at %s", hte_tb_sram_pkg::port_name[p]));

    section("the blocks waiting at the port are coded after the test");
    wait_frames(100.0);
    wait_quiet(1000.0);
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS after MBIST");

    section("a second run clears done and ignores a start while it runs");
    mark_enable_changes();
    mbist_start();
    started = $realtime;
    u_tap.idle(4);
    mbist_status(running, done, fail);
    if ({running, done} !== 2'b10)
      error($sformatf("a second MBIST run reads running %b, done %b right after its start", running, done));
    #100000.0;
    mbist_start();
    mbist_wait(started, running, fail);
    if ($realtime - started > first_run + 30000.0 || $realtime - started < first_run - 30000.0)
      error($sformatf("the second MBIST run took %0.1f us against %0.1f us for the first",
                      ($realtime - started) / 1000.0, first_run / 1000.0));
    if (running !== 1'b0 || fail !== 16'h0000)
      error($sformatf("the second MBIST run finished with running %b and fail bits 0x%04h", running, fail));
    check_enable_changes(1, 1, "over a memory test with a second start");

    section("the datapath works after MBIST");
    u_sink.expect_frames(0, 0);
    wait_ready(64, "MBIST done");
    send_blocks(0, blocks);
    wait_frames(100.0);
  endtask

  task automatic run_mbist_reset();
    logic running;
    logic done;
    logic [15:0] fail;
    realtime started;
    realtime elapsed;
    int falls;

    load_case("small");
    power_on();
    u_tap.load(IR_MBIST);
    measure_mbist();

    // rst_n rises four TCK cycles after the Update-DR that loads the request, then
    // within the TCK cycle of it
    for (int trial = 0; trial < 2; trial++) begin
      section(trial == 0 ? "a start request loaded while rst_n is low, which stays low for four TCK cycles"
                         : "a start request loaded while rst_n is low, which rises right after Update-DR");
      mark_enable_changes();
      rst_n = 1'b0;
      #100.0;
      mbist_start();
      if (trial == 0)
        u_tap.idle(4);
      rst_n = 1'b1;
      wait_ready(16, "rst_n rose over a memory test start loaded in reset");
      falls = ready_falls;
      #20000.0;
      if (ready_falls != falls)
        error("smp_ready fell after a reset that held a memory test start");
      check_enable_changes(0, 0, "after a start loaded in reset");
      mbist_status(running, done, fail);
      if ({running, done} !== 2'b00)
        error($sformatf("the MBIST register reads running %b, done %b after a start loaded in reset", running, done));
      spi_expect(REG_STATUS, 16'h0008, 16'h0000, "STATUS after a start loaded in reset");
      send_blocks(0, blocks);
      wait_frames(100.0);
    end

    section("a soft reset written during a memory test leaves the test running");
    u_spi.write(REG_SCRATCH, 16'h96C3);
    mark_enable_changes();
    mbist_start();
    started = $realtime;
    #(40000.0 + real'($urandom_range(160000)));
    u_spi.write(REG_CTRL, 16'h0003);
    mbist_status(running, done, fail);
    if ({running, done} !== 2'b10)
      error($sformatf("the memory test reads running %b, done %b right after a soft reset", running, done));
    spi_expect(REG_STATUS, 16'h0008, 16'h0008, "STATUS right after a soft reset during a memory test");
    mbist_wait(started, running, fail);
    elapsed = $realtime - started;
    $display("mbist_reset: the memory test with a soft reset finished within %0.1f us", elapsed / 1000.0);
    if (elapsed > mbist_run_limit())
      error($sformatf("the memory test with a soft reset took %0.1f us, one run takes at most %0.1f us",
                      elapsed / 1000.0, mbist_run_limit() / 1000.0));
    if (running !== 1'b0 || fail !== 16'h0000)
      error($sformatf("the memory test with a soft reset finished with running %b and fail bits 0x%04h", running, fail));
    check_enable_changes(1, 1, "over a memory test with a soft reset");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL after a soft reset during a memory test");
    spi_expect(REG_SCRATCH, 16'hFFFF, 16'h96C3, "SCRATCH after a soft reset during a memory test");

    section("the datapath works after it");
    u_sink.expect_frames(0, 0);
    wait_ready(64, "the memory test with a soft reset");
    send_blocks(0, blocks);
    wait_frames(100.0);
  endtask

  // The stuck bit comes from the extra bench's fault model, which +sram_fault places.
  // March C- reads every word five times, and the r0 reads see the bit.
  task automatic run_mbist_fault();
    logic running;
    logic done;
    logic [15:0] fail;
    logic [15:0] expected;
    realtime started;
    int sram;
    int address;
    int data_bit;

    if (!hte_tb_sram_pkg::fault_plusarg(sram, address, data_bit)) begin
      error("mbist_fault needs +sram_fault=SRAM,ADDRESS,BIT");
      finish();
    end
    power_on();
    u_tap.load(IR_MBIST);
    measure_mbist();
    if (sram < 0 || sram >= mbist_bits - 2) begin
      error($sformatf("+sram_fault names SRAM %0d, and the fail bits run from 0 to %0d", sram, mbist_bits - 3));
      finish();
    end
    expected = 16'd1 << sram;

    section($sformatf("a memory test with bit %0d of word %0d stuck at 1 in SRAM %0d", data_bit, address, sram));
    mbist_start();
    started = $realtime;
    mbist_wait(started, running, fail);
    if (running !== 1'b0 || fail !== expected)
      error($sformatf("the memory test finished with running %b and fail bits 0x%04h, expected 0x%04h",
                      running, fail, expected));
    if (hte_tb_sram_pkg::fault_reads != 5)
      error($sformatf("the memory test read the faulty word %0d times, expected 5", hte_tb_sram_pkg::fault_reads));

    section("the next start clears the fail bit");
    hte_tb_sram_pkg::fault_removed = 1'b1;
    mbist_start();
    u_tap.idle(4);
    mbist_status(running, done, fail);
    if ({running, done} !== 2'b10 || fail !== 16'h0000)
      error($sformatf("a new run reads running %b, done %b and fail bits 0x%04h right after its start",
                      running, done, fail));
  endtask

  // group g shifts on pad cycles 4m+g counted from the first core_clk edge
  // with scan_en high
  // int' rounds to the nearest edge, so a change at an edge gets that edge's index
  realtime shift_origin;
  bit watch_phase;
  logic [7:0] previous_scan_out;

  always @(smp_ready) begin
    int edge_index;
    if (watch_ready && rst_n === 1'b1) begin
      edge_index = int'(($realtime - shift_origin) / core_period);
      if (!u_tap.scan_mode && $realtime - smp_rise > 0.5)
        error($sformatf("smp_ready changed to %b %0.1f ns after the last rising edge of smp_clk",
                        smp_ready, $realtime - smp_rise));
      else if (u_tap.scan_mode && $realtime - core_rise > 0.5)
        error($sformatf("smp_ready changed to %b in SCAN_MODE %0.1f ns after the last rising edge of core_clk",
                        smp_ready, $realtime - core_rise));
      else if (u_tap.scan_mode && watch_phase && edge_index % 4 != 2)
        error($sformatf("smp_ready changed on shift edge %0d, which is not a group 2 edge", edge_index));
    end
  end

  // scan output c belongs to group c / 2
  always @(out_data[7:0]) begin
    int edge_index;
    if (watch_phase) begin
      edge_index = int'(($realtime - shift_origin) / core_period);
      for (int c = 0; c < 8; c++)
        if (out_data[c] !== previous_scan_out[c] && edge_index % 4 != c / 2)
          error($sformatf("scan output %0d changed on shift edge %0d", c, edge_index));
    end
    previous_scan_out = out_data[7:0];
  end

  // SRAM clock pins follow their group's gate
  int clocks_at_mark [hte_tb_sram_pkg::MAX_PORTS];

  task automatic mark_sram_clocks();
    clocks_at_mark = hte_tb_sram_pkg::clock_edges;
  endtask

  task automatic check_sram_clocks(input int expected, input int core_edges, input string when);
    int count;
    if (!sram_watch)
      return;
    for (int p = 0; p < hte_tb_sram_pkg::ports; p++) begin
      count = hte_tb_sram_pkg::clock_edges[p] - clocks_at_mark[p];
      if (count != expected)
        error($sformatf("%s clocked %0d times in %0d core_clk edges %s, expected %0d",
                        hte_tb_sram_pkg::port_name[p], count, core_edges, when, expected));
    end
  endtask

  task automatic release_in_shift(input int shift_edges, input int capture_edges);
    rst_n = 1'b0;
    #0.5;
    @(posedge core_clk);
    #3.0;
    u_source.pin(1'b1, 32'h0000_00FF);
    repeat (shift_edges) @(posedge core_clk);
    #3.0;
    u_source.pin(1'b0, 32'h0000_00FF);
    repeat (capture_edges) @(posedge core_clk);
    #3.0;

    // rst_n and scan_en rise together between two edges
    shift_origin = $realtime + core_period - 3.0;
    watch_phase = 1'b1;
    rst_n = 1'b1;
    u_source.pin(1'b1, 32'h0000_00FF);
    mark_sram_clocks();
    wait_core(64);
    #1.0;
    check_sram_clocks(16, 64, "of shift");

    // smp_ready holds scan data now, and an smp_clk edge must not move it
    pulse_smp_clock();
    wait_core(8);
    watch_phase = 1'b0;
    u_source.pin(1'b0, 32'h0000_00FF);
  endtask

  task automatic run_scan_phase();
    load_case("small");
    power_on();

    // the output port carries no frame in test mode
    section("test mode with the port clock stopped");
    stop_smp_clock();
    check_echo = 1'b0;
    u_source.pin(1'b0, 32'h0000_00FF);
    u_tap.load(IR_SCAN_MODE);
    u_tap.park();
    u_sink.drop_beats();
    watch_ready = 1'b1;
    core_period = 10.0;
    wait_core(4);

    // rst_n reaches the port logic directly in test mode, and the clear handshake
    // runs on the group clocks, so smp_ready rises on a group 2 edge without smp_clk
    section("capture: all groups clock together, smp_ready follows group 2");
    pulse_reset(40.0);
    @(negedge core_clk);
    mark_sram_clocks();
    wait_core(64);
    #1.0;
    check_sram_clocks(64, 64, "of capture");
    if (smp_ready !== 1'b1)
      error("smp_ready did not rise in 64 capture edges after rst_n with smp_clk stopped");
    pulse_smp_clock();
    wait_core(8);

    section("shift: smp_ready and the scan outputs move only on their own group's edges");
    release_in_shift(5, 3);
    release_in_shift(6, 1);
    release_in_shift(0, 2);

    section("back to functional mode");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    u_source.pin(1'b0, 32'h0000_0000);
    watch_ready = 1'b0;
    u_tap.load(IR_BYPASS);
    u_tap.park();
    u_source.unpin();
    smp_run = 1'b1;
    wait_smp(2);
    check_echo = 1'b1;
    pulse_reset(40.0);
    wait_ready(32, "reset after SCAN_MODE");
    send_blocks(0, blocks);
    wait_frames(100.0);
  endtask

  // the longest chain holds about 1,020 flip-flops and shifts on every fourth pad edge,
  // so the fill passes every chain once before the measured window opens. shifting goes
  // on past the window, so that a netlist run whose reset ended a few cycles later
  // still measures shifting alone
  localparam int FILL_EDGES = 5120;
  localparam int MEASURE_EDGES = 20480;
  localparam int TAIL_EDGES = 1024;

  // egress outputs belong to group 3
  bit watch_egress;
  logic [8:0] previous_egress;

  always @({out_valid, out_data[15:8]}) begin
    int edge_index;
    if (watch_egress) begin
      edge_index = int'(($realtime - shift_origin) / core_period);
      if ({out_valid, out_data[15:8]} !== previous_egress && edge_index % 4 != 3)
        error($sformatf("out_valid or out_data[15:8] changed on shift edge %0d, which is not a group 3 edge", edge_index));
    end
    previous_egress = {out_valid, out_data[15:8]};
  end

  task automatic run_scan_shift();
    logic [7:0] scan_in;
    int group;

    load_case("small");
    power_on();

    section("SCAN_MODE with the port clock stopped");
    stop_smp_clock();
    check_echo = 1'b0;
    u_sink.drop_beats();
    u_source.pin(1'b0, 32'h0000_0000);
    u_tap.load(IR_SCAN_MODE);
    u_tap.park();
    core_period = 10.0;
    wait_core(4);

    // each chain's input changes 3 ns after its own group's edge, inside the 4 ns budget
    section("shift random bits through every group");
    @(posedge core_clk);
    #3.0;
    shift_origin = $realtime + core_period - 3.0;
    previous_egress = {out_valid, out_data[15:8]};
    watch_phase = 1'b1;
    watch_ready = 1'b1;
    watch_egress = 1'b1;
    scan_in = 8'($urandom);
    u_source.pin(1'b1, {24'd0, scan_in});
    for (int edge_index = 0; edge_index < FILL_EDGES + MEASURE_EDGES + TAIL_EDGES; edge_index++) begin
      @(posedge core_clk);
      if (edge_index == FILL_EDGES)
        $display("FIGURE power_start_ns %0.1f", $realtime);
      if (edge_index == FILL_EDGES + MEASURE_EDGES)
        $display("FIGURE power_end_ns %0.1f", $realtime);
      #3.0;
      group = edge_index % 4;
      scan_in[2 * group +: 2] = 2'($urandom);
      u_source.pin(1'b1, {24'd0, scan_in});
    end
    $display("scan_shift: %0d pad edges at %0.1f ns, %0d of them measured",
             FILL_EDGES + MEASURE_EDGES + TAIL_EDGES, core_period, MEASURE_EDGES);
    watch_phase = 1'b0;
    watch_ready = 1'b0;
    watch_egress = 1'b0;

    // the TAP is not scanned, so it still holds SCAN_MODE
    section("the TAP kept its state through the shift");
    u_source.pin(1'b0, 32'h0000_0000);
    check_bypass("after the shift");

    section("back to functional mode");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    u_tap.load(IR_IDCODE);
    check_idcode("after SCAN_MODE was left");
    u_tap.park();
    u_source.unpin();
    smp_run = 1'b1;
    wait_smp(2);
    check_echo = 1'b1;
    pulse_reset(40.0);
    wait_ready(32, "reset after the shift");
    spi_expect(REG_CTRL, 16'h0003, 16'h0001, "CTRL after the shift and reset");
    spi_expect(REG_STATUS, 16'h000F, 16'h0000, "STATUS after the shift and reset");
    for (logic [6:0] address = REG_BLOCKS_IN; address <= REG_STALL_CYCLES; address++)
      spi_expect(address, 16'hFFFF, 16'h0000, "counter after the shift and reset");

    section("blocks code correctly after the shift");
    u_source.clear_counts();
    send_blocks(0, blocks);
    wait_frames(100.0);
    wait_quiet(2000.0);
    check_counters(0, blocks, 1'b1);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b1;
    core_run = 1'b1;
    smp_run = 1'b1;
    smp_period = 10.0;
    check_echo = 1'b1;
    watch_phase = 1'b0;
    watch_ready = 1'b0;
    watch_egress = 1'b0;
    watch_soft_reset = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.474;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // resets fall after time zero, so that a random start state sees their edges
    #1.0;
    run_start = $realtime;

    // the SRAM pin watch, where it is bound, sits on every port of 8 + LANES macros
    sram_watch = $test$plusargs("sram_watch");
    if (sram_watch && (hte_tb_sram_pkg::ports < 10 || hte_tb_sram_pkg::ports > 14)) begin
      $display("BENCH FAIL the SRAM pin watch is bound to %0d macro ports, expected 10 to 14", hte_tb_sram_pkg::ports);
      $finish;
    end

    // The sign-off takes at most 12 runs, so shapes, budgets and resets also run lone_quad,
    // gate_lanes and spi_reset, which can still be run alone.
    case (test)
      "workload", "short_after_long", "stalls", "lone_quad": run_case(test);
      "shapes": begin
        run_case("shapes");
        run_case("lone_quad");
      end
      "budgets": begin
        run_case("budgets");
        run_gate_lanes();
      end
      "gate_lanes": run_gate_lanes();
      "resets": begin
        run_resets();
        run_spi_reset();
      end
      "spi_reset": run_spi_reset();
      "idle_spi": run_idle_spi();
      "tap": run_tap();
      "mbist_enable": run_mbist_enable();
      "mbist_reset": run_mbist_reset();
      "mbist_fault": run_mbist_fault();
      "scan_phase": run_scan_phase();
      "scan_shift": run_scan_shift();
      default: error($sformatf("unknown test %s", test));
    endcase
    wait_quiet(1000.0);
    finish();
  end

endmodule
