module tiny (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire d1;
 wire q;
 wire one;

 sg13g2_tiehi u_tie (.L_HI(one));
 sg13g2_buf_1 u_in (.A(din),
    .X(d1));
 sg13g2_dfrbpq_1 u_reg (.CLK(clk),
    .D(d1),
    .RESET_B(one),
    .Q(q));
 sg13g2_buf_2 u_out (.A(q),
    .X(dout));
endmodule
