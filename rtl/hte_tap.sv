module hte_tap
  import hte_pkg::*;
#(
  parameter int BOUNDARY_BITS = 59,
  parameter logic [BOUNDARY_BITS-1:0] OUTPUT_CELLS = '0
) (
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,

  output logic                     test_mode,
  output logic                     extest,
  input  logic [BOUNDARY_BITS-1:0] boundary_capture,
  output logic [BOUNDARY_BITS-1:0] boundary_update,

  output logic                     mbist_request,
  input  logic                     mbist_ack,
  input  logic                     mbist_running,
  input  logic                     mbist_done,
  input  logic [SRAMS-1:0]         mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_EXTEST    = 4'b0000;
  localparam logic [3:0] IR_IDCODE    = 4'b0001;
  localparam logic [3:0] IR_SAMPLE    = 4'b0010;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST     = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE = 32'h0485_4001;
  localparam int MBIST_BITS = SRAMS + 2;
  localparam int DR_BITS = BOUNDARY_BITS > 32 ? BOUNDARY_BITS : 32;

  typedef enum logic [1:0] {
    SELECT_BYPASS,
    SELECT_IDCODE,
    SELECT_BOUNDARY,
    SELECT_MBIST
  } dr_select_t;

  tap_state_t         state;
  tap_state_t         state_next;
  logic [3:0]         ir;
  logic [3:0]         ir_shift;
  logic [3:0]         ir_shift_next;
  dr_select_t         dr_select;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_shift_next;
  logic [DR_BITS-1:0] dr_shifted;
  logic               status_ack;
  logic               status_running;
  logic               status_done;
  logic [SRAMS-1:0]   status_fail;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_shift_next = 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift_next = {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0001;
    else
      ir_shift <= ir_shift_next;
  end

  // test_mode and extest select clocks, resets and pads, so each is a flip-flop of its own,
  // loaded with the instruction: a decode of ir could pulse while its bits change.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      test_mode <= 1'b0;
      extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      test_mode <= 1'b0;
      extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
      test_mode <= (ir_shift == IR_SCAN_MODE);
      extest <= (ir_shift == IR_EXTEST);
    end
  end

  always_comb begin
    case (ir)
      IR_EXTEST:    dr_select = SELECT_BOUNDARY;
      IR_SAMPLE:    dr_select = SELECT_BOUNDARY;
      IR_IDCODE:    dr_select = SELECT_IDCODE;
      IR_MBIST:     dr_select = SELECT_MBIST;
      default:      dr_select = SELECT_BYPASS;
    endcase
  end

  // data registers share one shift register, TDI enters at the selected length
  always_comb begin
    dr_shifted = {1'b0, dr_shift[DR_BITS-1:1]};
    case (dr_select)
      SELECT_BYPASS:   dr_shifted[0] = tdi;
      SELECT_IDCODE:   dr_shifted[31] = tdi;
      SELECT_BOUNDARY: dr_shifted[BOUNDARY_BITS-1] = tdi;
      SELECT_MBIST:    dr_shifted[MBIST_BITS-1] = tdi;
      default:         dr_shifted[0] = tdi;
    endcase
  end

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = '0;
      case (dr_select)
        SELECT_IDCODE:   dr_shift_next[31:0] = IDCODE_VALUE;
        SELECT_BOUNDARY: dr_shift_next[BOUNDARY_BITS-1:0] = boundary_capture;
        SELECT_MBIST:    dr_shift_next[MBIST_BITS-1:0] = {status_running, status_done, status_fail};
        default:         dr_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift_next = dr_shifted;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= '0;
    else
      dr_shift <= dr_shift_next;
  end

  // boundary update stage, output cells only
  for (genvar position = 0; position < BOUNDARY_BITS; position++) begin : g_update
    if (OUTPUT_CELLS[position]) begin : g_output
      always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n)
          boundary_update[position] <= 1'b0;
        else if (state == UPDATE_DR && dr_select == SELECT_BOUNDARY)
          boundary_update[position] <= dr_shift[position];
      end
    end else begin : g_input
      assign boundary_update[position] = 1'b0;
    end
  end

  // TDO is loaded on rising TCK with the bit the standard drives after the next falling
  // edge, so a tester strobing on rising TCK keeps a whole period of output budget.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state_next == SHIFT_DR)
      tdo <= dr_shift_next[0];
    else if (state_next == SHIFT_IR)
      tdo <= ir_shift_next[0];
    else
      tdo <= 1'b0;
  end

  // MBIST start and status
  hte_sync #(.WIDTH(SRAMS + 3)) u_sync_status (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_ack, mbist_running, mbist_done, mbist_fail}),
    .q     ({status_ack, status_running, status_done, status_fail})
  );

  // A start is taken only when the previous request has been acknowledged and released,
  // so the core always sees a clean rising edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_request <= 1'b0;
    else if (status_ack)
      mbist_request <= 1'b0;
    else if (state == UPDATE_DR && dr_select == SELECT_MBIST && dr_shift[0])
      mbist_request <= 1'b1;
  end

endmodule
