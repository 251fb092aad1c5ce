// Host stream of complete units out of the assembly banks.
module rrd_dma
  import rrd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // assembly slots
  input  logic [ASM_SLOTS-1:0]       slot_valid,
  input  logic [ASM_SLOTS-1:0]       slot_complete,
  input  logic [ASM_SLOTS-1:0]       slot_filling,
  input  unit_info_t [ASM_SLOTS-1:0] slot_info,
  input  logic [ASM_SLOTS-1:0][7:0]  slot_bad,

  // bank reads
  output logic                       read_valid,
  input  logic                       read_ready,
  output logic [BANK_WIDTH-1:0]      read_bank,
  output logic [ROW_WIDTH-1:0]       read_row,
  input  logic                       read_data_valid,
  input  logic [BEAT_WIDTH-1:0]      read_data,

  // host stream
  output logic                       hs_tvalid,
  input  logic                       hs_tready,
  output logic [BEAT_WIDTH-1:0]      hs_tdata,
  output logic                       hs_tlast,
  output logic [2:0]                 hs_tid,
  output logic [33:0]                hs_tuser,

  output logic                       delivered_valid,
  output delivered_t                 delivered,
  output logic [ASM_SLOT_WIDTH-1:0]  delivered_slot,
  output logic [ASM_SLOTS-1:0]       slot_claimed
);

  localparam int DEPTH       = 8;
  localparam int POINTER     = $clog2(DEPTH);

  typedef struct packed {
    logic                        last;
    logic [ASM_SLOT_WIDTH-1:0]   slot;
    logic [2:0]                  queue;
    logic                        bad;
    logic [2:0]                  sector;
    logic [UNIT_INDEX_WIDTH-1:0] unit_index;
    logic [15:0]                 command_tag;
    delivered_t                  delivered;
  } beat_meta_t;

  // NEXT UNIT
  // Complete units are served oldest first, and the next one is chosen a cycle
  // ahead. A unit's reads hold back a media return into the other slot of
  // its bank and take turns with buffer beats into it, so while that slot of
  // the oldest unit's bank is filling, a unit of another bank may go ahead of
  // it: best one beside a complete unit that is not started, then one beside
  // a slot that is not filling, oldest first within each. A unit that has
  // been passed once by a younger unit is due, and goes next whatever its
  // bank, so a complete unit waits for at most the other seven slots and one
  // younger unit.
  logic [ASM_SLOTS-1:0]                started;
  logic [ASM_SLOTS-1:0]                waiting;
  logic [ASM_SLOTS-1:0]                queued;          // waiting in the cycle before
  logic [ASM_SLOTS-1:0]                arriving;
  logic [ASM_SLOTS-1:0][ASM_SLOTS-1:0] ahead;           // waiting slots that completed earlier
  logic [ASM_SLOTS-1:0][ASM_SLOTS-1:0] ahead_now;
  logic [ASM_SLOTS-1:0]                passed;          // a younger unit was loaded first
  logic [ASM_SLOTS-1:0]                overtaken;       // older slots passed by this load
  logic [ASM_SLOTS-1:0]                eligible;
  logic [ASM_SLOTS-1:0]                beside_waiting;
  logic [ASM_SLOTS-1:0]                beside_quiet;
  logic [ASM_SLOTS-1:0]                offered;
  logic [ASM_SLOTS-1:0]                oldest;
  logic [ASM_SLOTS-1:0]                oldest_offered;
  logic [ASM_SLOTS-1:0]                second;
  logic [ASM_SLOTS-1:0]                next_two;       // the two oldest complete units
  logic                                oldest_first;
  logic [ASM_SLOTS-1:0]                pick;
  logic [ASM_SLOT_WIDTH-1:0]           pick_index;
  logic                                next_valid;
  logic [ASM_SLOT_WIDTH-1:0]           next_slot;
  logic                                unit_load;
  logic [ASM_SLOTS-1:0]                load_select;

  assign waiting     = slot_complete & ~started;
  assign arriving    = waiting & ~queued;
  assign load_select = unit_load ? (ASM_SLOTS'(1) << next_slot) : '0;
  assign overtaken   = unit_load ? ahead[next_slot] : '0;
  assign eligible    = waiting & ~load_select;

  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_preference
    assign beside_waiting[k] = eligible[k] && waiting[k ^ 1] && !load_select[k ^ 1];
    assign beside_quiet[k]   = eligible[k] && !slot_filling[k ^ 1];
    assign oldest[k]         = eligible[k] && (ahead_now[k] & eligible) == '0;
    assign oldest_offered[k] = offered[k] && (ahead_now[k] & offered) == '0;
    assign second[k]         = eligible[k] && !oldest[k] && (ahead_now[k] & eligible & ~oldest) == '0;
  end

  assign offered      = (beside_waiting != '0) ? beside_waiting : (beside_quiet != '0) ? beside_quiet : eligible;
  assign oldest_first = (oldest & (passed | beside_quiet)) != '0;
  assign pick         = oldest_first ? oldest : oldest_offered;
  assign pick_index   = {|pick[7:4], |{pick[7:6], pick[3:2]}, |{pick[7], pick[5], pick[3], pick[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= '0;
      queued     <= '0;
      passed     <= '0;
      next_valid <= 1'b0;
      next_slot  <= '0;
      next_two   <= '0;
    end else begin
      started    <= (started & slot_valid) | load_select;
      queued     <= waiting & ~load_select;
      passed     <= waiting & ~load_select & (passed | overtaken);
      next_valid <= eligible != '0;
      next_slot  <= pick_index;
      next_two   <= oldest | second;
    end
  end

  // A new unit is kept out of the bank of a unit being streamed, and also out
  // of the banks of the two oldest complete units. Those go next, and a fill
  // beside them would hold their reads back.
  assign slot_claimed = started | next_two;

  // AGE ORDER
  // Each slot keeps the waiting slots that completed before it. A slot that
  // completes now is behind every slot already waiting, and slots that
  // complete in the same cycle are ordered by slot number.
  for (genvar k = 0; k < ASM_SLOTS; k++) begin : g_age
    assign ahead_now[k] = arriving[k] ? (queued | (arriving & ((ASM_SLOTS'(1) << k) - ASM_SLOTS'(1)))) : ahead[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead[k] <= '0;
      end else begin
        ahead[k] <= ahead_now[k] & ~load_select;
      end
    end
  end

  // READ ISSUE
  // Reads run one per cycle while the output queue has a place reserved for
  // the returning beat. The next unit loads on the last read of the current
  // one, so units follow each other with no gap.
  logic                        unit_valid;
  logic [ASM_SLOT_WIDTH-1:0]   unit_slot;
  logic [2:0]                  unit_sector;
  logic [4:0]                  unit_beat;
  logic [7:0]                  unit_remaining;
  logic [7:0]                  unit_bad;
  logic [2:0]                  unit_queue;
  logic [UNIT_INDEX_WIDTH-1:0] unit_index;
  logic [15:0]                 unit_command_tag;
  delivered_t                  unit_delivered;
  logic                        room;
  logic                        issue;
  logic                        sector_end;
  logic                        unit_end;
  unit_info_t                  next_info;
  logic [7:0]                  next_bad;
  logic [7:0]                  next_first;
  logic [2:0]                  next_sector;
  logic [7:0]                  remaining_first;
  logic [2:0]                  remaining_sector;

  assign read_valid = unit_valid && room;
  assign issue      = read_valid && read_ready;
  assign sector_end = unit_beat == 5'd31;
  assign unit_end   = sector_end && unit_remaining == 8'd0;
  assign unit_load  = next_valid && (!unit_valid || (issue && unit_end));

  assign read_bank = unit_slot[2:1];
  assign read_row  = {unit_slot[0], unit_sector, unit_beat};

  assign next_info       = slot_info[next_slot];
  assign next_bad        = slot_bad[next_slot];
  assign next_first      = next_info.requested & ~(next_info.requested - 8'd1);
  assign remaining_first = unit_remaining & ~(unit_remaining - 8'd1);
  assign next_sector      = {|next_first[7:4], |{next_first[7:6], next_first[3:2]},
                             |{next_first[7], next_first[5], next_first[3], next_first[1]}};
  assign remaining_sector = {|remaining_first[7:4], |{remaining_first[7:6], remaining_first[3:2]},
                             |{remaining_first[7], remaining_first[5], remaining_first[3], remaining_first[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid     <= 1'b0;
      unit_beat      <= '0;
      unit_sector    <= '0;
      unit_remaining <= '0;
    end else if (unit_load) begin
      unit_valid     <= 1'b1;
      unit_beat      <= '0;
      unit_sector    <= next_sector;
      unit_remaining <= next_info.requested & ~next_first;
    end else if (issue) begin
      unit_beat <= unit_beat + 5'd1;
      if (unit_end) begin
        unit_valid <= 1'b0;
      end else if (sector_end) begin
        unit_sector    <= remaining_sector;
        unit_remaining <= unit_remaining & ~remaining_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_load) begin
      unit_slot                  <= next_slot;
      unit_bad                   <= next_bad;
      unit_queue                 <= next_info.queue;
      unit_index                 <= next_info.unit_index;
      unit_command_tag           <= next_info.command_tag;
      unit_delivered.desc_id     <= next_info.desc_id;
      unit_delivered.sector_bad  <= (next_bad & next_info.requested) != 8'd0;
      unit_delivered.index_error <= next_info.index_error;
    end
  end

  // OUTPUT QUEUE
  // A place is reserved, and the beat's fields written, when its read is
  // issued. The data fills it in issue order when it comes back.
  beat_meta_t              issue_meta;
  beat_meta_t              queue_meta [DEPTH];
  logic [BEAT_WIDTH-1:0]   queue_data [DEPTH];
  logic [DEPTH-1:0]        present;
  logic [POINTER-1:0]      reserve_pointer;
  logic [POINTER-1:0]      fill_pointer;
  logic [POINTER-1:0]      pop_pointer;
  logic [POINTER:0]        reserved;
  logic [POINTER:0]        reserved_next;
  logic                    pop;
  logic [DEPTH-1:0]        fill_select;
  logic [DEPTH-1:0]        pop_select;

  assign issue_meta.last        = unit_end;
  assign issue_meta.slot        = unit_slot;
  assign issue_meta.queue       = unit_queue;
  assign issue_meta.bad         = unit_bad[unit_sector];
  assign issue_meta.sector      = unit_sector;
  assign issue_meta.unit_index  = unit_index;
  assign issue_meta.command_tag = unit_command_tag;
  assign issue_meta.delivered   = unit_delivered;

  assign pop           = present[pop_pointer] && (!hs_tvalid || hs_tready);
  assign reserved_next = reserved + (POINTER + 1)'(issue) - (POINTER + 1)'(pop);
  assign fill_select   = read_data_valid ? (DEPTH'(1) << fill_pointer) : '0;
  assign pop_select    = pop ? (DEPTH'(1) << pop_pointer) : '0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic                  meta_clk;
    logic                  data_clk;
    beat_meta_t            meta_q;
    logic [BEAT_WIDTH-1:0] data_q;

    rrd_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (issue && reserve_pointer == POINTER'(i)),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    rrd_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_select[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta_q <= issue_meta;
    end

    always_ff @(posedge data_clk) begin
      data_q <= read_data;
    end

    assign queue_meta[i] = meta_q;
    assign queue_data[i] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present         <= '0;
      reserve_pointer <= '0;
      fill_pointer    <= '0;
      pop_pointer     <= '0;
      reserved        <= '0;
      room            <= 1'b0;
    end else begin
      present         <= (present & ~pop_select) | fill_select;
      reserve_pointer <= reserve_pointer + POINTER'(issue);
      fill_pointer    <= fill_pointer + POINTER'(read_data_valid);
      pop_pointer     <= pop_pointer + POINTER'(pop);
      reserved        <= reserved_next;
      room            <= reserved_next < (POINTER + 1)'(DEPTH);
    end
  end

  // HOST STREAM REGISTER
  delivered_t                out_delivered;
  logic [ASM_SLOT_WIDTH-1:0] out_slot;
  logic       out_clk;

  rrd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_tvalid       <= 1'b0;
      hs_tlast        <= 1'b0;
      delivered_valid <= 1'b0;
    end else begin
      if (pop) begin
        hs_tvalid <= 1'b1;
        hs_tlast  <= queue_meta[pop_pointer].last;
      end else if (hs_tready) begin
        hs_tvalid <= 1'b0;
      end
      delivered_valid <= hs_tvalid && hs_tready && hs_tlast;
    end
  end

  always_ff @(posedge out_clk) begin
    hs_tdata      <= queue_data[pop_pointer];
    hs_tid        <= queue_meta[pop_pointer].queue;
    hs_tuser      <= {queue_meta[pop_pointer].bad, queue_meta[pop_pointer].sector,
                      queue_meta[pop_pointer].unit_index, queue_meta[pop_pointer].command_tag};
    out_delivered <= queue_meta[pop_pointer].delivered;
    out_slot      <= queue_meta[pop_pointer].slot;
  end

  always_ff @(posedge clk) begin
    delivered      <= out_delivered;
    delivered_slot <= out_slot;
  end


endmodule
