module rrd_top (clk, rst_n, rd_valid, rd_ready, rd_desc, cpl_valid, cpl_ready, cpl_data,
    hs_tvalid, hs_tready, hs_tdata, hs_tlast, hs_tid, hs_tuser, bm_arvalid, bm_arready,
    bm_araddr, bm_arid, bm_arlen, bm_arsize, bm_arburst, bm_rvalid, bm_rready, bm_rdata,
    bm_rid, bm_rresp, bm_rlast, bm_ruser, mt_valid, mt_ready, mt_req, iu_valid,
    iu_ready, iu_data, iu_rel_valid, iu_rel_ready, iu_rel_slot, mr_valid, mr_ready, mr_data,
    mr_tag, mr_sector, mr_last, mr_guard, pclk, presetn, apb_psel, apb_penable,
    apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, apb_irq, test_mode,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input rd_valid;
  output rd_ready;
  input [95:0] rd_desc;
  output cpl_valid;
  input cpl_ready;
  output [31:0] cpl_data;
  output hs_tvalid;
  input hs_tready;
  output [127:0] hs_tdata;
  output hs_tlast;
  output [2:0] hs_tid;
  output [33:0] hs_tuser;
  output bm_arvalid;
  input bm_arready;
  output [31:0] bm_araddr;
  output [2:0] bm_arid;
  output [7:0] bm_arlen;
  output [2:0] bm_arsize;
  output [1:0] bm_arburst;
  input bm_rvalid;
  output bm_rready;
  input [127:0] bm_rdata;
  input [2:0] bm_rid;
  input [1:0] bm_rresp;
  input bm_rlast;
  input [15:0] bm_ruser;
  output mt_valid;
  input mt_ready;
  output [63:0] mt_req;
  input iu_valid;
  output iu_ready;
  input [63:0] iu_data;
  output iu_rel_valid;
  input iu_rel_ready;
  output [10:0] iu_rel_slot;
  input mr_valid;
  output mr_ready;
  input [127:0] mr_data;
  input [6:0] mr_tag;
  input [2:0] mr_sector;
  input mr_last;
  input [15:0] mr_guard;
  input pclk;
  input presetn;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [7:0] apb_paddr;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;
  output apb_irq;
  input test_mode;
  input scan_en;
  input [31:0] scan_in;
  output [31:0] scan_out;

  reg core_up;
  reg apb_up;
  reg stuck;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) core_up <= 1'b0;
    else core_up <= 1'b1;

  always @(posedge pclk or negedge presetn)
    if (!presetn) apb_up <= 1'b0;
    else apb_up <= 1'b1;

  always @(posedge clk) stuck <= stuck;

  assign rd_ready = core_up & stuck;
  assign cpl_valid = core_up;
  assign hs_tvalid = core_up;
  assign hs_tlast = core_up;
  assign bm_arvalid = 1'b0;
  assign bm_rready = core_up;
  assign mt_valid = core_up;
  assign iu_ready = core_up;
  assign iu_rel_valid = 1'b0;
  assign mr_ready = core_up;
  assign apb_pready = apb_up;
  assign apb_pslverr = 1'b0;
  assign apb_irq = 1'b0;
endmodule
