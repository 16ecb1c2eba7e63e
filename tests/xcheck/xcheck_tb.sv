`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 4.237;
  localparam real SMP_HALF_NS = 5.0;
  localparam real TCK_HALF_NS = 25.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam int RESET_NS = 100;

  reg         core_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         smp_clk = 1'b0;
  reg         smp_valid = 1'b0;
  reg  [31:0] smp_data = 32'd0;
  reg         tck = 1'b0;
  reg         tms = 1'b1;
  reg         tdi = 1'b0;
  reg         trst_n = 1'b0;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        smp_ready;
  wire        out_clk;
  wire        out_valid;
  wire [15:0] out_data;
  wire        tdo;
  wire        spi_miso;

  hte_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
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

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(SMP_HALF_NS) smp_clk = ~smp_clk;

  integer cycles;
  integer beat = 0;
  integer out_beats = 0;
  integer samples = 0;
  integer unknown [0:4];
  real    first_ns [0:4];
  reg     checking = 1'b0;

  // one 16x2 block: header, then 16 beats of two samples
  function [31:0] block_beat(input integer index);
    if (index == 0)
      block_beat = {10'd63, 4'd0, 8'd1, 10'd15};
    else
      block_beat = ((index * 7) << 16) | 32'h8000 | (index * 3);
  endfunction

  always @(posedge smp_clk)
    if (rst_n && smp_valid && smp_ready === 1'b1)
      beat <= beat + 1;

  always @(negedge smp_clk) begin
    smp_valid <= rst_n && beat < 17;
    smp_data <= (rst_n && beat < 17) ? block_beat(beat) : 32'd0;
  end

  always @(posedge smp_clk)
    if (out_valid === 1'b1)
      out_beats = out_beats + 1;

  // TAP: IDCODE out through Shift-DR
  task tap_step(input tms_value, input tdi_value);
    begin
      tms = tms_value;
      tdi = tdi_value;
      #(TCK_HALF_NS) tck = 1'b1;
      #(TCK_HALF_NS) tck = 1'b0;
    end
  endtask

  initial begin : tap
    integer index;
    #(RESET_NS);
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (index = 0; index < 32; index = index + 1)
      tap_step(index == 31, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  end

  // SPI: read of register 0x00
  initial begin : spi
    integer index;
    reg [23:0] frame;
    frame = {8'h80, 16'h0000};
    #(RESET_NS + 200);
    spi_cs_n = 1'b0;
    for (index = 23; index >= 0; index = index - 1) begin
      spi_mosi = frame[index];
      #(SCLK_HALF_NS) spi_sclk = 1'b1;
      #(SCLK_HALF_NS) spi_sclk = 1'b0;
    end
    #(SCLK_HALF_NS) spi_cs_n = 1'b1;
  end

  // Outputs are sampled between clock edges, so a value that the zero-delay models
  // settle within one time step is not counted.
  task sample(input integer index, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[index] == 0)
          first_ns[index] = $realtime;
        unknown[index] = unknown[index] + 1;
      end
    end
  endtask

  always #1.0 if (checking) begin
    samples = samples + 1;
    sample(0, smp_ready);
    sample(1, out_valid);
    sample(2, out_clk);
    sample(3, tdo);
    sample(4, spi_miso);
  end

  initial begin : main
    integer index;
    for (index = 0; index < 5; index = index + 1) begin
      unknown[index] = 0;
      first_ns[index] = 0.0;
    end
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 600;

    #0.5;
    #(RESET_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    #(2.0 * CORE_HALF_NS * cycles);
    checking = 1'b0;

    $display("XCHECK smp_ready unknown %0d first_ns %0.1f", unknown[0], first_ns[0]);
    $display("XCHECK out_valid unknown %0d first_ns %0.1f", unknown[1], first_ns[1]);
    $display("XCHECK out_clk unknown %0d first_ns %0.1f", unknown[2], first_ns[2]);
    $display("XCHECK tdo unknown %0d first_ns %0.1f", unknown[3], first_ns[3]);
    $display("XCHECK spi_miso unknown %0d first_ns %0.1f", unknown[4], first_ns[4]);
    $display("XCHECK samples %0d from_ns %0d to_ns %0d", samples, RESET_NS, $rtoi($realtime));
    $display("XCHECK beats_in %0d beats_out %0d", beat, out_beats);
    if (unknown[0] + unknown[1] + unknown[2] + unknown[3] + unknown[4] == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
