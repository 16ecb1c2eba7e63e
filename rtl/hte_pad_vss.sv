module hte_pad_vss;

  // supply pins are joined by the pad ring, not in the netlist
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadVss u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
