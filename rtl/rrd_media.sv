// Media return link, carried west in three register stages and bound to an assembly slot.
module rrd_media
  import rrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      mr_valid,
  output logic                      mr_ready,
  input  logic [BEAT_WIDTH-1:0]     mr_data,
  input  logic [TAG_WIDTH-1:0]      mr_tag,
  input  logic [2:0]                mr_sector,
  input  logic                      mr_last,
  input  logic [15:0]               mr_guard,

  // map-table request transferred in the cycle before
  input  logic                      sent_valid,
  input  logic [TRACKER_ENTRY_WIDTH-1:0] sent_tag,

  // tracker lookup and binding
  output logic [TAG_WIDTH-1:0]      lookup_tag,
  input  logic                      lookup_waiting,
  output logic                      bind_request,
  output logic [TRACKER_ENTRY_WIDTH-1:0] bind_tag,
  input  logic                      bind_grant,
  input  logic [ASM_SLOT_WIDTH-1:0] free_slot,
  input  logic                      bind_mask_valid,
  input  logic [7:0]                bind_mask,

  // beats to the splice
  input  logic                      hold,
  input  logic [BANKS-1:0]          bank_reading,
  output logic                      beat_valid,
  output logic [ASM_SLOT_WIDTH-1:0] beat_slot,
  output logic [2:0]                beat_sector,
  output logic [4:0]                beat_index,
  output logic [BEAT_WIDTH-1:0]     beat_data,
  output logic                      beat_last,
  output logic [15:0]               beat_guard,

  output logic                      error_tag
);

  typedef struct packed {
    logic [BEAT_WIDTH-1:0] data;
    logic [TAG_WIDTH-1:0]  tag;
    logic [2:0]            sector;
    logic                  last;
    logic [15:0]           guard;
  } media_beat_t;

  typedef struct packed {
    media_beat_t beat;
    logic        waiting;
  } held_beat_t;

  // EARLY BEATS
  // A beat that is already inside when a request for its entry transfers came
  // before that request, so its tag was not live at its own transfer. Each
  // register marks such a beat, and the mark travels with it.
  function automatic logic requested_after(input logic [TAG_WIDTH-1:0] tag);
    return sent_valid && tag[TRACKER_ENTRY_WIDTH-1:0] == sent_tag;
  endfunction

  // EAST AND MIDDLE STAGES
  // Each stage is a skid pair with a registered ready, so back-pressure moves
  // one stage per cycle and no ready crosses the die in one cycle.
  media_beat_t stage_in    [3];
  logic        stage_valid [3];
  logic        stage_ready [3];
  logic        main_valid  [2];
  logic        spare_valid [2];
  logic        stage_early [3];             // travels with stage_in

  assign stage_in[0].data   = mr_data;
  assign stage_in[0].tag    = mr_tag;
  assign stage_in[0].sector = mr_sector;
  assign stage_in[0].last   = mr_last;
  assign stage_in[0].guard  = mr_guard;
  assign stage_valid[0]     = mr_valid;
  assign stage_early[0]     = 1'b0;
  assign mr_ready           = stage_ready[0];

  for (genvar s = 0; s < 2; s++) begin : g_stage
    logic        main_clk;
    logic        spare_clk;
    logic        accept;
    logic        advance;
    logic        main_load;
    logic        spare_load;
    media_beat_t main;
    media_beat_t spare;
    logic        main_early;
    logic        spare_early;
    logic        main_early_now;
    logic        spare_early_now;

    assign accept     = stage_valid[s] && stage_ready[s];
    assign advance    = !main_valid[s] || stage_ready[s+1];
    assign main_load  = advance && (spare_valid[s] || accept);
    assign spare_load = !advance && accept;

    assign main_early_now  = main_early || requested_after(main.tag);
    assign spare_early_now = spare_early || requested_after(spare.tag);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_early  <= 1'b0;
        spare_early <= 1'b0;
      end else begin
        main_early  <= main_load ? (spare_valid[s] ? spare_early_now : stage_early[s]) : main_early_now;
        spare_early <= spare_load ? stage_early[s] : spare_early_now;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid[s]  <= 1'b0;
        spare_valid[s] <= 1'b0;
        stage_ready[s] <= 1'b0;
      end else begin
        if (advance) begin
          main_valid[s]  <= spare_valid[s] || accept;
          spare_valid[s] <= 1'b0;
          stage_ready[s] <= 1'b1;
        end else if (accept) begin
          spare_valid[s] <= 1'b1;
          stage_ready[s] <= 1'b0;
        end else begin
          stage_ready[s] <= !spare_valid[s];
        end
      end
    end

    rrd_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    rrd_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main <= spare_valid[s] ? spare : stage_in[s];
    end

    always_ff @(posedge spare_clk) begin
      spare <= stage_in[s];
    end

    assign stage_in[s+1]    = main;
    assign stage_valid[s+1] = main_valid[s];
    assign stage_early[s+1] = main_early_now;
  end

  // WEST STAGE
  // The tracker's waiting bit, with the generation check, is read with the
  // middle stage's tag and travels with the beat. It can rise before the beat
  // binds only through a request that transfers after the lookup, and that
  // request marks the beat early.
  held_beat_t west_in;
  held_beat_t west_main;
  held_beat_t west_spare;
  logic       west_valid;
  logic       west_spare_valid;
  logic       west_accept;
  logic       west_advance;
  logic       west_main_load;
  logic       west_spare_load;
  logic       west_take;
  logic       west_main_clk;
  logic       west_spare_clk;
  logic       west_main_early;
  logic       west_spare_early;
  logic       west_early_now;
  logic       west_spare_early_now;

  assign lookup_tag      = stage_in[2].tag;
  assign west_in.beat    = stage_in[2];
  assign west_in.waiting = lookup_waiting;

  assign west_accept     = stage_valid[2] && stage_ready[2];
  assign west_advance    = !west_valid || west_take;
  assign west_main_load  = west_advance && (west_spare_valid || west_accept);
  assign west_spare_load = !west_advance && west_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid       <= 1'b0;
      west_spare_valid <= 1'b0;
      stage_ready[2]   <= 1'b0;
    end else begin
      if (west_advance) begin
        west_valid       <= west_spare_valid || west_accept;
        west_spare_valid <= 1'b0;
        stage_ready[2]   <= 1'b1;
      end else if (west_accept) begin
        west_spare_valid <= 1'b1;
        stage_ready[2]   <= 1'b0;
      end else begin
        stage_ready[2]   <= !west_spare_valid;
      end
    end
  end

  rrd_clock_gate u_west_main_gate (
    .clk         (clk),
    .enable      (west_main_load),
    .test_enable (scan_en),
    .gated_clk   (west_main_clk)
  );

  rrd_clock_gate u_west_spare_gate (
    .clk         (clk),
    .enable      (west_spare_load),
    .test_enable (scan_en),
    .gated_clk   (west_spare_clk)
  );

  assign west_early_now       = west_main_early || requested_after(west_main.beat.tag);
  assign west_spare_early_now = west_spare_early || requested_after(west_spare.beat.tag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_main_early  <= 1'b0;
      west_spare_early <= 1'b0;
    end else begin
      west_main_early  <= west_main_load ? (west_spare_valid ? west_spare_early_now : stage_early[2])
                                         : west_early_now;
      west_spare_early <= west_spare_load ? stage_early[2] : west_spare_early_now;
    end
  end

  always_ff @(posedge west_main_clk) begin
    west_main <= west_spare_valid ? west_spare : west_in;
  end

  always_ff @(posedge west_spare_clk) begin
    west_spare <= west_in;
  end

  // RETURN STATE
  // A beat outside a return starts one. It binds if its tag names a waiting
  // entry and was live at the beat's transfer, and is dropped and flagged if
  // not. The unit's media mask arrives two cycles after the bind, long before
  // the first sector ends, and the return lasts until every sector of that
  // mask has had its last beat. Inside a return a beat waits while the splice
  // asks for a hold, and while a host DMA read waits for the bank of the
  // return's slot, so a unit being streamed beside the return is read first.
  // The beat that starts a return never waits, so the bind is unchanged.
  logic                      active;
  logic [ASM_SLOT_WIDTH-1:0] active_slot;
  logic [7:0]                remaining;
  logic [4:0]                beat_count;
  logic                      start;
  logic                      first;
  logic                      live;
  logic                      read_held;
  logic                      forward;
  logic                      drop;
  logic [7:0]                known_remaining;
  logic [7:0]                base_remaining;
  logic [7:0]                sector_done;
  logic [7:0]                next_remaining;
  logic [4:0]                base_count;

  // DROPPED RETURN
  // The mask of a dropped return is not known, so it lasts until a beat after
  // a last beat carries another tag or a sector number not above the last
  // one. Returns carry their sectors in ascending order and never interleave.
  logic                      dropping;
  logic [TAG_WIDTH-1:0]      dropped_tag;
  logic [2:0]                dropped_sector;
  logic                      dropped_last;

  assign start        = !dropping || (dropped_last && (west_main.beat.tag != dropped_tag ||
                                                       west_main.beat.sector <= dropped_sector));
  assign first        = west_valid && !active && start;
  assign live         = west_main.waiting && !west_early_now;
  assign bind_request = first && live;
  assign bind_tag     = west_main.beat.tag[TRACKER_ENTRY_WIDTH-1:0];
  assign drop         = west_valid && !active && !(start && live);
  assign read_held    = bank_reading[active_slot[ASM_SLOT_WIDTH-1:1]];
  assign forward      = west_valid && ((active && !hold && !read_held) || bind_grant);
  assign west_take    = forward || drop;

  assign known_remaining = bind_mask_valid ? (remaining & bind_mask) : remaining;
  assign base_remaining  = active ? known_remaining : 8'hFF;
  assign sector_done     = west_main.beat.last ? (8'd1 << west_main.beat.sector) : 8'd0;
  assign next_remaining  = base_remaining & ~sector_done;
  assign base_count      = active ? beat_count : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      active_slot    <= '0;
      remaining      <= '0;
      beat_count     <= '0;
      dropping       <= 1'b0;
      dropped_tag    <= '0;
      dropped_sector <= '0;
      dropped_last   <= 1'b0;
      error_tag      <= 1'b0;
    end else begin
      if (forward) begin
        active     <= next_remaining != 8'd0;
        remaining  <= next_remaining;
        beat_count <= west_main.beat.last ? 5'd0 : base_count + 5'd1;
      end else if (bind_mask_valid) begin
        remaining  <= known_remaining;
      end
      if (bind_grant) begin
        active_slot <= free_slot;
        dropping    <= 1'b0;
      end
      if (drop) begin
        dropping       <= 1'b1;
        dropped_tag    <= west_main.beat.tag;
        dropped_sector <= west_main.beat.sector;
        dropped_last   <= west_main.beat.last;
      end
      error_tag <= drop && start;
    end
  end

  // SPLICE BEAT
  assign beat_valid  = forward;
  assign beat_slot   = active ? active_slot : free_slot;
  assign beat_sector = west_main.beat.sector;
  assign beat_index  = base_count;
  assign beat_data   = west_main.beat.data;
  assign beat_last   = west_main.beat.last;
  assign beat_guard  = west_main.beat.guard;

endmodule
