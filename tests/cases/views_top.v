module rrd_top (clk, d, y);
  input clk;
  input [1:0] d;
  output y;
endmodule
