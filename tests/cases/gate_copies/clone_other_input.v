// The clone of the enable driver takes another input than the driver of its gate's enable.
module top (clk, a, b, te, d, q0, q1);
 input clk;
 input a;
 input b;
 input te;
 input d;
 output q0;
 output q1;
 wire en;
 wire en_clone;
 wire en_buf;
 wire clk_a;
 wire clk_b;
 wire gclk0;
 wire gclk1;
 sg13g2_buf_4 tap_a (.A(clk),
    .X(clk_a));
 sg13g2_buf_4 tap_b (.A(clk),
    .X(clk_b));
 sg13g2_and2_2 driver (.A(a),
    .B(b),
    .X(en));
 sg13g2_and2_2 driver_clone (.A(d),
    .B(b),
    .X(en_clone));
 sg13g2_buf_1 repair (.A(en_clone),
    .X(en_buf));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(en),
    .SCE(te),
    .CLK(clk_a),
    .GCLK(gclk0));
 sg13g2_slgcp_1 \u_gate.u_cell_copy1  (.GATE(en_buf),
    .SCE(te),
    .CLK(clk_b),
    .GCLK(gclk1));
 sg13g2_dfrbpq_1 \r0$_DFF_P_  (.D(d),
    .RESET_B(1'b1),
    .CLK(gclk0),
    .Q(q0));
 sg13g2_dfrbpq_1 \r1$_DFF_P_  (.D(d),
    .RESET_B(1'b1),
    .CLK(gclk1),
    .Q(q1));
endmodule
