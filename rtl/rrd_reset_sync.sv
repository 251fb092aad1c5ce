// Reset synchronizer, asynchronous assert and release after two edges.
module rrd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In function mode the raw reset reaches only these two flops, and its
  // assertion still passes at once through their clear. Scan takes the reset
  // from the port. The gate form cannot glitch, because second_stage is low
  // whenever rst_n is.
  assign rst_n_sync = second_stage || (test_mode && rst_n);

endmodule
