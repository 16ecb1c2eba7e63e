module hte_tb_spi (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // sclk at 10 MHz, with 45% of its period as the launch and valid budget
  localparam real HALF = 50.0;
  localparam real BUDGET = 45.0;

  bit late;
  int errors;
  int frames;
  realtime last_rise;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    late = 1'b0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR %0t ns spi: %s", $realtime, message);
  endtask

  task automatic pin(input logic sclk, input logic cs_n, input logic mosi);
    spi_sclk = sclk;
    spi_cs_n = cs_n;
    spi_mosi = mosi;
  endtask

  task automatic unpin();
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * HALF);
  endtask

  // mosi is launched either at the falling sclk edge or at the end of its
  // 45% budget, 5 ns before the rising edge that takes it. miso is launched
  // after a rising edge, so it is sampled at the end of its 45% budget and
  // again at the next rising edge, and must hold one value in between
  task automatic transfer_bits(input logic [47:0] bits, input int length, input bit read,
                               output logic [15:0] rdata);
    logic at_budget;
    logic at_edge;
    logic expect_zero;
    real launch;

    launch = late ? BUDGET : 0.0;
    rdata = '0;
    frames++;
    at_budget = 1'b0;

    spi_cs_n = 1'b0;
    for (int k = 0; k < length; k++) begin
      if (k > 0)
        spi_sclk = 1'b0;
      #(launch);
      spi_mosi = bits[length - 1 - k];
      #(HALF - launch);
      at_edge = spi_miso;

      expect_zero = !read || k < 8 || k >= 24;
      if ($isunknown(at_edge) || at_budget !== at_edge)
        report($sformatf("MISO for rising edge %0d moved after 45%% of the previous period (%b then %b)", k + 1, at_budget, at_edge));
      else if (expect_zero && at_edge !== 1'b0)
        report($sformatf("MISO is 1 at rising edge %0d of a %s frame", k + 1, read ? "read" : "write"));
      if (k >= 8 && k < 24)
        rdata[23 - k] = at_edge;

      spi_sclk = 1'b1;
      last_rise = $realtime;
      #(BUDGET);
      at_budget = spi_miso;
      #(HALF - BUDGET);
    end

    // end of frame
    spi_sclk = 1'b0;
    #(launch);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (at_budget !== 1'b0)
      report($sformatf("MISO is %b after the last rising edge of a frame", at_budget));
    #(2.0 * HALF - launch);
    if (spi_miso !== 1'b0)
      report("MISO is not 0 while spi_cs_n is high");
  endtask

  task automatic transfer(input logic read, input logic [6:0] address, input logic [15:0] wdata,
                          output logic [15:0] rdata);
    transfer_bits({8'd0, read, address, read ? 16'($urandom) : wdata}, 24, read, rdata);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] value);
    transfer(1'b1, address, 16'h0000, value);
    late = !late;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    transfer(1'b0, address, value, unused);
    late = !late;
  endtask

endmodule
