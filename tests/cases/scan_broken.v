module rrd_top (clk, pclk, rst_n, presetn, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input test_mode;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_first;
  wire core_second;
  wire core_second_late;
  wire apb_first;
  wire gated_clock;
  wire gated_clock_buffered;

  sg13g2_sdfrbpq_1 \u_core.first[0]$_DFF_P_  (.Q(core_first), .CLK(clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_slgcp_1 \u_core.u_gate.u_cell  (.GCLK(gated_clock), .GATE(data_in), .CLK(clk), .SCE(scan_en));
  sg13g2_buf_2 clkbuf_0 (.X(gated_clock_buffered), .A(gated_clock));
  sg13g2_sdfrbpq_1 \u_core.second  (.Q(core_second), .CLK(gated_clock_buffered), .D(core_first), .RESET_B(rst_n), .SCD(core_first), .SCE(scan_en));
  sg13g2_buf_1 hold_0 (.X(core_second_late), .A(core_second));
  sg13g2_sdfrbp_1 \u_core.third  (.Q(scan_out[0]), .Q_N(), .CLK(clk), .D(core_second), .RESET_B(rst_n), .SCD(core_second_late), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_apb.state[0]$_DFF_P_  (.Q(apb_first), .CLK(pclk), .D(data_in), .RESET_B(presetn), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_apb.state[1]$_DFF_P_  (.Q(scan_out[1]), .CLK(pclk), .D(apb_first), .RESET_B(presetn), .SCD(apb_first), .SCE(scan_en));
  sg13g2_and2_1 u_output ( (.X(data_out), .A(core_second), .B(apb_first));
endmodule
