// Descriptor intake: splits descriptors into map units and keeps the credits.
module rrd_intake
  import rrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     rd_valid,
  output logic                     rd_ready,
  input  logic [95:0]              rd_desc,

  input  logic                     clear_running,

  // units to the lookup
  output logic                     unit_valid,
  output lookup_unit_t             unit,
  input  logic                     unit_take,

  // tracker credits
  input  logic [1:0]               entries_freed,

  // descriptors to the completion unit
  output logic                     descriptor_valid,
  output descriptor_t              descriptor,
  input  logic                     desc_free,
  input  logic [DESC_ID_WIDTH-1:0] desc_free_id
);

  logic rd_accept;

  assign rd_accept = rd_valid && rd_ready;

  // DESCRIPTOR IDS
  logic [DESC_ENTRIES-1:0]  id_free;
  logic [DESC_ENTRIES-1:0]  id_free_next;
  logic [DESC_ID_WIDTH-1:0] id_pick;

  always_comb begin
    id_pick = '0;
    for (int id = DESC_ENTRIES - 1; id >= 0; id--) begin
      if (id_free[id]) begin
        id_pick = DESC_ID_WIDTH'(id);
      end
    end
  end

  always_comb begin
    id_free_next = id_free;
    if (rd_accept) begin
      id_free_next[id_pick] = 1'b0;
    end
    if (desc_free) begin
      id_free_next[desc_free_id] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_free <= '1;
    end else begin
      id_free <= id_free_next;
    end
  end

  // SPLIT STATE
  logic                        busy;
  logic                        accepted;
  logic [UNIT_WIDTH-1:0]       current_unit;
  logic [2:0]                  first_sector;  // of the current unit, 0 after the first
  logic [15:0]                 sector_count;
  logic [UNIT_INDEX_WIDTH-1:0] unit_index;
  logic [UNIT_INDEX_WIDTH-1:0] unit_number;   // unit_index plus one
  logic [2:0]                  last_sector;   // of the last unit, from the cycle after acceptance
  logic [DESC_ID_WIDTH-1:0]    desc_id;
  logic [2:0]                  queue;
  logic [15:0]                 command_tag;

  // The first unit is split before the unit count is known, so its end
  // comes straight from the sector count. Later units compare against the
  // count held in the descriptor register.
  logic                        first_unit;
  logic                        first_last;
  logic [2:0]                  first_end;
  logic                        last_unit;
  logic [2:0]                  high_sector;
  logic                        busy_next;
  logic [7:0]                  requested;

  assign first_unit  = unit_index == '0;
  assign first_last  = sector_count[15:4] == '0 && sector_count[3:0] <= 4'd8 - 4'(first_sector);
  assign first_end   = first_sector + sector_count[2:0] - 3'd1;
  assign last_unit   = first_unit ? first_last : unit_number == descriptor.unit_count;
  assign high_sector = !last_unit ? 3'd7 : first_unit ? first_end : last_sector;

  always_comb begin
    for (int sector = 0; sector < 8; sector++) begin
      requested[sector] = 3'(sector) >= first_sector && 3'(sector) <= high_sector;
    end
  end

  always_comb begin
    busy_next = busy;
    if (rd_accept) begin
      busy_next = rd_desc[55:40] != '0;
    end else if (unit_take && last_unit) begin
      busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      accepted <= 1'b0;
    end else begin
      busy     <= busy_next;
      accepted <= rd_accept;
    end
  end

  // The unit address steps in three pieces, each carry taken from the
  // pieces below as they stand, to keep the increment short.
  logic [UNIT_WIDTH-1:0] next_unit;
  logic                  carry_middle;
  logic                  carry_high;

  assign carry_middle = &current_unit[8:0];
  assign carry_high   = carry_middle && &current_unit[22:9];
  assign next_unit    = {current_unit[36:23] + 14'(carry_high),
                         current_unit[22:9] + 14'(carry_middle),
                         current_unit[8:0] + 9'd1};

  // Qualified by busy and accepted, no reset
  always_ff @(posedge clk) begin
    if (rd_accept) begin
      current_unit <= rd_desc[39:3];
      first_sector <= rd_desc[2:0];
      sector_count <= rd_desc[55:40];
      unit_index   <= '0;
      unit_number  <= UNIT_INDEX_WIDTH'(1);
      desc_id      <= id_pick;
      queue        <= rd_desc[58:56];
      command_tag  <= rd_desc[74:59];
    end else if (unit_take) begin
      current_unit <= next_unit;
      first_sector <= '0;
      unit_index   <= unit_index + 1'b1;
      unit_number  <= unit_number + 1'b1;
    end
  end

  // Unit count and last sector, in the cycle after acceptance
  logic [16:0] sector_span;

  assign sector_span = 17'(first_sector) + 17'(sector_count) + 17'd7;

  always_ff @(posedge clk) begin
    if (accepted) begin
      last_sector <= sector_span[2:0];
    end
  end

  // TRACKER CREDITS
  // Every unit split holds a credit from here until its tracker entry is freed
  logic [TRACKER_COUNT_WIDTH-1:0] in_use;
  logic [TRACKER_COUNT_WIDTH-1:0] in_use_next;
  logic                           credit;

  assign in_use_next = in_use + TRACKER_COUNT_WIDTH'(unit_take) - TRACKER_COUNT_WIDTH'(entries_freed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
      credit <= 1'b1;
    end else begin
      in_use <= in_use_next;
      credit <= in_use_next < TRACKER_COUNT_WIDTH'(TRACKER_ENTRIES);
    end
  end

  // UNIT OUT
  assign unit_valid       = busy && credit;
  assign unit.unit        = current_unit;
  assign unit.requested   = requested;
  assign unit.desc_id     = desc_id;
  assign unit.unit_index  = unit_index;
  assign unit.queue       = queue;
  assign unit.command_tag = command_tag;

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= !clear_running && !busy_next && |id_free_next &&
                  in_use_next < TRACKER_COUNT_WIDTH'(TRACKER_ENTRIES);
    end
  end

  // DESCRIPTOR TO COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= accepted;
    end
  end

  // Qualified by descriptor_valid, no reset
  always_ff @(posedge clk) begin
    if (accepted) begin
      descriptor.desc_id     <= desc_id;
      descriptor.queue       <= queue;
      descriptor.command_tag <= command_tag;
      descriptor.unit_count  <= sector_count == '0 ? '0 : sector_span[16:3];
    end
  end

endmodule
