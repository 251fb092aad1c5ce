// Two trackers on shared inputs whose outputs must agree in every cycle once reset has been applied.
module tracker_miter
  import rrd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              decision_valid,
  input  decision_t                         decision,
  input  logic                              request_room,
  input  logic                              sent_valid,
  input  logic [TRACKER_ENTRY_WIDTH-1:0]    sent_tag,
  input  logic [TAG_WIDTH-1:0]              lookup_tag,
  input  logic                              bind_request,
  input  logic [TRACKER_ENTRY_WIDTH-1:0]    bind_tag,
  input  logic                              slot_free,
  input  logic [ASM_SLOT_WIDTH-1:0]         free_slot,
  input  logic [ASM_SLOTS-1:0]              slot_reading,
  input  unit_info_t [ASM_SLOTS-1:0]        slot_info,
  input  logic [SLOT_WIDTH-1:0]             release_check_slot
);

  // OUTPUTS OF EACH COPY
  typedef struct packed {
    logic [1:0]                  entries_freed;
    logic [7:0]                  tracker_in_use;
    logic                        push_valid;
    logic [UNIT_WIDTH-1:0]       push_unit;
    logic [7:0]                  push_mask;
    logic [TAG_WIDTH-1:0]        push_tag;
    logic                        lookup_waiting;
    logic                        bind_grant;
    logic                        bind_mask_valid;
    logic [7:0]                  bind_mask;
    logic                        take_valid;
    logic                        fill_valid;
    logic [ASM_SLOT_WIDTH-1:0]   fill_slot;
    unit_info_t                  fill_info;
    logic                        release_check_busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  rrd_tracker u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .entries_freed      (original.entries_freed),
    .tracker_in_use     (original.tracker_in_use),
    .push_valid         (original.push_valid),
    .push_unit          (original.push_unit),
    .push_mask          (original.push_mask),
    .push_tag           (original.push_tag),
    .request_room       (request_room),
    .sent_valid         (sent_valid),
    .sent_tag           (sent_tag),
    .lookup_tag         (lookup_tag),
    .lookup_waiting     (original.lookup_waiting),
    .bind_request       (bind_request),
    .bind_tag           (bind_tag),
    .bind_grant         (original.bind_grant),
    .bind_mask_valid    (original.bind_mask_valid),
    .bind_mask          (original.bind_mask),
    .slot_free          (slot_free),
    .free_slot          (free_slot),
    .take_valid         (original.take_valid),
    .fill_valid         (original.fill_valid),
    .fill_slot          (original.fill_slot),
    .fill_info          (original.fill_info),
    .slot_reading       (slot_reading),
    .slot_info          (slot_info),
    .release_check_slot (release_check_slot),
    .release_check_busy (original.release_check_busy)
  );

  rrd_tracker_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .entries_freed      (mutant.entries_freed),
    .tracker_in_use     (mutant.tracker_in_use),
    .push_valid         (mutant.push_valid),
    .push_unit          (mutant.push_unit),
    .push_mask          (mutant.push_mask),
    .push_tag           (mutant.push_tag),
    .request_room       (request_room),
    .sent_valid         (sent_valid),
    .sent_tag           (sent_tag),
    .lookup_tag         (lookup_tag),
    .lookup_waiting     (mutant.lookup_waiting),
    .bind_request       (bind_request),
    .bind_tag           (bind_tag),
    .bind_grant         (mutant.bind_grant),
    .bind_mask_valid    (mutant.bind_mask_valid),
    .bind_mask          (mutant.bind_mask),
    .slot_free          (slot_free),
    .free_slot          (free_slot),
    .take_valid         (mutant.take_valid),
    .fill_valid         (mutant.fill_valid),
    .fill_slot          (mutant.fill_slot),
    .fill_info          (mutant.fill_info),
    .slot_reading       (slot_reading),
    .slot_info          (slot_info),
    .release_check_slot (release_check_slot),
    .release_check_busy (mutant.release_check_busy)
  );

  // RESET AT THE START
  // Reset is held in the first cycle and is free after it, so resets in mid-operation are
  // covered too.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
    assert (original == mutant);
  end

endmodule
