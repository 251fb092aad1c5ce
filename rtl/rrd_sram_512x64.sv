// Single-port 512x64 SRAM macro with bit mask and its read data capture register.
module rrd_sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // DOUT capture
  // The clock to DOUT leaves no room for logic, so these flops load every
  // cycle without an enable and are placed at the pins. They carry data only,
  // qualified by the caller's valid, and have no reset.
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
