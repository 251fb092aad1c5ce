// Two registers, one on each clock, for the equivalence check's own test.
module pair (
  input  logic clk,
  input  logic pclk,
  input  logic a,
  input  logic b,
  input  logic c,
  output logic q,
  output logic p
);

  always_ff @(posedge clk) begin
    q <= a & b;
  end

  always_ff @(posedge pclk) begin
    p <= c;
  end

endmodule
