module hte_clkbuf (
  input  logic clk_in,
  output logic clk_out
);

  // A kept buffer that splits a clock net, so that the tree builder gives the branch behind
  // it a tree of its own, rooted where the buffer stands.
  (* keep *)
  sg13g2_buf_1 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
