module pair (clk, pclk, a, b, c, q, p);
  input clk;
  input pclk;
  input a;
  input b;
  input c;
  output q;
  output p;
  wire d;
  wire high;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_and2_1 gate (.A(a), .B(b), .X(d));
  sg13g2_dfrbpq_1 q_reg (.CLK(clk), .D(d), .RESET_B(high), .Q(q));
  sg13g2_dfrbpq_1 p_reg (.CLK(pclk), .D(c), .RESET_B(high), .Q(p));
endmodule
