// An entry gate copy clocked from another gate than a copy of its own gate's upper gate.
module top (clk, en_up, en, te, d, q0, q1);
 input clk;
 input en_up;
 input en;
 input te;
 input d;
 output q0;
 output q1;
 wire clk_a;
 wire clk_b;
 wire up0;
 wire up1;
 wire up1_buf;
 wire other;
 wire gclk0;
 wire gclk1;
 sg13g2_buf_4 tap_a (.A(clk),
    .X(clk_a));
 sg13g2_buf_4 tap_b (.A(clk),
    .X(clk_b));
 sg13g2_slgcp_1 \u_up.u_cell  (.GATE(en_up),
    .SCE(te),
    .CLK(clk_a),
    .GCLK(up0));
 sg13g2_slgcp_1 \u_up.u_cell_copy1  (.GATE(en_up),
    .SCE(te),
    .CLK(clk_b),
    .GCLK(up1));
 sg13g2_slgcp_1 \u_other.u_cell  (.GATE(en_up),
    .SCE(te),
    .CLK(clk_b),
    .GCLK(other));
 sg13g2_buf_8 tree (.A(other),
    .X(up1_buf));
 sg13g2_slgcp_1 \u_entry.u_cell  (.GATE(en),
    .SCE(te),
    .CLK(up0),
    .GCLK(gclk0));
 sg13g2_slgcp_1 \u_entry.u_cell_copy1  (.GATE(en),
    .SCE(te),
    .CLK(up1_buf),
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
