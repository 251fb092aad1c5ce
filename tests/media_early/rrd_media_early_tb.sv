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
  localparam int FIRST_RETURN = 0;
  localparam int EARLY_RETURN = 1;
  localparam int OWN_RETURN   = 2;

  // The first form offers the second read so that its request transfers this many cycles
  // after the early return's first beat, inside that return's sector 1.
  localparam int SECTOR_ONE_OFFSET = 36;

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
  logic         bm_rready;
  logic         mt_valid;
  logic         mt_ready = 1'b1;
  logic [63:0]  mt_req;
  logic         iu_ready;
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
    .bm_rvalid    (1'b0),
    .bm_rready    (bm_rready),
    .bm_rdata     (128'd0),
    .bm_rid       (3'd0),
    .bm_rresp     (2'd0),
    .bm_rlast     (1'b0),
    .bm_ruser     (16'd0),
    .mt_valid     (mt_valid),
    .mt_ready     (mt_ready),
    .mt_req       (mt_req),
    .iu_valid     (1'b0),
    .iu_ready     (iu_ready),
    .iu_data      (76'd0),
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
  } media_beat_t;

  string           case_name;
  int              case_errors = 0;
  string           failed_cases = "";
  int              failed_count = 0;
  longint unsigned edge_count = 0;

  media_beat_t     media_queue [$];
  longint unsigned first_beat_edge [int];
  longint unsigned last_beat_edge [int];

  logic [63:0]     requests [$];
  longint unsigned request_edges [$];
  bit              read_taken = 1'b0;
  longint unsigned read_edge = 0;

  // Expected host stream of each command tag.
  logic [36:0]     expect_unit [logic [15:0]];
  logic [23:0]     expect_serial [logic [15:0]];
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
    if (data[127:120] != KIND_MEDIA) return $sformatf("data %h, no media beat", data);
    return $sformatf("return %0d (tag %h) sector %0d beat %0d", data[66:51], data[74:67], data[82:80], data[79:75]);
  endfunction

  // RETURNS
  function automatic void queue_return(logic [36:0] unit, logic [7:0] tag, int number);
    logic [23:0] serial = serial_of(tag, number);
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 32; b++) begin
        media_beat_t beat;
        beat.data   = media_beat(unit, 3'(s), 5'(b), serial);
        beat.tag    = tag;
        beat.sector = 3'(s);
        beat.last   = b == 31;
        beat.guard  = b == 31 ? media_guard(unit, 3'(s), serial) : 16'(mix64({40'(serial), 8'(s), 16'(b)}));
        beat.number = number;
        beat.index  = s * 32 + b;
        media_queue.push_back(beat);
      end
    end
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

  // HOST STREAM
  function automatic void host_beat();
    logic [15:0]  command = hs_tuser[15:0];
    int           seen;
    int           sector;
    int           beat;
    logic [127:0] expected;
    string        problem = "";
    if (!expect_unit.exists(command)) begin
      report_error($sformatf("host beat of command tag %h, which no read sent", command));
      return;
    end
    seen   = beats_seen[command];
    sector = seen / 32;
    beat   = seen % 32;
    beats_seen[command] = seen + 1;
    if (seen >= 256) begin
      report_error($sformatf("command %h: host beat %0d past the end of its unit", command, seen));
      return;
    end

    expected = media_beat(expect_unit[command], 3'(sector), 5'(beat), expect_serial[command]);
    if (hs_tdata != expected) begin
      problem = $sformatf("carries %s instead of return %0d", source_of(hs_tdata), expect_serial[command][15:0]);
    end
    if (hs_tuser[29:16] != 0 || hs_tuser[32:30] != 3'(sector) || hs_tlast != (seen == 255)) begin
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
    if (beats_seen[command] != 256)
      report_error($sformatf("completion of command %h after %0d host beats", command, beats_seen[command]));
    if (beats_wrong[command] != 0)
      report_error($sformatf("command %h delivered %0d of its 256 beats wrong, expected return %0d", command,
                             beats_wrong[command], expect_serial[command][15:0]));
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
      if (mr_valid && mr_ready) begin
        taken = media_queue.pop_front();
        if (taken.index == 0) first_beat_edge[taken.number] = edge_count;
        if (taken.index == 255) last_beat_edge[taken.number] = edge_count;
      end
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
    mt_ready = 1'b1;
    media_queue.delete();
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

  // Offers a one-unit read at this falling edge and holds it until it transfers.
  task automatic offer_read(logic [36:0] unit, logic [15:0] command, logic [23:0] serial);
    expect_unit[command]   = unit;
    expect_serial[command] = serial;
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

    case_name   = name;
    case_errors = 0;
    first_beat_edge.delete();
    last_beat_edge.delete();
    requests.delete();
    request_edges.delete();
    expect_unit.delete();
    expect_serial.delete();
    beats_seen.delete();
    beats_wrong.delete();
    completed.delete();

    if (number != 0) core_reset();
    wait_clear(ok);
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
