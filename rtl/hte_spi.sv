module hte_spi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        gate_en_ctrl,
  output logic        soft_reset,

  input  logic        ingest_busy,
  input  logic        coder_busy,
  input  logic        egress_busy,
  input  logic        mbist_running,
  input  logic [15:0] blocks_in,
  input  logic [15:0] blocks_out,
  input  logic [15:0] rejected_count,
  input  logic [15:0] last_length,
  input  logic [15:0] last_status,
  input  logic [15:0] max_cycles,
  input  logic [15:0] stall_cycles
);

  localparam logic [6:0] ADDR_ID           = 7'h00;
  localparam logic [6:0] ADDR_CTRL         = 7'h01;
  localparam logic [6:0] ADDR_STATUS       = 7'h02;
  localparam logic [6:0] ADDR_BLOCKS_IN    = 7'h03;
  localparam logic [6:0] ADDR_BLOCKS_OUT   = 7'h04;
  localparam logic [6:0] ADDR_REJECTED     = 7'h05;
  localparam logic [6:0] ADDR_LAST_LENGTH  = 7'h06;
  localparam logic [6:0] ADDR_LAST_STATUS  = 7'h07;
  localparam logic [6:0] ADDR_MAX_CYCLES   = 7'h08;
  localparam logic [6:0] ADDR_STALL_CYCLES = 7'h09;
  localparam logic [6:0] ADDR_SCRATCH      = 7'h0A;

  localparam logic [15:0] ID_VALUE = 16'h4854;

  logic        sclk;
  logic        cs_n;
  logic        mosi;
  logic        sclk_previous;
  logic        deselect_seen;
  logic        selected;
  logic        sclk_rise;
  logic [4:0]  bit_count;
  logic [22:0] shift_in;
  logic [7:0]  command;
  logic [15:0] shift_out;
  logic [15:0] read_data;
  logic [15:0] scratch;
  logic        write_strobe;

  // pin sampling
  hte_sync #(.WIDTH(3)) u_sync_pins (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sclk, spi_cs_n, spi_mosi}),
    .q     ({sclk, cs_n, mosi})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sclk_previous <= 1'b0;
    else
      sclk_previous <= sclk;
  end

  // A frame is taken only once spi_cs_n has been seen high since reset, so that the rest of a
  // frame cut by rst_n is lost. The synchronizer reads 0 until it has sampled the pins, so
  // the first 1 on cs_n and every edge counted after it are real.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      deselect_seen <= 1'b0;
    else if (cs_n)
      deselect_seen <= 1'b1;
  end

  assign selected = ~cs_n & deselect_seen;
  assign sclk_rise = sclk & ~sclk_previous & selected;

  // frame bit counter, saturating after the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 5'd0;
      shift_in <= 23'd0;
    end else if (!selected) begin
      bit_count <= 5'd0;
    end else if (sclk_rise) begin
      shift_in <= {shift_in[21:0], mosi};
      if (bit_count != 5'd24)
        bit_count <= bit_count + 5'd1;
    end
  end

  // the command byte is complete on the eighth rising edge
  assign command = {shift_in[6:0], mosi};

  // register read
  always_comb begin
    case (command[6:0])
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_CTRL:         read_data = {15'd0, gate_en_ctrl};
      ADDR_STATUS:       read_data = {12'd0, mbist_running, egress_busy, coder_busy, ingest_busy};
      ADDR_BLOCKS_IN:    read_data = blocks_in;
      ADDR_BLOCKS_OUT:   read_data = blocks_out;
      ADDR_REJECTED:     read_data = rejected_count;
      ADDR_LAST_LENGTH:  read_data = last_length;
      ADDR_LAST_STATUS:  read_data = last_status;
      ADDR_MAX_CYCLES:   read_data = max_cycles;
      ADDR_STALL_CYCLES: read_data = stall_cycles;
      ADDR_SCRATCH:      read_data = scratch;
      default:           read_data = 16'd0;
    endcase
  end

  // MISO is launched after each rising SCLK instead of the falling one, because the sampling
  // delay of up to four core cycles after a falling edge would leave too little of the
  // 45% output budget. The master still sees each bit through the whole following period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shift_out <= 16'd0;
    else if (!selected)
      shift_out <= 16'd0;
    else if (sclk_rise && bit_count == 5'd7 && command[7])
      shift_out <= read_data;
    else if (sclk_rise)
      shift_out <= {shift_out[14:0], 1'b0};
  end

  assign spi_miso = shift_out[15];

  // register write on the last data bit
  assign write_strobe = sclk_rise & (bit_count == 5'd23) & ~shift_in[22];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_ctrl <= 1'b1;
      soft_reset <= 1'b0;
      scratch <= 16'd0;
    end else begin
      soft_reset <= 1'b0;
      if (write_strobe && shift_in[21:15] == ADDR_CTRL) begin
        gate_en_ctrl <= mosi;
        soft_reset <= shift_in[0];
      end
      if (write_strobe && shift_in[21:15] == ADDR_SCRATCH)
        scratch <= {shift_in[14:0], mosi};
    end
  end

endmodule
