`timescale 1ns/1ps

// Directed bench of a unit that the host DMA takes while the other slot of its bank fills.
module rrd_bank_share_tb;
  import rrd_model_pkg::*;

  localparam int  CHAINS       = rrd_pkg::SCAN_CHAINS;
  localparam real PCLK_NS      = 20.0;
  localparam real RESET_NS     = 100.0;
  localparam int  CLEAR_LIMIT  = 2000;
  localparam int  UNIT_LIMIT   = 4000;
  localparam int  ERROR_SETTLE = 20;
  localparam int  REPORT_BEATS = 4;

  localparam bit [7:0] REG_ERROR = 8'h08;

  // Ornans-RRD plan, Host stream order: a unit's last buffer beat waits at most 9 cycles in the
  // splice for its bank, and from the acceptance of its last sector to its first beat on an
  // idle stream takes at most 16 cycles.
  localparam int READY_BOUND = 9 + 16;
  // Longest run of idle cycles allowed on hs_ from the last beat of one unit to the last beat
  // of the next one, which the DMA takes at once: a read waits at most one cycle for a buffer
  // beat into the other slot of its bank.
  localparam int HANDOVER_RUN = 1;

  // The partly fresh unit P reads sectors 0, 1, 3, 5 and 7 from the buffer and 2, 4 and 6 from
  // media, like unit U3 of the traffic that found the fault.
  localparam logic [7:0] P_FRESH = 8'hAB;
  localparam logic [7:0] P_MEDIA = 8'h54;

  // Write-path slots and landing entries of the units that the cases land.
  localparam logic [10:0] P_SLOT     = 11'd5;
  localparam logic [10:0] BLOCK_SLOT = 11'd6;    // and up, one per blocking unit
  localparam logic [10:0] Q_SLOT     = 11'd12;
  localparam int          P_LANDING  = 3;
  localparam int          BLOCK_LANDING = 4;     // and up
  localparam int          Q_LANDING  = 10;
  localparam int          BLOCKERS   = 3;

  // Media case: P's last burst is sent once this many beats of the neighbour's return are in.
  localparam int NEIGHBOUR_LEAD = 40;
  // Buffer case: P's last burst is sent this many cycles after the first beat of the unit
  // streamed before it, and the neighbour's open burst this many.
  localparam int P_BURST_AT = 150;
  localparam int Q_BURST_AT = 240;

  localparam int RET_P = 0;
  localparam int RET_M = 1;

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
    int           mark;       // beats with a mark record the edge at which they transfer
  } read_beat_t;

  typedef struct {
    logic [10:0] slot;        // write-path slot
    logic [2:0]  sector;
    logic [2:0]  id;          // assembly slot
  } burst_t;

  string           case_name;
  int              case_errors = 0;
  string           failed_cases = "";
  int              failed_count = 0;
  longint unsigned edge_count = 0;

  media_beat_t     media_queue [$];
  longint unsigned first_beat_edge [int];
  longint unsigned last_beat_edge [int];
  int              taken_count [int];

  read_beat_t      buffer_queue [$];
  logic [31:0]     read_addresses [$];
  logic [2:0]      read_ids [$];
  longint unsigned mark_edge [int];
  bit              update_taken = 1'b0;

  logic [63:0]     requests [$];
  bit              read_taken = 1'b0;

  // Expected host stream of each command tag.
  logic [36:0]     expect_unit [logic [15:0]];
  logic [23:0]     expect_serial [logic [15:0]];
  logic [7:0]      expect_mask [logic [15:0]];
  logic [7:0]      expect_fresh [logic [15:0]];
  logic [10:0]     expect_slot [logic [15:0]];
  int              beats_seen [logic [15:0]];
  int              beats_wrong [logic [15:0]];
  longint unsigned first_host_edge [logic [15:0]];
  longint unsigned last_host_edge [logic [15:0]];
  bit              completed [logic [15:0]];
  longint unsigned idle_edges [$];      // edges at which hs_ carried no beat

  function automatic void report_error(string message);
    case_errors++;
    if (case_errors <= 12) $display("BENCH ERROR %s, cycle %0d: %s", case_name, edge_count, message);
    else if (case_errors == 13) $display("- %s: further errors not printed", case_name);
  endfunction

  function automatic logic [23:0] serial_of(logic [7:0] tag, int number);
    return {tag, 16'(number)};
  endfunction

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

  // Idle edges on hs_ after from and up to through.
  function automatic int idle_between(longint unsigned from, longint unsigned through);
    int count = 0;
    foreach (idle_edges[i]) if (idle_edges[i] > from && idle_edges[i] <= through) count++;
    return count;
  endfunction

  // The longest run of consecutive idle edges on hs_ after from and up to through.
  function automatic int idle_run(longint unsigned from, longint unsigned through);
    int run = 0;
    int longest = 0;
    longint unsigned previous = 0;
    foreach (idle_edges[i]) begin
      if (idle_edges[i] <= from || idle_edges[i] > through) continue;
      run = (run > 0 && idle_edges[i] == previous + 1) ? run + 1 : 1;
      previous = idle_edges[i];
      if (run > longest) longest = run;
    end
    return longest;
  endfunction

  // RETURNS
  // A return carries the sectors of its mask in ascending order.
  function automatic void queue_return(logic [36:0] unit, logic [7:0] tag, int number, logic [7:0] mask);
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
  // One beat per cycle while the queue holds any.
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
  // Read data leaves only when a case sends it, one beat per cycle in the order sent.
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
  // Single-unit reads only. Fresh sectors carry the buffer pattern of the unit's write-path slot.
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
    if (seen == 0) first_host_edge[command] = edge_count;
    last_host_edge[command] = edge_count;
    if (seen >= total) begin
      report_error($sformatf("command %h: host beat %0d past the end of its unit", command, seen));
      return;
    end

    if (expect_fresh[command][sector]) begin
      expected = buffer_beat(expect_slot[command], 32'd0, 3'(sector), 5'(beat), expect_serial[command]);
    end else begin
      expected = media_beat(expect_unit[command], 3'(sector), 5'(beat), expect_serial[command]);
    end
    if (hs_tdata != expected) begin
      problem = $sformatf("carries %s instead of serial %h", source_of(hs_tdata), expect_serial[command]);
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
      report_error($sformatf("command %h delivered %0d of its %0d beats wrong", command, beats_wrong[command],
                             beats_seen[command]));
  endfunction

  // PORT MONITOR
  // Transfers are taken at the rising edge, where the values are those of the cycle before.
  media_beat_t taken;
  read_beat_t  sent;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n) begin
      if (rd_valid && rd_ready) read_taken = 1'b1;
      if (mt_valid && mt_ready) requests.push_back(mt_req);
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
      if (bm_rvalid && bm_rready) begin
        sent = buffer_queue.pop_front();
        if (sent.mark != 0) mark_edge[sent.mark] = edge_count;
      end
      if (iu_valid && iu_ready) update_taken = 1'b1;
      if (hs_tvalid && hs_tready) host_beat();
      else idle_edges.push_back(edge_count);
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
    requests.delete();
    read_addresses.delete();
    read_ids.delete();
    mark_edge.delete();
    expect_unit.delete();
    expect_serial.delete();
    expect_mask.delete();
    expect_fresh.delete();
    expect_slot.delete();
    beats_seen.delete();
    beats_wrong.delete();
    first_host_edge.delete();
    last_host_edge.delete();
    completed.delete();
    idle_edges.delete();

    if (number != 0) core_reset();
    wait_clear(ready);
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

  // Opens and lands the sectors of fresh for a unit at a write-path slot.
  task automatic land(int landing, logic [36:0] unit, logic [10:0] slot, logic [7:0] fresh, output bit ok);
    index_update(open_update(landing, unit, slot, fresh, 13'd0), ok);
    if (!ok) return;
    step(8);
    index_update(land_update(landing, 0, unit[36:9], slot, fresh, 8'd0), ok);
    step(8);
  endtask

  // Offers a read of one whole unit at this falling edge and holds it until it transfers. The
  // sectors in fresh are expected from the buffer at the write-path slot.
  task automatic offer_read(logic [36:0] unit, logic [15:0] command, logic [23:0] serial, logic [7:0] fresh,
                            logic [10:0] slot);
    expect_unit[command]   = unit;
    expect_serial[command] = serial;
    expect_mask[command]   = 8'hFF;
    expect_fresh[command]  = fresh;
    expect_slot[command]   = slot;
    beats_seen[command]    = 0;
    beats_wrong[command]   = 0;
    read_taken = 1'b0;
    rd_desc  = descriptor({unit, 3'd0}, 16'd8, 3'd0, command, 21'd0);
    rd_valid = 1'b1;
    while (!read_taken) step(1);
    rd_valid = 1'b0;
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

  // Sends beats first to last - 1 of a burst of command's unit. A mark goes on beat 31 if it
  // is sent.
  function automatic void send_beats(logic [15:0] command, burst_t burst, int first, int last, int mark);
    for (int b = first; b < last; b++) begin
      read_beat_t beat;
      beat.data = buffer_beat(burst.slot, 32'd0, burst.sector, 5'(b), expect_serial[command]);
      beat.id   = burst.id;
      beat.last = b == 31;
      beat.user = b == 31 ? buffer_guard(burst.slot, 32'd0, burst.sector, expect_serial[command]) : 16'd0;
      beat.mark = b == 31 ? mark : 0;
      buffer_queue.push_back(beat);
    end
  endfunction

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

  task automatic wait_host(logic [15:0] command, int beats, output bit done);
    int waited = 0;
    while (beats_seen[command] < beats && waited < UNIT_LIMIT) begin
      step(1);
      waited++;
    end
    done = beats_seen[command] >= beats;
    if (!done) report_error($sformatf("command %h: host beat %0d not seen in %0d cycles", command, beats, UNIT_LIMIT));
  endtask

  // The assembly slots that hold a unit, read inside the design for the cases' preconditions.
  function automatic logic [7:0] slots_held();
    return dut.u_assembly.slot_valid | dut.u_assembly.slot_filling;
  endfunction

  task automatic check_errors(string when);
    logic [31:0] value;
    step(ERROR_SETTLE);
    read_error(value);
    if (value != 0) report_error($sformatf("ERROR %h %s", value, when));
  endtask

  // Waits for a read address of command's unit, the oldest such, and takes it off the list
  // without sending data.
  task automatic take_burst(logic [15:0] command, output burst_t burst, output bit ok);
    int waited = 0;
    int found = -1;
    while (found < 0 && waited < UNIT_LIMIT) begin
      foreach (read_addresses[i]) begin
        if (found < 0 && read_addresses[i][22:12] == expect_slot[command]) found = i;
      end
      if (found < 0) begin
        step(1);
        waited++;
      end
    end
    ok = found >= 0;
    if (!ok) begin
      report_error($sformatf("no buffer read address of command %h in %0d cycles", command, UNIT_LIMIT));
      return;
    end
    burst.slot   = read_addresses[found][22:12];
    burst.sector = read_addresses[found][11:9];
    burst.id     = read_ids[found];
    read_addresses.delete(found);
    read_ids.delete(found);
    if (!expect_fresh[command][burst.sector]) begin
      report_error($sformatf("buffer read of sector %0d of command %h, which is not fresh", burst.sector, command));
      ok = 1'b0;
    end
  endtask

  task automatic wait_edge(longint unsigned target);
    while (edge_count < target) step(1);
  endtask

  // Puts P in slot 0 at its first media beat and the blocking units in slots 2, 4 and 6, each
  // in an empty bank, all fresh with their bursts not answered. A later unit then finds no
  // empty bank and goes beside P, which is still filling.
  task automatic place_units(logic [36:0] base, logic [15:0] p_command, ref logic [15:0] b_command [BLOCKERS],
                             output bit ok);
    logic [7:0] p_tag;
    land(P_LANDING, base, P_SLOT, P_FRESH, ok);
    for (int k = 0; k < BLOCKERS; k++) begin
      b_command[k] = p_command + 16'(2 + k);
      if (ok) land(BLOCK_LANDING + k, base + 37'(1 + k), BLOCK_SLOT + 11'(k), 8'hFF, ok);
    end
    if (!ok) return;

    offer_read(base, p_command, 24'd0, P_FRESH, P_SLOT);
    wait_request(1, ok);
    if (!ok) return;
    p_tag = requests[0][52:45];
    expect_serial[p_command] = serial_of(p_tag, RET_P);
    if (requests[0][36:0] != base || requests[0][44:37] != P_MEDIA) begin
      report_error($sformatf("P's request %h, expected unit %h and mask %h", requests[0], base, P_MEDIA));
      ok = 1'b0;
      return;
    end
    queue_return(base, p_tag, RET_P, P_MEDIA);
    wait_taken(RET_P, 1, ok);
    if (!ok) return;
    step(4);
    for (int k = 0; k < BLOCKERS; k++) begin
      offer_read(base + 37'(1 + k), b_command[k], serial_of(8'h00, 16 + k), 8'hFF, BLOCK_SLOT + 11'(k));
    end
    step(16);
    if (slots_held() != 8'h55) begin
      report_error($sformatf("slots %b hold units, expected 01010101", slots_held()));
      ok = 1'b0;
    end
  endtask

  // MEDIA RETURN BESIDE A UNIT THAT THE DMA TAKES
  // P's first four bursts are answered. An all-media unit M then takes slot 1, beside P, at
  // its first beat, and P's last burst is sent once NEIGHBOUR_LEAD of M's beats are in. P
  // becomes complete while M's return still fills bank 0 at one beat per cycle, no other unit
  // is complete, and the DMA takes P. P's first host beat must follow its last buffer beat
  // within READY_BOUND cycles, and P must stream without an idle cycle.
  task automatic run_media_case(string name, int number);
    logic [36:0]     base = 37'h0_0500_0000 + 37'(number * 256);
    logic [36:0]     m_unit = base + 37'd8;
    logic [15:0]     p_command = 16'h1000 + 16'(number * 16);
    logic [15:0]     m_command = p_command + 16'd1;
    logic [15:0]     b_command [BLOCKERS];
    logic [7:0]      m_tag;
    burst_t          burst;
    longint unsigned ready_edge;
    longint          delay;
    int              idle;
    bit              ok;

    begin_case(name, number, ok);
    if (!ok) return;
    place_units(base, p_command, b_command, ok);
    if (!ok) return;

    for (int i = 0; i < 4; i++) begin
      take_burst(p_command, burst, ok);
      if (!ok) return;
      send_beats(p_command, burst, 0, 32, 0);
    end
    offer_read(m_unit, m_command, 24'd0, 8'h00, 11'd0);
    wait_request(2, ok);
    if (!ok) return;
    m_tag = requests[1][52:45];
    expect_serial[m_command] = serial_of(m_tag, RET_M);
    queue_return(m_unit, m_tag, RET_M, 8'hFF);
    wait_taken(RET_M, NEIGHBOUR_LEAD, ok);
    if (!ok) return;
    if (slots_held() != 8'h57) begin
      report_error($sformatf("slots %b hold units once M's return runs, expected 01010111", slots_held()));
      return;
    end

    // P's last burst
    take_burst(p_command, burst, ok);
    if (!ok) return;
    send_beats(p_command, burst, 0, 32, 1);
    wait_completion(p_command, ok);
    if (!ok) return;
    ready_edge = mark_edge[1];
    delay = longint'(first_host_edge[p_command]) - longint'(ready_edge);
    idle  = idle_between(first_host_edge[p_command], last_host_edge[p_command]);
    $display("- %s: P's last buffer beat at cycle %0d, its first host beat %0d cycles later, %0d idle cycles inside it; M's return %s",
             name, ready_edge, delay, idle,
             last_beat_edge.exists(RET_M) ? $sformatf("ended at cycle %0d", last_beat_edge[RET_M]) : "not ended");
    if (last_beat_edge.exists(RET_M) && last_beat_edge[RET_M] <= ready_edge + READY_BOUND)
      report_error("M's return ended before P could be taken, so the case did not arise");
    if (delay > READY_BOUND)
      report_error($sformatf("P's first host beat came %0d cycles after its last buffer beat, over %0d", delay, READY_BOUND));
    if (idle > 0) report_error($sformatf("P streamed with %0d idle cycles", idle));

    // every unit out
    for (int k = 0; k < BLOCKERS; k++) begin
      for (int s = 0; s < 8; s++) begin
        take_burst(b_command[k], burst, ok);
        if (!ok) return;
        send_beats(b_command[k], burst, 0, 32, 0);
      end
    end
    wait_completion(m_command, ok);
    for (int k = 0; k < BLOCKERS; k++) wait_completion(b_command[k], ok);
    check_errors("at the end of the case");
  endtask

  // BUFFER BURST BESIDE A UNIT THAT THE DMA TAKES
  // An all-fresh unit Q takes slot 1, beside P. P's first four bursts are answered and its
  // last is held. The first two blocking units get all their data but the last beat, so they
  // keep a burst open each and stay incomplete, and the third gets all of it and streams.
  // Q's first burst opens in the last place of the four. P's last burst is sent P_BURST_AT
  // cycles into the third blocking unit's stream and Q's open burst Q_BURST_AT cycles into
  // it, so the DMA takes P as that stream ends while Q's beats arrive at one per cycle. From
  // the end of the blocking unit to the end of P, no run of more than HANDOVER_RUN cycles may
  // pass on hs_ without a beat.
  task automatic run_buffer_case(string name, int number);
    logic [36:0]     base = 37'h0_0600_0000 + 37'(number * 256);
    logic [36:0]     q_unit = base + 37'd8;
    logic [15:0]     p_command = 16'h2000 + 16'(number * 16);
    logic [15:0]     q_command = p_command + 16'd1;
    logic [15:0]     b_command [BLOCKERS];
    burst_t          burst;
    burst_t          p_last;
    burst_t          q_first;
    burst_t          held [2];
    longint unsigned streamed;
    longint unsigned handover;
    int              idle;
    int              run;
    bit              ok;

    begin_case(name, number, ok);
    if (!ok) return;
    land(Q_LANDING, q_unit, Q_SLOT, 8'hFF, ok);
    if (!ok) return;
    place_units(base, p_command, b_command, ok);
    if (!ok) return;
    offer_read(q_unit, q_command, serial_of(8'h00, 32), 8'hFF, Q_SLOT);
    step(16);
    if (slots_held() != 8'h57) begin
      report_error($sformatf("slots %b hold units once Q is read, expected 01010111", slots_held()));
      return;
    end

    for (int i = 0; i < 4; i++) begin
      take_burst(p_command, burst, ok);
      if (!ok) return;
      send_beats(p_command, burst, 0, 32, 0);
    end
    take_burst(p_command, p_last, ok);
    if (!ok) return;
    for (int k = 0; k < BLOCKERS; k++) begin
      for (int s = 0; s < 8; s++) begin
        take_burst(b_command[k], burst, ok);
        if (!ok) return;
        if (k < 2 && s == 7) begin
          held[k] = burst;
          send_beats(b_command[k], burst, 0, 31, 0);
        end else begin
          send_beats(b_command[k], burst, 0, 32, 0);
        end
      end
    end
    take_burst(q_command, q_first, ok);
    if (!ok) return;
    wait_host(b_command[2], 1, ok);
    if (!ok) return;
    streamed = first_host_edge[b_command[2]];

    wait_edge(streamed + P_BURST_AT);
    send_beats(p_command, p_last, 0, 32, 1);
    wait_edge(streamed + Q_BURST_AT);
    send_beats(q_command, q_first, 0, 32, 2);
    wait_completion(p_command, ok);
    if (!ok) return;
    handover = last_host_edge[b_command[2]];
    idle = idle_between(handover, last_host_edge[p_command]);
    run  = idle_run(handover, last_host_edge[p_command]);
    $display("- %s: P's last buffer beat at cycle %0d, the stream before it ended at cycle %0d, P's first host beat at %0d and last at %0d, %0d idle cycles, at most %0d in a row; Q's open burst %s",
             name, mark_edge[1], handover, first_host_edge[p_command], last_host_edge[p_command], idle, run,
             mark_edge.exists(2) ? $sformatf("ended at cycle %0d", mark_edge[2]) : "not ended");
    if (mark_edge[1] >= handover) report_error("P was not complete when the stream before it ended, so the case did not arise");
    if (beats_seen[q_command] != 0) report_error("Q streamed before P");
    if (run > HANDOVER_RUN)
      report_error($sformatf("%0d idle cycles in a row on hs_ from the end of the stream before P to the end of P, over %0d",
                             run, HANDOVER_RUN));

    // every unit out
    for (int k = 0; k < 2; k++) send_beats(b_command[k], held[k], 31, 32, 0);
    for (int s = 1; s < 8; s++) begin
      take_burst(q_command, burst, ok);
      if (!ok) return;
      send_beats(q_command, burst, 0, 32, 0);
    end
    wait_completion(q_command, ok);
    for (int k = 0; k < BLOCKERS; k++) wait_completion(b_command[k], ok);
    check_errors("at the end of the case");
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

    run_media_case("media return beside the unit taken", number++);
    finish_case();
    run_buffer_case("buffer burst beside the unit taken", number++);
    finish_case();

    if (failed_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d cases: %s", failed_count, number, failed_cases);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL time-out in %s", case_name);
    $finish;
  end

endmodule
