`timescale 1ns/1ps

module rrd_tb;

  import rrd_model_pkg::*;
  import rrd_tb_pkg::*;

  localparam int CHAINS = rrd_pkg::SCAN_CHAINS;
  localparam int T = rrd_pkg::TRACKER_ENTRIES;

  // Each reset must stay low for at least this long with both clocks running.
  localparam real RESET_MIN_NS = 62.0;
  localparam real PCLK_NS = 20.0;

  // REGISTERS
  localparam bit [7:0] REG_ID         = 8'h00;
  localparam bit [7:0] REG_STATUS     = 8'h04;
  localparam bit [7:0] REG_ERROR      = 8'h08;
  localparam bit [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam bit [7:0] REG_CORRECTED  = 8'h10;
  localparam bit [7:0] REG_UNITS      = 8'h14;
  localparam bit [7:0] REG_HITS       = 8'h18;
  localparam bit [7:0] REG_INJECT     = 8'h1C;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic test_mode = 1'b0;
  real period = 7.692;
  real pclk_offset = 0.0;
  bit clk_run = 1'b0;     // set by the power-up sequence
  bit pclk_run = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 7.692;
    wait (clk_run);
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    automatic rrd_random phase = new(20);
    pclk_offset = real'(phase.range(100, 9900)) / 1000.0;
    wait (pclk_run);
    #(pclk_offset);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) sb.settle();

  // DESIGN
  logic        rd_valid;
  logic        rd_ready;
  logic [95:0] rd_desc;
  logic        cpl_valid;
  logic        cpl_ready;
  logic [31:0] cpl_data;
  logic        hs_tvalid;
  logic        hs_tready;
  logic [127:0] hs_tdata;
  logic        hs_tlast;
  logic [2:0]  hs_tid;
  logic [33:0] hs_tuser;
  logic        bm_arvalid;
  logic        bm_arready;
  logic [31:0] bm_araddr;
  logic [2:0]  bm_arid;
  logic [7:0]  bm_arlen;
  logic [2:0]  bm_arsize;
  logic [1:0]  bm_arburst;
  logic        bm_rvalid;
  logic        bm_rready;
  logic [127:0] bm_rdata;
  logic [2:0]  bm_rid;
  logic [1:0]  bm_rresp;
  logic        bm_rlast;
  logic [15:0] bm_ruser;
  logic        mt_valid;
  logic        mt_ready;
  logic [63:0] mt_req;
  logic        iu_valid;
  logic        iu_ready;
  logic [75:0] iu_data;
  logic        iu_rel_valid;
  logic        iu_rel_ready;
  logic [10:0] iu_rel_slot;
  logic        mr_valid;
  logic        mr_ready;
  logic [127:0] mr_data;
  logic [7:0]  mr_tag;
  logic [2:0]  mr_sector;
  logic        mr_last;
  logic [15:0] mr_guard;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [7:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [CHAINS-1:0] scan_out;

  rrd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_desc      (rd_desc),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .hs_tvalid    (hs_tvalid),
    .hs_tready    (hs_tready),
    .hs_tdata     (hs_tdata),
    .hs_tlast     (hs_tlast),
    .hs_tid       (hs_tid),
    .hs_tuser     (hs_tuser),
    .bm_arvalid   (bm_arvalid),
    .bm_arready   (bm_arready),
    .bm_araddr    (bm_araddr),
    .bm_arid      (bm_arid),
    .bm_arlen     (bm_arlen),
    .bm_arsize    (bm_arsize),
    .bm_arburst   (bm_arburst),
    .bm_rvalid    (bm_rvalid),
    .bm_rready    (bm_rready),
    .bm_rdata     (bm_rdata),
    .bm_rid       (bm_rid),
    .bm_rresp     (bm_rresp),
    .bm_rlast     (bm_rlast),
    .bm_ruser     (bm_ruser),
    .mt_valid     (mt_valid),
    .mt_ready     (mt_ready),
    .mt_req       (mt_req),
    .iu_valid     (iu_valid),
    .iu_ready     (iu_ready),
    .iu_data      (iu_data),
    .iu_rel_valid (iu_rel_valid),
    .iu_rel_ready (iu_rel_ready),
    .iu_rel_slot  (iu_rel_slot),
    .mr_valid     (mr_valid),
    .mr_ready     (mr_ready),
    .mr_data      (mr_data),
    .mr_tag       (mr_tag),
    .mr_sector    (mr_sector),
    .mr_last      (mr_last),
    .mr_guard     (mr_guard),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // PARTNERS
  rrd_tb_reads u_reads (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_desc   (rd_desc),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready)
  );

  rrd_tb_write u_write (
    .clk          (clk),
    .rst_n        (rst_n),
    .iu_valid     (iu_valid),
    .iu_ready     (iu_ready),
    .iu_data      (iu_data),
    .iu_rel_valid (iu_rel_valid),
    .iu_rel_ready (iu_rel_ready),
    .iu_rel_slot  (iu_rel_slot)
  );

  rrd_tb_media u_media (
    .clk       (clk),
    .rst_n     (rst_n),
    .mt_valid  (mt_valid),
    .mt_ready  (mt_ready),
    .mt_req    (mt_req),
    .mr_valid  (mr_valid),
    .mr_ready  (mr_ready),
    .mr_data   (mr_data),
    .mr_tag    (mr_tag),
    .mr_sector (mr_sector),
    .mr_last   (mr_last),
    .mr_guard  (mr_guard)
  );

  rrd_tb_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .bm_arvalid (bm_arvalid),
    .bm_arready (bm_arready),
    .bm_araddr  (bm_araddr),
    .bm_arid    (bm_arid),
    .bm_arlen   (bm_arlen),
    .bm_arsize  (bm_arsize),
    .bm_arburst (bm_arburst),
    .bm_rvalid  (bm_rvalid),
    .bm_rready  (bm_rready),
    .bm_rdata   (bm_rdata),
    .bm_rid     (bm_rid),
    .bm_rresp   (bm_rresp),
    .bm_rlast   (bm_rlast),
    .bm_ruser   (bm_ruser)
  );

  rrd_tb_host u_host (
    .clk       (clk),
    .rst_n     (rst_n),
    .hs_tvalid (hs_tvalid),
    .hs_tready (hs_tready),
    .hs_tdata  (hs_tdata),
    .hs_tlast  (hs_tlast),
    .hs_tid    (hs_tid),
    .hs_tuser  (hs_tuser),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  rrd_tb_apb u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // LINK CHECKS
  logic core_active;
  assign core_active = checks_on && rst_n;

  rrd_tb_hold #(.WIDTH(32), .NAME("cpl")) u_hold_cpl (
    .clk(clk), .active(core_active), .valid(cpl_valid), .ready(cpl_ready), .payload(cpl_data));
  rrd_tb_hold #(.WIDTH(166), .NAME("hs")) u_hold_hs (
    .clk(clk), .active(core_active), .valid(hs_tvalid), .ready(hs_tready),
    .payload({hs_tdata, hs_tlast, hs_tid, hs_tuser}));
  rrd_tb_hold #(.WIDTH(48), .NAME("bm_ar")) u_hold_ar (
    .clk(clk), .active(core_active), .valid(bm_arvalid), .ready(bm_arready),
    .payload({bm_araddr, bm_arid, bm_arlen, bm_arsize, bm_arburst}));
  rrd_tb_hold #(.WIDTH(64), .NAME("mt")) u_hold_mt (
    .clk(clk), .active(core_active), .valid(mt_valid), .ready(mt_ready), .payload(mt_req));
  rrd_tb_hold #(.WIDTH(11), .NAME("iu_rel")) u_hold_rel (
    .clk(clk), .active(core_active), .valid(iu_rel_valid), .ready(iu_rel_ready), .payload(iu_rel_slot));

  rrd_tb_checks #(.CHAINS(CHAINS)) u_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .rd_ready     (rd_ready),
    .cpl_valid    (cpl_valid),
    .hs_tvalid    (hs_tvalid),
    .bm_arvalid   (bm_arvalid),
    .bm_rready    (bm_rready),
    .mt_valid     (mt_valid),
    .iu_ready     (iu_ready),
    .iu_rel_valid (iu_rel_valid),
    .mr_ready     (mr_ready),
    .apb_pready   (apb_pready),
    .apb_irq      (apb_irq),
    .scan_out     (scan_out)
  );

  `include "rrd_tb_tests.svh"

endmodule
