module hte_tb_source (
  input  logic        smp_clk,
  input  logic        smp_ready,
  output logic        smp_valid,
  output logic [31:0] smp_data
);

  localparam int DEPTH = 32768;

  logic [31:0] beats [DEPTH];
  int count;

  // offered window and handshake counts
  int first;
  int next;
  int last;
  bit enable;
  bit pinned;
  int idle_percent;
  int accepted;
  int stalls;
  logic ready_seen;
  realtime ready_time;
  realtime last_accept_time;

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    enable = 1'b0;
    pinned = 1'b0;
    ready_seen = 1'b0;
  end

  task automatic load(input string path, input int beat_count);
    if (beat_count > DEPTH) begin
      $display("BENCH FAIL %s holds %0d beats, more than the source can hold", path, beat_count);
      $finish;
    end
    $readmemh(path, beats, 0, beat_count - 1);
    count = beat_count;
  endtask

  task automatic drive();
    if (pinned)
      return;
    if (enable && next < last && $urandom_range(99) >= idle_percent) begin
      smp_valid = 1'b1;
      smp_data = beats[next];
    end else begin
      // idle data is random so that a port that ignores smp_valid is seen
      smp_valid = 1'b0;
      smp_data = $urandom;
    end
  endtask

  task automatic start(input int from, input int stop);
    first = from;
    next = from;
    last = stop;
    enable = 1'b1;
    drive();
  endtask

  task automatic halt();
    enable = 1'b0;
    drive();
  endtask

  task automatic clear_counts();
    accepted = 0;
    stalls = 0;
  endtask

  task automatic pin(input logic valid, input logic [31:0] data);
    pinned = 1'b1;
    smp_valid = valid;
    smp_data = data;
  endtask

  task automatic unpin();
    pinned = 1'b0;
    drive();
  endtask

  function automatic bit done();
    return next >= last;
  endfunction

  // smp_ready must be valid 4.5 ns before the rising edge that takes the beat.
  // a sample older than half a period is not used, because a stopped clock
  // rests low and its last falling edge can come long before the next rise
  always @(negedge smp_clk) begin
    #1.0;
    ready_seen = smp_ready;
    ready_time = $realtime;
  end

  always @(posedge smp_clk) begin
    if (!pinned && smp_valid) begin
      if (ready_seen === 1'b1 && $realtime - ready_time < 5.0) begin
        accepted++;
        next++;
        last_accept_time = $realtime;
      end else begin
        stalls++;
      end
    end

    #4.0;
    drive();
  end

endmodule
