module hte_pad_out (
  input  logic c2p,
  output logic pad
);

  // supply pins are joined by the pad ring, not in the netlist
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadOut16mA u_cell (
    .c2p (c2p),
    .pad (pad)
  );
  /* verilator lint_on PINMISSING */

endmodule
