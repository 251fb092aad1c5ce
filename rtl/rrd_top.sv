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
  input  logic [75:0]            iu_data,
  output logic                   iu_rel_valid,
  input  logic                   iu_rel_ready,
  output logic [10:0]            iu_rel_slot,

  input  logic                   mr_valid,
  output logic                   mr_ready,
  input  logic [127:0]           mr_data,
  input  logic [7:0]             mr_tag,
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
  logic [SLOT_WIDTH-1:0]                     release_check_slot;
  logic                                      release_check_busy;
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
  logic                          update_held_write;
  logic                          update_held;
  logic [SET_WIDTH-1:0]          update_set;
  logic [1:0]                    update_way;
  index_entry_t                  update_entry;
  logic [1:0]                    update_inject;
  index_entry_t [WAYS-1:0]       way_entry;
  logic [WAYS-1:0]               way_corrected;
  logic [WAYS-1:0]               way_uncorrectable;
  logic [WAYS-1:0]               way_held;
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
  logic [LANDING_ENTRIES-1:0]    landing_overlap;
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
    .update_held_write (update_held_write),
    .update_held       (update_held),
    .update_set        (update_set),
    .update_way        (update_way),
    .update_entry      (update_entry),
    .update_inject     (update_inject),
    .way_entry         (way_entry),
    .way_corrected     (way_corrected),
    .way_uncorrectable (way_uncorrectable),
    .way_held          (way_held),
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
    .landing_cleared_entry (landing_clear_entry),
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
    .iu_valid             (iu_valid),
    .iu_ready             (iu_ready),
    .iu_data              (iu_data),
    .iu_rel_valid         (iu_rel_valid),
    .iu_rel_ready         (iu_rel_ready),
    .iu_rel_slot          (iu_rel_slot),
    .clear_running        (clear_running),
    .index_read           (update_read),
    .index_write          (update_write),
    .index_held_write     (update_held_write),
    .index_held           (update_held),
    .index_set            (update_set),
    .index_way            (update_way),
    .index_entry          (update_entry),
    .index_inject         (update_inject),
    .way_entry            (way_entry),
    .way_uncorrectable    (way_uncorrectable),
    .way_held             (way_held),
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
    .release_check_slot   (release_check_slot),
    .release_check_busy   (release_check_busy),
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
  // The register slave starts an access on apb_psel alone and leaves
  // apb_penable unread.
  rrd_regs u_regs (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .apb_psel         (apb_psel),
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
    .apb_reset_n      (presetn),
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
  logic                          request_push_valid;
  logic [UNIT_WIDTH-1:0]         request_push_unit;
  logic [7:0]                    request_push_mask;
  logic [TAG_WIDTH-1:0]          request_push_tag;
  logic                          request_room;
  logic                          request_sent_valid;
  logic [TRACKER_ENTRY_WIDTH-1:0] request_sent_tag;

  logic [TAG_WIDTH-1:0]          media_lookup_tag;
  logic                          media_lookup_waiting;
  logic                          media_bind_request;
  logic [TRACKER_ENTRY_WIDTH-1:0] media_bind_tag;
  logic                          media_bind_grant;
  logic                          media_bind_mask_valid;
  logic [7:0]                    media_bind_mask;

  logic                          slot_free;
  logic [ASM_SLOT_WIDTH-1:0]     free_slot;
  logic                          take_valid;
  logic                          fill_valid;
  logic [ASM_SLOT_WIDTH-1:0]     fill_slot;
  unit_info_t                    fill_info;
  logic [ASM_SLOTS-1:0]          slot_valid;
  unit_info_t [ASM_SLOTS-1:0]    slot_info;
  logic [ASM_SLOTS-1:0]          slot_complete;
  logic [ASM_SLOTS-1:0]          slot_filling;
  logic [ASM_SLOTS-1:0][7:0]     slot_bad;
  logic [ASM_SLOTS-1:0]          slot_reading;
  logic [ASM_SLOTS-1:0]          slot_claimed;

  logic                          media_beat_hold;
  logic                          media_beat_valid;
  logic [ASM_SLOT_WIDTH-1:0]     media_beat_slot;
  logic [2:0]                    media_beat_sector;
  logic [4:0]                    media_beat_index;
  logic [BEAT_WIDTH-1:0]         media_beat_data;
  logic                          media_beat_last;
  logic [15:0]                   media_beat_guard;
  logic                          buffer_beat_valid;
  logic                          buffer_beat_ready;
  logic [ASM_SLOT_WIDTH-1:0]     buffer_beat_slot;
  logic [2:0]                    buffer_beat_sector;
  logic [4:0]                    buffer_beat_index;
  logic [BEAT_WIDTH-1:0]         buffer_beat_data;
  logic                          buffer_beat_error;
  logic                          buffer_beat_last;
  logic [15:0]                   buffer_beat_guard;

  logic                          media_write;
  logic [BANK_WIDTH-1:0]         media_write_bank;
  logic [ROW_WIDTH-1:0]          media_write_row;
  logic [BEAT_WIDTH-1:0]         media_write_data;
  logic                          buffer_write;
  logic [BANK_WIDTH-1:0]         buffer_write_bank;
  logic [ROW_WIDTH-1:0]          buffer_write_row;
  logic [BEAT_WIDTH-1:0]         buffer_write_data;
  logic                          media_done;
  logic [ASM_SLOT_WIDTH-1:0]     media_done_slot;
  logic [2:0]                    media_done_sector;
  logic                          media_done_bad;
  logic                          buffer_done;
  logic [ASM_SLOT_WIDTH-1:0]     buffer_done_slot;
  logic [2:0]                    buffer_done_sector;
  logic                          buffer_done_bad;

  logic                          dma_read_valid;
  logic                          dma_read_ready;
  logic [BANKS-1:0]              bank_reading;
  logic [BANK_WIDTH-1:0]         dma_read_bank;
  logic [ROW_WIDTH-1:0]          dma_read_row;
  logic                          dma_read_data_valid;
  logic [BEAT_WIDTH-1:0]         dma_read_data;
  logic [ASM_SLOT_WIDTH-1:0]     delivered_slot;

  logic                          guard_error;
  logic                          response_error;
  logic                          tag_error;
  logic                          id_error;

  always_comb begin
    error_event                = '0;
    error_event[ERR_GUARD]     = guard_error;
    error_event[ERR_RESP]      = response_error;
    error_event[ERR_MEDIA_TAG] = tag_error;
    error_event[ERR_READ_ID]   = id_error;
  end

  // TRACKER
  rrd_tracker u_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .decision_valid (decision_valid),
    .decision       (decision),
    .entries_freed  (entries_freed),
    .tracker_in_use (tracker_in_use),
    .push_valid     (request_push_valid),
    .push_unit      (request_push_unit),
    .push_mask      (request_push_mask),
    .push_tag       (request_push_tag),
    .request_room   (request_room),
    .sent_valid     (request_sent_valid),
    .sent_tag       (request_sent_tag),
    .lookup_tag         (media_lookup_tag),
    .lookup_waiting     (media_lookup_waiting),
    .bind_request       (media_bind_request),
    .bind_tag           (media_bind_tag),
    .bind_grant         (media_bind_grant),
    .bind_mask_valid    (media_bind_mask_valid),
    .bind_mask          (media_bind_mask),
    .slot_free          (slot_free),
    .free_slot          (free_slot),
    .take_valid         (take_valid),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_info          (fill_info),
    .slot_reading       (slot_reading),
    .slot_info          (slot_info),
    .release_check_slot (release_check_slot),
    .release_check_busy (release_check_busy)
  );

  // MAP-TABLE REQUESTS
  rrd_request u_request (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .push_valid   (request_push_valid),
    .push_unit    (request_push_unit),
    .push_mask    (request_push_mask),
    .push_tag     (request_push_tag),
    .request_room (request_room),
    .sent_valid   (request_sent_valid),
    .sent_tag     (request_sent_tag),
    .mt_valid     (mt_valid),
    .mt_ready     (mt_ready),
    .mt_req       (mt_req)
  );

  // BUFFER READS
  rrd_fetch u_fetch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot_valid     (slot_valid),
    .slot_info      (slot_info),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_info      (fill_info),
    .slot_claimed   (slot_claimed),
    .bm_arvalid     (bm_arvalid),
    .bm_arready     (bm_arready),
    .bm_araddr      (bm_araddr),
    .bm_arid        (bm_arid),
    .bm_arlen       (bm_arlen),
    .bm_arsize      (bm_arsize),
    .bm_arburst     (bm_arburst),
    .bm_rvalid      (bm_rvalid),
    .bm_rready      (bm_rready),
    .bm_rdata       (bm_rdata),
    .bm_rid         (bm_rid),
    .bm_rresp       (bm_rresp),
    .bm_rlast       (bm_rlast),
    .bm_ruser       (bm_ruser),
    .buffer_valid   (buffer_beat_valid),
    .buffer_ready   (buffer_beat_ready),
    .buffer_slot    (buffer_beat_slot),
    .buffer_sector  (buffer_beat_sector),
    .buffer_beat    (buffer_beat_index),
    .buffer_data    (buffer_beat_data),
    .buffer_error   (buffer_beat_error),
    .buffer_last    (buffer_beat_last),
    .buffer_guard   (buffer_beat_guard),
    .error_response (response_error),
    .error_id       (id_error)
  );

  // MEDIA RETURN
  rrd_media u_media (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .mr_valid       (mr_valid),
    .mr_ready       (mr_ready),
    .mr_data        (mr_data),
    .mr_tag         (mr_tag),
    .mr_sector      (mr_sector),
    .mr_last        (mr_last),
    .mr_guard       (mr_guard),
    .sent_valid     (request_sent_valid),
    .sent_tag       (request_sent_tag),
    .lookup_tag      (media_lookup_tag),
    .lookup_waiting  (media_lookup_waiting),
    .bind_request    (media_bind_request),
    .bind_tag        (media_bind_tag),
    .bind_grant      (media_bind_grant),
    .free_slot       (free_slot),
    .bind_mask_valid (media_bind_mask_valid),
    .bind_mask       (media_bind_mask),
    .hold           (media_beat_hold),
    .bank_reading   (bank_reading),
    .beat_valid     (media_beat_valid),
    .beat_slot      (media_beat_slot),
    .beat_sector    (media_beat_sector),
    .beat_index     (media_beat_index),
    .beat_data      (media_beat_data),
    .beat_last      (media_beat_last),
    .beat_guard     (media_beat_guard),
    .error_tag      (tag_error)
  );

  // SPLICE
  rrd_splice u_splice (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .media_valid        (media_beat_valid),
    .media_slot         (media_beat_slot),
    .media_sector       (media_beat_sector),
    .media_beat         (media_beat_index),
    .media_data         (media_beat_data),
    .media_last         (media_beat_last),
    .media_guard        (media_beat_guard),
    .media_hold         (media_beat_hold),
    .bank_reading       (bank_reading),
    .buffer_valid       (buffer_beat_valid),
    .buffer_ready       (buffer_beat_ready),
    .buffer_slot        (buffer_beat_slot),
    .buffer_sector      (buffer_beat_sector),
    .buffer_beat        (buffer_beat_index),
    .buffer_data        (buffer_beat_data),
    .buffer_error       (buffer_beat_error),
    .buffer_last        (buffer_beat_last),
    .buffer_guard       (buffer_beat_guard),
    .media_write        (media_write),
    .media_write_bank   (media_write_bank),
    .media_write_row    (media_write_row),
    .media_write_data   (media_write_data),
    .buffer_write       (buffer_write),
    .buffer_write_bank  (buffer_write_bank),
    .buffer_write_row   (buffer_write_row),
    .buffer_write_data  (buffer_write_data),
    .media_done         (media_done),
    .media_done_slot    (media_done_slot),
    .media_done_sector  (media_done_sector),
    .media_done_bad     (media_done_bad),
    .buffer_done        (buffer_done),
    .buffer_done_slot   (buffer_done_slot),
    .buffer_done_sector (buffer_done_sector),
    .buffer_done_bad    (buffer_done_bad),
    .error_guard        (guard_error)
  );

  // ASSEMBLY
  rrd_assembly u_assembly (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .slot_free          (slot_free),
    .free_slot          (free_slot),
    .take_valid         (take_valid),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_info          (fill_info),
    .slot_claimed       (slot_claimed),
    .slot_valid         (slot_valid),
    .slot_info          (slot_info),
    .slot_complete      (slot_complete),
    .slot_filling       (slot_filling),
    .slot_bad           (slot_bad),
    .slot_reading       (slot_reading),
    .media_write        (media_write),
    .media_write_bank   (media_write_bank),
    .media_write_row    (media_write_row),
    .media_write_data   (media_write_data),
    .buffer_write       (buffer_write),
    .buffer_write_bank  (buffer_write_bank),
    .buffer_write_row   (buffer_write_row),
    .buffer_write_data  (buffer_write_data),
    .media_done         (media_done),
    .media_done_slot    (media_done_slot),
    .media_done_sector  (media_done_sector),
    .media_done_bad     (media_done_bad),
    .buffer_done        (buffer_done),
    .buffer_done_slot   (buffer_done_slot),
    .buffer_done_sector (buffer_done_sector),
    .buffer_done_bad    (buffer_done_bad),
    .read_valid         (dma_read_valid),
    .read_ready         (dma_read_ready),
    .bank_reading       (bank_reading),
    .read_bank          (dma_read_bank),
    .read_row           (dma_read_row),
    .read_data_valid    (dma_read_data_valid),
    .read_data          (dma_read_data),
    .delivered_valid    (delivered_valid),
    .delivered_slot     (delivered_slot)
  );

  // HOST STREAM
  rrd_dma u_dma (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_valid      (slot_valid),
    .slot_complete   (slot_complete),
    .slot_filling    (slot_filling),
    .slot_info       (slot_info),
    .slot_bad        (slot_bad),
    .read_valid      (dma_read_valid),
    .read_ready      (dma_read_ready),
    .read_bank       (dma_read_bank),
    .read_row        (dma_read_row),
    .read_data_valid (dma_read_data_valid),
    .read_data       (dma_read_data),
    .hs_tvalid       (hs_tvalid),
    .hs_tready       (hs_tready),
    .hs_tdata        (hs_tdata),
    .hs_tlast        (hs_tlast),
    .hs_tid          (hs_tid),
    .hs_tuser        (hs_tuser),
    .delivered_valid (delivered_valid),
    .delivered       (delivered),
    .delivered_slot  (delivered_slot),
    .slot_claimed    (slot_claimed)
  );

endmodule
