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
  input  logic [TRACKER_ENTRY_WIDTH-1:0]             sent_tag,

  // media tag lookup and binding
  input  logic [TAG_WIDTH-1:0]                       lookup_tag,
  output logic                                       lookup_waiting,
  input  logic                                       bind_request,
  input  logic [TRACKER_ENTRY_WIDTH-1:0]             bind_tag,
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
  localparam int ENTRY_WIDTH = TRACKER_ENTRY_WIDTH;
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
  localparam int INFO_BITS = $bits(unit_info_t);

  logic [ENTRIES-1:0]    entry_valid;                  // decided, no assembly slot yet
  logic [ENTRIES-1:0]    entry_sent;                   // map-table request transferred
  unit_info_t            entry_info [ENTRIES];
  logic [ENTRIES-1:0]    unit_bits [UNIT_WIDTH];       // entry fields bit by bit, for the reads
  logic [ENTRIES-1:0]    info_bits [INFO_BITS];
  logic [ENTRIES-1:0]    next_bits [ENTRY_WIDTH];
  logic [ENTRIES-1:0]    requested_bits [8];
  logic [ENTRIES-1:0]    fresh_bits [8];

  logic [ENTRIES-1:0]    generation;                   // flips when the entry takes a media unit

  logic [ENTRY_WIDTH-1:0] free_index;
  logic                  free_any;
  logic [ENTRIES-1:0]    free_select;
  logic                  store;
  logic [ENTRIES-1:0]    entry_write;
  logic                  link_write;
  logic [ENTRY_WIDTH-1:0] link_index;

  always_comb begin
    free_select = '0;
    free_select[free_index] = 1'b1;
  end

  // ENTRY CLOCK
  // Entries and links load only with a decision. The entry gates are copied near their registers
  // all over the column, so they hang from this gate and see no clock between decisions.
  logic entries_clk;

  rrd_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  // ENTRY STORAGE
  // Entry fields load from the decision through the entry's own clock gate
  // and need no reset, because entry_valid qualifies every read.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                  entry_clk;
    logic [UNIT_WIDTH-1:0] unit_q;
    unit_info_t            info_q;
    logic [ENTRY_WIDTH-1:0] next_q;

    assign entry_write[e] = store & free_select[e];

    rrd_clock_gate u_clock_gate (
      .clk         (entries_clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      unit_q <= decision.unit;
      info_q <= decision_info;
    end

    always_ff @(posedge entries_clk) begin
      if (link_write && link_index == ENTRY_WIDTH'(e)) begin
        next_q <= free_index;
      end
    end

    assign entry_info[e] = info_q;

    for (genvar b = 0; b < UNIT_WIDTH; b++) begin : g_unit_bit
      assign unit_bits[b][e] = unit_q[b];
    end
    for (genvar b = 0; b < INFO_BITS; b++) begin : g_info_bit
      assign info_bits[b][e] = info_q[b];
    end
    for (genvar b = 0; b < ENTRY_WIDTH; b++) begin : g_next_bit
      assign next_bits[b][e] = next_q[b];
    end
    for (genvar b = 0; b < 8; b++) begin : g_mask_bit
      assign requested_bits[b][e] = info_q.requested[b];
      assign fresh_bits[b][e]     = info_q.fresh[b];
    end
  end

  // ENTRY READS
  // Every read of a whole entry is selected by a registered one-hot vector,
  // so each bit is one AND-OR tree with no decode or select fan-out in front.
  logic [ENTRIES-1:0]    request_head_select;
  logic [ENTRIES-1:0]    fresh_head_select;
  logic [ENTRIES-1:0]    bind_read_select;
  logic [UNIT_WIDTH-1:0] request_read_unit;
  logic [7:0]            request_read_mask;
  logic [ENTRY_WIDTH-1:0] request_read_next;
  unit_info_t            fresh_read_info;
  logic [ENTRY_WIDTH-1:0] fresh_read_next;
  unit_info_t            bind_read_info;

  for (genvar b = 0; b < UNIT_WIDTH; b++) begin : g_unit_read
    assign request_read_unit[b] = |(unit_bits[b] & request_head_select);
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask_read
    assign request_read_mask[b] = |(requested_bits[b] & request_head_select) && !(|(fresh_bits[b] & request_head_select));
  end

  for (genvar b = 0; b < INFO_BITS; b++) begin : g_info_read
    assign fresh_read_info[b]   = |(info_bits[b] & fresh_head_select);
    assign bind_read_info[b]    = |(info_bits[b] & bind_read_select);
  end

  for (genvar b = 0; b < ENTRY_WIDTH; b++) begin : g_next_read
    assign request_read_next[b] = |(next_bits[b] & request_head_select);
    assign fresh_read_next[b]   = |(next_bits[b] & fresh_head_select);
  end

  // QUEUES
  // Units waiting to send a map-table request, and all-fresh units waiting for
  // an assembly slot, are kept in decision order as two linked lists through
  // the entries' next pointers. An entry is in at most one list, so one
  // pointer per entry serves both. Each head is kept as an index and as a
  // one-hot select.
  logic                   request_enqueue;
  logic                   request_dequeue;
  logic [ENTRY_WIDTH-1:0] request_head;
  logic [ENTRY_WIDTH-1:0] request_head_next;
  logic [ENTRY_WIDTH-1:0] request_tail;
  logic [COUNT_WIDTH-1:0] request_count;
  logic                   fresh_enqueue;
  logic                   fresh_dequeue;
  logic [ENTRY_WIDTH-1:0] fresh_head;
  logic [ENTRY_WIDTH-1:0] fresh_head_next;
  logic [ENTRY_WIDTH-1:0] fresh_tail;
  logic [COUNT_WIDTH-1:0] fresh_count;

  assign link_write = (request_enqueue && request_count != '0) || (fresh_enqueue && fresh_count != '0);
  assign link_index = request_enqueue ? request_tail : fresh_tail;

  always_comb begin
    if (request_enqueue && (request_count == '0 || (request_count == COUNT_WIDTH'(1) && request_dequeue))) begin
      request_head_next = free_index;
    end else if (request_dequeue) begin
      request_head_next = request_read_next;
    end else begin
      request_head_next = request_head;
    end
    if (fresh_enqueue && (fresh_count == '0 || (fresh_count == COUNT_WIDTH'(1) && fresh_dequeue))) begin
      fresh_head_next = free_index;
    end else if (fresh_dequeue) begin
      fresh_head_next = fresh_read_next;
    end else begin
      fresh_head_next = fresh_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_head        <= '0;
      request_head_select <= '0;
      request_tail        <= '0;
      request_count       <= '0;
      fresh_head          <= '0;
      fresh_head_select   <= '0;
      fresh_tail          <= '0;
      fresh_count         <= '0;
    end else begin
      request_head        <= request_head_next;
      request_head_select <= ENTRIES'(1) << request_head_next;
      if (request_enqueue) begin
        request_tail <= free_index;
      end
      request_count <= request_count + COUNT_WIDTH'(request_enqueue) - COUNT_WIDTH'(request_dequeue);

      fresh_head        <= fresh_head_next;
      fresh_head_select <= ENTRIES'(1) << fresh_head_next;
      if (fresh_enqueue) begin
        fresh_tail <= free_index;
      end
      fresh_count <= fresh_count + COUNT_WIDTH'(fresh_enqueue) - COUNT_WIDTH'(fresh_dequeue);
    end
  end

  // REQUEST READ STAGE
  // The oldest queued request is read out of its entry one cycle ahead. With
  // nothing queued, a decision goes straight to the request link.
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
      request_next_unit <= request_read_unit;
      request_next_mask <= request_read_mask;
      request_next_tag  <= {|(generation & request_head_select), request_head};
    end
  end

  assign push_valid = request_bypass || request_forward;
  assign push_unit  = request_bypass ? decision.unit : request_next_unit;
  assign push_mask  = request_bypass ? (decision.requested & ~decision.fresh) : request_next_mask;
  assign push_tag   = request_bypass ? {!(|(generation & free_select)), free_index} : request_next_tag;

  // FRESH READ STAGE
  logic                 fresh_next_valid;
  unit_info_t           fresh_next_info;
  logic [ENTRY_WIDTH-1:0] fresh_next_entry;
  logic                 fresh_idle;
  logic                 direct_request;
  logic                 queue_grant;
  logic                 direct_grant;

  assign fresh_idle     = fresh_count == '0 && !fresh_next_valid;
  assign direct_request = decision_valid && !decision_media && fresh_idle;
  assign fresh_enqueue  = decision_valid && !decision_media && !direct_grant;
  assign fresh_dequeue  = fresh_count != '0 && (!fresh_next_valid || queue_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_next_valid <= 1'b0;
    end else if (fresh_dequeue) begin
      fresh_next_valid <= 1'b1;
    end else if (queue_grant) begin
      fresh_next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh_dequeue) begin
      fresh_next_info <= fresh_read_info;
      fresh_next_entry  <= fresh_head;
    end
  end

  // SLOT TAKING
  // One unit takes an assembly slot per cycle and reserves it, and its fields
  // fill the slot from a register: one cycle later for an all-fresh unit, two
  // for a media unit, whose entry is read out after the bind. A media unit
  // binding at its first beat and the oldest queued all-fresh unit alternate
  // when both wait. A decision takes a slot at once only when no media unit
  // binds, so the bind never waits on the live decision. No all-fresh unit
  // takes a slot in the cycle after a bind, when the bind's read owns the
  // fill register.
  logic                      prefer_fresh;
  logic                      fresh_open;
  logic                      bind_read_valid;
  logic [ASM_SLOT_WIDTH-1:0] bind_read_slot;
  logic                      fill_bind;
  logic                      fill_clk;

  assign fresh_open   = slot_free && !bind_read_valid;
  assign bind_grant   = slot_free && bind_request && (!fresh_next_valid || !prefer_fresh || bind_read_valid);
  assign queue_grant  = fresh_open && fresh_next_valid && (!bind_request || prefer_fresh);
  assign direct_grant = fresh_open && direct_request && !bind_request;
  assign take_valid   = bind_grant || queue_grant || direct_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_fresh     <= 1'b0;
      bind_read_valid  <= 1'b0;
      bind_read_select <= '0;
      fill_valid       <= 1'b0;
      fill_bind        <= 1'b0;
    end else begin
      if (bind_request && fresh_next_valid && fresh_open) begin
        prefer_fresh <= bind_grant;
      end
      bind_read_valid  <= bind_grant;
      bind_read_select <= bind_grant ? (ENTRIES'(1) << bind_tag) : '0;
      fill_valid       <= bind_read_valid || queue_grant || direct_grant;
      fill_bind        <= bind_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bind_grant) begin
      bind_read_slot <= free_slot;
    end
  end

  rrd_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (bind_read_valid || queue_grant || direct_grant),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    if (bind_read_valid) begin
      fill_slot <= bind_read_slot;
      fill_info <= bind_read_info;
    end else begin
      fill_slot <= free_slot;
      fill_info <= fresh_next_valid ? fresh_next_info : decision_info;
    end
  end

  assign bind_mask_valid = fill_bind;
  assign bind_mask       = fill_info.requested & ~fill_info.fresh;

  // ENTRY ALLOCATION
  // A decision that takes its slot at once still uses its allocated tag for
  // that cycle, so it is counted in entries_freed like any other. A bound
  // entry stops waiting at the bind and is freed when its fields reach the
  // fill register.
  logic [ENTRIES-1:0]   entry_set;
  logic [ENTRIES-1:0]   entry_clear;
  logic [ENTRIES-1:0]   sent_set;
  logic [ENTRIES-1:0]   sent_clear;
  logic [ENTRIES-1:0]   fresh_select;
  logic                 entry_freed;

  assign store       = decision_valid && !direct_grant;
  assign entry_freed = bind_read_valid || queue_grant;

  always_comb begin
    sent_clear   = '0;
    fresh_select = '0;
    sent_set     = '0;
    sent_clear[bind_tag]           = bind_grant;
    fresh_select[fresh_next_entry] = queue_grant;
    sent_set[sent_tag]             = sent_valid;
  end

  assign entry_set   = store ? free_select : '0;
  assign entry_clear = (bind_read_valid ? bind_read_select : '0) | fresh_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid    <= '0;
      entry_sent     <= '0;
      generation     <= '0;
      entries_freed  <= '0;
      tracker_in_use <= '0;
    end else begin
      entry_valid    <= (entry_valid & ~entry_clear) | entry_set;
      entry_sent     <= (entry_sent & ~sent_clear) | sent_set;
      generation     <= generation ^ (decision_media ? entry_set : '0);
      entries_freed  <= {1'b0, bind_read_valid || queue_grant || direct_grant};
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
  logic [ENTRY_WIDTH-1:0] next_index;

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
      next_index = next_index | (group_first[g] ? ENTRY_WIDTH'(g * 8 + int'(group_index[g])) : '0);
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
  // A tag finds its unit only with the entry's current generation, because
  // the return of the entry's previous media unit may still be streaming.
  // The generation flips only when a vacant entry is allocated, so a match
  // read ahead of the bind holds until the bind.
  logic [2**ENTRY_WIDTH-1:0] waiting;
  logic [2**ENTRY_WIDTH-1:0] current_generation;

  assign waiting            = {{(2**ENTRY_WIDTH - ENTRIES){1'b0}}, entry_valid & entry_sent};
  assign current_generation = {{(2**ENTRY_WIDTH - ENTRIES){1'b0}}, generation};
  assign lookup_waiting     = waiting[lookup_tag[ENTRY_WIDTH-1:0]] &&
                              current_generation[lookup_tag[ENTRY_WIDTH-1:0]] == lookup_tag[TAG_WIDTH-1];

  // RELEASE CHECK
  // A buffer slot is busy while an entry, the fill register or an assembly
  // slot may still read it. Units with no fresh sector never read the buffer.
  logic [ENTRIES-1:0]   entry_match;
  logic [ASM_SLOTS-1:0] slot_match;
  logic                 fill_match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_release
    assign entry_match[e] = entry_valid[e] && entry_info[e].fresh != 8'd0 && entry_info[e].slot == release_check_slot;
  end

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_slot_release
    assign slot_match[k] = slot_reading[k] && slot_info[k].slot == release_check_slot;
  end

  assign fill_match         = fill_valid && fill_info.fresh != 8'd0 && fill_info.slot == release_check_slot;
  assign release_check_busy = (|entry_match) || (|slot_match) || fill_match;

endmodule
