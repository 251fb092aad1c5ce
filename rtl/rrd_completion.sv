// Completions, one per descriptor, in acceptance order within each queue.
module rrd_completion
  import rrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     descriptor_valid,
  input  descriptor_t              descriptor,

  input  logic                     delivered_valid,
  input  delivered_t               delivered,

  output logic                     cpl_valid,
  input  logic                     cpl_ready,
  output logic [31:0]              cpl_data,

  output logic                     desc_free,
  output logic [DESC_ID_WIDTH-1:0] desc_free_id
);

  localparam int QUEUES = 8;

  // DESCRIPTOR TABLE
  logic [DESC_ENTRIES-1:0]     entry_done;
  logic [15:0]                 entry_tag [DESC_ENTRIES];
  logic [UNIT_COUNT_WIDTH-1:0] entry_remaining [DESC_ENTRIES];
  logic [DESC_ENTRIES-1:0]     entry_bad;
  logic [DESC_ENTRIES-1:0]     entry_index_error;
  logic [DESC_ENTRIES-1:0]     entry_invalid;
  logic [DESC_ID_WIDTH-1:0]    entry_next [DESC_ENTRIES];

  // One unit delivered, counted down against its descriptor
  logic [UNIT_COUNT_WIDTH-1:0] remaining;
  logic                        last_delivered;

  logic [UNIT_COUNT_WIDTH-1:0] remaining_next;

  assign remaining      = entry_remaining[delivered.desc_id];
  assign last_delivered = remaining == UNIT_COUNT_WIDTH'(1);

  // Decrement in two halves, the borrow taken from the low half as it stands
  assign remaining_next = {remaining[13:7] - 7'(remaining[6:0] == '0), remaining[6:0] - 7'd1};

  // QUEUE LISTS
  logic [DESC_ID_WIDTH-1:0]    queue_head [QUEUES];
  logic [DESC_ID_WIDTH-1:0]    queue_tail [QUEUES];
  logic [QUEUES-1:0]           queue_nonempty;
  logic [QUEUES-1:0]           queue_single;
  logic [QUEUES-1:0]           queue_ready_now;
  logic [QUEUES-1:0]           queue_ready;     // registered, one cycle behind
  logic [QUEUES-1:0]           queue_append;
  logic [QUEUES-1:0]           queue_pop;
  logic [$clog2(QUEUES)-1:0]   last_served;
  logic [$clog2(QUEUES)-1:0]   serve_queue;
  logic                        serve;
  logic [DESC_ID_WIDTH-1:0]    serve_id;
  logic                        loading;
  logic [$clog2(QUEUES)-1:0]   load_queue;
  logic [DESC_ID_WIDTH-1:0]    load_id;
  logic [DESC_ID_WIDTH-1:0]    load_next;

  assign load_next = entry_next[load_id];

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    assign queue_ready_now[queue] = queue_nonempty[queue] && entry_done[queue_head[queue]];
    assign queue_append[queue]    = descriptor_valid && descriptor.queue == 3'(queue);
    assign queue_pop[queue]       = loading && load_queue == 3'(queue);
  end

  // Round robin: the lowest ready queue above the one served last, else the
  // lowest ready queue
  logic [QUEUES-1:0]         ready_above;
  logic [$clog2(QUEUES)-1:0] pick_above;
  logic [$clog2(QUEUES)-1:0] pick_any;

  always_comb begin
    pick_above = '0;
    pick_any   = '0;
    for (int queue = QUEUES - 1; queue >= 0; queue--) begin
      ready_above[queue] = queue_ready[queue] && 3'(queue) > last_served;
      if (ready_above[queue]) begin
        pick_above = 3'(queue);
      end
      if (queue_ready[queue]) begin
        pick_any = 3'(queue);
      end
    end
  end

  // A completion is chosen only with the output and the loading stage empty.
  // The chosen descriptor leaves its queue in the loading cycle, and
  // queue_ready has caught up with that pop before the next choice.
  assign serve_queue = |ready_above ? pick_above : pick_any;
  assign serve       = !cpl_valid && !loading && |queue_ready;
  assign serve_id    = queue_head[serve_queue];

  // A queue also counts its entries, so that a pop and an append in one
  // cycle leave the right head.
  logic [DESC_ID_WIDTH:0] queue_count [QUEUES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_count[queue] <= '0;
      end
      queue_ready <= '0;
      last_served <= '0;
    end else begin
      queue_ready <= queue_ready_now;
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_count[queue] <= queue_count[queue] + (DESC_ID_WIDTH + 1)'(queue_append[queue]) -
                              (DESC_ID_WIDTH + 1)'(queue_pop[queue]);
      end
      if (serve) begin
        last_served <= serve_queue;
      end
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_count
    assign queue_nonempty[queue] = queue_count[queue] != '0;
    assign queue_single[queue]   = queue_count[queue] == (DESC_ID_WIDTH + 1)'(1);
  end

  // Head and tail are qualified by queue_count, no reset
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (queue_append[queue] && (!queue_nonempty[queue] || (queue_pop[queue] && queue_single[queue]))) begin
        queue_head[queue] <= descriptor.desc_id;
      end else if (queue_pop[queue]) begin
        queue_head[queue] <= load_next;
      end
      if (queue_append[queue]) begin
        queue_tail[queue] <= descriptor.desc_id;
      end
    end
  end

  // ENTRY CLOCK
  // The entry gates hang from this gate, which opens only with a descriptor or a delivery, and in
  // reset.
  logic entries_clk;

  rrd_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (descriptor_valid || delivered_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  // TABLE ENTRIES
  for (genvar entry = 0; entry < DESC_ENTRIES; entry++) begin : g_entry
    logic                        write_hit;
    logic                        deliver_hit;
    logic                        link_hit;
    logic                        gated_clk;
    logic                        done_q;
    logic [15:0]                 tag_q;
    logic [UNIT_COUNT_WIDTH-1:0] remaining_q;
    logic                        bad_q;
    logic                        index_error_q;
    logic                        invalid_q;
    logic [DESC_ID_WIDTH-1:0]    next_q;

    assign write_hit   = descriptor_valid && descriptor.desc_id == DESC_ID_WIDTH'(entry);
    assign deliver_hit = delivered_valid && delivered.desc_id == DESC_ID_WIDTH'(entry);
    assign link_hit    = descriptor_valid && queue_nonempty[descriptor.queue] &&
                         queue_tail[descriptor.queue] == DESC_ID_WIDTH'(entry);

    // Open in reset as well, so that done_q clears on clock edges when a
    // simulation starts in reset with no reset edge
    rrd_clock_gate u_gate (
      .clk         (entries_clk),
      .enable      (write_hit || deliver_hit || link_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        done_q <= 1'b0;
      end else if (write_hit) begin
        done_q <= descriptor.unit_count == '0;
      end else if (deliver_hit) begin
        done_q <= last_delivered;
      end
    end

    // Fields of an entry are used only once its descriptor is written
    always_ff @(posedge gated_clk) begin
      if (write_hit) begin
        tag_q         <= descriptor.command_tag;
        remaining_q   <= descriptor.unit_count;
        bad_q         <= 1'b0;
        index_error_q <= 1'b0;
        invalid_q     <= descriptor.unit_count == '0;
      end else if (deliver_hit) begin
        remaining_q   <= remaining_next;
        bad_q         <= bad_q || delivered.sector_bad;
        index_error_q <= index_error_q || delivered.index_error;
      end
      if (link_hit) begin
        next_q <= descriptor.desc_id;
      end
    end

    assign entry_done[entry]        = done_q;
    assign entry_tag[entry]         = tag_q;
    assign entry_remaining[entry]   = remaining_q;
    assign entry_bad[entry]         = bad_q;
    assign entry_index_error[entry] = index_error_q;
    assign entry_invalid[entry]     = invalid_q;
    assign entry_next[entry]        = next_q;
  end

  // COMPLETION OUT
  // A descriptor is chosen, leaves its queue as it is loaded into the output
  // a cycle later, and frees its id when the completion transfers.
  logic [DESC_ID_WIDTH-1:0] cpl_id;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      load_queue   <= '0;
      load_id      <= '0;
      cpl_valid    <= 1'b0;
      cpl_data     <= '0;
      cpl_id       <= '0;
      desc_free    <= 1'b0;
      desc_free_id <= '0;
    end else begin
      loading      <= serve;
      cpl_valid    <= loading || (cpl_valid && !cpl_ready);
      desc_free    <= cpl_valid && cpl_ready;
      desc_free_id <= cpl_id;
      if (serve) begin
        load_queue <= serve_queue;
        load_id    <= serve_id;
      end
      if (loading) begin
        cpl_data <= {10'd0, entry_invalid[load_id], entry_index_error[load_id], entry_bad[load_id],
                     load_queue, entry_tag[load_id]};
        cpl_id   <= load_id;
      end
    end
  end

endmodule
