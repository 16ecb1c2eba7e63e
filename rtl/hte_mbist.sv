module hte_mbist
  import hte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             request,
  output logic             ack,
  output logic             running,
  output logic             done,
  output logic [SRAMS-1:0] fail,

  output logic             bist_en,
  output logic [SRAMS-1:0] bist_sel,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic             bist_wdata,
  output logic             bist_expect,
  output logic             bist_clear,
  input  logic [SRAMS-1:0] bist_fail
);

  // A change of BIST_EN needs both ports of the macro idle on the edges around it. The
  // engine waits for the lanes' flush length before it raises BIST_EN, so that a sweep cut
  // short by the start has ended its SRAM accesses, and keeps two idle cycles on each
  // side of every change at the macro. The exit also covers the collars' compare delay.
  localparam int SETTLE_CYCLES = 32;
  localparam int GUARD_CYCLES = 2;
  localparam int EXIT_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    TEST,
    LEAVE,
    EXIT
  } phase_t;

  phase_t     phase;
  logic [4:0] phase_count;
  logic [4:0] phase_last;
  logic       request_sync;
  logic       request_previous;
  logic [1:0] request_settle;
  logic       start;
  logic [3:0] sram;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic [8:0] last_address;
  logic       last_sram;
  logic       descending;
  logic       op_read;
  logic       op_value;
  logic       element_two_ops;
  logic       at_end;
  logic       wdata_delayed;

  // request from the TAP
  hte_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The synchronizer reads 0 for two cycles after reset whatever the TAP holds, so the
  // edge detector counts the request as already seen until then. A request loaded while
  // the core was in reset is thus acknowledged and dropped, and starts no run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_settle <= 2'b00;
      request_previous <= 1'b1;
    end else begin
      request_settle <= {request_settle[0], 1'b1};
      request_previous <= request_sync | ~request_settle[1];
    end
  end

  assign ack = request_sync;
  assign start = request_sync & ~request_previous & (phase == IDLE);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    element_two_ops = (element >= 3'd1) && (element <= 3'd4);
    descending = (element == 3'd3) || (element == 3'd4);
    op_read = (element != 3'd0) && !second_op;
    case (element)
      3'd0:    op_value = 1'b0;
      3'd1:    op_value = second_op;
      3'd2:    op_value = ~second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = ~second_op;
      default: op_value = 1'b0;
    endcase
  end

  // 512-word macros come first, then the 256-word ones
  assign last_address = (sram < 4'(SRAM_MELVLC_LOW)) ? 9'd511 : 9'd255;
  assign last_sram = (sram == 4'(SRAMS - 1));
  assign at_end = descending ? (address == 9'd0) : (address == last_address);

  // phases
  always_comb begin
    case (phase)
      SETTLE:  phase_last = 5'(SETTLE_CYCLES - 1);
      ENTER:   phase_last = 5'(GUARD_CYCLES - 1);
      LEAVE:   phase_last = 5'(GUARD_CYCLES - 1);
      EXIT:    phase_last = 5'(EXIT_CYCLES - 1);
      default: phase_last = 5'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      phase_count <= 5'd0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      phase <= SETTLE;
      phase_count <= 5'd0;
      running <= 1'b1;
      done <= 1'b0;
    end else if (phase == TEST) begin
      if (at_end && element == 3'd5 && last_sram) begin
        phase <= LEAVE;
        phase_count <= 5'd0;
      end
    end else if (phase != IDLE) begin
      phase_count <= phase_count + 5'd1;
      if (phase_count == phase_last) begin
        phase_count <= 5'd0;
        case (phase)
          SETTLE:  phase <= ENTER;
          ENTER:   phase <= TEST;
          LEAVE:   phase <= EXIT;
          default: phase <= IDLE;
        endcase
        if (phase == EXIT) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // march sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
    end else if (start) begin
      sram <= 4'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
    end else if (phase == TEST) begin
      if (element_two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!at_end) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
        end else if (!last_sram) begin
          element <= 3'd0;
          address <= 9'd0;
          sram <= sram + 4'd1;
        end
      end
    end
  end

  // bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_sel <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_wdata <= 1'b0;
      wdata_delayed <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
      bist_en <= (phase == ENTER) || (phase == TEST) || (phase == LEAVE);
      bist_sel <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      if (phase == TEST) begin
        bist_sel[sram] <= 1'b1;
        bist_wen <= ~op_read;
        bist_ren <= op_read;
      end
      bist_addr <= address;
      bist_wdata <= op_value;

      // the wrappers register the bus before the macro, and the collar compares one
      // cycle after the macro's read
      wdata_delayed <= bist_wdata;
      bist_expect <= wdata_delayed;
    end
  end

  assign fail = bist_fail;

endmodule
