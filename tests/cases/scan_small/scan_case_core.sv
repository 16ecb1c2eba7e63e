module scan_case_core
  import hte_pkg::*;
(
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

  logic [3:0]  clk_group;
  logic        smp_clk_in;
  logic        smp_clk_out;
  logic        core_rst_n;
  logic        smp_rst_n;
  logic        test_mode;
  logic        extest;
  logic        scan_en;
  logic [7:0]  scan_out;
  logic [7:0]  chain_clock;
  logic [7:0]  chain_last;
  logic [58:0] boundary_update;
  logic        mbist_request;
  logic        spi_reg;
  logic        ready_reg;
  logic        valid_reg;
  logic [15:0] count_reg;

  hte_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .extest           (extest),
    .boundary_capture ('0),
    .boundary_update  (boundary_update),
    .mbist_request    (mbist_request),
    .mbist_ack        (1'b0),
    .mbist_running    (1'b0),
    .mbist_done       (1'b0),
    .mbist_fail       ('0)
  );

  hte_clkrst u_clkrst (
    .core_clk     (core_clk),
    .smp_clk      (smp_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .lane_clk_en  ('1),
    .gate_en_ctrl (1'b1),
    .clk_group    (clk_group),
    .smp_clk_in   (smp_clk_in),
    .smp_clk_out  (smp_clk_out),
    .core_rst_n   (core_rst_n),
    .smp_rst_n    (smp_rst_n)
  );

  hte_scan_port u_scan_enable (
    .d (test_mode & smp_valid),
    .q (scan_en)
  );

  // chains of 3 to 10 scan flops, chain c on group c / 2
  assign chain_clock = {clk_group[3], smp_clk_out, clk_group[2], smp_clk_in,
                        clk_group[1], clk_group[1], clk_group[0], clk_group[0]};

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    logic [chain+3:0] q;
    logic [chain+3:0] q_n;
    logic [chain+3:0] scan_in;

    assign scan_in = {q[chain+2:0], smp_data[chain]};

    for (genvar bit_index = 0; bit_index < chain + 4; bit_index++) begin : g_flop
      sg13g2_sdfrbp_1 u_flop (
        .CLK     (chain_clock[chain]),
        .D       (~scan_in[bit_index] ^ smp_data[8 + chain]),
        .RESET_B (core_rst_n),
        .SCD     (scan_in[bit_index]),
        .SCE     (scan_en),
        .Q       (q[bit_index]),
        .Q_N     (q_n[bit_index])
      );
    end

    assign chain_last[chain] = q[chain+3];
  end

  hte_scan_port u_scan_out_0 (.d(chain_last[0]), .q(scan_out[0]));
  hte_scan_port u_scan_out_1 (.d(chain_last[1]), .q(scan_out[1]));
  hte_scan_port u_scan_out_2 (.d(chain_last[2]), .q(scan_out[2]));
  hte_scan_port u_scan_out_3 (.d(chain_last[3]), .q(scan_out[3]));
  hte_scan_port u_scan_out_4 (.d(chain_last[4]), .q(scan_out[4]));
  hte_scan_port u_scan_out_5 (.d(chain_last[5]), .q(scan_out[5]));
  hte_scan_port u_scan_out_6 (.d(chain_last[6]), .q(scan_out[6]));
  hte_scan_port u_scan_out_7 (.d(chain_last[7]), .q(scan_out[7]));

  // functional outputs
  always_ff @(posedge smp_clk_in or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      ready_reg <= 1'b0;
      valid_reg <= 1'b0;
      count_reg <= '0;
    end else begin
      ready_reg <= 1'b1;
      valid_reg <= ~valid_reg & smp_valid;
      count_reg <= count_reg + 16'd1;
    end
  end

  always_ff @(posedge clk_group[3] or negedge core_rst_n) begin
    if (!core_rst_n)
      spi_reg <= 1'b0;
    else
      spi_reg <= spi_mosi & ~spi_cs_n & spi_sclk;
  end

  assign smp_ready = ready_reg;
  assign out_valid = valid_reg;
  assign out_clk = smp_clk;
  assign out_data = {count_reg[15:8], test_mode ? scan_out : count_reg[7:0]};
  assign spi_miso = spi_reg;

endmodule
