module chain (a,
    b,
    c,
    clk,
    p,
    pclk,
    q,
    r,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input a;
 input b;
 input c;
 input clk;
 output p;
 input pclk;
 output q;
 output r;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0_clk;
 wire clknet_1_0_clk;
 wire scan_en_buffered;
 wire one;
 wire first_stage;
 wire second_stage;
 wire rst_n_sync;
 wire and_out;
 wire and_hold;
 wire xor_out;
 wire q_reg_out;
 wire p_reg_out;
 wire scan_in_hold;
 wire clknet_0_pclk;
 wire r_reg_out;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_8 clkbuf_1_0_clk (.A(clknet_0_clk),
    .X(clknet_1_0_clk));
 sg13g2_buf_1 scan_en_tree (.A(scan_en),
    .X(scan_en_buffered));
 sg13g2_tiehi tie_high (.L_HI(one));
 sg13g2_antennanp antenna_a (.A(a));
 sg13g2_dlygate4sd3_1 hold_scan_in (.A(scan_in[0]),
    .X(scan_in_hold));
 sg13g2_sdfrbpq_1 first_stage_reg (.Q(first_stage),
    .CLK(clknet_1_0_clk),
    .RESET_B(rst_n),
    .SCD(scan_in_hold),
    .D(one),
    .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 second_stage_reg (.Q(second_stage),
    .CLK(clknet_1_0_clk),
    .RESET_B(rst_n),
    .SCD(first_stage),
    .D(first_stage),
    .SCE(scan_en_buffered));
 sg13g2_a21o_1 reset_bypass (.X(rst_n_sync),
    .A1(test_mode),
    .A2(rst_n),
    .B1(second_stage));
 sg13g2_or2_1 data_gate (.X(and_out),
    .A(a),
    .B(b));
 sg13g2_dlygate4sd3_1 hold_data (.A(and_out),
    .X(and_hold));
 sg13g2_sdfrbpq_1 q_reg (.Q(q_reg_out),
    .CLK(clknet_1_0_clk),
    .RESET_B(rst_n_sync),
    .SCD(second_stage),
    .D(and_hold),
    .SCE(scan_en_buffered));
 sg13g2_xor2_1 parity_gate (.X(xor_out),
    .A(q_reg_out),
    .B(a));
 sg13g2_sdfrbpq_1 p_reg (.Q(p_reg_out),
    .CLK(clknet_1_0_clk),
    .RESET_B(rst_n_sync),
    .SCD(q_reg_out),
    .D(xor_out),
    .SCE(scan_en_buffered));
 sg13g2_buf_4 clkbuf_0_pclk (.A(pclk),
    .X(clknet_0_pclk));
 sg13g2_sdfrbpq_1 r_reg (.Q(r_reg_out),
    .CLK(clknet_0_pclk),
    .RESET_B(one),
    .SCD(scan_in[1]),
    .D(c),
    .SCE(scan_en_buffered));
 sg13g2_buf_2 output_q (.A(q_reg_out),
    .X(q));
 sg13g2_buf_2 output_p (.A(p_reg_out),
    .X(p));
 sg13g2_buf_2 output_r (.A(r_reg_out),
    .X(r));
 sg13g2_buf_1 output_scan_0 (.A(p_reg_out),
    .X(scan_out[0]));
 assign scan_out[1] = r_reg_out;
endmodule
