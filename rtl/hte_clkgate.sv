module hte_clkgate (
  input  logic clk,
  input  logic enable,
  output logic gclk
);

  // SCE is tied off here and taken over by the scan insertion script
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (1'b0),
    .GCLK (gclk)
  );

endmodule
