// Read redirector top level, control units and the data path.
module rrd_top
  import rrd_pkg::*;
(
  // CORE CLOCK DOMAIN
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [95:0]            rd_desc,

  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [31:0]            cpl_data,

  output logic                   hs_tvalid,
  input  logic                   hs_tready,
  output logic [127:0]           hs_tdata,
  output logic                   hs_tlast,
  output logic [2:0]             hs_tid,
  output logic [33:0]            hs_tuser,

  output logic                   bm_arvalid,
  input  logic                   bm_arready,
  output logic [31:0]            bm_araddr,
  output logic [2:0]             bm_arid,
  output logic [7:0]             bm_arlen,
  output logic [2:0]             bm_arsize,
  output logic [1:0]             bm_arburst,
  input  logic                   bm_rvalid,
  output logic                   bm_rready,
  input  logic [127:0]           bm_rdata,
  input  logic [2:0]             bm_rid,
  input  logic [1:0]             bm_rresp,
  input  logic                   bm_rlast,
  input  logic [15:0]            bm_ruser,

  output logic                   mt_valid,
  input  logic                   mt_ready,
  output logic [63:0]            mt_req,

  input  logic                   iu_valid,
  output logic                   iu_ready,
  input  logic [63:0]            iu_data,
  output logic                   iu_rel_valid,
  input  logic                   iu_rel_ready,
  output logic [10:0]            iu_rel_slot,

  input  logic                   mr_valid,
  output logic                   mr_ready,
  input  logic [127:0]           mr_data,
  input  logic [6:0]             mr_tag,
  input  logic [2:0]             mr_sector,
  input  logic                   mr_last,
  input  logic [15:0]            mr_guard,

  // APB CLOCK DOMAIN
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [7:0]             apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout, so the RTL leaves scan_in unread
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  rrd_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  rrd_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // CONTROL TO DATA PATH
  logic                                      decision_valid;
  decision_t                                 decision;
  logic [1:0]                                entries_freed;
  logic [7:0]                                tracker_in_use;
  logic [RELEASE_ENTRIES-1:0][SLOT_WIDTH-1:0] release_slot;
  logic [RELEASE_ENTRIES-1:0]                release_busy;
  logic                                      delivered_valid;
  delivered_t                                delivered;
  logic [ERROR_BITS-1:0]                     error_event;

  // CONTROL INTERNAL
  logic                          clear_running;
  logic                          unit_valid;
  lookup_unit_t                  unit;
  logic                          unit_take;
  logic                          descriptor_valid;
  descriptor_t                   descriptor;
  logic                          desc_free;
  logic [DESC_ID_WIDTH-1:0]      desc_free_id;

  logic                          lookup_read;
  logic [SET_WIDTH-1:0]          lookup_set;
  logic                          lookup_allowed;
  logic                          update_read;
  logic                          update_write;
  logic [SET_WIDTH-1:0]          update_set;
  logic [1:0]                    update_way;
  index_entry_t                  update_entry;
  logic [1:0]                    update_inject;
  index_entry_t [WAYS-1:0]       way_entry;
  logic [WAYS-1:0]               way_corrected;
  logic [WAYS-1:0]               way_uncorrectable;
  logic                          index_written;
  logic [SET_WIDTH-1:0]          index_written_set;

  logic                          landing_open;
  logic [LANDING_WIDTH-1:0]      landing_open_entry;
  logic [UNIT_WIDTH-1:0]         landing_open_unit;
  logic [SLOT_WIDTH-1:0]         landing_open_slot;
  logic [7:0]                    landing_open_mask;
  logic                          landing_clear;
  logic [LANDING_WIDTH-1:0]      landing_clear_entry;
  logic [UNIT_WIDTH-1:0]         landing_compare_unit;
  logic [7:0]                    landing_compare_mask;
  logic                          landing_overlap;
  logic [LANDING_WIDTH-1:0]      landing_status_entry;
  logic                          landing_status_open;
  logic [UNIT_WIDTH-1:0]         landing_status_unit;
  logic [SLOT_WIDTH-1:0]         landing_status_slot;
  logic [5:0]                    landing_open_count;

  logic [3:0]                    release_count;
  logic [5:0]                    update_error;
  logic                          lookup_index_error;
  logic                          count_unit;
  logic                          count_hit;
  logic                          count_corrected;
  logic [1:0]                    inject;
  logic                          inject_applied;

  logic                          core_request;
  logic [2:0]                    core_address;
  logic                          core_write;
  logic [31:0]                   core_write_data;
  logic                          core_acknowledge;
  logic [31:0]                   core_read_data;
  logic                          core_irq;

  // INTAKE
  rrd_intake u_intake (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_desc          (rd_desc),
    .clear_running    (clear_running),
    .unit_valid       (unit_valid),
    .unit             (unit),
    .unit_take        (unit_take),
    .entries_freed    (entries_freed),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .desc_free        (desc_free),
    .desc_free_id     (desc_free_id)
  );

  // INDEX
  rrd_index u_index (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .clear_running     (clear_running),
    .lookup_read       (lookup_read),
    .lookup_set        (lookup_set),
    .lookup_allowed    (lookup_allowed),
    .update_read       (update_read),
    .update_write      (update_write),
    .update_set        (update_set),
    .update_way        (update_way),
    .update_entry      (update_entry),
    .update_inject     (update_inject),
    .way_entry         (way_entry),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .written           (index_written),
    .written_set       (index_written_set)
  );

  // LANDING TABLE
  rrd_landing u_landing (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .open            (landing_open),
    .open_entry      (landing_open_entry),
    .open_unit       (landing_open_unit),
    .open_slot       (landing_open_slot),
    .open_mask       (landing_open_mask),
    .clear           (landing_clear),
    .clear_entry     (landing_clear_entry),
    .compare_unit    (landing_compare_unit),
    .compare_mask    (landing_compare_mask),
    .compare_overlap (landing_overlap),
    .status_entry    (landing_status_entry),
    .status_open     (landing_status_open),
    .status_unit     (landing_status_unit),
    .status_slot     (landing_status_slot),
    .open_count      (landing_open_count)
  );

  // LOOKUP
  rrd_lookup u_lookup (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .unit_valid        (unit_valid),
    .unit              (unit),
    .unit_take         (unit_take),
    .index_read        (lookup_read),
    .index_set         (lookup_set),
    .index_allowed     (lookup_allowed),
    .way_entry         (way_entry),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .index_written     (index_written),
    .index_written_set (index_written_set),
    .landing_unit      (landing_compare_unit),
    .landing_mask      (landing_compare_mask),
    .landing_overlap   (landing_overlap),
    .landing_cleared   (landing_clear),
    .decision_valid    (decision_valid),
    .decision          (decision),
    .count_unit        (count_unit),
    .count_hit         (count_hit),
    .count_corrected   (count_corrected),
    .index_error       (lookup_index_error)
  );

  // UPDATE
  rrd_update u_update (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .iu_valid             (iu_valid),
    .iu_ready             (iu_ready),
    .iu_data              (iu_data),
    .iu_rel_valid         (iu_rel_valid),
    .iu_rel_ready         (iu_rel_ready),
    .iu_rel_slot          (iu_rel_slot),
    .clear_running        (clear_running),
    .index_read           (update_read),
    .index_write          (update_write),
    .index_set            (update_set),
    .index_way            (update_way),
    .index_entry          (update_entry),
    .index_inject         (update_inject),
    .way_entry            (way_entry),
    .way_uncorrectable    (way_uncorrectable),
    .landing_open         (landing_open),
    .landing_open_entry   (landing_open_entry),
    .landing_open_unit    (landing_open_unit),
    .landing_open_slot    (landing_open_slot),
    .landing_open_mask    (landing_open_mask),
    .landing_clear        (landing_clear),
    .landing_clear_entry  (landing_clear_entry),
    .landing_status_entry (landing_status_entry),
    .landing_status_open  (landing_status_open),
    .landing_status_unit  (landing_status_unit),
    .landing_status_slot  (landing_status_slot),
    .decision_valid       (decision_valid),
    .decision_fresh       (decision.fresh),
    .decision_slot        (decision.slot),
    .release_slot         (release_slot),
    .release_busy         (release_busy),
    .release_count        (release_count),
    .error_event          (update_error),
    .inject               (inject),
    .inject_applied       (inject_applied)
  );

  // COMPLETION
  rrd_completion u_completion (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .delivered_valid  (delivered_valid),
    .delivered        (delivered),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .desc_free        (desc_free),
    .desc_free_id     (desc_free_id)
  );

  // REGISTERS
  rrd_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_irq         (core_irq)
  );

  rrd_reg_cdc u_reg_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_reset_n     (rst_n),
    .apb_reset_n      (presetn),
    .test_mode        (test_mode),
    .core_request     (core_request),
    .core_address     (core_address),
    .core_write       (core_write),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .clear_running    (clear_running),
    .tracker_in_use   (tracker_in_use),
    .landing_open     (landing_open_count),
    .release_count    (release_count),
    .error_event      (error_event | {{(ERROR_BITS - 6){1'b0}}, update_error | {lookup_index_error, 5'd0}}),
    .count_unit       (count_unit),
    .count_hit        (count_hit),
    .count_corrected  (count_corrected),
    .inject           (inject),
    .inject_applied   (inject_applied),
    .irq              (core_irq)
  );

  // DATA PATH

endmodule
