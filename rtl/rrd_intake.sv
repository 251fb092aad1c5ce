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
  logic [2:0]                  first_sector;
  logic [15:0]                 sectors_left;
  logic [UNIT_INDEX_WIDTH-1:0] unit_index;
  logic [DESC_ID_WIDTH-1:0]    desc_id;
  logic [2:0]                  queue;
  logic [15:0]                 command_tag;

  logic                        last_unit;
  logic                        busy_next;
  logic [3:0]                  end_sector;
  logic [7:0]                  requested;

  // The unit ends the descriptor when first_sector plus sectors_left is 8 or less
  assign last_unit  = sectors_left[15:4] == '0 && sectors_left[3:0] <= 4'd8 - 4'(first_sector);
  assign end_sector = 4'(first_sector) + 4'(sectors_left[2:0]);

  always_comb begin
    for (int sector = 0; sector < 8; sector++) begin
      requested[sector] = 3'(sector) >= first_sector &&
                          (sectors_left[15:3] != '0 || 4'(sector) < end_sector);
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

  // Qualified by busy and accepted, no reset
  always_ff @(posedge clk) begin
    if (rd_accept) begin
      current_unit <= rd_desc[39:3];
      first_sector <= rd_desc[2:0];
      sectors_left <= rd_desc[55:40];
      unit_index   <= '0;
      desc_id      <= id_pick;
      queue        <= rd_desc[58:56];
      command_tag  <= rd_desc[74:59];
    end else if (unit_take) begin
      current_unit <= current_unit + 1'b1;
      first_sector <= '0;
      sectors_left <= sectors_left - (16'd8 - 16'(first_sector));
      unit_index   <= unit_index + 1'b1;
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
  // Computed in the cycle after acceptance, before the first split changes
  // sectors_left.
  logic [16:0] sector_span;

  assign sector_span = 17'(first_sector) + 17'(sectors_left) + 17'd7;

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
      descriptor.unit_count  <= sectors_left == '0 ? '0 : sector_span[16:3];
    end
  end

endmodule
