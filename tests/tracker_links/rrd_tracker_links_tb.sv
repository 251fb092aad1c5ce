`timescale 1ns/1ps

// Directed bench of the tracker's queue links. The request queue and the queue of all-fresh
// units share one next pointer per entry, and a queue's tail is kept when the queue empties.
// The bench makes the case in which the all-fresh queue is empty and its stale tail names an
// entry that has since been given to a media unit inside the request queue, not at its tail,
// and then decides an all-fresh unit. A link written to the stale tail in that cycle would cut
// the request queue, so the map-table requests must still come out as the media units were
// decided, and the all-fresh units must fill their slots in decision order.
module rrd_tracker_links_tb;
  import rrd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic                          decision_valid = 1'b0;
  decision_t                     decision = '0;
  logic [1:0]                    entries_freed;
  logic [7:0]                    tracker_in_use;
  logic                          push_valid;
  logic [UNIT_WIDTH-1:0]         push_unit;
  logic [7:0]                    push_mask;
  logic [TAG_WIDTH-1:0]          push_tag;
  logic                          request_room = 1'b1;
  logic                          lookup_waiting;
  logic                          bind_grant;
  logic                          bind_mask_valid;
  logic [7:0]                    bind_mask;
  logic                          slot_free = 1'b0;
  logic                          take_valid;
  logic                          fill_valid;
  logic [ASM_SLOT_WIDTH-1:0]     fill_slot;
  unit_info_t                    fill_info;
  logic                          release_check_busy;

  rrd_tracker dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .decision_valid     (decision_valid),
    .decision           (decision),
    .entries_freed      (entries_freed),
    .tracker_in_use     (tracker_in_use),
    .push_valid         (push_valid),
    .push_unit          (push_unit),
    .push_mask          (push_mask),
    .push_tag           (push_tag),
    .request_room       (request_room),
    .sent_valid         (1'b0),
    .sent_tag           ('0),
    .lookup_tag         ('0),
    .lookup_waiting     (lookup_waiting),
    .bind_request       (1'b0),
    .bind_tag           ('0),
    .bind_grant         (bind_grant),
    .bind_mask_valid    (bind_mask_valid),
    .bind_mask          (bind_mask),
    .slot_free          (slot_free),
    .free_slot          ('0),
    .take_valid         (take_valid),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_info          (fill_info),
    .slot_reading       ('0),
    .slot_info          ('0),
    .release_check_slot ('0),
    .release_check_busy (release_check_busy)
  );

  // EXPECTED AND SEEN
  logic [UNIT_WIDTH-1:0] expected_push [$];
  logic [15:0]           expected_fill [$];
  int                    pushes = 0;
  int                    fills = 0;
  int                    errors = 0;

  always @(posedge clk) begin
    if (rst_n && push_valid) begin
      pushes++;
      if (expected_push.size() == 0) begin
        $display("BENCH ERROR map-table request %0d: unit %h, none expected", pushes, push_unit);
        errors++;
      end else begin
        logic [UNIT_WIDTH-1:0] unit;
        unit = expected_push.pop_front();
        if (push_unit !== unit || push_mask !== 8'hff) begin
          $display("BENCH ERROR map-table request %0d: unit %h mask %h, expected unit %h mask ff",
                   pushes, push_unit, push_mask, unit);
          errors++;
        end else begin
          $display("- map-table request %0d: unit %h", pushes, push_unit);
        end
      end
    end
    if (rst_n && fill_valid) begin
      fills++;
      if (expected_fill.size() == 0) begin
        $display("BENCH ERROR fill %0d: command tag %h, none expected", fills, fill_info.command_tag);
        errors++;
      end else begin
        logic [15:0] tag;
        tag = expected_fill.pop_front();
        if (fill_info.command_tag !== tag) begin
          $display("BENCH ERROR fill %0d: command tag %h, expected %h", fills, fill_info.command_tag, tag);
          errors++;
        end else begin
          $display("- fill %0d: command tag %h", fills, fill_info.command_tag);
        end
      end
    end
  end

  // STIMULUS, driven on the falling edge
  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A media unit reads every sector from media, an all-fresh unit every sector from the buffer.
  task automatic decide(logic [UNIT_WIDTH-1:0] unit, logic all_fresh, logic [15:0] tag);
    decision_t d;
    d             = '0;
    d.unit        = unit;
    d.requested   = 8'hff;
    d.fresh       = all_fresh ? 8'hff : 8'h00;
    d.slot        = SLOT_WIDTH'(tag);
    d.command_tag = tag;
    decision       = d;
    decision_valid = 1'b1;
    if (all_fresh) expected_fill.push_back(tag);
    else expected_push.push_back(unit);
    @(negedge clk);
    decision_valid = 1'b0;
    decision       = '0;
  endtask

  initial begin
    idle(4);
    rst_n = 1'b1;
    idle(4);

    // Media unit M0 goes straight to the request link and keeps entry 0 until its bind.
    decide(37'h100, 1'b0, 16'h0100);
    // M1 takes entry 1 and waits in the request read stage, since the link has no room.
    request_room = 1'b0;
    decide(37'h101, 1'b0, 16'h0101);
    idle(2);

    // All-fresh unit A takes entry 2 in the fresh queue, fills a slot and frees the entry.
    // The fresh queue is then empty, and its tail still names entry 2.
    decide(37'h200, 1'b1, 16'h0200);
    idle(1);
    slot_free = 1'b1;
    idle(1);
    slot_free = 1'b0;
    idle(4);
    if (fills != 1) begin
      $display("BENCH ERROR all-fresh unit A has not filled a slot (%0d fills)", fills);
      errors++;
    end

    // M2 takes entry 2 again, at the head of the request queue, and M3 follows it.
    decide(37'h102, 1'b0, 16'h0102);
    decide(37'h103, 1'b0, 16'h0103);
    // All-fresh unit F is decided while the fresh queue is empty and no slot is free.
    decide(37'h201, 1'b1, 16'h0201);
    idle(2);

    // The link takes requests again, and a slot frees for F.
    request_room = 1'b1;
    idle(12);
    slot_free = 1'b1;
    idle(1);
    slot_free = 1'b0;
    idle(8);

    if (expected_push.size() != 0) begin
      $display("BENCH ERROR %0d map-table requests not sent, the next one unit %h",
               expected_push.size(), expected_push[0]);
      errors++;
    end
    if (expected_fill.size() != 0) begin
      $display("BENCH ERROR %0d all-fresh units not filled", expected_fill.size());
      errors++;
    end
    $display("- %0d map-table requests, %0d fills, %0d errors", pushes, fills, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
