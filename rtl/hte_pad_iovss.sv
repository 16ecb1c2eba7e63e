module hte_pad_iovss;

  // supply pins are joined by the pad ring, not in the netlist
  /* verilator lint_off PINMISSING */
  (* keep *)
  sg13g2_IOPadIOVss u_cell ();
  /* verilator lint_on PINMISSING */

endmodule
