// Clock gate stand-in for the proof, where no register is clocked by its output.
module rrd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
