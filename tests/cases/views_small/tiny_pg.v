module tiny (clk,
    din,
    dout,
    VDD,
    VSS);
 input clk;
 input din;
 output dout;
 inout VDD;
 inout VSS;

 wire d1;
 wire q;
 wire one;

 sg13g2_tiehi u_tie (.L_HI(one),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_buf_1 u_in (.A(din),
    .X(d1),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_dfrbpq_1 u_reg (.CLK(clk),
    .D(d1),
    .RESET_B(one),
    .Q(q),
    .VDD(VDD),
    .VSS(VSS));
 sg13g2_buf_2 u_out (.A(q),
    .X(dout),
    .VDD(VDD),
    .VSS(VSS));
endmodule
