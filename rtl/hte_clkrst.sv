module hte_clkrst
  import hte_pkg::*;
(
  input  logic             core_clk,
  input  logic             smp_clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [LANES-1:0] lane_clk_en,
  input  logic             gate_en_ctrl,
  input  logic             mbist_running,

  output logic [3:0]       clk_group,
  output logic             smp_clk_in,
  output logic             smp_clk_out,
  output logic             smp_clk_in_port,
  output logic             smp_clk_ready,
  output logic             smp_clk_out_port,
  output logic             smp_clk_east,
  output logic             smp_clk_observe,
  output logic             core_rst_n,
  output logic             smp_rst_n
);

  logic [1:0] phase_reg;
  logic       shift;
  logic       capture;
  logic [1:0] lane_group_en;
  logic [3:0] group_en;

  // resets
  hte_rst_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The smp_clk pad drives the smp_ready register's test clock mux and a kept buffer beside
  // the pad, which roots every other branch, so that the smp_ready round trip from the clock
  // pad to its output pad takes no tree. In test mode the register follows group 2 like the
  // other port registers.
  logic smp_clk_tree;

  hte_clkbuf u_smp_clock_root (
    .clk_in  (smp_clk),
    .clk_out (smp_clk_tree)
  );

  hte_clkmux u_ingest_clock_mux_ready (
    .clk_0  (smp_clk),
    .clk_1  (clk_group[2]),
    .select (test_mode),
    .clk    (smp_clk_ready)
  );

  assign smp_clk_observe = smp_clk_tree;

  hte_rst_sync u_rst_sync_smp (
    .clk       (smp_clk_tree),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  // shift phase
  // The counter runs on the ungated clock and is held at 0 while scan_en is low, so the
  // first pad cycle of every shift burst clocks group 0.
  assign shift = test_mode & scan_en;
  assign capture = test_mode & ~scan_en;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      phase_reg <= 2'd0;
    else if (shift)
      phase_reg <= phase_reg + 2'd1;
    else
      phase_reg <= 2'd0;
  end

  // lane groups
  // The row stores are tested through their lane clocks, so MBIST keeps both lane groups running.
  always_comb begin
    lane_group_en = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_group_en[lane_front_group(lane)] = lane_group_en[lane_front_group(lane)] | lane_clk_en[lane];
      lane_group_en[lane_streams_group(lane)] = lane_group_en[lane_streams_group(lane)] | lane_clk_en[lane];
    end
  end

  // group enables by mode
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      if (shift)
        group_en[group] = (phase_reg == 2'(group));
      else if (capture)
        group_en[group] = 1'b1;
      else if (group < 2)
        group_en[group] = lane_group_en[group] | ~gate_en_ctrl | mbist_running;
      else
        group_en[group] = 1'b1;
    end
  end

  hte_clkgate u_gate_0 (.clk(core_clk), .enable(group_en[0]), .gclk(clk_group[0]));
  hte_clkgate u_gate_1 (.clk(core_clk), .enable(group_en[1]), .gclk(clk_group[1]));
  hte_clkgate u_gate_2 (.clk(core_clk), .enable(group_en[2]), .gclk(clk_group[2]));
  hte_clkgate u_gate_3 (.clk(core_clk), .enable(group_en[3]), .gclk(clk_group[3]));

  // port clocks, taken from their group in test mode
  hte_clkmux u_ingest_clock_mux (
    .clk_0  (smp_clk_tree),
    .clk_1  (clk_group[2]),
    .select (test_mode),
    .clk    (smp_clk_in)
  );

  // smp_clk enters at the south end of the west edge. The egress and the forwarded out_clk sit
  // on the east edge, so their branch leaves through a kept buffer beside the clock pad and
  // gets a trunk of its own; the west branches stay short.
  hte_clkbuf u_egress_clock_root (
    .clk_in  (smp_clk_tree),
    .clk_out (smp_clk_east)
  );

  hte_clkmux u_egress_clock_mux (
    .clk_0  (smp_clk_east),
    .clk_1  (clk_group[3]),
    .select (test_mode),
    .clk    (smp_clk_out)
  );

  // The port registers beside the pads take smp_clk on branches of their own, so that their
  // clock arrives close to the pads' data: one for the ingest's input registers and one for
  // the egress's output registers. In test mode each follows its unit's group clock.
  hte_clkmux u_ingest_clock_mux_port (
    .clk_0  (smp_clk_tree),
    .clk_1  (clk_group[2]),
    .select (test_mode),
    .clk    (smp_clk_in_port)
  );

  hte_clkmux u_egress_clock_mux_port (
    .clk_0  (smp_clk_east),
    .clk_1  (clk_group[3]),
    .select (test_mode),
    .clk    (smp_clk_out_port)
  );

endmodule
