`timescale 1ns/1ps

// Directed bench of a media return that starts before the request of its tag transfers.
module rrd_media_early_tb;
  import rrd_model_pkg::*;

  localparam int  CHAINS       = rrd_pkg::SCAN_CHAINS;
  localparam real PCLK_NS      = 20.0;
  localparam real RESET_NS     = 100.0;
  localparam int  CLEAR_LIMIT  = 2000;
  localparam int  UNIT_LIMIT   = 4000;
  localparam int  ERROR_SETTLE = 20;         // bit 8 is set within 9 cycles of the first beat
  localparam int  REPORT_BEATS = 4;

  localparam bit [7:0] REG_ERROR = 8'h08;

  // Return numbers, kept in the low half of each return's serial.
  localparam int FIRST_RETURN  = 0;
  localparam int EARLY_RETURN  = 1;
  localparam int OWN_RETURN    = 2;
  localparam int FRESH_RETURN  = 3;
  localparam int FOLLOW_RETURN = 4;
  localparam int OTHER_RETURN  = 8;         // and up, one per unit of the request window

  // The first form offers the second read so that its request transfers this many cycles
  // after the early return's first beat, inside that return's sector 1.
  localparam int SECTOR_ONE_OFFSET = 36;

  // The fresh unit of the stalled path reads its sector 7 from FRESH_SLOT. Its buffer burst is
  // sent when BURST_LEAD of its media beats are still to be taken, so that the hold stalls
  // last until the next return's first beat has passed every register.
  localparam logic [10:0] FRESH_SLOT    = 11'd5;
  localparam int          FRESH_LANDING = 3;
  localparam int          MEDIA_SECTORS = 7;
  localparam int          BURST_LEAD    = 16;
  localparam int          WINDOW_UNITS  = 12;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  period = 7.692;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 7.692;
    forever #(period / 2.0) clk = !clk;
  end

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = !pclk;
  end

  // DUT PORTS
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [95:0]  rd_desc = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b1;
  logic [31:0]  cpl_data;
  logic         hs_tvalid;
  logic         hs_tready = 1'b1;
  logic [127:0] hs_tdata;
  logic         hs_tlast;
  logic [2:0]   hs_tid;
  logic [33:0]  hs_tuser;
  logic         bm_arvalid;
  logic         bm_arready = 1'b1;
  logic [31:0]  bm_araddr;
  logic [2:0]   bm_arid;
  logic [7:0]   bm_arlen;
  logic [2:0]   bm_arsize;
  logic [1:0]   bm_arburst;
  logic         bm_rvalid = 1'b0;
  logic         bm_rready;
  logic [127:0] bm_rdata = '0;
  logic [2:0]   bm_rid = '0;
  logic         bm_rlast = 1'b0;
  logic [15:0]  bm_ruser = '0;
  logic         mt_valid;
  logic         mt_ready = 1'b1;
  logic [63:0]  mt_req;
  logic         iu_valid = 1'b0;
  logic         iu_ready;
  logic [75:0]  iu_data = '0;
  logic         iu_rel_valid;
  logic [10:0]  iu_rel_slot;
  logic         mr_valid = 1'b0;
  logic         mr_ready;
  logic [127:0] mr_data = '0;
  logic [7:0]   mr_tag = '0;
  logic [2:0]   mr_sector = '0;
  logic         mr_last = 1'b0;
  logic [15:0]  mr_guard = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [7:0]   apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [CHAINS-1:0] scan_out;

  rrd_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_desc      (rd_desc),
    .cpl_valid    (cpl_valid),
    .cpl_ready    (cpl_ready),
    .cpl_data     (cpl_data),
    .hs_tvalid    (hs_tvalid),
    .hs_tready    (hs_tready),
    .hs_tdata     (hs_tdata),
    .hs_tlast     (hs_tlast),
    .hs_tid       (hs_tid),
    .hs_tuser     (hs_tuser),
    .bm_arvalid   (bm_arvalid),
    .bm_arready   (bm_arready),
    .bm_araddr    (bm_araddr),
    .bm_arid      (bm_arid),
    .bm_arlen     (bm_arlen),
    .bm_arsize    (bm_arsize),
    .bm_arburst   (bm_arburst),
    .bm_rvalid    (bm_rvalid),
    .bm_rready    (bm_rready),
    .bm_rdata     (bm_rdata),
    .bm_rid       (bm_rid),
    .bm_rresp     (2'd0),
    .bm_rlast     (bm_rlast),
    .bm_ruser     (bm_ruser),
    .mt_valid     (mt_valid),
    .mt_ready     (mt_ready),
    .mt_req       (mt_req),
    .iu_valid     (iu_valid),
    .iu_ready     (iu_ready),
    .iu_data      (iu_data),
    .iu_rel_valid (iu_rel_valid),
    .iu_rel_ready (1'b1),
    .iu_rel_slot  (iu_rel_slot),
    .mr_valid     (mr_valid),
    .mr_ready     (mr_ready),
    .mr_data      (mr_data),
    .mr_tag       (mr_tag),
    .mr_sector    (mr_sector),
    .mr_last      (mr_last),
    .mr_guard     (mr_guard),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out)
  );

  // BOOKKEEPING
  typedef struct {
    logic [127:0] data;
    logic [7:0]   tag;
    logic [2:0]   sector;
    logic         last;
    logic [15:0]  guard;
    int           number;
    int           index;
    bit           final_beat;
  } media_beat_t;

  typedef struct {
    logic [127:0] data;
    logic [2:0]   id;
    logic         last;
    logic [15:0]  user;
  } read_beat_t;

  string           case_name;
  int              case_errors = 0;
  string           failed_cases = "";
  int              failed_count = 0;
  longint unsigned edge_count = 0;

  media_beat_t     media_queue [$];
  longint unsigned first_beat_edge [int];
  longint unsigned last_beat_edge [int];
  int              taken_count [int];
  int              refused_count [int];    // of the first eight beats

  read_beat_t      buffer_queue [$];
  logic [31:0]     read_addresses [$];
  logic [2:0]      read_ids [$];
  bit              update_taken = 1'b0;

  logic [63:0]     requests [$];
  longint unsigned request_edges [$];
  bit              read_taken = 1'b0;
  longint unsigned read_edge = 0;

  // Expected host stream of each command tag.
  logic [36:0]     expect_unit [logic [15:0]];
  logic [23:0]     expect_serial [logic [15:0]];
  logic [7:0]      expect_mask [logic [15:0]];
  logic [7:0]      expect_fresh [logic [15:0]];
  int              beats_seen [logic [15:0]];
  int              beats_wrong [logic [15:0]];
  bit              completed [logic [15:0]];

  function automatic void report_error(string message);
    case_errors++;
    if (case_errors <= 12) $display("BENCH ERROR %s, cycle %0d: %s", case_name, edge_count, message);
    else if (case_errors == 13) $display("- %s: further errors not printed", case_name);
  endfunction

  function automatic logic [23:0] serial_of(logic [7:0] tag, int number);
    return {tag, 16'(number)};
  endfunction

  // A media beat names its unit, sector, beat and serial in its upper bits.
  function automatic string source_of(logic [127:0] data);
    if (data[127:120] == KIND_BUFFER) return $sformatf("buffer slot %0d sector %0d beat %0d", data[119:109],
                                                       data[76:74], data[73:69]);
    if (data[127:120] != KIND_MEDIA) return $sformatf("data %h, no media beat", data);
    return $sformatf("return %0d (tag %h) sector %0d beat %0d", data[66:51], data[74:67], data[82:80], data[79:75]);
  endfunction

  function automatic int sector_of(logic [7:0] mask, int position);
    for (int s = 0; s < 8; s++) begin
      if (mask[s] && position == 0) return s;
      if (mask[s]) position--;
    end
    return 0;
  endfunction

  // RETURNS
  // A return carries the sectors of its mask in ascending order.
  function automatic void queue_return(logic [36:0] unit, logic [7:0] tag, int number, logic [7:0] mask = 8'hFF);
    logic [23:0] serial = serial_of(tag, number);
    int          index = 0;
    for (int s = 0; s < 8; s++) begin
      if (!mask[s]) continue;
      for (int b = 0; b < 32; b++) begin
        media_beat_t beat;
        beat.data       = media_beat(unit, 3'(s), 5'(b), serial);
        beat.tag        = tag;
        beat.sector     = 3'(s);
        beat.last       = b == 31;
        beat.guard      = b == 31 ? media_guard(unit, 3'(s), serial) : 16'(mix64({40'(serial), 8'(s), 16'(b)}));
        beat.number     = number;
        beat.index      = index++;
        beat.final_beat = 1'b0;
        media_queue.push_back(beat);
      end
    end
    media_queue[media_queue.size() - 1].final_beat = 1'b1;
  endfunction

  // MEDIA DRIVER
  // Runs just after the falling edge, after the test sequence, so that a return queued at a
  // falling edge is offered for the next rising edge.
  always @(negedge clk) begin
    #0.01;
    if (rst_n && media_queue.size() != 0) begin
      mr_valid  = 1'b1;
      mr_data   = media_queue[0].data;
      mr_tag    = media_queue[0].tag;
      mr_sector = media_queue[0].sector;
      mr_last   = media_queue[0].last;
      mr_guard  = media_queue[0].guard;
    end else begin
      mr_valid = 1'b0;
    end
  end

  // BUFFER MANAGER
  // Read data leaves only when a case sends a burst, from the oldest read address.
  always @(negedge clk) begin
    #0.01;
    if (rst_n && buffer_queue.size() != 0) begin
      bm_rvalid = 1'b1;
      bm_rdata  = buffer_queue[0].data;
      bm_rid    = buffer_queue[0].id;
      bm_rlast  = buffer_queue[0].last;
      bm_ruser  = buffer_queue[0].user;
    end else begin
      bm_rvalid = 1'b0;
    end
  end

  // HOST STREAM
  // Single-unit reads only. Fresh sectors carry the buffer pattern of FRESH_SLOT.
  function automatic void host_beat();
    logic [15:0]  command = hs_tuser[15:0];
    int           seen;
    int           total;
    int           sector;
    int           beat;
    logic [127:0] expected;
    string        problem = "";
    if (!expect_unit.exists(command)) begin
      report_error($sformatf("host beat of command tag %h, which no read sent", command));
      return;
    end
    seen   = beats_seen[command];
    total  = 32 * $countones(expect_mask[command]);
    sector = sector_of(expect_mask[command], seen / 32);
    beat   = seen % 32;
    beats_seen[command] = seen + 1;
    if (seen >= total) begin
      report_error($sformatf("command %h: host beat %0d past the end of its unit", command, seen));
      return;
    end

    if (expect_fresh[command][sector]) begin
      expected = buffer_beat(FRESH_SLOT, 32'd0, 3'(sector), 5'(beat), expect_serial[command]);
    end else begin
      expected = media_beat(expect_unit[command], 3'(sector), 5'(beat), expect_serial[command]);
    end
    if (hs_tdata != expected) begin
      problem = $sformatf("carries %s instead of return %0d", source_of(hs_tdata), expect_serial[command][15:0]);
    end
    if (hs_tuser[29:16] != 0 || hs_tuser[32:30] != 3'(sector) || hs_tlast != (seen == total - 1)) begin
      problem = {problem, problem == "" ? "" : ", ", $sformatf("has unit index %0d, sector %0d and last %0d",
                                                             hs_tuser[29:16], hs_tuser[32:30], hs_tlast)};
    end
    if (hs_tuser[33]) problem = {problem, problem == "" ? "" : ", ", "is flagged bad"};
    if (problem != "") begin
      beats_wrong[command]++;
      if (beats_wrong[command] <= REPORT_BEATS) begin
        report_error($sformatf("command %h sector %0d beat %0d %s", command, sector, beat, problem));
      end
    end
  endfunction

  function automatic void completion();
    logic [15:0] command = cpl_data[15:0];
    if (!expect_unit.exists(command) || completed.exists(command)) begin
      report_error($sformatf("completion %h for no outstanding read", cpl_data));
      return;
    end
    completed[command] = 1'b1;
    if (cpl_data[31:16] != 16'h0000) report_error($sformatf("completion %h carries flags", cpl_data));
    if (beats_seen[command] != 32 * $countones(expect_mask[command]))
      report_error($sformatf("completion of command %h after %0d host beats", command, beats_seen[command]));
    if (beats_wrong[command] != 0)
      report_error($sformatf("command %h delivered %0d of its %0d beats wrong, expected return %0d", command,
                             beats_wrong[command], beats_seen[command], expect_serial[command][15:0]));
  endfunction

  // PORT MONITOR
  // Transfers are taken at the rising edge, where the values are those of the cycle before.
  media_beat_t taken;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (rd_valid && rd_ready) begin
        read_taken = 1'b1;
        read_edge  = edge_count;
      end
      if (mt_valid && mt_ready) begin
        requests.push_back(mt_req);
        request_edges.push_back(edge_count);
      end
      if (mr_valid && !mr_ready && media_queue[0].index < 8) refused_count[media_queue[0].number]++;
      if (mr_valid && mr_ready) begin
        taken = media_queue.pop_front();
        taken_count[taken.number] = taken.index + 1;
        if (taken.index == 0) first_beat_edge[taken.number] = edge_count;
        if (taken.final_beat) last_beat_edge[taken.number] = edge_count;
      end
      if (bm_arvalid && bm_arready) begin
        read_addresses.push_back(bm_araddr);
        read_ids.push_back(bm_arid);
      end
      if (bm_rvalid && bm_rready) void'(buffer_queue.pop_front());
      if (iu_valid && iu_ready) update_taken = 1'b1;
      if (hs_tvalid && hs_tready) host_beat();
      if (cpl_valid && cpl_ready) completion();
    end
  end

  // APB
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge pclk);
    #0.1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) report_error($sformatf("APB access to %h not done after 200 cycles", address));
    else if (apb_pslverr !== 1'b0) report_error($sformatf("APB access to %h ends with pslverr", address));
    @(posedge pclk);
    #0.1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_error(output logic [31:0] value);
    apb_access(1'b0, REG_ERROR, 32'd0, value);
  endtask

  // SEQUENCE STEPS
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset();
    step(1);
    rst_n = 1'b0;
    rd_valid = 1'b0;
    iu_valid = 1'b0;
    mt_ready = 1'b1;
    media_queue.delete();
    buffer_queue.delete();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic wait_clear(output bit ready);
    int waited = 0;
    step(1);
    while (rd_ready !== 1'b1 && waited < CLEAR_LIMIT) begin
      step(1);
      waited++;
    end
    ready = rd_ready === 1'b1;
    if (!ready) report_error($sformatf("rd_ready still low %0d cycles after the core reset", CLEAR_LIMIT));
    step(4);
  endtask

  // Clears the bookkeeping and, after the first case, resets the core.
  task automatic begin_case(string name, int number, output bit ready);
    case_name   = name;
    case_errors = 0;
    first_beat_edge.delete();
    last_beat_edge.delete();
    taken_count.delete();
    refused_count.delete();
    requests.delete();
    request_edges.delete();
    read_addresses.delete();
    read_ids.delete();
    expect_unit.delete();
    expect_serial.delete();
    expect_mask.delete();
    expect_fresh.delete();
    beats_seen.delete();
    beats_wrong.delete();
    completed.delete();

    if (number != 0) core_reset();
    wait_clear(ready);
  endtask

  // Offers a read inside one unit at this falling edge and holds it until it transfers. The
  // sectors in fresh are expected from the buffer.
  task automatic offer_read(logic [36:0] unit, logic [15:0] command, logic [23:0] serial, int first = 0,
                            int count = 8, logic [7:0] fresh = 8'h00);
    expect_unit[command]   = unit;
    expect_serial[command] = serial;
    expect_mask[command]   = requested_mask({unit, 3'(first)}, 16'(count), unit);
    expect_fresh[command]  = fresh;
    beats_seen[command]    = 0;
    beats_wrong[command]   = 0;
    read_taken = 1'b0;
    rd_desc  = descriptor({unit, 3'(first)}, 16'(count), 3'd0, command, 21'd0);
    rd_valid = 1'b1;
    while (!read_taken) step(1);
    rd_valid = 1'b0;
  endtask

  task automatic index_update(update_t data, output bit taken);
    int waited = 0;
    update_taken = 1'b0;
    iu_data  = data;
    iu_valid = 1'b1;
    while (!update_taken && waited < CLEAR_LIMIT) begin
      step(1);
      waited++;
    end
    iu_valid = 1'b0;
    taken = update_taken;
    if (!taken) report_error($sformatf("index update %h not taken in %0d cycles", data, CLEAR_LIMIT));
  endtask

  // Sends the burst of the oldest read address, beat after beat.
  task automatic send_burst(logic [23:0] serial, output bit sent);
    logic [10:0] slot;
    logic [2:0]  sector;
    int          waited = 0;
    while (read_addresses.size() == 0 && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    sent = read_addresses.size() != 0;
    if (!sent) begin
      report_error("no buffer read address");
      return;
    end
    slot   = read_addresses[0][22:12];
    sector = read_addresses[0][11:9];
    if (slot != FRESH_SLOT) report_error($sformatf("buffer read of slot %0d, expected %0d", slot, FRESH_SLOT));
    for (int b = 0; b < 32; b++) begin
      read_beat_t beat;
      beat.data = buffer_beat(slot, 32'd0, sector, 5'(b), serial);
      beat.id   = read_ids[0];
      beat.last = b == 31;
      beat.user = b == 31 ? buffer_guard(slot, 32'd0, sector, serial) : 16'd0;
      buffer_queue.push_back(beat);
    end
    void'(read_addresses.pop_front());
    void'(read_ids.pop_front());
  endtask

  task automatic wait_request(int count, output bit arrived);
    int waited = 0;
    while (requests.size() < count && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    arrived = requests.size() >= count;
    if (!arrived) report_error($sformatf("map-table request %0d never transferred", count));
  endtask

  task automatic wait_completion(logic [15:0] command, output bit done);
    int waited = 0;
    while (!completed.exists(command) && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    done = completed.exists(command);
    if (!done) report_error($sformatf("command %h got %0d host beats and no completion in %0d cycles", command,
                                      beats_seen[command], UNIT_LIMIT));
  endtask

  task automatic wait_taken(int number, int count, output bit done);
    int waited = 0;
    while (!(taken_count.exists(number) && taken_count[number] >= count) && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    done = taken_count.exists(number) && taken_count[number] >= count;
    if (!done) report_error($sformatf("return %0d: beat %0d not taken on mr_ in %0d cycles", number, count, UNIT_LIMIT));
  endtask

  // Returns at the falling edge before the rising edge that takes the first beat of a return.
  task automatic wait_offered(int number, output bit done);
    int waited = 0;
    while (!(media_queue.size() != 0 && media_queue[0].number == number && media_queue[0].index == 0 &&
             mr_ready === 1'b1) && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    done = waited < UNIT_LIMIT;
    if (!done) report_error($sformatf("return %0d not offered with mr_ready high in %0d cycles", number, UNIT_LIMIT));
  endtask

  task automatic wait_return(int number, output bit done);
    int waited = 0;
    while (!last_beat_edge.exists(number) && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    done = last_beat_edge.exists(number);
    if (!done) report_error($sformatf("return %0d not taken on mr_ in %0d cycles", number, UNIT_LIMIT));
  endtask

  // CASE
  // From reset and the index clear, a first unit takes tracker entry 0 and is delivered. An
  // early return with the tag that entry 0 gets next then starts, and a second unit takes
  // that entry while it arrives. With held set, the second request is offered before the
  // early return and transfers offset cycles after its first beat. A return whose first
  // beat transfers after the request is the unit's own and binds. One whose first beat
  // transfers in the request's cycle or before it is early and is dropped whole, and the
  // unit then takes its data from a later return of the same tag.
  task automatic run_case(string name, bit held, int offset, int number);
    logic [36:0]     first_unit = 37'h0_0200_0000 + 37'(number * 64);
    logic [36:0]     second_unit = first_unit + 37'd1;
    logic [15:0]     first_command = 16'hA000 + 16'(number);
    logic [15:0]     second_command = 16'hB000 + 16'(number);
    logic [7:0]      first_tag;
    logic [7:0]      early_tag;
    logic [31:0]     error_value;
    longint unsigned latency;
    longint unsigned early_edge;
    longint unsigned request_edge;
    longint          measured;
    bit              bound = held && offset < 0;
    bit              ok;

    begin_case(name, number, ok);
    if (!ok) return;

    // first unit
    offer_read(first_unit, first_command, 24'd0);
    latency = read_edge;
    wait_request(1, ok);
    if (!ok) return;
    latency = request_edges[0] - latency;

    // The generation after a reset is not specified, so the tag that entry 0 gets next is
    // taken from the first request with its generation bit flipped.
    first_tag = requests[0][52:45];
    early_tag = first_tag ^ 8'h80;
    expect_serial[first_command] = serial_of(first_tag, FIRST_RETURN);
    if (requests[0][36:0] != first_unit || requests[0][44:37] != 8'hFF || first_tag[6:0] != 7'd0) begin
      report_error($sformatf("first request %h, expected unit %h, mask ff and entry 0", requests[0], first_unit));
      return;
    end
    queue_return(first_unit, first_tag, FIRST_RETURN);
    wait_completion(first_command, ok);
    if (!ok) return;
    step(8);

    // early return and second unit
    if (held) begin
      mt_ready = 1'b0;
      offer_read(second_unit, second_command, serial_of(early_tag, bound ? EARLY_RETURN : OWN_RETURN));
      while (!mt_valid) step(1);
      step(3);
      if (offset < 0) begin
        mt_ready = 1'b1;
        step(1);
      end
      if (mr_ready !== 1'b1) report_error("mr_ready low before the early return");
      queue_return(second_unit, early_tag, EARLY_RETURN);
      if (offset >= 0) begin
        step(offset);
        mt_ready = 1'b1;
      end
    end else begin
      queue_return(second_unit, early_tag, EARLY_RETURN);
      early_edge = edge_count + 1;
      while (edge_count + 1 + latency < early_edge + SECTOR_ONE_OFFSET) step(1);
      offer_read(second_unit, second_command, serial_of(early_tag, OWN_RETURN));
    end
    wait_request(2, ok);
    if (!ok) return;
    wait_return(EARLY_RETURN, ok);
    if (!ok) return;

    // the scenario as it happened
    request_edge = request_edges[1];
    early_edge   = first_beat_edge[EARLY_RETURN];
    measured     = longint'(request_edge) - longint'(early_edge);
    $display("- %s: second request %h transferred %0d cycles after the early return's first beat, expected %s",
             name, requests[1], measured, bound ? "bound" : "dropped");
    if (requests[1][52:45] != early_tag || requests[1][36:0] != second_unit) begin
      report_error($sformatf("second request %h, expected unit %h with tag %h", requests[1], second_unit, early_tag));
      return;
    end
    if (held && measured != offset) begin
      report_error($sformatf("second request transferred at offset %0d, not %0d", measured, offset));
      return;
    end
    if (!held && (measured < 32 || measured > 63)) begin
      report_error($sformatf("second request transferred at offset %0d, outside sector 1", measured));
      return;
    end

    // flags of the early return
    step(ERROR_SETTLE);
    read_error(error_value);
    if (error_value != (bound ? 32'h0 : 32'h100)) begin
      report_error($sformatf("ERROR %h after the early return, expected %h", error_value, bound ? 32'h0 : 32'h100));
    end
    if (error_value != 0) begin
      apb_access(1'b1, REG_ERROR, error_value, error_value);
      read_error(error_value);
      if (error_value != 0) report_error($sformatf("ERROR %h after it was written with its own value", error_value));
    end

    // own return
    if (!bound) begin
      step(1);
      queue_return(second_unit, early_tag, OWN_RETURN);
      wait_return(OWN_RETURN, ok);
    end
    wait_completion(second_command, ok);
    step(ERROR_SETTLE);
    read_error(error_value);
    if (error_value != 0) report_error($sformatf("ERROR %h after the unit's own return", error_value));
  endtask

  // STALLED PATH
  // A fresh unit takes sectors 0 to 6 from media and sector 7 from the buffer. Each beat of
  // its buffer burst waits for the bank that its media beats use, so the splice holds the
  // media path every other cycle and the next return's first beat passes through the spare
  // registers too. That return is the second unit's own while requests for other entries
  // transfer in every cycle from its first beat on, and must bind. With early set it is an
  // early return of the second unit's tag, whose request transfers offset cycles after its
  // first beat, and must be dropped.
  task automatic run_stall_case(string name, bit early, int offset, int number);
    logic [36:0]     fresh_unit = 37'h0_0300_0000 + 37'(number * 64);
    logic [36:0]     second_unit = fresh_unit + 37'd1;
    logic [15:0]     fresh_command = 16'hC000 + 16'(number);
    logic [15:0]     second_command = 16'hD000 + 16'(number);
    logic [15:0]     other_command = 16'hE000 + 16'(number * 16);
    logic [7:0]      fresh_tag;
    logic [7:0]      second_tag;
    logic [31:0]     error_value;
    int              second_return = early ? EARLY_RETURN : OWN_RETURN;
    int              requested = early ? 2 : 2 + WINDOW_UNITS;
    longint          first_offset;
    longint          last_offset;
    bit              ok;

    begin_case(name, number, ok);
    if (!ok) return;

    // sector 7 of the fresh unit in the index
    index_update(open_update(FRESH_LANDING, fresh_unit, FRESH_SLOT, 8'h80, 13'd0), ok);
    if (!ok) return;
    step(8);
    index_update(land_update(FRESH_LANDING, 0, fresh_unit[36:9], FRESH_SLOT, 8'h80, 8'd0), ok);
    if (!ok) return;
    step(8);

    offer_read(fresh_unit, fresh_command, 24'd0, 0, 8, 8'h80);
    wait_request(1, ok);
    if (!ok) return;
    fresh_tag = requests[0][52:45];
    expect_serial[fresh_command] = serial_of(fresh_tag, FRESH_RETURN);
    if (requests[0][36:0] != fresh_unit || requests[0][44:37] != 8'h7F) begin
      report_error($sformatf("fresh unit's request %h, expected unit %h and mask 7f", requests[0], fresh_unit));
      return;
    end

    // second unit, and the other requests held
    if (early) begin
      queue_return(fresh_unit, fresh_tag, FRESH_RETURN, 8'h7F);
      wait_taken(FRESH_RETURN, 1, ok);
      if (!ok) return;
      step(4);
      mt_ready   = 1'b0;
      second_tag = fresh_tag ^ 8'h80;
      offer_read(second_unit, second_command, serial_of(second_tag, OWN_RETURN));
      while (!mt_valid) step(1);
      queue_return(second_unit, second_tag, EARLY_RETURN);
    end else begin
      offer_read(second_unit, second_command, 24'd0);
      wait_request(2, ok);
      if (!ok) return;
      second_tag = requests[1][52:45];
      expect_serial[second_command] = serial_of(second_tag, OWN_RETURN);
      mt_ready = 1'b0;
      for (int i = 0; i < WINDOW_UNITS; i++) begin
        offer_read(second_unit + 37'(1 + i), other_command + 16'(i), 24'd0, 0, 1);
      end
      while (!mt_valid) step(1);
      queue_return(fresh_unit, fresh_tag, FRESH_RETURN, 8'h7F);
      queue_return(second_unit, second_tag, OWN_RETURN);
    end

    // hold stalls
    wait_taken(FRESH_RETURN, MEDIA_SECTORS * 32 - BURST_LEAD, ok);
    if (!ok) return;
    send_burst(expect_serial[fresh_command], ok);
    if (!ok) return;

    // requests against the first beat
    wait_offered(second_return, ok);
    if (!ok) return;
    if (early) step(offset);
    mt_ready = 1'b1;
    wait_request(requested, ok);
    if (!ok) return;
    wait_taken(second_return, 1, ok);
    if (!ok) return;
    first_offset = longint'(request_edges[early ? 1 : 2]) - longint'(first_beat_edge[second_return]);
    last_offset  = longint'(request_edges[requested - 1]) - longint'(first_beat_edge[second_return]);
    if (early) begin
      $display("- %s: request %h transferred %0d cycles after the early return's first beat, expected dropped",
               name, requests[1], first_offset);
      if (requests[1][52:45] != second_tag || requests[1][36:0] != second_unit) begin
        report_error($sformatf("second request %h, expected unit %h with tag %h", requests[1], second_unit, second_tag));
        return;
      end
      if (first_offset != offset) report_error($sformatf("request transferred at offset %0d, not %0d", first_offset, offset));
    end else begin
      $display("- %s: %0d other requests transferred %0d to %0d cycles after the second return's first beat, expected bound",
               name, WINDOW_UNITS, first_offset, last_offset);
      if (first_offset != 0 || last_offset != WINDOW_UNITS - 1)
        report_error($sformatf("other requests at offsets %0d to %0d, not 0 to %0d", first_offset, last_offset, WINDOW_UNITS - 1));
      for (int i = 0; i < WINDOW_UNITS; i++) begin
        logic [7:0] tag = requests[2 + i][52:45];
        expect_serial[other_command + 16'(i)] = serial_of(tag, OTHER_RETURN + i);
        queue_return(second_unit + 37'(1 + i), tag, OTHER_RETURN + i, 8'h01);
      end
    end

    // early return flagged, then the unit's own
    if (early) begin
      wait_return(EARLY_RETURN, ok);
      if (!ok) return;
      step(ERROR_SETTLE);
      read_error(error_value);
      if (error_value != 32'h100) report_error($sformatf("ERROR %h after the early return, expected 100", error_value));
      if (error_value != 0) apb_access(1'b1, REG_ERROR, error_value, error_value);
      queue_return(second_unit, second_tag, OWN_RETURN);
    end

    wait_completion(fresh_command, ok);
    wait_completion(second_command, ok);
    if (!refused_count.exists(second_return)) report_error("mr_ready never fell behind the second return's first beat");
    if (!early) begin
      for (int i = 0; i < WINDOW_UNITS; i++) wait_completion(other_command + 16'(i), ok);
    end
    step(ERROR_SETTLE);
    read_error(error_value);
    if (error_value != 0) report_error($sformatf("ERROR %h at the end of the case", error_value));
  endtask

  // DROPPED RETURN, THEN ANOTHER TAG
  // The early return of a unit with sectors 0 to 3 is followed at once by the return of
  // another unit with sectors 4 to 7. The second return starts at a higher sector than the
  // dropped one's last, and must still bind, because its tag differs.
  task automatic run_follow_case(string name, int number);
    logic [36:0] first_unit = 37'h0_0400_0000 + 37'(number * 64);
    logic [36:0] follow_unit = first_unit + 37'd1;
    logic [36:0] second_unit = first_unit + 37'd2;
    logic [15:0] first_command = 16'hA000 + 16'(number);
    logic [15:0] follow_command = 16'hF000 + 16'(number);
    logic [15:0] second_command = 16'hB000 + 16'(number);
    logic [7:0]  first_tag;
    logic [7:0]  follow_tag;
    logic [7:0]  early_tag;
    logic [31:0] error_value;
    bit          ok;

    begin_case(name, number, ok);
    if (!ok) return;

    offer_read(first_unit, first_command, 24'd0);
    wait_request(1, ok);
    if (!ok) return;
    first_tag = requests[0][52:45];
    expect_serial[first_command] = serial_of(first_tag, FIRST_RETURN);
    offer_read(follow_unit, follow_command, 24'd0, 4, 4);
    wait_request(2, ok);
    if (!ok) return;
    follow_tag = requests[1][52:45];
    expect_serial[follow_command] = serial_of(follow_tag, FOLLOW_RETURN);
    if (requests[1][44:37] != 8'hF0) begin
      report_error($sformatf("following unit's request %h, expected mask f0", requests[1]));
      return;
    end

    // The first unit's bind frees its entry for the early unit.
    queue_return(first_unit, first_tag, FIRST_RETURN);
    wait_taken(FIRST_RETURN, 1, ok);
    if (!ok) return;
    step(4);
    mt_ready  = 1'b0;
    early_tag = first_tag ^ 8'h80;
    offer_read(second_unit, second_command, serial_of(early_tag, OWN_RETURN), 0, 4);
    while (!mt_valid) step(1);
    queue_return(second_unit, early_tag, EARLY_RETURN, 8'h0F);
    queue_return(follow_unit, follow_tag, FOLLOW_RETURN, 8'hF0);
    wait_taken(EARLY_RETURN, SECTOR_ONE_OFFSET, ok);
    if (!ok) return;
    mt_ready = 1'b1;
    wait_request(3, ok);
    if (!ok) return;
    if (requests[2][52:45] != early_tag || requests[2][44:37] != 8'h0F) begin
      report_error($sformatf("early unit's request %h, expected tag %h and mask 0f", requests[2], early_tag));
      return;
    end

    wait_return(FOLLOW_RETURN, ok);
    if (!ok) return;
    step(ERROR_SETTLE);
    read_error(error_value);
    if (error_value != 32'h100) report_error($sformatf("ERROR %h after the early return, expected 100", error_value));
    if (error_value != 0) apb_access(1'b1, REG_ERROR, error_value, error_value);
    queue_return(second_unit, early_tag, OWN_RETURN, 8'h0F);

    wait_completion(first_command, ok);
    wait_completion(follow_command, ok);
    wait_completion(second_command, ok);
    step(ERROR_SETTLE);
    read_error(error_value);
    if (error_value != 0) report_error($sformatf("ERROR %h at the end of the case", error_value));
  endtask

  task automatic finish_case();
    if (case_errors == 0) begin
      $display("- %s: ok", case_name);
    end else begin
      failed_count++;
      failed_cases = {failed_cases, failed_cases == "" ? "" : ", ", case_name};
    end
  endtask

  // RUN
  // Both resets fall before the first clock edge, since a reset that is low from time 0
  // gives no edge to the asynchronous reset of the synchronizers.
  int number = 0;

  initial begin
    #0.5;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;

    run_case("request in sector 1", 1'b0, SECTOR_ONE_OFFSET, number++);
    finish_case();
    for (int offset = -1; offset <= 6; offset++) begin
      run_case($sformatf("held request at offset %0d", offset), 1'b1, offset, number++);
      finish_case();
    end
    run_follow_case("another tag after a dropped return", number++);
    finish_case();
    run_stall_case("stalled path, other requests", 1'b0, 0, number++);
    finish_case();
    for (int offset = 0; offset <= 6; offset++) begin
      run_stall_case($sformatf("stalled path, held request at offset %0d", offset), 1'b1, offset, number++);
      finish_case();
    end

    if (failed_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d cases: %s", failed_count, number, failed_cases);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
