// Buffer-manager reads of the fresh sectors of each assembly slot.
module rrd_fetch
  import rrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // assembly slots
  input  logic [ASM_SLOTS-1:0]      slot_valid,
  input  unit_info_t [ASM_SLOTS-1:0] slot_info,
  input  logic                      fill_valid,
  input  logic [ASM_SLOT_WIDTH-1:0] fill_slot,
  input  unit_info_t                fill_info,
  input  logic [ASM_SLOTS-1:0]      slot_claimed,

  // read address
  output logic                      bm_arvalid,
  input  logic                      bm_arready,
  output logic [31:0]               bm_araddr,
  output logic [2:0]                bm_arid,
  output logic [7:0]                bm_arlen,
  output logic [2:0]                bm_arsize,
  output logic [1:0]                bm_arburst,

  // read data
  input  logic                      bm_rvalid,
  output logic                      bm_rready,
  input  logic [BEAT_WIDTH-1:0]     bm_rdata,
  input  logic [2:0]                bm_rid,
  input  logic [1:0]                bm_rresp,
  input  logic                      bm_rlast,
  input  logic [15:0]               bm_ruser,

  // beats to the splice
  output logic                      buffer_valid,
  input  logic                      buffer_ready,
  output logic [ASM_SLOT_WIDTH-1:0] buffer_slot,
  output logic [2:0]                buffer_sector,
  output logic [4:0]                buffer_beat,
  output logic [BEAT_WIDTH-1:0]     buffer_data,
  output logic                      buffer_error,
  output logic                      buffer_last,
  output logic [15:0]               buffer_guard,

  output logic                      error_response,
  output logic                      error_id
);

  // Each burst is one sector: 32 beats of 16 bytes, incrementing.
  assign bm_arlen   = 8'd31;
  assign bm_arsize  = 3'd4;
  assign bm_arburst = 2'd1;

  // PER-SLOT SEQUENCE
  // issued marks the sectors whose burst AR has accepted, received those
  // whose last beat has gone to the splice. Bursts of one ID return in
  // order, so the lowest sector issued and not received is the one arriving.
  // A slot that fills in this cycle is seen through its fill fields, so that
  // its first burst can be put on AR in the same cycle. The sector held in
  // the AR register is left out of the pick until its handshake.
  logic [7:0]                issued   [ASM_SLOTS];
  logic [7:0]                received [ASM_SLOTS];
  logic [7:0]                offered  [ASM_SLOTS];
  logic [4:0]                beat     [ASM_SLOTS];
  logic [ASM_SLOTS-1:0]      fill_hit;
  logic [ASM_SLOTS-1:0]      issue_select;
  logic [7:0]                issue_sector_bit;
  logic [ASM_SLOTS-1:0]      receive_select;
  logic                      receive_last;
  logic [7:0]                receive_sector_bit;
  logic [7:0]                live_sectors [ASM_SLOTS];
  logic [SLOT_WIDTH-1:0]     live_buffer  [ASM_SLOTS];

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_sequence
    assign fill_hit[k]     = fill_valid && fill_slot == ASM_SLOT_WIDTH'(k);
    assign offered[k]      = (bm_arvalid && bm_arid == ASM_SLOT_WIDTH'(k)) ? issue_sector_bit : 8'd0;
    assign live_sectors[k] = fill_hit[k] ? fill_info.fresh : (slot_valid[k] ? slot_info[k].fresh & ~issued[k] & ~offered[k] : 8'd0);
    assign live_buffer[k]  = fill_hit[k] ? fill_info.slot : slot_info[k].slot;

    // No burst of a slot is on AR when it fills, since its last unit has
    // been delivered.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issued[k]   <= '0;
        received[k] <= '0;
        beat[k]     <= '0;
      end else if (fill_hit[k]) begin
        issued[k]   <= '0;
        received[k] <= '0;
        beat[k]     <= '0;
      end else begin
        if (issue_select[k]) begin
          issued[k] <= issued[k] | issue_sector_bit;
        end
        if (receive_select[k]) begin
          beat[k] <= receive_last ? 5'd0 : beat[k] + 5'd1;
          if (receive_last) begin
            received[k] <= received[k] | receive_sector_bit;
          end
        end
      end
    end
  end

  // ADDRESS ISSUE
  // The oldest slot with fresh sectors left takes AR, and issues them in
  // ascending order. At most BURSTS_OPEN bursts are open, from loading AR to
  // the last beat, so that the buffer manager cannot spread its beats over
  // many units: interleaved over every slot, all units complete late and
  // together, and the host stream runs dry meanwhile. A slot whose bank
  // partner the host DMA has claimed sends no burst until that unit has been
  // streamed, since its beats would take turns with that unit's reads.
  localparam int BURSTS_OPEN = 4;

  logic [ASM_SLOTS-1:0]                pending;
  logic [ASM_SLOTS-1:0][ASM_SLOTS-1:0] older;       // slots filled earlier
  logic [ASM_SLOTS-1:0][ASM_SLOTS-1:0] older_now;
  logic [ASM_SLOTS-1:0]                oldest;
  logic [ASM_SLOTS-1:0]                pick;
  logic [ASM_SLOT_WIDTH-1:0]           pick_index;
  logic [7:0]                          pick_sectors;
  logic [2:0]                          pick_sector;
  logic [3:0]                          bursts_open;
  logic                                burst_room;
  logic                                burst_start;
  logic                                burst_end;
  logic                                address_load;
  logic                                address_accept;

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_pending
    assign pending[k]   = live_sectors[k] != 8'd0 && !slot_claimed[k ^ 1];
    assign older_now[k] = fill_hit[k] ? (slot_valid & ~(ASM_SLOTS'(1) << k)) : (older[k] & ~fill_hit);
    assign oldest[k]    = pending[k] && (older_now[k] & pending) == '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        older[k] <= '0;
      end else begin
        older[k] <= older_now[k];
      end
    end
  end

  assign pick         = oldest & ~(oldest - ASM_SLOTS'(1));
  assign pick_index   = {|pick[7:4], |{pick[7:6], pick[3:2]}, |{pick[7], pick[5], pick[3], pick[1]}};
  assign pick_sectors = live_sectors[pick_index];

  always_comb begin
    pick_sector = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (pick_sectors[s]) begin
        pick_sector = 3'(s);
      end
    end
  end

  assign address_load     = !bm_arvalid || bm_arready;
  assign address_accept   = bm_arvalid && bm_arready;
  assign issue_select     = address_accept ? (ASM_SLOTS'(1) << bm_arid) : '0;
  assign issue_sector_bit = 8'd1 << bm_araddr[11:9];

  assign burst_room  = bursts_open < 4'(BURSTS_OPEN);
  assign burst_start = address_load && pending != '0 && burst_room;
  assign burst_end   = receive_select != '0 && receive_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_arvalid  <= 1'b0;
      bursts_open <= '0;
    end else begin
      if (address_load) begin
        bm_arvalid <= burst_start;
      end
      bursts_open <= bursts_open + 4'(burst_start) - 4'(burst_end);
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      bm_araddr <= {9'd0, live_buffer[pick_index], pick_sector, 9'd0};
      bm_arid   <= pick_index;
    end
  end

  // READ DATA SKID
  typedef struct packed {
    logic                  stray;
    logic [2:0]            id;
    logic [BEAT_WIDTH-1:0] data;
    logic [1:0]            resp;
    logic                  last;
    logic [15:0]           user;
  } read_beat_t;

  read_beat_t incoming;
  read_beat_t head;
  read_beat_t spare;
  logic       head_valid;
  logic       spare_valid;
  logic       accept;
  logic       advance;
  logic       consume;
  logic       head_clk;
  logic       spare_clk;

  assign incoming.id   = bm_rid;
  assign incoming.data = bm_rdata;
  assign incoming.resp = bm_rresp;
  assign incoming.last = bm_rlast;
  assign incoming.user = bm_ruser;

  assign accept  = bm_rvalid && bm_rready;
  assign advance = !head_valid || consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      bm_rready   <= 1'b0;
    end else begin
      if (advance) begin
        head_valid  <= spare_valid || accept;
        spare_valid <= 1'b0;
        bm_rready   <= 1'b1;
      end else if (accept) begin
        spare_valid <= 1'b1;
        bm_rready   <= 1'b0;
      end else begin
        bm_rready   <= !spare_valid;
      end
    end
  end

  rrd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance && (spare_valid || accept)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  rrd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!advance && accept),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  // STRAY BEATS
  // A beat is judged at its own transfer. Its ID has a burst on the link when
  // more bursts are issued and not received than the skid holds last beats
  // of that ID. A beat in the cycle of its burst's AR handshake is stray.
  logic [7:0] unreceived [ASM_SLOTS];
  logic [2:0] backlog    [ASM_SLOTS];        // bit n: more than n bursts unreceived
  logic [1:0] held_lasts;

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_backlog
    logic [7:0] above_one;
    logic [7:0] above_two;

    assign unreceived[k] = issued[k] & ~received[k];
    assign above_one     = unreceived[k] & (unreceived[k] - 8'd1);
    assign above_two     = above_one & (above_one - 8'd1);
    assign backlog[k]    = {above_two != 8'd0, above_one != 8'd0, unreceived[k] != 8'd0};
  end

  assign held_lasts = 2'(head_valid && !head.stray && head.last && head.id == bm_rid)
                    + 2'(spare_valid && !spare.stray && spare.last && spare.id == bm_rid);
  assign incoming.stray = !backlog[bm_rid][held_lasts];

  // READ DATA DISPATCH
  logic [7:0] awaited;
  logic       drop;

  assign awaited = unreceived[head.id];
  assign drop    = head_valid && head.stray;
  assign consume = drop || (buffer_valid && buffer_ready);

  always_comb begin
    buffer_sector = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (awaited[s]) begin
        buffer_sector = 3'(s);
      end
    end
  end

  assign buffer_valid = head_valid && !head.stray;
  assign buffer_slot  = head.id;
  assign buffer_beat  = beat[head.id];
  assign buffer_data  = head.data;
  assign buffer_error = head.resp != 2'd0;
  assign buffer_last  = head.last;
  assign buffer_guard = head.user;

  assign receive_select     = (buffer_valid && buffer_ready) ? (ASM_SLOTS'(1) << head.id) : '0;
  assign receive_last       = head.last;
  assign receive_sector_bit = 8'd1 << buffer_sector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_response <= 1'b0;
      error_id       <= 1'b0;
    end else begin
      error_response <= buffer_valid && buffer_ready && buffer_error;
      error_id       <= drop;
    end
  end

endmodule
