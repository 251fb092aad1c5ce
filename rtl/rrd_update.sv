// Index updates from the write path, held slots and the slot release table.
module rrd_update
  import rrd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // write path
  input  logic                                       iu_valid,
  output logic                                       iu_ready,
  input  logic [75:0]                                iu_data,
  output logic                                       iu_rel_valid,
  input  logic                                       iu_rel_ready,
  output logic [SLOT_WIDTH-1:0]                      iu_rel_slot,

  input  logic                                       clear_running,

  // index
  output logic                                       index_read,
  output logic                                       index_write,
  output logic                                       index_held_write,
  output logic                                       index_held,
  output logic [SET_WIDTH-1:0]                       index_set,
  output logic [1:0]                                 index_way,
  output index_entry_t                               index_entry,
  output logic [1:0]                                 index_inject,
  input  index_entry_t [WAYS-1:0]                    way_entry,
  input  logic [WAYS-1:0]                            way_uncorrectable,
  input  logic [WAYS-1:0]                            way_held,

  // landing table
  output logic                                       landing_open,
  output logic [LANDING_WIDTH-1:0]                   landing_open_entry,
  output logic [UNIT_WIDTH-1:0]                      landing_open_unit,
  output logic [SLOT_WIDTH-1:0]                      landing_open_slot,
  output logic [7:0]                                 landing_open_mask,
  output logic                                       landing_clear,
  output logic [LANDING_WIDTH-1:0]                   landing_clear_entry,
  output logic [LANDING_WIDTH-1:0]                   landing_status_entry,
  input  logic                                       landing_status_open,
  input  logic [UNIT_WIDTH-1:0]                      landing_status_unit,
  input  logic [SLOT_WIDTH-1:0]                      landing_status_slot,

  // readers of released slots
  input  logic                                       decision_valid,
  input  logic [7:0]                                 decision_fresh,
  input  logic [SLOT_WIDTH-1:0]                      decision_slot,
  output logic [SLOT_WIDTH-1:0]                      release_check_slot,
  input  logic                                       release_check_busy,
  output logic [3:0]                                 release_count,

  // registers
  output logic [5:0]                                 error_event,
  input  logic [1:0]                                 inject,
  output logic                                       inject_applied
);

  localparam int RELEASE_WIDTH = $clog2(RELEASE_ENTRIES);

  // REQUEST REGISTER
  logic        request_valid;
  logic [75:0] request;
  logic        iu_accept;

  assign iu_accept = iu_valid && iu_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= iu_accept;
    end
  end

  // Qualified by request_valid, no reset
  always_ff @(posedge clk) begin
    if (iu_accept) begin
      request <= iu_data;
    end
  end

  // DECODE
  logic                     is_open;
  logic                     is_land;
  logic                     is_evict;
  logic                     is_none;
  logic [SLOT_WIDTH-1:0]    open_slot;
  logic [1:0]               land_way;
  logic [TAG_BITS-1:0]      land_tag;
  logic [SLOT_WIDTH-1:0]    land_slot;
  logic [7:0]               land_fresh;
  logic [SET_WIDTH-1:0]     evict_set;
  logic [1:0]               evict_way;
  logic [SLOT_WIDTH-1:0]    outgoing_slot;
  logic                     outgoing_valid;

  assign is_open    = request_valid && request[1:0] == OP_OPEN;
  assign is_land    = request_valid && request[1:0] == OP_LAND;
  assign is_evict   = request_valid && request[1:0] == OP_EVICT;
  assign is_none    = request_valid && request[1:0] == OP_NONE;
  assign open_slot  = request[54:44];
  assign land_way   = request[8:7];
  assign land_tag   = request[36:9];
  assign land_slot  = request[47:37];
  assign land_fresh = request[55:48];
  assign evict_set  = request[10:2];
  assign evict_way  = request[12:11];

  // LAND and EVICT name the slot that leaves the index, as the write path
  // knows it, so that the release never depends on the word read back.
  assign outgoing_slot  = request[74:64];
  assign outgoing_valid = request[75];

  // The request register holds the update until its write, and the landing
  // table's status port reads the entry that it names throughout.
  assign landing_status_entry = request[6:2];

  // INDEX READ, cycle 1
  // Slot s keeps its held bit in word bit 55 of way s[10:9], set s[8:0].
  // Every update reads, a LAND of a bad entry too, so that the read does not
  // wait for the entry check and the SRAM address registers see a short path.
  logic land_entry_ok;
  logic read_now;

  assign land_entry_ok = landing_status_open &&
                         landing_status_unit[UNIT_WIDTH-1:SET_WIDTH] == land_tag &&
                         landing_status_slot == land_slot;
  assign read_now      = is_open || is_land || is_evict;

  // Fields held for the read-modify-write
  logic                     stage2_valid;
  logic                     stage3_valid;
  logic                     stage4_valid;
  logic                     rmw_open;
  logic                     rmw_land;
  logic                     rmw_land_ok;
  logic [1:0]               rmw_way;
  logic [SET_WIDTH-1:0]     rmw_set;
  logic [TAG_BITS-1:0]      rmw_tag;
  logic [SLOT_WIDTH-1:0]    rmw_slot;
  logic [7:0]               rmw_fresh;
  logic [LANDING_WIDTH-1:0] rmw_entry;
  logic                     rmw_clear_pending;   // release not yet written at the read
  logic [SLOT_WIDTH-1:0]    rmw_clear_slot;

  logic                     clear_pending;
  logic [SLOT_WIDTH-1:0]    clear_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= read_now;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Qualified by the stage valid bits, no reset
  always_ff @(posedge clk) begin
    if (read_now) begin
      rmw_open          <= is_open;
      rmw_land          <= is_land;
      rmw_land_ok       <= land_entry_ok;
      rmw_way           <= is_open ? open_slot[10:9] : is_land ? land_way : evict_way;
      rmw_set           <= index_set;
      rmw_tag           <= land_tag;
      rmw_slot          <= is_open ? open_slot : land_slot;
      rmw_fresh         <= land_fresh;
      rmw_entry         <= request[6:2];
      rmw_clear_pending <= clear_pending;
      rmw_clear_slot    <= clear_slot;
    end
  end

  // CHECKS, cycle 4
  // A release that transferred at or before the OPEN but whose held bit was
  // not yet written when the OPEN read its word counts as written.
  logic            slot_held;
  logic            open_ok;

  assign slot_held = way_held[rmw_way] && !(rmw_clear_pending && rmw_clear_slot == rmw_slot);
  assign open_ok   = !landing_status_open && !slot_held;

  index_entry_t    named;
  logic            named_valid;
  logic [WAYS-1:0] other_same;
  logic            land_conflict;
  logic            write_ok;
  logic            release_old;

  assign named       = way_entry[rmw_way];
  assign named_valid = named.valid && !way_uncorrectable[rmw_way];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign other_same[way] = rmw_way != 2'(way) &&
                             way_entry[way].valid && !way_uncorrectable[way] &&
                             way_entry[way].tag == rmw_tag;
  end

  assign land_conflict  = rmw_land && ((named_valid && named.tag != rmw_tag) || |other_same);
  assign write_ok       = stage4_valid && (rmw_open ? open_ok : !rmw_land || (rmw_land_ok && !land_conflict));
  assign release_old    = !rmw_open && outgoing_valid;

  // OPEN
  // The landing entry fills at the edge that ends the check, before the
  // held bit is written.
  assign landing_open       = write_ok && rmw_open;
  assign landing_open_entry = request[6:2];
  assign landing_open_unit  = request[43:7];
  assign landing_open_slot  = open_slot;
  assign landing_open_mask  = request[62:55];

  // INDEX WRITE, cycle 5
  logic                     write_valid;
  logic                     write_open;
  logic                     write_land;
  logic                     write_release;
  logic [SLOT_WIDTH-1:0]    write_release_slot;
  logic [1:0]               write_inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_ok;
    end
  end

  // Qualified by write_valid, no reset. The release and the injection are
  // taken with write_valid a cycle after the check, so that the syndrome
  // does not reach the release table or INJECT in the cycle of the read.
  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      write_open         <= rmw_open;
      write_land         <= rmw_land;
      write_release      <= release_old;
      write_release_slot <= outgoing_slot;
      write_inject       <= rmw_land ? inject : '0;
    end
  end

  assign inject_applied = write_valid && write_inject != '0;

  // HELD BIT CLEAR
  // A released slot's held bit is cleared by a write of its own, in the
  // first cycle that the update's read and write leave free.
  logic clear_write;
  logic release_transfer;

  assign clear_write = clear_pending && !read_now && !write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= release_transfer || (clear_pending && !clear_write);
    end
  end

  // Qualified by clear_pending, no reset
  always_ff @(posedge clk) begin
    if (release_transfer) begin
      clear_slot <= iu_rel_slot;
    end
  end

  // INDEX PORT
  // The entry comes from the fields held since the read, so that the index
  // can encode it a cycle ahead of the write.
  assign index_read       = read_now;
  assign index_write      = write_valid || clear_write;
  assign index_held_write = write_valid ? write_open : 1'b1;
  assign index_held       = write_valid;
  assign index_way        = write_valid ? rmw_way : clear_slot[10:9];
  assign index_entry      = rmw_land ? '{fresh: rmw_fresh, slot: rmw_slot, tag: rmw_tag, valid: 1'b1} : '0;
  assign index_inject     = write_inject;

  always_comb begin
    if (write_valid) begin
      index_set = rmw_set;
    end else if (clear_write) begin
      index_set = clear_slot[SET_WIDTH-1:0];
    end else if (is_open) begin
      index_set = open_slot[SET_WIDTH-1:0];
    end else if (is_land) begin
      index_set = landing_status_unit[SET_WIDTH-1:0];
    end else begin
      index_set = evict_set;
    end
  end

  // COMMIT, cycle 6
  // The landing entry clears and the outgoing slot enters the release table
  // on the edge on which the SRAM takes the write.
  logic commit_clear;
  logic commit_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_clear   <= 1'b0;
      commit_release <= 1'b0;
    end else begin
      commit_clear   <= write_valid && write_land;
      commit_release <= write_valid && write_release;
    end
  end

  assign landing_clear       = commit_clear;
  assign landing_clear_entry = rmw_entry;

  // RELEASE TABLE
  logic [RELEASE_ENTRIES-1:0] release_valid;
  logic [RELEASE_ENTRIES-1:0] release_free;    // no reader left
  logic [SLOT_WIDTH-1:0]      release_slot [RELEASE_ENTRIES];
  logic [RELEASE_ENTRIES-1:0] release_insert;
  logic [RELEASE_ENTRIES-1:0] release_remove;
  logic [RELEASE_ENTRIES-1:0] release_valid_next;
  logic [RELEASE_WIDTH-1:0]   insert_pick;
  logic [RELEASE_WIDTH-1:0]   offer_pick;
  logic                       offer_available;
  logic                       offer_load;
  logic [RELEASE_WIDTH-1:0]   offer_entry;
  logic [RELEASE_ENTRIES-1:0] release_candidate;

  assign release_candidate = release_valid & release_free;
  assign offer_available   = |release_candidate;

  always_comb begin
    insert_pick = '0;
    offer_pick  = '0;
    for (int entry = RELEASE_ENTRIES - 1; entry >= 0; entry--) begin
      if (!release_valid[entry]) begin
        insert_pick = RELEASE_WIDTH'(entry);
      end
      if (release_candidate[entry]) begin
        offer_pick = RELEASE_WIDTH'(entry);
      end
    end
  end

  assign release_transfer = iu_rel_valid && iu_rel_ready;
  assign offer_load       = !iu_rel_valid && !clear_pending && offer_available;

  always_comb begin
    release_insert = '0;
    release_remove = '0;
    release_insert[insert_pick] = commit_release;
    release_remove[offer_entry] = release_transfer;
  end

  assign release_valid_next = (release_valid | release_insert) & ~release_remove;

  // READER CHECK
  // One entry a cycle, round robin over the entries not yet free, is offered
  // to the data path from a register. An entry found with no reader stays
  // free, because no new reader of a slot appears once it has left the
  // index. The pipeline's own reader is the decision register.
  logic [RELEASE_ENTRIES-1:0] check_candidate;
  logic [RELEASE_WIDTH-1:0]   check_entry;
  logic                       check_armed;
  logic [RELEASE_WIDTH-1:0]   check_above;
  logic [RELEASE_WIDTH-1:0]   check_any;
  logic                       candidate_above;
  logic [RELEASE_WIDTH-1:0]   check_next;
  logic                       check_clear;

  assign check_candidate = release_valid & ~release_free;

  always_comb begin
    check_above     = '0;
    check_any       = '0;
    candidate_above = 1'b0;
    for (int entry = RELEASE_ENTRIES - 1; entry >= 0; entry--) begin
      if (check_candidate[entry] && RELEASE_WIDTH'(entry) > check_entry) begin
        check_above     = RELEASE_WIDTH'(entry);
        candidate_above = 1'b1;
      end
      if (check_candidate[entry]) begin
        check_any = RELEASE_WIDTH'(entry);
      end
    end
  end

  assign check_next  = candidate_above ? check_above : check_any;
  assign check_clear = check_armed && !release_check_busy &&
                       !(decision_valid && decision_fresh != '0 && decision_slot == release_check_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_armed        <= 1'b0;
      check_entry        <= '0;
      release_check_slot <= '0;
    end else begin
      check_armed        <= |check_candidate;
      check_entry        <= check_next;
      release_check_slot <= release_slot[check_next];
    end
  end

  for (genvar entry = 0; entry < RELEASE_ENTRIES; entry++) begin : g_release
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_valid[entry] <= 1'b0;
        release_free[entry]  <= 1'b0;
      end else begin
        release_valid[entry] <= release_valid_next[entry];
        release_free[entry]  <= release_valid_next[entry] &&
                                (release_free[entry] || (check_clear && check_entry == RELEASE_WIDTH'(entry)));
      end
    end

    // Qualified by release_valid, no reset
    always_ff @(posedge clk) begin
      if (release_insert[entry]) begin
        release_slot[entry] <= write_release_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iu_rel_valid <= 1'b0;
      iu_rel_slot  <= '0;
    end else begin
      iu_rel_valid <= offer_load || (iu_rel_valid && !iu_rel_ready);
      if (offer_load) begin
        iu_rel_slot <= release_slot[offer_pick];
      end
    end
  end

  // Qualified by iu_rel_valid, no reset
  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_entry <= offer_pick;
    end
  end

  always_comb begin
    release_count = '0;
    for (int entry = 0; entry < RELEASE_ENTRIES; entry++) begin
      release_count = release_count + 4'(release_valid[entry]);
    end
  end

  // READY
  // An update holds the link until its write; the next one is taken only
  // with room for its slot, counting the insert still in flight.
  logic       rmw_next;
  logic [3:0] occupancy_next;

  assign rmw_next = (iu_accept && iu_data[1:0] != OP_NONE) ||
                    is_open || is_land || is_evict || stage2_valid || stage3_valid || stage4_valid;

  always_comb begin
    occupancy_next = 4'(write_valid && write_release);
    for (int entry = 0; entry < RELEASE_ENTRIES; entry++) begin
      occupancy_next = occupancy_next + 4'(release_valid_next[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iu_ready <= 1'b0;
    end else begin
      iu_ready <= !clear_running && !rmw_next && occupancy_next < 4'(RELEASE_ENTRIES);
    end
  end

  // ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_event <= '0;
    end else begin
      error_event[ERR_OPEN_BUSY]  <= stage4_valid && rmw_open && landing_status_open;
      error_event[ERR_OPEN_SLOT]  <= stage4_valid && rmw_open && slot_held;
      error_event[ERR_LAND_ENTRY] <= is_land && !land_entry_ok;
      error_event[ERR_LAND_WAY]   <= stage4_valid && rmw_land_ok && land_conflict;
      error_event[ERR_OP]         <= is_none;
      error_event[ERR_INDEX]      <= stage4_valid && !rmw_open && (!rmw_land || rmw_land_ok) && |way_uncorrectable;
    end
  end

endmodule
