module hte_pad_in (
  input  logic pad,
  output logic p2c
);

  // the kit model declares pad as inout, so it gets a net of its own
  wire pad_net;

  assign pad_net = pad;

  // supply pins are joined by the pad ring, not in the netlist
  /* verilator lint_off PINMISSING */
  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (p2c)
  );
  /* verilator lint_on PINMISSING */

endmodule
