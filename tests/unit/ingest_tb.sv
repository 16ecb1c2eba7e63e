`timescale 1ns/1ps

module ingest_tb;

  typedef struct packed {
    logic        half;
    logic        odd;
    logic [8:0]  address;
    logic [63:0] data;
  } write_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        soft_reset = 1'b0;
  logic        mbist_hold = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_ready;
  logic        wr_en;
  logic        wr_half;
  logic        wr_odd;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic [1:0]  half_full;
  logic [63:0] half_header;
  logic [1:0]  half_release = '0;
  logic        ingest_busy;
  logic [15:0] blocks_in;
  logic [15:0] rejected_count;
  logic [15:0] stall_cycles;

  logic [31:0] source [$];
  logic [31:0] replacement [$];
  logic        swap_armed = 1'b0;
  int          accepted = 0;
  write_t      writes [$];
  write_t      expected [$];
  logic [32:0] loaded [$];
  int          full_cycles [2] = '{0, 0};
  logic        watching = 1'b0;
  logic        ready_before = 1'b0;
  int          ready_falls = 0;
  int          ready_rises = 0;
  int          cycles_to_fall = 0;
  logic [15:0] blocks_at_rise = '0;
  logic [15:0] rejected_at_rise = '0;
  int          trial_number = 0;
  logic        request_held;
  logic [4:0]  read_held;
  logic [4:0]  write_held;
  int          request_delayed = 0;
  int          read_delayed = 0;
  int          write_delayed = 0;
  int          errors = 0;

  always #4.237 clk = ~clk;
  always #5 smp_clk = ~smp_clk;

  hte_ingest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_clk        (smp_clk),
    .smp_clk_port   (smp_clk),
    .smp_clk_ready  (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .soft_reset     (soft_reset),
    .mbist_hold     (mbist_hold),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .wr_en          (wr_en),
    .wr_half        (wr_half),
    .wr_odd         (wr_odd),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .half_full      (half_full),
    .half_header    (half_header),
    .half_release   (half_release),
    .ingest_busy    (ingest_busy),
    .blocks_in      (blocks_in),
    .rejected_count (rejected_count),
    .stall_cycles   (stall_cycles)
  );

  // The source offers its queue in order. Once armed by a clear it drops the rest of the
  // cut block at the first cycle in which smp_ready is 0 and offers the next block instead.
  always @(posedge smp_clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      void'(source.pop_front());
      accepted++;
    end
    if (swap_armed && smp_ready === 1'b0) begin
      source = replacement;
      swap_armed = 1'b0;
    end
    smp_valid <= (source.size() != 0);
    smp_data <= (source.size() != 0) ? source[0] : 32'd0;
  end

  // smp_ready after a clear
  always @(posedge smp_clk) begin
    if (watching) begin
      if (ready_falls == 0)
        cycles_to_fall++;
      if (ready_before === 1'b1 && smp_ready === 1'b0)
        ready_falls++;
      if (ready_before === 1'b0 && smp_ready === 1'b1) begin
        ready_rises++;
        blocks_at_rise = blocks_in;
        rejected_at_rise = rejected_count;
      end
    end
    ready_before = smp_ready;
  end

  // sample buffer and the sequencer's release of each loaded half
  always @(posedge clk) begin
    if (wr_en === 1'b1)
      writes.push_back('{half: wr_half, odd: wr_odd, address: wr_addr, data: wr_data});
    for (int half = 0; half < 2; half++) begin
      if (half_full[half] === 1'b1) begin
        if (full_cycles[half] == 0)
          loaded.push_back({half[0], half_header[32*half +: 32]});
        full_cycles[half] <= full_cycles[half] + 1;
      end else begin
        full_cycles[half] <= 0;
      end
      half_release[half] <= (half_full[half] === 1'b1 && full_cycles[half] == 2);
    end
  end

  function automatic logic [31:0] header(input int width, input int height, input int plane,
                                         input int budget);
    return {10'(budget), 4'(plane), 8'(height - 1), 10'(width - 1)};
  endfunction

  function automatic logic [15:0] sample(input int seed, input int index);
    return 16'(seed * 97 + index * 5 + 1);
  endfunction

  // a 16x2 block: header, 16 beats, and the eight words it writes
  task automatic block(input int seed, output logic [31:0] beats [$]);
    beats.delete();
    beats.push_back(header(16, 2, 3, 100 + seed));
    for (int index = 0; index < 32; index += 2)
      beats.push_back({sample(seed, index + 1), sample(seed, index)});
  endtask

  task automatic block_writes(input int seed);
    write_t word;

    expected.delete();
    for (int row = 0; row < 2; row++)
      for (int group = 0; group < 4; group++) begin
        word.half = 1'b0;
        word.odd = row[0];
        word.address = 9'(group);
        for (int slot = 0; slot < 4; slot++)
          word.data[16*slot +: 16] = sample(seed, 16 * row + 4 * group + slot);
        expected.push_back(word);
      end
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  task automatic check_writes(input string what);
    logic match;

    match = (writes.size() == expected.size());
    for (int index = 0; index < writes.size() && match; index++)
      match = (writes[index].odd === expected[index].odd)
              && (writes[index].address === expected[index].address)
              && (writes[index].data === expected[index].data)
              && (writes[index].half === writes[0].half);
    if (!match) begin
      errors++;
      $display("FAIL %s: %0d sample buffer writes, %0d expected", what, writes.size(), expected.size());
      for (int index = 0; index < writes.size() && index < 10; index++)
        $display("  write odd %b address %0d data %016h", writes[index].odd, writes[index].address,
                 writes[index].data);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Late arrival at a synchronizer: its first stage keeps the old value across the first
  // edge after its input changes, as when the path is slow or the flip-flop resolves the old way.
  task automatic hold_request(input int trial);
    @(dut.u_sync_request.d);
    if (trial != trial_number)
      return;
    request_held = dut.u_sync_request.stage_1;
    force dut.u_sync_request.stage_1 = request_held;
    @(posedge smp_clk);
    #1;
    release dut.u_sync_request.stage_1;
    request_delayed++;
  endtask

  task automatic hold_read(input int trial, input logic [4:0] late_bits);
    @(dut.u_fifo.u_sync_rd.d);
    if (trial != trial_number)
      return;
    read_held = (dut.u_fifo.u_sync_rd.stage_1 & late_bits) | (dut.u_fifo.u_sync_rd.d & ~late_bits);
    force dut.u_fifo.u_sync_rd.stage_1 = read_held;
    @(posedge smp_clk);
    #1;
    release dut.u_fifo.u_sync_rd.stage_1;
    read_delayed++;
  endtask

  task automatic hold_write(input int trial, input logic [4:0] late_bits);
    @(dut.u_fifo.u_sync_wr.d);
    if (trial != trial_number)
      return;
    write_held = (dut.u_fifo.u_sync_wr.stage_1 & late_bits) | (dut.u_fifo.u_sync_wr.d & ~late_bits);
    force dut.u_fifo.u_sync_wr.stage_1 = write_held;
    @(posedge clk);
    #1;
    release dut.u_fifo.u_sync_wr.stage_1;
    write_delayed++;
  endtask

  task automatic trial(input logic mbist, input logic busy, input logic request_late,
                       input logic [4:0] read_late, input logic [4:0] write_late,
                       input logic block_before);
    string       name;
    logic [31:0] beats [$];
    int          seed;
    int          wait_cycles;

    name = mbist ? "MBIST start" : "soft reset";
    name = {name, busy ? ", port busy" : ", port idle"};
    if (request_late)
      name = {name, ", request late"};
    if (read_late != 0)
      name = {name, $sformatf(", read pointer bits %b late", read_late)};
    if (write_late != 0)
      name = {name, $sformatf(", write pointer bits %b late", write_late)};
    name = {name, block_before ? ", 16x2 block before" : ", two-beat block before"};
    seed = trial_number + 1;

    // reset with the first block already offered, so that its wait is part of the handshake
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    swap_armed = 1'b0;
    #50;
    writes.delete();
    loaded.delete();
    if (block_before) begin
      block(seed + 1000, beats);
      block_writes(seed + 1000);
    end else begin
      beats = '{header(1, 1, 0, 0), 32'h0000_0003};
      expected.delete();
    end
    source = beats;
    rst_n = 1'b1;
    #($urandom_range(0, 9000) * 1ps);
    smp_rst_n = 1'b1;
    wait_cycles = 0;
    while (source.size() != 0 && wait_cycles < 400) begin
      wait_core(1);
      wait_cycles++;
    end
    wait_core(40);
    check_writes({name, ", block before the clear"});
    check(loaded.size() == 1 && blocks_in == 1 && rejected_count == (block_before ? 0 : 1),
          {name, ", block before the clear not loaded once"});
    writes.delete();
    loaded.delete();

    // a rejected block of 128 beats, cut by the clear, or an idle port
    if (busy) begin
      source.delete();
      source.push_back(header(1, 256, 0, 0));
      for (int index = 0; index < 128; index++)
        source.push_back(32'hdead_beef);
      accepted = 0;
      while (accepted < 8)
        @(posedge smp_clk);
    end

    // clear at a random phase between the clocks, the next block offered once smp_ready falls
    #($urandom_range(0, 8475) * 1ps);
    trial_number++;
    request_delayed = 0;
    read_delayed = 0;
    write_delayed = 0;
    if (request_late)
      fork
        hold_request(trial_number);
      join_none
    if (read_late != 0)
      fork
        hold_read(trial_number, read_late);
      join_none
    if (write_late != 0)
      fork
        hold_write(trial_number, write_late);
      join_none
    block(seed, beats);
    block_writes(seed);
    @(negedge clk);
    replacement = beats;
    swap_armed = 1'b1;
    ready_falls = 0;
    ready_rises = 0;
    cycles_to_fall = 0;
    watching = 1'b1;
    if (mbist)
      mbist_hold = 1'b1;
    else
      soft_reset = 1'b1;
    @(negedge clk);
    soft_reset = 1'b0;
    if (mbist) begin
      repeat (56) @(negedge clk);
      mbist_hold = 1'b0;
    end
    wait_cycles = 0;
    while (loaded.size() == 0 && wait_cycles < 800) begin
      wait_core(1);
      wait_cycles++;
    end
    wait_core(40);
    watching = 1'b0;

    check_writes({name, ", block after the clear"});
    check(loaded.size() == 1 && writes.size() != 0 && loaded[0] === {writes[0].half, beats[0][31:1], 1'b0},
          {name, ", block after the clear not loaded with its header"});
    check(ready_falls == 1 && cycles_to_fall <= 8,
          $sformatf("%s, smp_ready fell %0d times, first after %0d cycles", name, ready_falls, cycles_to_fall));
    check(ready_rises == 1, $sformatf("%s, smp_ready rose %0d times after the clear", name, ready_rises));
    check(blocks_in == blocks_at_rise + 16'd1 && rejected_count == rejected_at_rise,
          $sformatf("%s, %0d headers taken after the clear", name, blocks_in - blocks_at_rise));
    check(stall_cycles == 0, $sformatf("%s, STALL_CYCLES %0d", name, stall_cycles));
    check(!request_late || request_delayed == 1, {name, ": the request synchronizer input never changed"});
    check(read_late == 0 || read_delayed == 1, {name, ": the read pointer synchronizer input never changed"});
    check(write_late == 0 || write_delayed == 1, {name, ": the write pointer synchronizer input never changed"});
  endtask

  initial begin
    for (int repeat_phase = 0; repeat_phase < 2; repeat_phase++)
      for (int mbist = 0; mbist < 2; mbist++)
        for (int busy = 0; busy < 2; busy++)
          for (int block_before = 0; block_before < 2; block_before++) begin
            trial(mbist[0], busy[0], 1'b0, 5'b00000, 5'b00000, block_before[0]);
            trial(mbist[0], busy[0], 1'b1, 5'b00000, 5'b00000, block_before[0]);
            trial(mbist[0], busy[0], 1'b0, 5'b11111, 5'b00000, block_before[0]);
            trial(mbist[0], busy[0], 1'b0, 5'b01010, 5'b00000, block_before[0]);
            trial(mbist[0], busy[0], 1'b1, 5'b10101, 5'b00000, block_before[0]);
            trial(mbist[0], busy[0], 1'b0, 5'b00000, 5'b11111, block_before[0]);
            trial(mbist[0], busy[0], 1'b1, 5'b00000, 5'b01010, block_before[0]);
          end

    if (errors == 0)
      $display("PASS ingest");
    else
      $display("FAIL ingest errors %0d", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL ingest watchdog");
    $finish;
  end

endmodule
