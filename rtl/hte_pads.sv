module hte_pads (
  // chip pins
  input  logic        core_clk_pad,
  input  logic        rst_n_pad,
  input  logic        smp_clk_pad,
  input  logic        smp_valid_pad,
  input  logic [31:0] smp_data_pad,
  output logic        smp_ready_pad,
  output logic        out_clk_pad,
  output logic        out_valid_pad,
  output logic [15:0] out_data_pad,
  input  logic        tck_pad,
  input  logic        tms_pad,
  input  logic        tdi_pad,
  input  logic        trst_n_pad,
  output logic        tdo_pad,
  input  logic        spi_sclk_pad,
  input  logic        spi_cs_n_pad,
  input  logic        spi_mosi_pad,
  output logic        spi_miso_pad,

  // core side
  output logic        core_clk,
  output logic        rst_n,
  output logic        smp_clk,
  output logic        smp_valid,
  output logic [31:0] smp_data,
  input  logic        smp_ready,
  input  logic        out_clk,
  input  logic        out_valid,
  input  logic [15:0] out_data,
  output logic        tck,
  output logic        tms,
  output logic        tdi,
  output logic        trst_n,
  input  logic        tdo,
  output logic        spi_sclk,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso
);

  // west edge, north to south
  hte_pad_in u_pad_core_clk (.pad(core_clk_pad), .p2c(core_clk));
  hte_pad_in u_pad_rst_n (.pad(rst_n_pad), .p2c(rst_n));
  hte_pad_in u_pad_smp_data_0 (.pad(smp_data_pad[0]), .p2c(smp_data[0]));
  hte_pad_in u_pad_smp_data_1 (.pad(smp_data_pad[1]), .p2c(smp_data[1]));
  hte_pad_in u_pad_smp_data_2 (.pad(smp_data_pad[2]), .p2c(smp_data[2]));
  hte_pad_in u_pad_smp_data_3 (.pad(smp_data_pad[3]), .p2c(smp_data[3]));
  hte_pad_in u_pad_smp_data_4 (.pad(smp_data_pad[4]), .p2c(smp_data[4]));
  hte_pad_in u_pad_smp_data_5 (.pad(smp_data_pad[5]), .p2c(smp_data[5]));
  hte_pad_in u_pad_smp_data_6 (.pad(smp_data_pad[6]), .p2c(smp_data[6]));
  (* keep *) hte_pad_vdd u_pad_vdd_west ();
  (* keep *) hte_pad_vss u_pad_vss_west ();
  hte_pad_in u_pad_smp_data_7 (.pad(smp_data_pad[7]), .p2c(smp_data[7]));
  hte_pad_in u_pad_smp_data_8 (.pad(smp_data_pad[8]), .p2c(smp_data[8]));
  hte_pad_in u_pad_smp_data_9 (.pad(smp_data_pad[9]), .p2c(smp_data[9]));
  hte_pad_in u_pad_smp_data_10 (.pad(smp_data_pad[10]), .p2c(smp_data[10]));
  hte_pad_in u_pad_smp_data_11 (.pad(smp_data_pad[11]), .p2c(smp_data[11]));
  hte_pad_in u_pad_smp_data_12 (.pad(smp_data_pad[12]), .p2c(smp_data[12]));
  hte_pad_in u_pad_smp_data_13 (.pad(smp_data_pad[13]), .p2c(smp_data[13]));
  hte_pad_in u_pad_smp_valid (.pad(smp_valid_pad), .p2c(smp_valid));
  hte_pad_out u_pad_smp_ready (.c2p(smp_ready), .pad(smp_ready_pad));
  hte_pad_in u_pad_smp_clk (.pad(smp_clk_pad), .p2c(smp_clk));

  // south edge, west to east
  hte_pad_in u_pad_smp_data_14 (.pad(smp_data_pad[14]), .p2c(smp_data[14]));
  hte_pad_in u_pad_smp_data_15 (.pad(smp_data_pad[15]), .p2c(smp_data[15]));
  hte_pad_in u_pad_smp_data_16 (.pad(smp_data_pad[16]), .p2c(smp_data[16]));
  hte_pad_in u_pad_smp_data_17 (.pad(smp_data_pad[17]), .p2c(smp_data[17]));
  hte_pad_in u_pad_smp_data_18 (.pad(smp_data_pad[18]), .p2c(smp_data[18]));
  hte_pad_in u_pad_smp_data_19 (.pad(smp_data_pad[19]), .p2c(smp_data[19]));
  hte_pad_in u_pad_smp_data_20 (.pad(smp_data_pad[20]), .p2c(smp_data[20]));
  hte_pad_in u_pad_smp_data_21 (.pad(smp_data_pad[21]), .p2c(smp_data[21]));
  hte_pad_in u_pad_smp_data_22 (.pad(smp_data_pad[22]), .p2c(smp_data[22]));
  (* keep *) hte_pad_vdd u_pad_vdd_south ();
  (* keep *) hte_pad_vss u_pad_vss_south ();
  hte_pad_in u_pad_smp_data_23 (.pad(smp_data_pad[23]), .p2c(smp_data[23]));
  hte_pad_in u_pad_smp_data_24 (.pad(smp_data_pad[24]), .p2c(smp_data[24]));
  hte_pad_in u_pad_smp_data_25 (.pad(smp_data_pad[25]), .p2c(smp_data[25]));
  hte_pad_in u_pad_smp_data_26 (.pad(smp_data_pad[26]), .p2c(smp_data[26]));
  hte_pad_in u_pad_smp_data_27 (.pad(smp_data_pad[27]), .p2c(smp_data[27]));
  hte_pad_in u_pad_smp_data_28 (.pad(smp_data_pad[28]), .p2c(smp_data[28]));
  hte_pad_in u_pad_smp_data_29 (.pad(smp_data_pad[29]), .p2c(smp_data[29]));
  hte_pad_in u_pad_smp_data_30 (.pad(smp_data_pad[30]), .p2c(smp_data[30]));
  hte_pad_in u_pad_smp_data_31 (.pad(smp_data_pad[31]), .p2c(smp_data[31]));
  (* keep *) hte_pad_iovss u_pad_iovss_south ();

  // east edge, south to north
  (* keep *) hte_pad_iovdd u_pad_iovdd_east ();
  hte_pad_out u_pad_out_data_0 (.c2p(out_data[0]), .pad(out_data_pad[0]));
  hte_pad_out u_pad_out_data_1 (.c2p(out_data[1]), .pad(out_data_pad[1]));
  hte_pad_out u_pad_out_data_2 (.c2p(out_data[2]), .pad(out_data_pad[2]));
  hte_pad_out u_pad_out_data_3 (.c2p(out_data[3]), .pad(out_data_pad[3]));
  hte_pad_out u_pad_out_data_4 (.c2p(out_data[4]), .pad(out_data_pad[4]));
  hte_pad_out u_pad_out_data_5 (.c2p(out_data[5]), .pad(out_data_pad[5]));
  hte_pad_out u_pad_out_data_6 (.c2p(out_data[6]), .pad(out_data_pad[6]));
  hte_pad_out u_pad_out_data_7 (.c2p(out_data[7]), .pad(out_data_pad[7]));
  hte_pad_out u_pad_out_clk (.c2p(out_clk), .pad(out_clk_pad));
  hte_pad_out u_pad_out_valid (.c2p(out_valid), .pad(out_valid_pad));
  (* keep *) hte_pad_vdd u_pad_vdd_east ();
  (* keep *) hte_pad_vss u_pad_vss_east ();
  hte_pad_out u_pad_out_data_8 (.c2p(out_data[8]), .pad(out_data_pad[8]));
  hte_pad_out u_pad_out_data_9 (.c2p(out_data[9]), .pad(out_data_pad[9]));
  hte_pad_out u_pad_out_data_10 (.c2p(out_data[10]), .pad(out_data_pad[10]));
  hte_pad_out u_pad_out_data_11 (.c2p(out_data[11]), .pad(out_data_pad[11]));
  hte_pad_out u_pad_out_data_12 (.c2p(out_data[12]), .pad(out_data_pad[12]));
  hte_pad_out u_pad_out_data_13 (.c2p(out_data[13]), .pad(out_data_pad[13]));
  hte_pad_out u_pad_out_data_14 (.c2p(out_data[14]), .pad(out_data_pad[14]));
  hte_pad_out u_pad_out_data_15 (.c2p(out_data[15]), .pad(out_data_pad[15]));

  // north edge, east to west
  (* keep *) hte_pad_vss u_pad_vss_north_2 ();
  (* keep *) hte_pad_vdd u_pad_vdd_north_2 ();
  (* keep *) hte_pad_iovss u_pad_iovss_north_2 ();
  (* keep *) hte_pad_iovdd u_pad_iovdd_north_2 ();
  hte_pad_out u_pad_spi_miso (.c2p(spi_miso), .pad(spi_miso_pad));
  hte_pad_in u_pad_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi));
  hte_pad_in u_pad_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n));
  hte_pad_in u_pad_spi_sclk (.pad(spi_sclk_pad), .p2c(spi_sclk));
  (* keep *) hte_pad_iovss u_pad_iovss_north_1 ();
  (* keep *) hte_pad_iovdd u_pad_iovdd_north_1 ();
  (* keep *) hte_pad_vss u_pad_vss_north_1 ();
  (* keep *) hte_pad_vdd u_pad_vdd_north_1 ();
  (* keep *) hte_pad_iovss u_pad_iovss_north_0 ();
  (* keep *) hte_pad_iovdd u_pad_iovdd_north_0 ();
  hte_pad_in u_pad_trst_n (.pad(trst_n_pad), .p2c(trst_n));
  hte_pad_out u_pad_tdo (.c2p(tdo), .pad(tdo_pad));
  hte_pad_in u_pad_tdi (.pad(tdi_pad), .p2c(tdi));
  hte_pad_in u_pad_tms (.pad(tms_pad), .p2c(tms));
  hte_pad_in u_pad_tck (.pad(tck_pad), .p2c(tck));
  (* keep *) hte_pad_vss u_pad_vss_north_0 ();
  (* keep *) hte_pad_vdd u_pad_vdd_north_0 ();

endmodule
