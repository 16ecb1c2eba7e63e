module hte_scan_port (
  input  logic d,
  output logic q
);

  (* keep *)
  sg13g2_buf_1 u_cell (
    .A (d),
    .X (q)
  );

endmodule
