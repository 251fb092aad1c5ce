module rrd_tb_hold #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "link"
) (
  input logic             clk,
  input logic             active,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  import rrd_tb_pkg::*;

  bit waiting = 0;
  logic [WIDTH-1:0] held = '0;

  // Once valid is offered it stays, with its payload, until the transfer.
  always @(posedge clk) begin
    if (!active) begin
      waiting <= 1'b0;
    end else begin
      if ($isunknown(valid) || (valid && $isunknown(payload)))
        sb.fail($sformatf("%s valid %b with payload %h", NAME, valid, payload));
      else if (waiting && !valid)
        sb.fail($sformatf("%s valid fell before its transfer", NAME));
      else if (waiting && payload != held)
        sb.fail($sformatf("%s payload changed from %h to %h before its transfer", NAME, held, payload));
      waiting <= valid === 1'b1 && ready !== 1'b1;
      held <= payload;
    end
  end

endmodule
