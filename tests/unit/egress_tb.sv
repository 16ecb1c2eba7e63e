`timescale 1ns/1ps

module egress_tb;
  import hte_pkg::*;

  typedef struct packed {
    logic        half;
    logic        empty;
    logic        rejected;
    logic [11:0] length;
    logic [4:0]  plane;
  } descriptor_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        soft_reset = 1'b0;
  logic        mbist_hold = 1'b0;
  logic        desc_valid;
  descriptor_t desc;
  logic        desc_pop;
  logic        ms_rd_en;
  logic        ms_rd_half;
  logic [8:0]  ms_rd_addr;
  logic [63:0] ms_read;
  logic [63:0] ms_rd_data;
  logic        ms_release;
  logic        ms_release_half;
  logic        out_valid;
  logic [15:0] out_data;
  logic        egress_busy;
  logic [15:0] blocks_out;
  logic [15:0] last_length;
  logic [15:0] last_status;

  descriptor_t slots [16];
  int          head = 0;
  int          tail = 0;
  logic [15:0] received [$];
  logic [15:0] expected [$];
  int          trial_number = 0;
  logic        request_held;
  logic [4:0]  pointer_held;
  int          request_delayed = 0;
  int          pointer_delayed = 0;
  int          errors = 0;

  always #4.237 clk = ~clk;
  always #5 smp_clk = ~smp_clk;

  hte_egress dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_clk         (smp_clk),
    .smp_clk_port    (smp_clk),
    .smp_rst_n       (smp_rst_n),
    .soft_reset      (soft_reset),
    .mbist_hold      (mbist_hold),
    .desc_valid      (desc_valid),
    .desc_half       (desc.half),
    .desc_empty      (desc.empty),
    .desc_rejected   (desc.rejected),
    .desc_length     (desc.length),
    .desc_plane      (desc.plane),
    .desc_pop        (desc_pop),
    .ms_rd_en        (ms_rd_en),
    .ms_rd_half      (ms_rd_half),
    .ms_rd_addr      (ms_rd_addr),
    .ms_rd_data      (ms_rd_data),
    .ms_release      (ms_release),
    .ms_release_half (ms_release_half),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .egress_busy     (egress_busy),
    .blocks_out      (blocks_out),
    .last_length     (last_length),
    .last_status     (last_status)
  );

  // descriptor queue
  assign desc_valid = (head != tail);
  assign desc = slots[head % 16];

  always @(posedge clk)
    if (desc_pop && desc_valid)
      head <= head + 1;

  // MagSgn half, read data two cycles after the read as from the macro and its capture register
  function automatic logic [63:0] magsgn_word(input logic half, input logic [8:0] address);
    for (int lane = 0; lane < 4; lane++)
      magsgn_word[16*lane +: 16] = {half, 2'(lane), address, 4'ha};
  endfunction

  always @(posedge clk) begin
    if (ms_rd_en)
      ms_read <= magsgn_word(ms_rd_half, ms_rd_addr);
    ms_rd_data <= ms_read;
  end

  // output port, sampled in the middle of the cycle
  always @(negedge smp_clk) begin
    if (out_valid === 1'b1)
      received.push_back(out_data);
    else if (out_valid !== 1'b0 && smp_rst_n) begin
      $display("FAIL out_valid unknown");
      errors++;
    end
  end

  task automatic send(input descriptor_t frame);
    logic [15:0] beat;
    int          beats;

    slots[tail % 16] = frame;
    tail++;
    expected.push_back({4'd0, frame.length});
    expected.push_back({9'd0, frame.rejected, frame.empty, frame.plane});
    beats = (int'(frame.length) + 1) / 2;
    for (int index = 0; index < beats; index++) begin
      beat = magsgn_word(frame.half, 9'(index / 4))[16*(index % 4) +: 16];
      if (index == beats - 1 && frame.length[0])
        beat[15:8] = 8'd0;
      expected.push_back(beat);
    end
  endtask

  task automatic wait_frames(input int limit);
    int cycles = 0;
    while (received.size() < expected.size() && cycles < limit) begin
      @(negedge smp_clk);
      cycles++;
    end
    repeat (20) @(negedge smp_clk);
  endtask

  task automatic compare(input string what);
    int mismatch;

    mismatch = -1;
    for (int index = 0; index < expected.size() && mismatch < 0; index++)
      if (index >= received.size() || received[index] !== expected[index])
        mismatch = index;
    if (mismatch < 0 && received.size() != expected.size())
      mismatch = expected.size();

    if (mismatch >= 0) begin
      errors++;
      if (mismatch >= received.size())
        $display("FAIL %s: %0d beats, %0d expected", what, received.size(), expected.size());
      else if (mismatch >= expected.size())
        $display("FAIL %s: extra beat 0x%04h after the frame", what, received[mismatch]);
      else if (mismatch == 0)
        $display("FAIL %s: first beat 0x%04h, length beat 0x%04h expected", what,
                 received[0], expected[0]);
      else
        $display("FAIL %s: beat %0d is 0x%04h, 0x%04h expected", what, mismatch,
                 received[mismatch], expected[mismatch]);
    end
    received.delete();
    expected.delete();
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

  task automatic hold_pointer(input int trial, input logic [4:0] late_bits);
    @(dut.u_fifo.u_sync_wr.d);
    if (trial != trial_number)
      return;
    pointer_held = (dut.u_fifo.u_sync_wr.stage_1 & late_bits) | (dut.u_fifo.u_sync_wr.d & ~late_bits);
    force dut.u_fifo.u_sync_wr.stage_1 = pointer_held;
    @(posedge smp_clk);
    #1;
    release dut.u_fifo.u_sync_wr.stage_1;
    pointer_delayed++;
  endtask

  task automatic trial(input logic mbist, input logic request_late, input logic [4:0] late_bits,
                       input logic coded_before);
    string name;

    name = mbist ? "MBIST start" : "soft reset";
    name = {name, request_late ? ", request late" : ", request on time"};
    if (late_bits == 0)
      name = {name, ", pointer on time"};
    else
      name = {name, $sformatf(", pointer bits %b late", late_bits)};
    name = {name, coded_before ? ", coded and two-beat frames before" : ", two-beat frame before"};

    // reset, then the frames that leave the pointers equal and the port idle
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #50;
    head = 0;
    tail = 0;
    received.delete();
    expected.delete();
    rst_n = 1'b1;
    #($urandom_range(0, 9000) * 1ps);
    smp_rst_n = 1'b1;
    if (coded_before)
      send('{half: 1'b0, empty: 1'b0, rejected: 1'b0, length: 12'd13, plane: 5'd9});
    send('{half: 1'b1, empty: 1'b1, rejected: 1'b0, length: 12'd0, plane: 5'd0});
    wait_frames(400);
    compare({name, ", frames before the clear"});

    // clear at a random phase between the clocks
    #($urandom_range(0, 8475) * 1ps);
    trial_number++;
    request_delayed = 0;
    pointer_delayed = 0;
    if (request_late)
      fork
        hold_request(trial_number);
      join_none
    if (late_bits != 0)
      fork
        hold_pointer(trial_number, late_bits);
      join_none
    @(negedge clk);
    if (mbist)
      mbist_hold = 1'b1;
    else
      soft_reset = 1'b1;
    @(negedge clk);
    soft_reset = 1'b0;

    // the next frame waits in the queue while the clear runs
    repeat (3) @(negedge clk);
    send('{half: 1'b1, empty: 1'b0, rejected: 1'b0, length: 12'd21, plane: 5'd3});
    if (mbist) begin
      repeat (56) @(negedge clk);
      mbist_hold = 1'b0;
    end
    wait_frames(400);
    compare({name, ", after the clear"});

    if (request_late && request_delayed != 1) begin
      $display("FAIL %s: the request synchronizer input never changed", name);
      errors++;
    end
    if (late_bits != 0 && pointer_delayed != 1) begin
      $display("FAIL %s: the pointer synchronizer input never changed", name);
      errors++;
    end
  endtask

  initial begin
    logic [4:0] late_bits [3];

    late_bits = '{5'b11111, 5'b01010, 5'b10101};
    for (int repeat_phase = 0; repeat_phase < 4; repeat_phase++) begin
      for (int mbist = 0; mbist < 2; mbist++) begin
        for (int coded_before = 0; coded_before < 2; coded_before++) begin
          trial(mbist[0], 1'b0, 5'd0, coded_before[0]);
          trial(mbist[0], 1'b1, 5'd0, coded_before[0]);
          for (int bits = 0; bits < 3; bits++) begin
            trial(mbist[0], 1'b0, late_bits[bits], coded_before[0]);
            if (bits > 0)
              trial(mbist[0], 1'b1, late_bits[bits], coded_before[0]);
          end
        end
      end
    end

    if (errors == 0)
      $display("PASS egress");
    else
      $display("FAIL egress errors %0d", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL egress watchdog");
    $finish;
  end

endmodule
