// Lookup pipeline: index read, tag compare, landing merge, decision and replay.
module rrd_lookup
  import rrd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // units from the intake
  input  logic                    unit_valid,
  input  lookup_unit_t            unit,
  output logic                    unit_take,

  // index
  output logic                    index_read,
  output logic [SET_WIDTH-1:0]    index_set,
  input  logic                    index_allowed,
  input  index_entry_t [WAYS-1:0] way_entry,
  input  logic [WAYS-1:0]         way_corrected,
  input  logic [WAYS-1:0]         way_uncorrectable,
  input  logic                    index_written,
  input  logic [SET_WIDTH-1:0]    index_written_set,

  // landing table
  output logic [UNIT_WIDTH-1:0]   landing_unit,
  output logic [7:0]              landing_mask,
  input  logic [LANDING_ENTRIES-1:0] landing_overlap,
  input  logic                    landing_cleared,
  input  logic [LANDING_WIDTH-1:0] landing_cleared_entry,

  // decision to the tracker
  output logic                    decision_valid,
  output decision_t               decision,

  // counter and error events
  output logic                    count_unit,
  output logic                    count_hit,
  output logic                    count_corrected,
  output logic                    index_error
);

  // Every unit holds one lookup entry from the index read to its decision,
  // so the entries bound the units in the pipeline and the replay queue.
  localparam int ENTRIES     = 8;
  localparam int ENTRY_WIDTH = $clog2(ENTRIES);

  // LOOKUP ENTRIES
  logic [ENTRIES-1:0]     entry_busy;     // from index read to decision
  logic [ENTRIES-1:0]     entry_parked;   // in the replay queue
  logic [ENTRIES-1:0]     entry_waiting;  // replay held for a landing clear
  logic [LANDING_ENTRIES-1:0] entry_wait_mask [ENTRIES];  // landing entries met at the first merge
  lookup_unit_t           entry_unit [ENTRIES];

  logic [ENTRIES-1:0]     replay_ready;
  logic                   replay_valid;
  logic [ENTRY_WIDTH-1:0] replay_pick;
  logic                   free_valid;
  logic [ENTRY_WIDTH-1:0] free_pick;
  logic                   replay_take;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_waiting
    assign entry_waiting[entry] = |entry_wait_mask[entry];
  end

  assign replay_ready = entry_parked & ~entry_waiting;
  assign replay_valid = |replay_ready;
  assign free_valid   = !(&entry_busy);

  always_comb begin
    replay_pick = '0;
    free_pick   = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (replay_ready[entry]) begin
        replay_pick = ENTRY_WIDTH'(entry);
      end
      if (!entry_busy[entry]) begin
        free_pick = ENTRY_WIDTH'(entry);
      end
    end
  end

  // CYCLE 1, INDEX REQUEST
  // Replays go first, so that a waiting unit is not starved by new ones
  assign replay_take = index_allowed && replay_valid;
  assign unit_take   = index_allowed && !replay_valid && unit_valid && free_valid;
  assign index_read  = replay_valid || (unit_valid && free_valid);
  assign index_set   = replay_valid ? entry_unit[replay_pick].unit[SET_WIDTH-1:0] :
                                      unit.unit[SET_WIDTH-1:0];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         gated_clk;
    lookup_unit_t unit_q;

    rrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (unit_take && free_pick == ENTRY_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Qualified by entry_busy, no reset
    always_ff @(posedge gated_clk) begin
      unit_q <= unit;
    end

    assign entry_unit[entry] = unit_q;
  end

  // PIPELINE REGISTERS
  // Valid bits are reset, the fields behind them are not
  logic                    stage2_valid;
  logic                    stage3_valid;
  logic                    stage4_valid;
  logic                    stage5_valid;
  logic                    stage2_replayed;
  logic                    stage3_replayed;
  logic                    stage4_replayed;
  logic                    stage5_replayed;
  logic [ENTRY_WIDTH-1:0]  stage2_entry;
  logic [ENTRY_WIDTH-1:0]  stage3_entry;
  logic [ENTRY_WIDTH-1:0]  stage4_entry;
  logic [ENTRY_WIDTH-1:0]  stage5_entry;
  logic [UNIT_WIDTH-1:0]   stage3_unit;
  logic [UNIT_WIDTH-1:0]   stage4_unit;
  logic [UNIT_WIDTH-1:0]   stage5_unit;
  logic [7:0]              stage3_requested;
  logic [7:0]              stage4_requested;
  logic [7:0]              stage5_requested;
  logic                    stage4_set_written;
  logic                    stage5_set_written;
  logic [WAYS-1:0]         stage5_hit;
  logic [SLOT_WIDTH-1:0]   stage5_slot [WAYS];
  logic [7:0]              stage5_fresh [WAYS];
  logic                    stage5_uncorrectable;
  logic                    stage5_corrected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage2_valid <= replay_take || unit_take;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // CYCLE 2, ADDRESS INTO THE WAYS
  always_ff @(posedge clk) begin
    stage2_replayed  <= replay_valid;
    stage2_entry     <= replay_valid ? replay_pick : free_pick;
    stage3_replayed  <= stage2_replayed;
    stage3_entry     <= stage2_entry;
    stage3_unit      <= entry_unit[stage2_entry].unit;
    stage3_requested <= entry_unit[stage2_entry].requested;
  end

  // CYCLE 3, DOUT AT THE PINS
  // A write to the set in cycles 3 or 4 lands between the read and the merge
  logic stage3_written_now;
  logic stage4_written_now;

  assign stage3_written_now = index_written && index_written_set == stage3_unit[SET_WIDTH-1:0];
  assign stage4_written_now = index_written && index_written_set == stage4_unit[SET_WIDTH-1:0];

  always_ff @(posedge clk) begin
    stage4_replayed    <= stage3_replayed;
    stage4_entry       <= stage3_entry;
    stage4_unit        <= stage3_unit;
    stage4_requested   <= stage3_requested;
    stage4_set_written <= stage3_written_now;
  end

  // CYCLE 4, CORRECTION AND TAG COMPARE
  logic [WAYS-1:0] way_hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_hit[way] = way_entry[way].valid &&
                          way_entry[way].tag == stage4_unit[UNIT_WIDTH-1:SET_WIDTH];

    always_ff @(posedge clk) begin
      stage5_hit[way]   <= way_hit[way];
      stage5_slot[way]  <= way_entry[way].slot;
      stage5_fresh[way] <= way_entry[way].fresh;
    end
  end

  always_ff @(posedge clk) begin
    stage5_replayed      <= stage4_replayed;
    stage5_entry         <= stage4_entry;
    stage5_unit          <= stage4_unit;
    stage5_requested     <= stage4_requested;
    stage5_set_written   <= stage4_set_written || stage4_written_now;
    stage5_uncorrectable <= |way_uncorrectable;
    stage5_corrected     <= |way_corrected;
  end

  // CYCLE 5, LANDING COMPARE AND MERGE
  // Only a unit's first merge looks at the landing table. The unit then waits
  // for the entries that it met there, less one that lands on this edge, so
  // writes opened later cannot hold it back.
  logic                  landing_wait;
  logic [LANDING_ENTRIES-1:0] landing_cleared_mask;
  logic [LANDING_ENTRIES-1:0] first_wait_mask;
  logic                  replay;
  logic                  decide;
  logic                  multiple_hits;
  logic                  merged_error;
  logic                  merged_hit;
  logic [SLOT_WIDTH-1:0] merged_slot;
  logic [7:0]            merged_fresh;

  assign landing_unit = stage5_unit;
  assign landing_mask = stage5_requested;

  assign landing_wait         = !stage5_replayed && |landing_overlap;
  assign landing_cleared_mask = landing_cleared ? LANDING_ENTRIES'(1) << landing_cleared_entry : '0;
  assign first_wait_mask      = landing_overlap & ~landing_cleared_mask;

  assign replay = stage5_valid && (landing_wait || stage5_set_written);
  assign decide = stage5_valid && !replay;

  assign multiple_hits = (stage5_hit[0] && (stage5_hit[1] || stage5_hit[2] || stage5_hit[3])) ||
                         (stage5_hit[1] && (stage5_hit[2] || stage5_hit[3])) ||
                         (stage5_hit[2] && stage5_hit[3]);
  assign merged_error  = stage5_uncorrectable || multiple_hits;
  assign merged_hit    = |stage5_hit && !merged_error;

  always_comb begin
    merged_slot  = '0;
    merged_fresh = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (stage5_hit[way]) begin
        merged_slot  = merged_slot | stage5_slot[way];
        merged_fresh = merged_fresh | stage5_fresh[way];
      end
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid  <= 1'b0;
      count_unit      <= 1'b0;
      count_hit       <= 1'b0;
      count_corrected <= 1'b0;
      index_error     <= 1'b0;
    end else begin
      decision_valid  <= decide;
      count_unit      <= decide;
      count_hit       <= decide && merged_hit && (merged_fresh & stage5_requested) != '0;
      count_corrected <= decide && stage5_corrected;
      index_error     <= decide && merged_error;
    end
  end

  // Qualified by decision_valid, no reset
  always_ff @(posedge clk) begin
    decision.unit        <= stage5_unit;
    decision.requested   <= stage5_requested;
    decision.fresh       <= merged_hit ? merged_fresh & stage5_requested : '0;
    decision.slot        <= merged_slot;
    decision.index_error <= merged_error;
    decision.desc_id     <= entry_unit[stage5_entry].desc_id;
    decision.unit_index  <= entry_unit[stage5_entry].unit_index;
    decision.queue       <= entry_unit[stage5_entry].queue;
    decision.command_tag <= entry_unit[stage5_entry].command_tag;
  end

  // ENTRY STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy    <= '0;
      entry_parked  <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (unit_take && free_pick == ENTRY_WIDTH'(entry)) begin
          entry_busy[entry] <= 1'b1;
        end else if (decide && stage5_entry == ENTRY_WIDTH'(entry)) begin
          entry_busy[entry] <= 1'b0;
        end

        if (replay && stage5_entry == ENTRY_WIDTH'(entry)) begin
          entry_parked[entry] <= 1'b1;
        end else if (replay_take && replay_pick == ENTRY_WIDTH'(entry)) begin
          entry_parked[entry] <= 1'b0;
        end
      end
    end
  end

  // WAIT MASKS
  // A mask is empty whenever its entry is not parked, because a unit that
  // decides at its first merge met no overlap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_wait_mask[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (stage5_valid && !stage5_replayed && stage5_entry == ENTRY_WIDTH'(entry)) begin
          entry_wait_mask[entry] <= first_wait_mask;
        end else begin
          entry_wait_mask[entry] <= entry_wait_mask[entry] & ~landing_cleared_mask;
        end
      end
    end
  end

endmodule
