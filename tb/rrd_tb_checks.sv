module rrd_tb_checks #(
  parameter int CHAINS = 1
) (
  input logic              clk,
  input logic              rst_n,
  input logic              pclk,
  input logic              presetn,
  input logic              rd_ready,
  input logic              cpl_valid,
  input logic              hs_tvalid,
  input logic              bm_arvalid,
  input logic              bm_rready,
  input logic              mt_valid,
  input logic              iu_ready,
  input logic              iu_rel_valid,
  input logic              mr_ready,
  input logic              apb_pready,
  input logic              apb_irq,
  input logic [CHAINS-1:0] scan_out
);

  import rrd_tb_pkg::*;

  // The index clear starts two cycles after the release and takes 512 cycles. A few more
  // cycles are allowed for the synchronizer phase and the registered ready outputs.
  localparam int CLEAR_MIN = 512;
  localparam int CLEAR_MAX = 530;

  logic [8:0] core_control;
  assign core_control = {rd_ready, cpl_valid, hs_tvalid, bm_arvalid, bm_rready, mt_valid, iu_ready, iu_rel_valid,
                         mr_ready};

  int since_release = 0;
  bit rd_ready_seen = 0;
  bit iu_ready_seen = 0;
  bit in_reset = 0;

  // CORE DOMAIN
  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown(core_control) || $isunknown(scan_out))
        sb.fail($sformatf("core control outputs unknown: %b, scan_out %b", core_control, scan_out));
      if (!rst_n && core_control != 0)
        sb.fail($sformatf("core valid or ready output high in reset: %b", core_control));
    end

    if (!rst_n) begin
      in_reset = 1;
      since_release = 0;
      rd_ready_seen = 0;
      iu_ready_seen = 0;
    end else if (in_reset) begin
      since_release++;
      if (rd_ready === 1'b1) rd_ready_seen = 1;
      if (iu_ready === 1'b1) iu_ready_seen = 1;
      if (checks_on && since_release <= CLEAR_MIN && (rd_ready_seen || iu_ready_seen))
        sb.fail($sformatf("rd_ready %0d or iu_ready %0d high %0d cycles after the core reset, inside the index clear",
                          rd_ready, iu_ready, since_release));
      if (since_release == CLEAR_MAX) begin
        if (checks_on && !(rd_ready_seen && iu_ready_seen))
          sb.fail($sformatf("rd_ready or iu_ready still low %0d cycles after the core reset", CLEAR_MAX));
        in_reset = 0;
      end
    end
  end

  // APB DOMAIN
  // A core reset clears ERROR and IRQ_ENABLE, so apb_irq falls by the third pclk edge.
  int core_reset_edges = 0;

  always @(posedge pclk) begin
    if (checks_on) begin
      if ($isunknown({apb_pready, apb_irq})) sb.fail($sformatf("APB outputs unknown: pready %b irq %b", apb_pready, apb_irq));
      if (!presetn && apb_irq !== 1'b0) sb.fail("apb_irq high in APB reset");
    end
    if (rst_n) core_reset_edges = 0;
    else begin
      core_reset_edges++;
      if (checks_on && core_reset_edges >= 3 && apb_irq !== 1'b0)
        sb.fail($sformatf("apb_irq high %0d pclk edges into a core reset", core_reset_edges));
    end
  end

endmodule
