// Table of accepted writes whose data is still landing in the buffer.
module rrd_landing
  import rrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // OPEN
  input  logic                     open,
  input  logic [LANDING_WIDTH-1:0] open_entry,
  input  logic [UNIT_WIDTH-1:0]    open_unit,
  input  logic [SLOT_WIDTH-1:0]    open_slot,
  input  logic [7:0]               open_mask,

  // LAND
  input  logic                     clear,
  input  logic [LANDING_WIDTH-1:0] clear_entry,

  // lookup compare, against the table as it stands in this cycle
  input  logic [UNIT_WIDTH-1:0]    compare_unit,
  input  logic [7:0]               compare_mask,
  output logic [LANDING_ENTRIES-1:0] compare_overlap,  // one bit per entry

  // update status
  input  logic [LANDING_WIDTH-1:0] status_entry,
  output logic                     status_open,
  output logic [UNIT_WIDTH-1:0]    status_unit,
  output logic [SLOT_WIDTH-1:0]    status_slot,

  output logic [5:0]               open_count
);

  logic [LANDING_ENTRIES-1:0] entry_open;
  logic [UNIT_WIDTH-1:0]      entry_unit [LANDING_ENTRIES];
  logic [SLOT_WIDTH-1:0]      entry_slot [LANDING_ENTRIES];
  logic [7:0]                 entry_mask [LANDING_ENTRIES];

  // ENTRY CLOCK
  // The entry gates hang from this gate, which opens only with an open or a clear, and in reset.
  logic entries_clk;

  rrd_clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (open || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  // ENTRIES
  for (genvar entry = 0; entry < LANDING_ENTRIES; entry++) begin : g_entry
    logic                  entry_open_hit;
    logic                  entry_clear_hit;
    logic                  gated_clk;
    logic                  open_q;
    logic [UNIT_WIDTH-1:0] unit_q;
    logic [SLOT_WIDTH-1:0] slot_q;
    logic [7:0]            mask_q;

    assign entry_open_hit  = open && open_entry == LANDING_WIDTH'(entry);
    assign entry_clear_hit = clear && clear_entry == LANDING_WIDTH'(entry);

    // The gate also opens in reset, so that the entry clears on clock edges
    // as well. A simulation that starts in reset from a random state sees no
    // reset edge.
    rrd_clock_gate u_gate (
      .clk         (entries_clk),
      .enable      (entry_open_hit || entry_clear_hit || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        open_q <= 1'b0;
      end else begin
        open_q <= entry_open_hit;
      end
    end

    // Fields are qualified by open_q and need no reset
    always_ff @(posedge gated_clk) begin
      unit_q <= open_unit;
      slot_q <= open_slot;
      mask_q <= open_mask;
    end

    assign entry_open[entry] = open_q;
    assign entry_unit[entry] = unit_q;
    assign entry_slot[entry] = slot_q;
    assign entry_mask[entry] = mask_q;

    assign compare_overlap[entry] = entry_open[entry] &&
                                    entry_unit[entry] == compare_unit &&
                                    (entry_mask[entry] & compare_mask) != '0;
  end

  // STATUS
  assign status_open = entry_open[status_entry];
  assign status_unit = entry_unit[status_entry];
  assign status_slot = entry_slot[status_entry];

  // OPEN COUNT
  logic [5:0] open_total;

  always_comb begin
    open_total = '0;
    for (int entry = 0; entry < LANDING_ENTRIES; entry++) begin
      open_total = open_total + 6'(entry_open[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_total;
    end
  end

endmodule
