module hte_tb_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  // tck at 20 MHz, with tms and tdi changing at the end of their 40% budget
  localparam real BUDGET = 20.0;
  localparam real PERIOD = 50.0;

  localparam logic [3:0] SCAN_MODE = 4'b0100;

  bit parked;
  bit scan_mode;
  logic launched;
  bit launched_known;
  int errors;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    parked = 1'b1;
    scan_mode = 1'b0;
    launched_known = 1'b0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0t ns tap: %s", $realtime, message);
  endtask

  task automatic reset_pin(input real low_ns);
    park();
    trst_n = 1'b0;
    #0.5;
    if (tdo !== 1'b0)
      report("tdo is not 0 right after trst_n fell");
    #(low_ns - 0.5);
    trst_n = 1'b1;
    scan_mode = 1'b0;
    launched_known = 1'b0;
  endtask

  task automatic park();
    if (!parked) begin
      #(PERIOD / 2.0 - BUDGET);
      tck = 1'b0;
      parked = 1'b1;
    end
  endtask

  // one tck cycle sets tms and tdi for the next rising edge and returns tdo as
  // a rising-edge sampler sees it there. tdo is launched on the rising edge,
  // so it must already hold its value at 40% of the period and keep it up to
  // the next rising edge
  task automatic cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    if (parked) begin
      #(PERIOD - BUDGET);
    end else begin
      #(PERIOD / 2.0 - BUDGET);
      tck = 1'b0;
      #(PERIOD / 2.0);
    end
    tdo_value = tdo;
    if (launched_known && tdo_value !== launched)
      report($sformatf("tdo changed from %b to %b between 40%% of the period and the next rising edge", launched, tdo_value));
    tck = 1'b1;
    parked = 1'b0;
    #(BUDGET);
    launched = tdo;
    launched_known = 1'b1;
  endtask

  // outside Shift-IR and Shift-DR the part drives tdo to 0
  task automatic step(input logic tms_value);
    logic bit_out;
    cycle(tms_value, 1'b0, bit_out);
    if (bit_out !== 1'b0)
      report("tdo is not 0 outside Shift-IR and Shift-DR");
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++)
      step(1'b0);
  endtask

  // five cycles with TMS high reach Test-Logic-Reset from any state
  task automatic reset_tms();
    for (int i = 0; i < 5; i++)
      step(1'b1);
    scan_mode = 1'b0;
    step(1'b0);
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
  task automatic shift(input bit instruction, input int length, input logic [127:0] data_in,
                       output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  // a shift that pauses after split bits, resumes through Exit2, and pauses
  // again after the last bit before Update
  task automatic shift_paused(input bit instruction, input int length, input int split,
                              input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < length; i++) begin
      cycle(i == split - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1) begin
        step(1'b0);
        step(1'b0);
        step(1'b0);
        step(1'b1);
        step(1'b0);
      end
    end
    step(1'b0);
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_dr_paused(input int length, input int split, input logic [127:0] data_in,
                                 output logic [127:0] data_out);
    shift_paused(1'b0, length, split, data_in, data_out);
  endtask

  task automatic shift_ir_paused(input int length, input int split, input logic [127:0] data_in,
                                 output logic [127:0] data_out);
    shift_paused(1'b1, length, split, data_in, data_out);
  endtask

  // from Capture straight to Exit1 and Update, shifting nothing
  task automatic capture_only(input bit instruction);
    step(1'b1);
    if (instruction)
      step(1'b1);
    step(1'b0);
    step(1'b1);
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_ir(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    shift(1'b1, length, data_in, data_out);
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    shift(1'b0, length, data_in, data_out);
  endtask

  task automatic load(input logic [3:0] instruction);
    logic [127:0] captured;
    shift_ir(4, {124'd0, instruction}, captured);
    scan_mode = instruction == SCAN_MODE;
    if (captured[3:0] !== 4'b0001)
      report($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

endmodule
