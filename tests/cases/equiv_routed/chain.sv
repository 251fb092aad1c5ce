// Reset synchronizer and three data registers on two clocks with scan ports, for the routed equivalence check's own test.
module chain (
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  input  logic       a,
  input  logic       b,
  input  logic       c,
  output logic       q,
  output logic       p,
  output logic       r,
  output logic [1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // RESET
  logic first_stage;
  logic second_stage;
  logic rst_n_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_sync = second_stage || (test_mode && rst_n);

  // DATA
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      q <= 1'b0;
      p <= 1'b0;
    end else begin
      q <= a & b;
      p <= q ^ a;
    end
  end

  always_ff @(posedge pclk) begin
    r <= c;
  end

endmodule
