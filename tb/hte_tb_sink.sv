module hte_tb_sink (
  input logic        out_clk,
  input logic        out_valid,
  input logic [15:0] out_data
);

  localparam int DEPTH = 32768;
  localparam int MAX_FRAMES = 4096;

  logic [15:0] beats [DEPTH];
  int count;
  int frame_first [MAX_FRAMES + 1];
  int frames;

  // expected window and counts
  int first;
  int next;
  int last;
  bit ignore;
  int errors;
  int received;
  int gap;
  int max_gap;
  realtime last_beat_time;

  initial begin
    ignore = 1'b0;
    first = 0;
    next = 0;
    last = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0t ns out port: %s", $realtime, message);
  endtask

  task automatic load(input string path, input int beat_count);
    int index;
    if (beat_count > DEPTH) begin
      $display("BENCH FAIL %s holds %0d beats, more than the sink can hold", path, beat_count);
      $finish;
    end
    $readmemh(path, beats, 0, beat_count - 1);
    count = beat_count;

    // frame boundaries from each frame's length beat
    frames = 0;
    index = 0;
    while (index < count && frames < MAX_FRAMES) begin
      frame_first[frames] = index;
      frames++;
      index += 2 + (int'(beats[index]) + 1) / 2;
    end
    frame_first[frames] = index;
    if (index != count) begin
      $display("BENCH FAIL %s: frame lengths add up to %0d beats, the file has %0d", path, index, count);
      $finish;
    end
  endtask

  task automatic expect_frames(input int first_frame, input int stop_frame);
    first = frame_first[first_frame];
    next = first;
    last = frame_first[stop_frame];
    ignore = 1'b0;
    gap = 0;
    max_gap = 0;
  endtask

  task automatic drop_beats();
    ignore = 1'b1;
  endtask

  function automatic bit done();
    return next >= last;
  endfunction

  function automatic int frames_started();
    return next > first ? frame_of(next - 1) + 1 : 0;
  endfunction

  function automatic int frame_of(input int index);
    int frame = 0;
    while (frame + 1 < frames && frame_first[frame + 1] <= index)
      frame++;
    return frame;
  endfunction

  function automatic bit inside_frame();
    int frame;
    if (next <= first || next >= last)
      return 1'b0;
    frame = frame_of(next);
    return frame_first[frame] != next;
  endfunction

  // out_data and out_valid must be valid 4.5 ns before the capturing edge
  always @(negedge out_clk) begin
    #1.0;
    if ($isunknown(out_valid)) begin
      report("out_valid is unknown");
    end else if (out_valid) begin
      received++;
      last_beat_time = $realtime;
      if (!ignore && next >= last) begin
        report($sformatf("unexpected out_valid with data 0x%04h after all %0d expected beats", out_data, last - first));
      end else if (!ignore) begin
        if (out_data !== beats[next])
          report($sformatf("beat %0d (frame %0d, beat %0d of the frame) is 0x%04h, expected 0x%04h",
                           next, frame_of(next), next - frame_first[frame_of(next)], out_data, beats[next]));
        next++;
      end
      gap = 0;
    end else if (!ignore && inside_frame()) begin
      gap++;
      if (gap > max_gap)
        max_gap = gap;
    end
  end

endmodule
