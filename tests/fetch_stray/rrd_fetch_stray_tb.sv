`timescale 1ns/1ps

// Directed bench of the buffer reads, run on rrd_fetch alone.
module rrd_fetch_stray_tb;
  import rrd_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // DUT PORTS
  logic [ASM_SLOTS-1:0]       slot_valid = '0;
  unit_info_t [ASM_SLOTS-1:0] slot_info = '0;
  logic                       fill_valid = 1'b0;
  logic [ASM_SLOT_WIDTH-1:0]  fill_slot = '0;
  unit_info_t                 fill_info = '0;
  logic [ASM_SLOTS-1:0]       slot_claimed = '0;          // no unit is streamed here
  logic                       bm_arvalid;
  logic                       bm_arready = 1'b0;
  logic [31:0]                bm_araddr;
  logic [2:0]                 bm_arid;
  logic [7:0]                 bm_arlen;
  logic [2:0]                 bm_arsize;
  logic [1:0]                 bm_arburst;
  logic                       bm_rvalid = 1'b0;
  logic                       bm_rready;
  logic [BEAT_WIDTH-1:0]      bm_rdata = '0;
  logic [2:0]                 bm_rid = '0;
  logic [1:0]                 bm_rresp = '0;
  logic                       bm_rlast = 1'b0;
  logic [15:0]                bm_ruser = '0;
  logic                       buffer_valid;
  logic                       buffer_ready = 1'b1;
  logic [ASM_SLOT_WIDTH-1:0]  buffer_slot;
  logic [2:0]                 buffer_sector;
  logic [4:0]                 buffer_beat;
  logic [BEAT_WIDTH-1:0]      buffer_data;
  logic                       buffer_error;
  logic                       buffer_last;
  logic [15:0]                buffer_guard;
  logic                       error_response;
  logic                       error_id;

  rrd_fetch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot_valid     (slot_valid),
    .slot_info      (slot_info),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_info      (fill_info),
    .slot_claimed   (slot_claimed),
    .bm_arvalid     (bm_arvalid),
    .bm_arready     (bm_arready),
    .bm_araddr      (bm_araddr),
    .bm_arid        (bm_arid),
    .bm_arlen       (bm_arlen),
    .bm_arsize      (bm_arsize),
    .bm_arburst     (bm_arburst),
    .bm_rvalid      (bm_rvalid),
    .bm_rready      (bm_rready),
    .bm_rdata       (bm_rdata),
    .bm_rid         (bm_rid),
    .bm_rresp       (bm_rresp),
    .bm_rlast       (bm_rlast),
    .bm_ruser       (bm_ruser),
    .buffer_valid   (buffer_valid),
    .buffer_ready   (buffer_ready),
    .buffer_slot    (buffer_slot),
    .buffer_sector  (buffer_sector),
    .buffer_beat    (buffer_beat),
    .buffer_data    (buffer_data),
    .buffer_error   (buffer_error),
    .buffer_last    (buffer_last),
    .buffer_guard   (buffer_guard),
    .error_response (error_response),
    .error_id       (error_id)
  );

  // BOOKKEEPING
  typedef struct {
    logic [2:0]            sector;
    logic [4:0]            beat;
    logic [BEAT_WIDTH-1:0] data;
    logic                  last;
    logic [15:0]           guard;
  } beat_t;

  string      test_name = "reset";
  int         test_index = 0;
  int         errors = 0;
  int         test_errors = 0;
  longint     cycle = 0;

  logic [7:0] fresh_of [ASM_SLOTS];       // fresh mask of each slot's unit
  logic [7:0] addressed [ASM_SLOTS];      // sectors whose AR has transferred
  int         accepted [ASM_SLOTS][$];    // sectors accepted on AR, not yet returned in full
  int         next_beat [ASM_SLOTS];
  int         ar_order [$];
  longint     ar_cycles [$];
  int         ar_ids [$];
  longint     last_cycles [$];              // last beats handed to the splice
  int         open_bursts = 0;              // ARs transferred, last beat not yet handed on
  beat_t      expected [ASM_SLOTS][$];
  int         bursts_due = 0;
  int         strays_sent = 0;
  int         strays_flagged = 0;
  int         beats_delivered = 0;

  function automatic void report_error(string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) $display("BENCH ERROR %s, cycle %0d: %s", test_name, cycle, message);
    else if (test_errors == 13) $display("- %s: further errors not printed", test_name);
  endfunction

  // ADDRESS MONITOR
  logic        ar_waiting = 1'b0;
  logic [34:0] ar_held;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (ar_waiting && (!bm_arvalid || {bm_arid, bm_araddr} !== ar_held)) begin
        report_error($sformatf("AR changed before its handshake, was ID %0d address %h", ar_held[34:32], ar_held[31:0]));
      end
      ar_waiting <= bm_arvalid && !bm_arready;
      ar_held    <= {bm_arid, bm_araddr};

      if (bm_arvalid && bm_arready) begin
        int id;
        int sector;
        id     = bm_arid;
        sector = bm_araddr[11:9];
        if (bm_araddr !== {9'd0, slot_info[id].slot, 3'(sector), 9'd0} || bm_arlen !== 8'd31
            || bm_arsize !== 3'd4 || bm_arburst !== 2'd1) begin
          report_error($sformatf("AR ID %0d address %h length %0d size %0d burst %0d, expected address %h",
                         id, bm_araddr, bm_arlen, bm_arsize, bm_arburst,
                         {9'd0, slot_info[id].slot, 3'(sector), 9'd0}));
        end else if (!fresh_of[id][sector] || addressed[id][sector] || (addressed[id] >> sector) != 8'd0) begin
          report_error($sformatf("AR ID %0d sector %0d out of order, fresh %b and already addressed %b",
                         id, sector, fresh_of[id], addressed[id]));
        end
        addressed[id][sector] = 1'b1;
        accepted[id].push_back(sector);
        if (open_bursts >= 4) begin
          report_error($sformatf("AR ID %0d transferred with %0d bursts open", id, open_bursts));
        end
        open_bursts++;
        ar_order.push_back(id);
        ar_ids.push_back(id);
        ar_cycles.push_back(cycle);
      end
    end
  end

  // BUFFER BEAT MONITOR
  always @(posedge clk) begin
    if (rst_n && buffer_valid && buffer_ready) begin
      beats_delivered++;
      if (buffer_last) begin
        open_bursts--;
        last_cycles.push_back(cycle);
      end
      if (buffer_last && buffer_beat != 5'd31) begin
        report_error($sformatf("slot %0d sector %0d ends at beat %0d", buffer_slot, buffer_sector, buffer_beat));
      end
      if (expected[buffer_slot].size() == 0) begin
        report_error($sformatf("slot %0d sector %0d beat %0d last %0d, none expected",
                       buffer_slot, buffer_sector, buffer_beat, buffer_last));
      end else begin
        beat_t e;
        e = expected[buffer_slot].pop_front();
        if (buffer_sector !== e.sector || buffer_beat !== e.beat || buffer_data !== e.data
            || buffer_last !== e.last || buffer_error !== 1'b0 || (e.last && buffer_guard !== e.guard)) begin
          report_error($sformatf("slot %0d sector %0d beat %0d last %0d data %h, expected sector %0d beat %0d last %0d data %h",
                         buffer_slot, buffer_sector, buffer_beat, buffer_last, buffer_data,
                         e.sector, e.beat, e.last, e.data));
        end
      end
    end
    if (rst_n && error_id) strays_flagged++;
    if (rst_n && error_response) report_error("read response error flagged on OKAY data");
  end

  // RANDOM READY
  // A negative percentage leaves the ready to the test.
  int ready_percent = -1;
  int address_percent = -1;

  always @(posedge clk) begin
    #2;
    if (ready_percent >= 0) buffer_ready = $urandom_range(99) < ready_percent;
    if (address_percent >= 0) bm_arready = $urandom_range(99) < address_percent;
  end

  // STIMULUS, driven on the falling edge
  task automatic begin_test(string name);
    @(negedge clk);
    rst_n           = 1'b0;
    test_name       = name;
    test_index++;
    test_errors     = 0;
    ready_percent   = -1;
    address_percent = -1;
    buffer_ready    = 1'b1;
    bm_arready      = 1'b0;
    slot_valid      = '0;
    for (int k = 0; k < ASM_SLOTS; k++) begin
      fresh_of[k]  = '0;
      addressed[k] = '0;
      next_beat[k] = 0;
      accepted[k].delete();
      expected[k].delete();
    end
    ar_order.delete();
    ar_cycles.delete();
    ar_ids.delete();
    last_cycles.delete();
    open_bursts     = 0;
    bursts_due      = 0;
    strays_sent     = 0;
    strays_flagged  = 0;
    beats_delivered = 0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // The slot's unit is taken as delivered once its own test has checked it.
  task automatic release_slots();
    slot_valid = '0;
    for (int k = 0; k < ASM_SLOTS; k++) begin
      fresh_of[k]  = '0;
      addressed[k] = '0;
    end
    ar_order.delete();
    ar_cycles.delete();
    ar_ids.delete();
    last_cycles.delete();
    bursts_due = 0;
  endtask

  task automatic fill(int slot, logic [7:0] fresh, logic [SLOT_WIDTH-1:0] buffer);
    unit_info_t info;
    info             = '0;
    info.requested   = 8'hff;
    info.fresh       = fresh;
    info.slot        = buffer;
    info.command_tag = 16'(test_index * 256 + slot);
    fresh_of[slot]   = fresh;
    addressed[slot]  = '0;
    bursts_due      += $countones(fresh);
    fill_valid       = 1'b1;
    fill_slot        = 3'(slot);
    fill_info        = info;
    @(negedge clk);
    fill_valid       = 1'b0;
    slot_valid[slot] = 1'b1;
    slot_info[slot]  = info;
  endtask

  task automatic wait_for_offer(int id);
    int cycles = 0;
    while (!(bm_arvalid && bm_arid == 3'(id)) && cycles < 50) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles == 50) report_error($sformatf("no AR offered for ID %0d", id));
  endtask

  task automatic wait_for_addresses(int id, logic [7:0] sectors);
    int cycles = 0;
    while ((addressed[id] & sectors) != sectors && cycles < 50) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles == 50) report_error($sformatf("ARs of ID %0d sectors %b not accepted", id, sectors));
  endtask

  // Drives one beat and returns at the falling edge after it transfers.
  task automatic send_beat(int id, logic [BEAT_WIDTH-1:0] data, logic last, logic [15:0] user);
    int cycles = 0;
    bm_rvalid = 1'b1;
    bm_rid    = 3'(id);
    bm_rdata  = data;
    bm_rresp  = 2'd0;
    bm_rlast  = last;
    bm_ruser  = user;
    while (!bm_rready && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles == 2000) report_error("read data never ready");
    @(negedge clk);
    bm_rvalid = 1'b0;
    bm_rlast  = 1'b0;
  endtask

  // The next beat of the oldest burst of this ID that AR has accepted.
  task automatic send_burst_beat(int id);
    beat_t b;
    if (accepted[id].size() == 0) begin
      report_error($sformatf("no burst of ID %0d to return", id));
      @(negedge clk);
      return;
    end
    b.sector = 3'(accepted[id][0]);
    b.beat   = 5'(next_beat[id]);
    b.data   = {$urandom(), $urandom(), $urandom(), 8'(test_index), 5'(id), 3'(b.sector), 11'd0, b.beat};
    b.last   = next_beat[id] == 31;
    b.guard  = 16'($urandom());
    expected[id].push_back(b);
    send_beat(id, b.data, b.last, b.guard);
    if (b.last) begin
      void'(accepted[id].pop_front());
      next_beat[id] = 0;
    end else begin
      next_beat[id]++;
    end
  endtask

  task automatic send_stray(int id, logic last);
    strays_sent++;
    send_beat(id, {32'hdead0000 | 32'(id), $urandom(), $urandom(), $urandom()}, last, 16'($urandom()));
  endtask

  // Returns every burst due in this test, one whole burst at a time in AR order, or beat by beat
  // from any ID with an accepted burst. Stray beats go to the IDs in strays.
  task automatic return_bursts(bit interleave, int stray_percent, int strays [$]);
    int returned = 0;
    int cycles = 0;
    while (returned < bursts_due && cycles < 20000) begin
      int candidates [$];
      int id;
      cycles++;
      if ($urandom_range(99) < 10) begin
        @(negedge clk);
        continue;
      end
      if (strays.size() != 0 && $urandom_range(99) < stray_percent) begin
        send_stray(strays[$urandom_range(strays.size() - 1)], 1'($urandom_range(1)));
        continue;
      end
      if (interleave) begin
        for (int k = 0; k < ASM_SLOTS; k++) begin
          if (accepted[k].size() != 0) candidates.push_back(k);
        end
      end else if (ar_order.size() != 0) begin
        candidates.push_back(ar_order[0]);
      end
      if (candidates.size() == 0) begin
        @(negedge clk);
        continue;
      end
      id = candidates[$urandom_range(candidates.size() - 1)];
      send_burst_beat(id);
      if (next_beat[id] == 0) begin
        returned++;
        if (!interleave) void'(ar_order.pop_front());
      end
    end
    if (returned < bursts_due) report_error($sformatf("%0d of %0d bursts returned", returned, bursts_due));
  endtask

  // Waits for every expected beat, then checks the addresses and the stray count.
  task automatic end_test(logic [7:0] check_slots);
    int cycles = 0;
    int waiting;
    ready_percent = -1;
    address_percent = -1;
    buffer_ready = 1'b1;
    do begin
      waiting = 0;
      for (int k = 0; k < ASM_SLOTS; k++) waiting += expected[k].size();
      if (waiting != 0) @(negedge clk);
      cycles++;
    end while (waiting != 0 && cycles < 3000);
    repeat (8) @(negedge clk);

    for (int k = 0; k < ASM_SLOTS; k++) begin
      if (expected[k].size() != 0) begin
        report_error($sformatf("%0d beats of slot %0d not delivered, the next sector %0d beat %0d",
                       expected[k].size(), k, expected[k][0].sector, expected[k][0].beat));
      end
      if (check_slots[k] && addressed[k] != fresh_of[k]) begin
        report_error($sformatf("slot %0d: ARs for sectors %b, fresh %b", k, addressed[k], fresh_of[k]));
      end
    end
    if (strays_flagged != strays_sent) begin
      report_error($sformatf("%0d stray beats sent, %0d flagged", strays_sent, strays_flagged));
    end
    $display("- %s: %0d beats delivered, %0d of %0d stray beats flagged, %0d errors",
             test_name, beats_delivered, strays_flagged, strays_sent, test_errors);
  endtask

  // TESTS
  // A stray beat transfers while AR offers a burst of its ID and is not yet ready. The AR
  // transfers in the next cycle and its 32 beats follow.
  task automatic offered_stray();
    begin_test("offered_stray");
    fill(2, 8'h01, 11'h155);
    wait_for_offer(2);
    @(negedge clk);
    if (!(bm_arvalid && bm_arid == 3'd2 && !bm_arready && bm_rready)) report_error("set-up: AR not offered or read data not ready");
    send_stray(2, 1'b0);
    bm_arready = 1'b1;
    @(negedge clk);
    bm_arready = 1'b0;
    repeat (32) send_burst_beat(2);
    end_test(8'h04);
  endtask

  // A stray beat transfers in the cycle of the AR handshake of a burst of its ID.
  task automatic handshake_stray();
    begin_test("handshake_stray");
    fill(3, 8'h02, 11'h2aa);
    wait_for_offer(3);
    @(negedge clk);
    if (!(bm_arvalid && bm_rready)) report_error("set-up: AR not offered or read data not ready");
    bm_arready = 1'b1;
    send_stray(3, 1'b0);
    bm_arready = 1'b0;
    if (addressed[3] != 8'h02) report_error("set-up: AR not accepted with the stray beat");
    repeat (32) send_burst_beat(3);
    end_test(8'h08);
  endtask

  // A stray beat with bm_rlast waits in the skid behind a held beat of another ID. A burst of
  // its ID is filled and accepted on AR before it reaches the head.
  task automatic queued_stray();
    begin_test("queued_stray");
    bm_arready = 1'b1;
    fill(1, 8'h01, 11'h011);
    wait_for_addresses(1, 8'h01);
    buffer_ready = 1'b0;
    send_burst_beat(1);
    send_stray(5, 1'b1);
    if (bm_rready) report_error("set-up: the stray beat is not held in the skid");
    fill(5, 8'h04, 11'h505);
    wait_for_addresses(5, 8'h04);
    buffer_ready = 1'b1;
    for (int b = 0; b < 32; b++) begin
      if (b < 31) send_burst_beat(1);
      send_burst_beat(5);
    end
    end_test(8'h22);
  endtask

  // A stray beat with bm_rlast arrives while the last beat of the only burst of its ID is held
  // at the head, and the next bursts of the ID are accepted before it leaves. Later the first
  // beat of a burst arrives while the last beat of the one before is held, and must be kept.
  task automatic stray_behind_last();
    begin_test("stray_behind_last");
    fill(4, 8'h07, 11'h404);
    wait_for_offer(4);
    bm_arready = 1'b1;
    @(negedge clk);
    bm_arready = 1'b0;
    repeat (31) send_burst_beat(4);
    @(negedge clk);
    buffer_ready = 1'b0;
    send_burst_beat(4);
    send_stray(4, 1'b1);
    if (bm_rready) report_error("set-up: the stray beat is not held in the skid");
    bm_arready = 1'b1;
    wait_for_addresses(4, 8'h07);
    bm_arready = 1'b0;
    buffer_ready = 1'b1;
    repeat (31) send_burst_beat(4);
    @(negedge clk);
    buffer_ready = 1'b0;
    send_burst_beat(4);
    send_burst_beat(4);
    if (bm_rready) report_error("set-up: the next burst's first beat is not held in the skid");
    buffer_ready = 1'b1;
    repeat (31) send_burst_beat(4);
    end_test(8'h10);
  endtask

  // Two units with AR always ready, bursts returned whole in AR order. The older unit's
  // bursts go first. The first four ARs transfer in consecutive cycles, and each later one
  // two cycles after the last beat that leaves fewer than four bursts open.
  task automatic in_order();
    begin_test("in_order");
    bm_arready = 1'b1;
    address_percent = 100;
    fill(0, 8'ha5, 11'h7a5);
    fill(6, 8'hff, 11'h066);
    ready_percent = 70;
    return_bursts(1'b0, 0, {});
    for (int i = 1; i < ar_ids.size(); i++) begin
      if (ar_ids[i] == 0 && ar_ids[i - 1] == 6) begin
        report_error($sformatf("AR %0d of the older slot 0 transferred after one of slot 6", i));
      end
    end
    for (int i = 1; i < ar_cycles.size(); i++) begin
      longint due;
      due = (i < 4) ? ar_cycles[i - 1] + 1 : last_cycles[i - 4] + 2;
      if (i >= 4 && ar_cycles[i - 1] + 1 > due) due = ar_cycles[i - 1] + 1;
      if (ar_cycles[i] != due) begin
        report_error($sformatf("AR %0d transferred at cycle %0d, expected %0d", i, ar_cycles[i], due));
      end
    end
    end_test(8'h41);
  endtask

  // Four units, two of them in slots just released, with bursts of different IDs interleaved
  // beat by beat and stray beats of the idle IDs among them.
  task automatic interleaved();
    test_name = "interleaved";
    test_index++;
    test_errors = 0;
    strays_sent = 0;
    strays_flagged = 0;
    beats_delivered = 0;
    address_percent = 50;
    ready_percent = 60;
    fill(0, 8'h3c, 11'h100);
    fill(2, 8'h81, 11'h222);
    fill(4, 8'hff, 11'h444);
    fill(6, 8'h5a, 11'h666);
    return_bursts(1'b1, 4, {1, 3, 5, 7});
    end_test(8'h55);
  endtask

  initial begin
    offered_stray();
    handshake_stray();
    queued_stray();
    stray_behind_last();
    in_order();
    release_slots();
    interleaved();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH ERROR time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
