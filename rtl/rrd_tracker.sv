// Tracker entries that follow each decided unit until it takes an assembly slot.
module rrd_tracker
  import rrd_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic                                       decision_valid,
  input  decision_t                                  decision,
  output logic [1:0]                                 entries_freed,
  output logic [7:0]                                 tracker_in_use,

  // map-table requests
  output logic                                       push_valid,
  output logic [UNIT_WIDTH-1:0]                      push_unit,
  output logic [7:0]                                 push_mask,
  output logic [TAG_WIDTH-1:0]                       push_tag,
  input  logic                                       request_room,
  input  logic                                       sent_valid,
  input  logic [TAG_WIDTH-1:0]                       sent_tag,

  // media tag lookup and binding
  input  logic [TAG_WIDTH-1:0]                       lookup_tag,
  output logic                                       lookup_waiting,
  input  logic                                       bind_request,
  input  logic [TAG_WIDTH-1:0]                       bind_tag,
  output logic                                       bind_grant,
  output logic                                       bind_mask_valid,
  output logic [7:0]                                 bind_mask,

  // assembly slots
  input  logic                                       slot_free,
  input  logic [ASM_SLOT_WIDTH-1:0]                  free_slot,
  output logic                                       take_valid,
  output logic                                       fill_valid,
  output logic [ASM_SLOT_WIDTH-1:0]                  fill_slot,
  output unit_info_t                                 fill_info,
  input  logic [ASM_SLOTS-1:0]                       slot_reading,
  input  unit_info_t [ASM_SLOTS-1:0]                 slot_info,

  // release check
  input  logic [SLOT_WIDTH-1:0]                      release_check_slot,
  output logic                                       release_check_busy
);

  localparam int ENTRIES     = TRACKER_ENTRIES;
  localparam int GROUPS      = (ENTRIES + 7) / 8;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  // DECISION FIELDS
  unit_info_t decision_info;
  logic       decision_media;

  assign decision_info.requested   = decision.requested;
  assign decision_info.fresh       = decision.fresh;
  assign decision_info.slot        = decision.slot;
  assign decision_info.index_error = decision.index_error;
  assign decision_info.desc_id     = decision.desc_id;
  assign decision_info.unit_index  = decision.unit_index;
  assign decision_info.queue       = decision.queue;
  assign decision_info.command_tag = decision.command_tag;
  assign decision_media            = |(decision.requested & ~decision.fresh);

  // ENTRY STATE
  logic [ENTRIES-1:0]    entry_valid;                  // decided, no assembly slot yet
  logic [ENTRIES-1:0]    entry_sent;                   // map-table request transferred
  logic [UNIT_WIDTH-1:0] entry_unit [2**TAG_WIDTH];
  unit_info_t            entry_info [2**TAG_WIDTH];
  logic [TAG_WIDTH-1:0]  entry_next [2**TAG_WIDTH];    // next entry of the same queue

  logic [TAG_WIDTH-1:0]  free_index;
  logic                  free_any;
  logic [ENTRIES-1:0]    free_select;
  logic                  store;
  logic [ENTRIES-1:0]    entry_write;
  logic                  link_write;
  logic [TAG_WIDTH-1:0]  link_index;

  always_comb begin
    free_select = '0;
    free_select[free_index] = 1'b1;
  end

  // ENTRY STORAGE
  // Entry fields load from the decision through the entry's own clock gate
  // and need no reset, because entry_valid qualifies every read.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [UNIT_WIDTH-1:0] unit_q;
    unit_info_t            info_q;
    logic [TAG_WIDTH-1:0]  next_q;

    assign entry_write[e] = store & free_select[e];

    rrd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      unit_q <= decision.unit;
      info_q <= decision_info;
    end

    always_ff @(posedge clk) begin
      if (link_write && link_index == TAG_WIDTH'(e)) begin
        next_q <= free_index;
      end
    end

    assign entry_unit[e] = unit_q;
    assign entry_info[e] = info_q;
    assign entry_next[e] = next_q;
  end

  // Tags past the last entry read as zero, so that every read by tag is
  // defined. The media tag comes from outside and may name no entry.
  for (genvar e = ENTRIES; e < 2**TAG_WIDTH; e++) begin : g_absent
    assign entry_unit[e] = '0;
    assign entry_info[e] = '0;
    assign entry_next[e] = '0;
  end

  // QUEUES
  // Units waiting to send a map-table request, and all-fresh units waiting for
  // an assembly slot, are kept in decision order as two linked lists through
  // entry_next. An entry is in at most one list, so one pointer per entry
  // serves both.
  logic                   request_enqueue;
  logic                   request_dequeue;
  logic [TAG_WIDTH-1:0]   request_head;
  logic [TAG_WIDTH-1:0]   request_tail;
  logic [COUNT_WIDTH-1:0] request_count;
  logic                   fresh_enqueue;
  logic                   fresh_dequeue;
  logic [TAG_WIDTH-1:0]   fresh_head;
  logic [TAG_WIDTH-1:0]   fresh_tail;
  logic [COUNT_WIDTH-1:0] fresh_count;

  assign link_write = (request_enqueue && request_count != '0) || (fresh_enqueue && fresh_count != '0);
  assign link_index = request_enqueue ? request_tail : fresh_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_head  <= '0;
      request_tail  <= '0;
      request_count <= '0;
      fresh_head    <= '0;
      fresh_tail    <= '0;
      fresh_count   <= '0;
    end else begin
      if (request_enqueue) begin
        request_tail <= free_index;
      end
      if (request_enqueue && (request_count == '0 || (request_count == COUNT_WIDTH'(1) && request_dequeue))) begin
        request_head <= free_index;
      end else if (request_dequeue) begin
        request_head <= entry_next[request_head];
      end
      request_count <= request_count + COUNT_WIDTH'(request_enqueue) - COUNT_WIDTH'(request_dequeue);

      if (fresh_enqueue) begin
        fresh_tail <= free_index;
      end
      if (fresh_enqueue && (fresh_count == '0 || (fresh_count == COUNT_WIDTH'(1) && fresh_dequeue))) begin
        fresh_head <= free_index;
      end else if (fresh_dequeue) begin
        fresh_head <= entry_next[fresh_head];
      end
      fresh_count <= fresh_count + COUNT_WIDTH'(fresh_enqueue) - COUNT_WIDTH'(fresh_dequeue);
    end
  end

  // REQUEST READ STAGE
  // The oldest queued request is read out of its entry one cycle ahead, so the
  // wide entry mux has a cycle to itself.
  logic                  request_next_valid;
  logic [UNIT_WIDTH-1:0] request_next_unit;
  logic [7:0]            request_next_mask;
  logic [TAG_WIDTH-1:0]  request_next_tag;
  logic                  request_idle;
  logic                  request_bypass;
  logic                  request_forward;

  assign request_idle    = request_count == '0 && !request_next_valid;
  assign request_bypass  = decision_valid && decision_media && request_idle && request_room;
  assign request_forward = request_next_valid && request_room;
  assign request_enqueue = decision_valid && decision_media && !request_bypass;
  assign request_dequeue = request_count != '0 && (!request_next_valid || request_forward);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_next_valid <= 1'b0;
    end else if (request_dequeue) begin
      request_next_valid <= 1'b1;
    end else if (request_forward) begin
      request_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_dequeue) begin
      request_next_unit <= entry_unit[request_head];
      request_next_mask <= entry_info[request_head].requested & ~entry_info[request_head].fresh;
      request_next_tag  <= request_head;
    end
  end

  assign push_valid = request_bypass || request_forward;
  assign push_unit  = request_bypass ? decision.unit : request_next_unit;
  assign push_mask  = request_bypass ? (decision.requested & ~decision.fresh) : request_next_mask;
  assign push_tag   = request_bypass ? free_index : request_next_tag;

  // FRESH READ STAGE
  logic                 fresh_next_valid;
  unit_info_t           fresh_next_info;
  logic [TAG_WIDTH-1:0] fresh_next_tag;
  logic                 fresh_idle;
  logic                 direct_request;
  logic                 fresh_request;
  logic                 fresh_grant;
  logic                 fresh_taken;
  logic                 direct_grant;

  assign fresh_idle     = fresh_count == '0 && !fresh_next_valid;
  assign direct_request = decision_valid && !decision_media && fresh_idle;
  assign fresh_request  = direct_request || fresh_next_valid;
  assign fresh_taken    = fresh_grant && fresh_next_valid;
  assign direct_grant   = fresh_grant && direct_request;
  assign fresh_enqueue  = decision_valid && !decision_media && !direct_grant;
  assign fresh_dequeue  = fresh_count != '0 && (!fresh_next_valid || fresh_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_next_valid <= 1'b0;
    end else if (fresh_dequeue) begin
      fresh_next_valid <= 1'b1;
    end else if (fresh_taken) begin
      fresh_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh_dequeue) begin
      fresh_next_info <= entry_info[fresh_head];
      fresh_next_tag  <= fresh_head;
    end
  end

  // SLOT TAKING
  // One unit takes a slot per cycle. A media unit binding at its first beat
  // and the oldest all-fresh unit alternate when both wait, so neither starves.
  // An all-fresh unit fills its slot at once. A media unit reserves its slot
  // at the bind, and its entry is read out over the next cycle, so the slot
  // fills two cycles after the bind. No all-fresh unit takes a slot in that
  // fill cycle.
  logic                      prefer_fresh;
  logic                      bind_read_valid;
  logic [TAG_WIDTH-1:0]      bind_read_tag;
  logic [ASM_SLOT_WIDTH-1:0] bind_read_slot;
  logic                      bind_fill_valid;
  logic [TAG_WIDTH-1:0]      bind_fill_tag;
  logic [ASM_SLOT_WIDTH-1:0] bind_fill_slot;
  unit_info_t                bind_fill_info;
  logic                      fresh_open;

  assign fresh_open  = slot_free && !bind_fill_valid;
  assign bind_grant  = slot_free && bind_request && (!fresh_request || !prefer_fresh || bind_fill_valid);
  assign fresh_grant = fresh_open && fresh_request && (!bind_request || prefer_fresh);
  assign take_valid  = bind_grant || fresh_grant;
  assign fill_valid  = bind_fill_valid || fresh_grant;
  assign fill_slot   = bind_fill_valid ? bind_fill_slot : free_slot;

  always_comb begin
    if (bind_fill_valid) begin
      fill_info = bind_fill_info;
    end else if (fresh_next_valid) begin
      fill_info = fresh_next_info;
    end else begin
      fill_info = decision_info;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_fresh    <= 1'b0;
      bind_read_valid <= 1'b0;
      bind_fill_valid <= 1'b0;
    end else begin
      if (bind_request && fresh_request && fresh_open) begin
        prefer_fresh <= bind_grant;
      end
      bind_read_valid <= bind_grant;
      bind_fill_valid <= bind_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bind_grant) begin
      bind_read_tag  <= bind_tag;
      bind_read_slot <= free_slot;
    end
    if (bind_read_valid) begin
      bind_fill_tag  <= bind_read_tag;
      bind_fill_slot <= bind_read_slot;
      bind_fill_info <= entry_info[bind_read_tag];
    end
  end

  assign bind_mask_valid = bind_fill_valid;
  assign bind_mask       = bind_fill_info.requested & ~bind_fill_info.fresh;

  // ENTRY ALLOCATION
  // A decision that takes its slot at once still uses its allocated tag for
  // that cycle, so it is counted in entries_freed like any other.
  logic [ENTRIES-1:0]   entry_set;
  logic [ENTRIES-1:0]   entry_clear;
  logic [ENTRIES-1:0]   sent_set;
  logic [ENTRIES-1:0]   sent_clear;
  logic [ENTRIES-1:0]   fill_select;
  logic [ENTRIES-1:0]   fresh_select;
  logic                 entry_freed;

  assign store       = decision_valid && !direct_grant;
  assign entry_freed = bind_fill_valid || fresh_taken;

  always_comb begin
    sent_clear   = '0;
    fill_select  = '0;
    fresh_select = '0;
    sent_set     = '0;
    sent_clear[bind_tag]         = bind_grant;
    fill_select[bind_fill_tag]   = bind_fill_valid;
    fresh_select[fresh_next_tag] = fresh_taken;
    sent_set[sent_tag]           = sent_valid;
  end

  // A bound entry stops waiting at the bind and is freed when its slot fills,
  // so the release check sees its buffer slot without a gap.
  assign entry_set   = store ? free_select : '0;
  assign entry_clear = fill_select | fresh_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_sent     <= '0;
      entries_freed  <= '0;
      tracker_in_use <= '0;
    end else begin
      entry_valid    <= (entry_valid & ~entry_clear) | entry_set;
      entry_sent     <= (entry_sent & ~sent_clear) | sent_set;
      entries_freed  <= {1'b0, fill_valid};
      tracker_in_use <= tracker_in_use + 8'(store) - 8'(entry_freed);
    end
  end

  // NEXT FREE ENTRY
  // Found in groups of eight, from the valid bits and the entry allocated in
  // this cycle. Entries freed in this cycle are seen one cycle later.
  logic [GROUPS*8-1:0]  vacant;
  logic [GROUPS-1:0]    group_vacant;
  logic [GROUPS-1:0]    group_first;
  logic [2:0]           group_index [GROUPS];
  logic [TAG_WIDTH-1:0] next_index;

  assign vacant = {{(GROUPS * 8 - ENTRIES){1'b0}}, ~(entry_valid | (decision_valid ? free_select : '0))};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] bits;
    logic [7:0] first;

    assign bits            = vacant[g*8 +: 8];
    assign group_vacant[g] = |bits;
    assign first           = bits & ~(bits - 8'd1);
    assign group_index[g]  = {|first[7:4], |{first[7:6], first[3:2]}, |{first[7], first[5], first[3], first[1]}};
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = group_vacant[g] && !seen;
      seen           = seen || group_vacant[g];
    end
  end

  always_comb begin
    next_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_index = next_index | (group_first[g] ? TAG_WIDTH'(g * 8 + int'(group_index[g])) : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_index <= '0;
      free_any   <= 1'b1;
    end else begin
      free_index <= next_index;
      free_any   <= |group_vacant;
      assert (!decision_valid || free_any);
    end
  end

  // MEDIA TAG LOOKUP
  logic [2**TAG_WIDTH-1:0] waiting;

  assign waiting        = {{(2**TAG_WIDTH - ENTRIES){1'b0}}, entry_valid & entry_sent};
  assign lookup_waiting = waiting[lookup_tag];

  // RELEASE CHECK
  // A buffer slot is busy while an entry or an assembly slot may still read
  // it. Entries with no fresh sector never read the buffer.
  always_comb begin
    release_check_busy = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_check_busy = release_check_busy
                           | (entry_valid[e] & (|entry_info[e].fresh) & (entry_info[e].slot == release_check_slot));
    end
    for (int k = 0; k < ASM_SLOTS; k++) begin
      release_check_busy = release_check_busy | (slot_reading[k] & (slot_info[k].slot == release_check_slot));
    end
  end

endmodule
