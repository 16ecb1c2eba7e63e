module scan_case_chip (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,
  output logic        out_clk,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  logic        core_clk_core;
  logic        rst_n_core;
  logic        smp_clk_core;
  logic        smp_valid_core;
  logic [31:0] smp_data_core;
  logic        smp_ready_core;
  logic        out_clk_core;
  logic        out_valid_core;
  logic [15:0] out_data_core;
  logic        tck_core;
  logic        tms_core;
  logic        tdi_core;
  logic        trst_n_core;
  logic        tdo_core;
  logic        spi_sclk_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;

  hte_pads u_pads (
    .core_clk_pad  (core_clk),
    .rst_n_pad     (rst_n),
    .smp_clk_pad   (smp_clk),
    .smp_valid_pad (smp_valid),
    .smp_data_pad  (smp_data),
    .smp_ready_pad (smp_ready),
    .out_clk_pad   (out_clk),
    .out_valid_pad (out_valid),
    .out_data_pad  (out_data),
    .tck_pad       (tck),
    .tms_pad       (tms),
    .tdi_pad       (tdi),
    .trst_n_pad    (trst_n),
    .tdo_pad       (tdo),
    .spi_sclk_pad  (spi_sclk),
    .spi_cs_n_pad  (spi_cs_n),
    .spi_mosi_pad  (spi_mosi),
    .spi_miso_pad  (spi_miso),
    .core_clk      (core_clk_core),
    .rst_n         (rst_n_core),
    .smp_clk       (smp_clk_core),
    .smp_valid     (smp_valid_core),
    .smp_data      (smp_data_core),
    .smp_ready     (smp_ready_core),
    .out_clk       (out_clk_core),
    .out_valid     (out_valid_core),
    .out_data      (out_data_core),
    .tck           (tck_core),
    .tms           (tms_core),
    .tdi           (tdi_core),
    .trst_n        (trst_n_core),
    .tdo           (tdo_core),
    .spi_sclk      (spi_sclk_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .spi_miso      (spi_miso_core)
  );

  scan_case_core u_core (
    .core_clk  (core_clk_core),
    .rst_n     (rst_n_core),
    .smp_clk   (smp_clk_core),
    .smp_valid (smp_valid_core),
    .smp_data  (smp_data_core),
    .smp_ready (smp_ready_core),
    .out_clk   (out_clk_core),
    .out_valid (out_valid_core),
    .out_data  (out_data_core),
    .tck       (tck_core),
    .tms       (tms_core),
    .tdi       (tdi_core),
    .trst_n    (trst_n_core),
    .tdo       (tdo_core),
    .spi_sclk  (spi_sclk_core),
    .spi_cs_n  (spi_cs_n_core),
    .spi_mosi  (spi_mosi_core),
    .spi_miso  (spi_miso_core)
  );

endmodule
