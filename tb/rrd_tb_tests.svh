  // EDGES
  // Test code samples 100 ps after an edge, when every register of that edge has settled,
  // so that the order of waking processes at the edge cannot change what it sees.
  task automatic tick(int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic ptick(int count);
    repeat (count) begin
      @(posedge pclk);
      #0.1;
    end
  endtask

  // BENCH STATE
  rrd_random test_random = null;
  rrd_random apb_random = null;
  bit [9:0] irq_enable = 10'h000;
  longint unsigned cycle_limit = 400000;
  longint unsigned stall_limit = 40000;
  bit finishing = 1'b0;

  // RUN END
  function automatic void finish_run();
    finishing = 1'b1;
    if (sb.errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", sb.errors);
    end
    $finish;
  endfunction

  // WATCHDOG
  always @(posedge clk) begin
    if (!finishing) begin
      if (cycle > cycle_limit) begin
        sb.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end else if (sb.outstanding() != 0 && cycle > sb.last_progress + stall_limit) begin
        sb.fail($sformatf("watchdog: no transfer for %0d cycles with %0d descriptors outstanding", stall_limit,
                          sb.outstanding()));
        finish_run();
      end else if (sb.errors >= ERROR_LIMIT) begin
        $display("rrd_tb: stopping after %0d errors", sb.errors);
        finish_run();
      end
    end
  end

  // RESETS
  // Both resets are asserted between clock edges of their own domain.
  task automatic core_reset(real length_ns);
    @(posedge clk);
    #(0.5 + real'(test_random.range(0, 1000)) / 1000.0 * (period - 1.0));
    rst_n = 1'b0;
    core_up = 0;
    sb.core_reset();
    irq_enable = 0;
    #(length_ns);
    rst_n = 1'b1;
    core_up = 1;
  endtask

  task automatic wait_clear();
    int waited = 0;
    tick(1);
    while (!(rd_ready === 1'b1 && iu_ready === 1'b1)) begin
      tick(1);
      waited++;
      if (waited == 2000) begin
        sb.fail("rd_ready and iu_ready still low 2000 cycles after the core reset");
        return;
      end
    end
    tick(2);
  endtask

  // Both resets assert before the first clock edge, so a random start state never runs
  // unreset logic.
  task automatic power_up(bit random_start);
    clk_run = 1'b1;
    pclk_run = 1'b1;
    #(0.5 + real'(test_random.range(0, 2000)) / 1000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_up = 0;
    apb_up = 0;
    sb.core_reset();
    fork
      begin
        #(random_start ? RESET_MIN_NS : 100.0);
        release_both();
      end
      // A reset that is already low when the simulation starts acts at the first edge of
      // each clock, so checks start after both.
      begin
        fork
          @(posedge clk);
          @(posedge pclk);
        join
        #0.1;
        checks_on = 1;
      end
    join
    wait_clear();
  endtask

  // A lone reset from the start state. The other domain is reset first while the clock of
  // the domain under test stands, so that no unreset logic runs, and the reset under test
  // then acts alone, at minimum length, with both clocks running.
  task automatic power_up_core();
    pclk_run = 1'b1;
    #(0.5 + real'(test_random.range(0, 2000)) / 1000.0);
    presetn = 1'b0;
    #(100.0);
    presetn = 1'b1;
    apb_up = 1;
    ptick(4);

    $display("rrd_tb: core start state at the ports: controls %b, cpl_data %h, mt_req %h, bm_araddr %h",
             {rd_ready, cpl_valid, hs_tvalid, bm_arvalid, bm_rready, mt_valid, iu_ready, iu_rel_valid, mr_ready},
             cpl_data, mt_req, bm_araddr);
    rst_n = 1'b0;
    sb.core_reset();
    clk_run = 1'b1;
    fork
      begin
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        core_up = 1;
      end
      // apb_irq follows the core's start state until the reset has passed its synchronizer
      begin
        fork
          @(posedge clk);
          repeat (3) @(posedge pclk);
        join
        #0.1;
        checks_on = 1;
        if (apb_irq !== 1'b0) sb.fail("apb_irq high three pclk edges into the core reset from the start state");
      end
    join
    wait_clear();
  endtask

  // The core leaves reset while the APB domain still holds its start state, so the crossing
  // may carry out one access that the APB side never made. Every writable core register is
  // set again after the APB reset, as software does after its own reset.
  task automatic power_up_apb();
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;

    clk_run = 1'b1;
    #(0.5 + real'(test_random.range(0, 2000)) / 1000.0);
    rst_n = 1'b0;
    sb.core_reset();
    #(100.0);
    rst_n = 1'b1;
    core_up = 1;
    tick(test_random.range(0, 12));

    $display("rrd_tb: APB start state at the ports: pready %b, pslverr %b, prdata %h, irq %b", apb_pready, apb_pslverr,
             apb_prdata, apb_irq);
    presetn = 1'b0;
    pclk_run = 1'b1;
    fork
      begin
        #(RESET_MIN_NS);
        presetn = 1'b1;
        apb_up = 1;
        u_apb.access(1'b0, REG_ID, 0, 0, value, error, waits, abandoned);
        if (error || abandoned || value != {16'h5244, 8'h01, 8'(T)})
          sb.fail($sformatf("APB reset from the start state: first access reads ID %h, error %0d abandoned %0d", value,
                            error, abandoned));
      end
      begin
        @(posedge pclk);
        #0.1;
        checks_on = 1;
      end
    join
    wait_clear();

    register_write(REG_ERROR, 32'hFFFF_FFFF);
    register_write(REG_IRQ_ENABLE, 32'h0);
    register_write(REG_CORRECTED, 32'h0);
    register_write(REG_UNITS, 32'h0);
    register_write(REG_HITS, 32'h0);
    register_write(REG_INJECT, 32'h0);
    expect_register(REG_ERROR, 32'h0, "ERROR after the APB reset from the start state");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset from the start state");
    expect_register(REG_CORRECTED, 32'h0, "CORRECTED after the APB reset from the start state");
    expect_register(REG_UNITS, 32'h0, "UNITS after the APB reset from the start state");
    expect_register(REG_HITS, 32'h0, "HITS after the APB reset from the start state");
    expect_register(REG_INJECT, 32'h0, "INJECT after the APB reset from the start state");
  endtask

  // The second reset releases after a random delay, either domain first.
  task automatic release_both();
    real delay = real'(test_random.range(0, 40000)) / 1000.0;
    if (test_random.chance(50)) begin
      rst_n = 1'b1;
      core_up = 1;
      #(delay);
      presetn = 1'b1;
      apb_up = 1;
    end else begin
      presetn = 1'b1;
      apb_up = 1;
      #(delay);
      rst_n = 1'b1;
      core_up = 1;
    end
  endtask

  // REGISTER ACCESS
  task automatic register_read(bit [7:0] address, output bit [31:0] value);
    bit error;
    int waits;
    bit abandoned;
    u_apb.access(1'b0, address, 32'h0, -1, value, error, waits, abandoned);
    if (abandoned || error) sb.fail($sformatf("APB read of %h: error %0d abandoned %0d", address, error, abandoned));
  endtask

  task automatic register_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] data;
    bit error;
    int waits;
    bit abandoned;
    u_apb.access(1'b1, address, value, -1, data, error, waits, abandoned);
    if (abandoned || error) sb.fail($sformatf("APB write of %h: error %0d abandoned %0d", address, error, abandoned));
    if (address == REG_IRQ_ENABLE) irq_enable = value[9:0];
    if (address == REG_UNITS) sb.units_decided = 0;
    if (address == REG_HITS) sb.units_hit = 0;
    if (address == REG_CORRECTED) begin
      sb.corrected_low = 0;
      sb.corrected_high = 0;
    end
    if (address == REG_INJECT) sb.model.inject = value[1:0];
    if (address == REG_ERROR) sb.error_cleared(value[9:0]);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    register_read(address, value);
    if (value != expected) sb.fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_irq(string what);
    bit [31:0] error;
    bit expected;
    ptick(4);
    register_read(REG_ERROR, error);
    ptick(6);
    expected = |(error[9:0] & irq_enable);
    if (apb_irq !== expected)
      sb.fail($sformatf("%s: apb_irq %b with ERROR %h and IRQ_ENABLE %h", what, apb_irq, error, irq_enable));
  endtask

  // Reads ERROR, which must hold exactly the given bits, then clears them.
  task automatic expect_errors(bit [9:0] bits, string what);
    bit [31:0] value;
    tick(12);
    if (sb.error_must != bits || (sb.error_may & ~sb.error_must) != 0)
      sb.fail($sformatf("%s: the model expects ERROR %h (may %h), the test %h", what, sb.error_must, sb.error_may, bits));
    register_read(REG_ERROR, value);
    sb.check_error_register(value, what);
    check_irq(what);
    if (bits != 0) begin
      register_write(REG_ERROR, {22'h3FFFFF, bits});
      expect_register(REG_ERROR, 32'h0, {what, ", after clearing"});
      check_irq({what, ", after clearing"});
    end
  endtask

  // BACKGROUND REGISTER READS
  initial begin
    apb_random = new(22);
    forever begin
      ptick(1);
      if (cfg.apb_auto && core_up && apb_up) begin
        bit [7:0] address;
        bit [31:0] value;
        bit error;
        int waits;
        bit abandoned;
        ptick(apb_random.range(20, 200));
        address = 8'(4 * apb_random.range(0, 7));
        if (address == REG_ERROR || address == REG_INJECT) address = REG_STATUS;
        u_apb.access(1'b0, address, 32'h0, -1, value, error, waits, abandoned);
        if (!abandoned && core_up && !error) begin
          if (address == REG_ID && value != {16'h5244, 8'h01, 8'(T)}) sb.fail($sformatf("ID reads %h", value));
          if (address == REG_STATUS && (value[15:8] > T || value[21:16] > 32 || value[27:24] > 8 ||
                                        value[7:1] != 0 || value[23:22] != 0 || value[31:28] != 0))
            sb.fail($sformatf("STATUS reads %h", value));
          if (address == REG_IRQ_ENABLE && value != {22'h0, irq_enable})
            sb.fail($sformatf("IRQ_ENABLE reads %h, written %h", value, irq_enable));
        end else if (!abandoned && core_up && address == REG_ID) begin
          sb.fail("ID read fails");
        end
      end
    end
  end

  // DESCRIPTORS
  function automatic rrd_desc read(bit [39:0] first, int count, int queue);
    rrd_desc d = sb.make_desc(first, 16'(count), 3'(queue));
    u_reads.send(d);
    return d;
  endfunction

  function automatic rrd_desc read_unit(bit [36:0] unit, int queue);
    return read({unit, 3'd0}, 8, queue);
  endfunction

  function automatic rrd_desc read_sectors(bit [36:0] unit, int first, int count, int queue);
    return read({unit, 3'd0} + 40'(first), count, queue);
  endfunction

  task automatic wait_desc(rrd_desc d, int limit, string what);
    longint unsigned start = cycle;
    while (!d.completed) begin
      tick(1);
      if (cycle > start + limit) begin
        sb.fail($sformatf("%s: descriptor %h not complete after %0d cycles (%0d of %0d units)", what, d.tag, limit,
                          d.units_done, d.units));
        if (!d.accepted) $display("rrd_tb: descriptor %h never accepted, %0d queued, rd_valid %b rd_ready %b", d.tag,
                                  u_reads.pending.size(), rd_valid, rd_ready);
        return;
      end
    end
  endtask

  task automatic wait_requests(int count, int limit, string what);
    longint unsigned start = cycle;
    while (sb.media_accepts.size() < count) begin
      tick(1);
      if (cycle > start + limit) begin
        sb.fail($sformatf("%s: %0d map-table requests after %0d cycles, expected %0d", what, sb.media_accepts.size(),
                          limit, count));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit, string what);
    longint unsigned start = cycle;
    while (!(sb.quiet() && u_reads.idle() && u_write.idle() && u_write.settled() && u_media.idle() &&
             u_buffer.idle() && sb.model.release_count == 0 && sb.releases.size() == 0)) begin
      tick(1);
      if (cycle > start + limit) begin
        sb.fail($sformatf("%s: not quiet after %0d cycles: %0d descriptors, %0d units, %0d media waits, %0d reads, %0d releases due, write idle %0d, media idle %0d, buffer idle %0d",
                          what, limit, sb.descs.size(), sb.units.size(), sb.media_waiting.size(), sb.reads_open_total(),
                          sb.model.release_count, u_write.idle(), u_media.idle(), u_buffer.idle()));
        return;
      end
    end
    tick(20);
  endtask

  // UPDATES
  task automatic update(update_t data, int expected, string what);
    int error;
    u_write.update(data, error);
    if (error != expected)
      sb.fail($sformatf("%s: update %h sets ERROR bit %0d in the model, the test expects %0d", what, data, error,
                        expected));
  endtask

  task automatic open_entry(int entry, bit [36:0] unit, bit [10:0] slot, bit [7:0] mask, int expected, string what);
    update(open_update(entry, unit, slot, mask, 13'(test_random.next())), expected, what);
  endtask

  task automatic land_entry(int entry, int way, bit [36:0] unit, bit [10:0] slot, bit [7:0] fresh, int expected,
                            string what);
    update(land_update(entry, way, unit[36:9], slot, fresh, 8'(test_random.next())), expected, what);
  endtask

  task automatic evict_way(bit [8:0] set, int way, int expected, string what);
    update(evict_update(set, way, 51'(test_random.next())), expected, what);
  endtask

  // Writes a unit into the index through a landing entry. The fresh mask of a unit already
  // held grows by the new sectors, as the write path copies the others into the new slot.
  task automatic land_unit(bit [36:0] unit, bit [7:0] mask, int way, output bit [10:0] slot);
    int entry = u_write.free_landing();
    bit [8:0] set = unit[8:0];
    int held = sb.model.find_way(set, unit[36:9]);
    bit [7:0] fresh = mask;
    slot = u_write.take_slot();
    open_entry(entry, unit, slot, mask, -1, "land_unit open");
    if (held >= 0) begin
      fresh |= sb.model.index[set][held].fresh;
      way = held;
    end else if (way < 0) begin
      for (int w = WAYS - 1; w >= 0; w--) if (!sb.model.index[set][w].valid) way = w;
      if (way < 0) begin
        way = 0;
        evict_way(set, 0, -1, "land_unit evict");
      end
    end
    land_entry(entry, way, unit, slot, fresh, -1, "land_unit land");
  endtask

  task automatic populate(int count);
    bit [10:0] slot;
    for (int k = 0; k < count; k++)
      land_unit(cfg.pool_unit(k), k % 3 == 0 ? 8'hFF : test_random.mask(1'b0) & 8'h7F | 8'h01, -1, slot);
  endtask

  // FINAL CHECKS
  task automatic final_checks();
    bit [31:0] value;
    cfg.read_auto = 0;
    cfg.write_rate = 0;
    cfg.apb_auto = 0;
    cfg.hs_ready = 100;
    cfg.cpl_ready = 100;
    cfg.mt_ready = 100;
    cfg.ar_ready = 100;
    cfg.release_ready = 100;
    cfg.buffer_gap = 0;
    wait_quiet(200000, "end of run");
    if (sb.media.size() != 0) sb.fail($sformatf("%0d map-table requests never reached the host stream", sb.media.size()));
    if (sb.reads.size() != 0) sb.fail($sformatf("%0d buffer reads never reached the host stream", sb.reads.size()));
    foreach (sb.reads[serial])
      $display("rrd_tb: buffer read %0d of slot %0d sector %0d, ID %0d, accepted at cycle %0d", serial,
               sb.reads[serial].slot, sb.reads[serial].sector, sb.reads[serial].id, sb.reads[serial].accept);
    foreach (sb.media[serial])
      $display("rrd_tb: media request %0d of unit %h, tag %0d, accepted at cycle %0d", serial, sb.media[serial].unit,
               sb.media[serial].tag, sb.media[serial].accept);

    register_read(REG_STATUS, value);
    if (value[0] || value[15:8] != 0 || value[21:16] != 6'(sb.model.open_landings()) || value[27:24] != 0 ||
        value[7:1] != 0 || value[23:22] != 0 || value[31:28] != 0)
      sb.fail($sformatf("end of run: STATUS %h with %0d landing entries open", value, sb.model.open_landings()));
    register_read(REG_ERROR, value);
    sb.check_error_register(value, "end of run");
    expect_register(REG_UNITS, 32'(sb.units_decided), "end of run, UNITS");
    expect_register(REG_HITS, 32'(sb.units_hit), "end of run, HITS");
    register_read(REG_CORRECTED, value);
    if (value < sb.corrected_low || value > sb.corrected_high)
      sb.fail($sformatf("end of run: CORRECTED %0d, expected %0d to %0d", value, sb.corrected_low, sb.corrected_high));
    expect_register(REG_INJECT, {30'h0, sb.model.inject}, "end of run, INJECT");
    expect_register(REG_IRQ_ENABLE, {22'h0, irq_enable}, "end of run, IRQ_ENABLE");
    check_irq("end of run");
    $display("rrd_tb: %0d units delivered, %0d with buffer sectors, %0d mixed, %0d updates, %0d APB accesses",
             sb.units_delivered, sb.units_hit, sb.units_partial, u_write.accepted_count, u_apb.accesses);
  endtask

  function automatic void crc_self_test();
    bit [15:0] crc = CRC_INIT;
    string check = "123456789";
    for (int i = 0; i < check.len(); i++) crc = crc16_byte(crc, check[i]);
    if (crc != 16'h29B1) sb.fail($sformatf("CRC-16 of the check string is %h", crc));
  endfunction

  // MAIN
  initial begin
    string name;
    test_random = new(21);
    if ($value$plusargs("test=%s", name)) cfg.test = name;
    trace = $test$plusargs("trace");
    cfg.seed = plusarg_seed();
    cfg.period_ns = period;
    $display("rrd_tb: test %s, seed %0d, clk %0.3f ns, %0d tracker entries", cfg.test, cfg.seed, period, T);
    crc_self_test();
    if (cfg.test == "core_reset" || cfg.test == "core_reset_traffic") power_up_core();
    else if (cfg.test == "apb_reset") power_up_apb();
    else power_up(cfg.test == "both_reset");
    case (cfg.test)
      "workload":   test_workload();
      "lookup":     test_lookup();
      "landing":    test_landing();
      "errors":     test_errors();
      "stress":     test_stress();
      "core_reset": test_core_reset(1'b0);
      "core_reset_traffic": test_core_reset(1'b1);
      "apb_reset":  test_apb_reset();
      "both_reset": test_both_reset();
      "tags":       test_tags();
      "updates":    test_updates();
      "slow_host":  test_slow_host();
      "index_fault": test_index_fault();
      default:      sb.fail($sformatf("unknown test %s", cfg.test));
    endcase
    final_checks();
    finish_run();
  end

  // WORKLOAD
  // Sustained full-unit reads, most missing and the rest hitting the write pool, where two
  // units in three hold only some sectors fresh. Media latency is 95% of what the tracker
  // covers at the delivery rate.
  task automatic test_workload();
    int latency = 95 * T * 256 / 100;
    int total = 320;
    int made = 0;
    int first_delivered;
    int first_partial;
    int window_first = -1;
    int window_last;
    int crowded;
    int peak;
    longint unsigned start;
    rrd_desc list [$];
    bit [31:0] id;

    cycle_limit = latency + total * 400 + 60000;
    stall_limit = latency + 20000;
    expect_register(REG_ID, {16'h5244, 8'h01, 8'(T)}, "workload, ID");
    cfg.media_latency_min = latency;
    cfg.media_latency_max = latency;
    // The buffer manager answers bursts in the order it took them, within a few cycles.
    // Interleaving all eight IDs would fill every assembly slot at once and leave the host
    // stream idle, which the stress run covers.
    cfg.buffer_latency_min = 2;
    cfg.buffer_latency_max = 12;
    cfg.buffer_gap = 5;
    cfg.buffer_switch = 0;
    cfg.buffer_in_order = 1;
    cfg.write_units = 64;
    populate(64);

    cfg.write_auto = 1;
    cfg.write_rate = 1;
    cfg.write_evict = 5;
    cfg.write_full = 0;
    cfg.write_open_max = 2;
    cfg.write_hold_min = 16;
    cfg.write_hold_max = 64;
    cfg.apb_auto = 1;
    start = cycle;
    first_delivered = sb.units_delivered;
    first_partial = sb.units_partial;
    // Descriptors of 4 to 16 units keep the 32 outstanding descriptors well above the
    // tracker's entries, so the data path and not the descriptor limit sets the rate.
    while (made < total) begin
      int length = test_random.range(4, 16);
      bit [36:0] unit;
      if (length > total - made) length = total - made;
      if (test_random.chance(45)) unit = cfg.pool_unit(test_random.range(0, 64 - length));
      else unit = cfg.miss_base + 37'(test_random.range(0, 1 << 22));
      list.push_back(read({unit, 3'd0}, length * 8, test_random.range(0, 7)));
      made += length;
    end
    foreach (list[i]) wait_desc(list[i], latency + total * 400, "workload");
    cfg.write_auto = 0;

    for (int i = first_delivered; i < sb.delivered_cycles.size(); i++)
      if (window_first < 0 && sb.delivered_cycles[i] > start + latency + 1024) window_first = i;
    window_last = sb.delivered_cycles.size() - 8;
    if (window_first < 0 || window_last - window_first < 64)
      sb.fail($sformatf("workload: sustained window of %0d units is too short", window_last - window_first));
    else
      $display("FIGURE unit_cycles %0.2f", real'(sb.delivered_cycles[window_last] - sb.delivered_cycles[window_first]) /
                                            real'(window_last - window_first));
    if ((sb.units_partial - first_partial) * 10 < total)
      sb.fail($sformatf("workload: %0d of %0d units mixed buffer and media", sb.units_partial - first_partial, total));
    peak = sb.occupancy_peak(crowded);
    $display("rrd_tb: workload window %0d units, %0d mixed units, assembly peak %0d units, %0d cycles with five or more",
             window_last - window_first, sb.units_partial - first_partial, peak, crowded);
    if (crowded == 0) sb.fail("workload: never five units in assembly, so no bank was shared");
  endtask

  // LOOKUP
  task automatic test_lookup();
    int worst = 0;
    int interval_units = T - 8;
    int base_requests;
    real interval;
    bit [10:0] slot;
    rrd_desc d;

    cycle_limit = 200000;
    cfg.media_latency_min = 30;
    cfg.media_latency_max = 30;
    cfg.write_units = 16;
    for (int k = 0; k < 16; k++) land_unit(cfg.pool_unit(k), k < 8 ? 8'hFF : 8'h0F, -1, slot);

    // uncontended latency of the first unit
    for (int probe = 0; probe < 24; probe++) begin
      bit [36:0] unit;
      wait_quiet(20000, "lookup probe");
      tick(test_random.range(4, 20));
      case (probe % 6)
        0: d = read_unit(cfg.miss_base + 37'(test_random.range(0, 1 << 20)), probe % 8);
        1: d = read_sectors(cfg.miss_base + 37'(test_random.range(0, 1 << 20)), 2, 3, probe % 8);
        2: d = read({cfg.miss_base + 37'(test_random.range(0, 1 << 20)), 3'd5}, 20, probe % 8);
        3: d = read_unit(cfg.pool_unit(test_random.range(0, 7)), probe % 8);
        4: d = read_unit(cfg.pool_unit(test_random.range(8, 15)), probe % 8);
        5: d = read_sectors(cfg.pool_unit(test_random.range(8, 15)), 1, 2, probe % 8);
      endcase
      wait_desc(d, 5000, "lookup probe");
      if (d.first_latency > worst) worst = d.first_latency;
    end
    $display("FIGURE lookup_latency %0d", worst);
    if (worst > 8) sb.fail($sformatf("lookup: first request %0d cycles after acceptance, limit 8", worst));

    // map-table rate of an all-miss descriptor from an empty tracker
    wait_quiet(20000, "lookup interval");
    cfg.media_latency_min = 4000;
    cfg.media_latency_max = 4000;
    base_requests = sb.media_accepts.size();
    d = read({cfg.miss_base + 37'h80_0000, 3'd0}, interval_units * 8, 0);
    wait_requests(base_requests + interval_units, 2000, "lookup interval");
    interval = real'(sb.media_accepts[base_requests + interval_units - 1] - sb.media_accepts[base_requests]) /
               real'(interval_units - 1);
    $display("FIGURE lookup_interval %0.2f", interval);
    if (interval > 1.0) sb.fail($sformatf("lookup: %0.2f cycles per map-table request, limit 1", interval));
    wait_desc(d, 4000 + interval_units * 300, "lookup interval");
    completion_handover();
    completion_join_at_pop();
  endtask

  // A descriptor joins a queue around the cycle in which the only completion outstanding in
  // that queue leaves, at every offset from a few cycles before to a few after, in each queue.
  task automatic completion_handover();
    wait_quiet(20000, "completion handover");
    cfg.media_latency_min = 30;
    cfg.media_latency_max = 30;
    for (int queue = 0; queue < 8; queue++)
      for (int offset = -2; offset <= 8; offset++) begin
        rrd_desc first;
        rrd_desc second;
        longint target;
        cfg.cpl_ready = 0;
        first = read_sectors(cfg.pool_unit(queue), offset & 7, 1, queue);
        while (cpl_valid !== 1'b1) tick(1);
        tick(4);
        target = cycle + 4;
        second = read_sectors(cfg.pool_unit(queue + 8), 0, 1, queue);
        second.not_before = target + offset;
        while (cycle < target) tick(1);
        cfg.cpl_ready = 100;
        wait_desc(first, 500, "completion handover, first");
        wait_desc(second, 500, "completion handover, second");
      end
  endtask

  // A descriptor joins a queue around the cycle in which the only descriptor of that queue,
  // already delivered, leaves it for the completion port. That descriptor waits behind a
  // completion of the next queue that the host holds, so it leaves a fixed number of cycles
  // after the host takes that one. Every offset runs twice, the second time with a spare
  // descriptor of the next queue accepted before the joining one, so that the joining
  // descriptor gets another ID than the one that last followed the leaving descriptor's ID.
  task automatic completion_join_at_pop();
    wait_quiet(20000, "completion join");
    for (int queue = 0; queue < 8; queue++)
      for (int offset = -3; offset <= 3; offset++)
        for (int spare = 0; spare < 2; spare++) begin
          int next_queue = (queue + 1) % 8;
          rrd_desc held;
          rrd_desc leaving;
          rrd_desc between = null;
          rrd_desc joining;
          longint target;

          cfg.cpl_ready = 0;
          held = read_sectors(cfg.pool_unit(queue + 8), 0, 1, next_queue);
          while (cpl_valid !== 1'b1) tick(1);
          leaving = read_sectors(cfg.pool_unit(queue), 0, 1, queue);
          if (spare) between = read_sectors(cfg.pool_unit(queue + 8), 1, 1, next_queue);
          while (leaving.units_done != leaving.units || (between != null && between.units_done != between.units))
            tick(1);
          tick(8);

          target = cycle + 4;
          joining = read_sectors(cfg.pool_unit(queue + 8), 2, 1, queue);
          joining.not_before = target + offset;
          while (cycle < target) tick(1);
          cfg.cpl_ready = 100;
          wait_desc(held, 500, $sformatf("completion join, queue %0d offset %0d, held", queue, offset));
          wait_desc(leaving, 500, $sformatf("completion join, queue %0d offset %0d, leaving", queue, offset));
          if (between != null) wait_desc(between, 500, $sformatf("completion join, queue %0d offset %0d, spare", queue, offset));
          wait_desc(joining, 500, $sformatf("completion join, queue %0d offset %0d, joining", queue, offset));
        end
  endtask

  // LANDING
  task automatic test_landing();
    cycle_limit = 200000;
    cfg.media_latency_min = 50;
    cfg.media_latency_max = 50;
    register_write(REG_IRQ_ENABLE, 32'h3FF);
    landing_overlap();
    landing_two_entries();
    landing_r1();
    landing_r3();
    landing_errors();
    landing_release_table();
    landing_replay_by_land();
    landing_release_after_decision();
    landing_wake_at_merge();
    landing_open_at_release(0);
    landing_open_at_release(1);
    landing_open_before_release();
    landing_every_entry();
  endtask

  // Every landing entry holds back a read of each sector of its mask, one sector per round,
  // and lets a read of another sector of the unit pass. Four entries are read at a time,
  // because a waiting read keeps its lookup entry and the lookup has eight, and the passing
  // reads go to other queues, so that their completions need not wait.
  task automatic landing_every_entry();
    for (int round = 0; round < 8; round++) begin
      bit [10:0] slots [LANDINGS];
      for (int entry = 0; entry < LANDINGS; entry++) begin
        slots[entry] = u_write.take_slot();
        open_entry(entry, cfg.pool_unit(600 + entry), slots[entry], 8'h01 << ((entry + round) % 8), -1,
                   "every entry, open");
      end
      tick(8);
      for (int group = 0; group < LANDINGS / 4; group++) begin
        rrd_desc waiting [4];
        rrd_desc passing [4];
        for (int i = 0; i < 4; i++) begin
          int entry = group * 4 + i;
          waiting[i] = read_sectors(cfg.pool_unit(600 + entry), (entry + round) % 8, 1, i);
          passing[i] = read_sectors(cfg.pool_unit(600 + entry), (entry + round + 4) % 8, 1, 4 + i);
        end
        foreach (passing[i]) wait_desc(passing[i], 20000, "every entry, other sector");
        foreach (waiting[i])
          if (waiting[i].units_done != 0)
            sb.fail($sformatf("every entry: a read of sector %0d passed open landing entry %0d",
                              (group * 4 + i + round) % 8, group * 4 + i));
        for (int i = 0; i < 4; i++) begin
          int entry = group * 4 + i;
          bit [36:0] unit = cfg.pool_unit(600 + entry);
          int way = sb.model.find_way(unit[8:0], unit[36:9]);
          bit [7:0] fresh = 8'h01 << ((entry + round) % 8);
          if (way >= 0) fresh |= sb.model.index[unit[8:0]][way].fresh;
          else begin
            for (int w = WAYS - 1; w >= 0; w--) if (!sb.model.index[unit[8:0]][w].valid) way = w;
            if (way < 0) begin
              way = 0;
              evict_way(unit[8:0], 0, -1, "every entry, evict");
            end
          end
          land_entry(entry, way, unit, slots[entry], fresh, -1, "every entry, land");
        end
        foreach (waiting[i]) wait_desc(waiting[i], 20000, "every entry, landed sector");
      end
    end
    wait_quiet(20000, "every entry");
    expect_errors(10'h000, "every entry");
  endtask

  // A read that meets an open entry waits for its LAND, and later reads pass it.
  task automatic landing_overlap();
    bit [36:0] unit = cfg.pool_unit(100);
    bit [36:0] other = cfg.pool_unit(101);
    bit [10:0] slot = u_write.take_slot();
    longint unsigned landed;
    rrd_desc waiting;
    rrd_desc passing;
    rrd_desc elsewhere;

    open_entry(3, unit, slot, 8'h0F, -1, "overlap open");
    tick(10);
    waiting = read_unit(unit, 0);
    passing = read_sectors(unit, 4, 4, 1);
    elsewhere = read_unit(other, 2);
    wait_desc(passing, 3000, "overlap, disjoint sectors");
    wait_desc(elsewhere, 3000, "overlap, other unit");
    tick(1500);
    if (waiting.units_done != 0) sb.fail("overlap: a read delivered while its sectors were still landing");
    landed = cycle;
    land_entry(3, 2, unit, slot, 8'h0F, -1, "overlap land");
    wait_desc(waiting, 3000, "overlap, waiting read");
    if (waiting.accept_cycle + longint'(waiting.first_latency) < landed)
      sb.fail("overlap: the waiting read issued before the LAND");
    wait_quiet(5000, "overlap");
    expect_errors(10'h000, "overlap");
  endtask

  // Two entries of one unit, landed in both orders, with reads between them.
  task automatic landing_two_entries();
    bit [36:0] unit = cfg.pool_unit(110);
    bit [36:0] second = cfg.pool_unit(111);
    bit [10:0] low_slot = u_write.take_slot();
    bit [10:0] high_slot = u_write.take_slot();
    bit [10:0] wide_slot = u_write.take_slot();
    bit [10:0] narrow_slot = u_write.take_slot();
    rrd_desc reads [$];

    open_entry(4, unit, low_slot, 8'h0F, -1, "two entries open low");
    open_entry(5, unit, high_slot, 8'hF0, -1, "two entries open high");
    tick(8);
    reads.push_back(read_unit(unit, 0));
    reads.push_back(read_sectors(unit, 0, 4, 1));
    reads.push_back(read_sectors(unit, 4, 4, 2));
    tick(300);
    land_entry(5, 1, unit, high_slot, 8'hF0, -1, "two entries land high");
    reads.push_back(read_sectors(unit, 4, 4, 3));
    tick(300);
    land_entry(4, 1, unit, low_slot, 8'hFF, -1, "two entries land low");
    reads.push_back(read_unit(unit, 4));

    open_entry(6, second, wide_slot, 8'h3C, -1, "overlapping entries open wide");
    open_entry(7, second, narrow_slot, 8'h0F, -1, "overlapping entries open narrow");
    tick(8);
    reads.push_back(read_unit(second, 5));
    reads.push_back(read_sectors(second, 6, 2, 6));
    tick(200);
    land_entry(6, 3, second, wide_slot, 8'h3C, -1, "overlapping entries land wide");
    reads.push_back(read_sectors(second, 2, 4, 7));
    tick(200);
    land_entry(7, 3, second, narrow_slot, 8'h3F, -1, "overlapping entries land narrow");
    reads.push_back(read_unit(second, 0));
    foreach (reads[i]) wait_desc(reads[i], 5000, "two entries");
    wait_quiet(5000, "two entries");
    expect_errors(10'h000, "two entries");
  endtask

  // The sequence of review finding R1: OPEN, EVICT and LAND of a unit while a read of its
  // old slot is in flight and another read waits for the LAND. Each update must be taken
  // within the index write time.
  task automatic landing_r1();
    bit [36:0] unit = cfg.pool_unit(120);
    bit [10:0] old_slot;
    bit [10:0] new_slot;
    longint unsigned offered;
    int requests;
    rrd_desc in_flight;
    rrd_desc waiting;

    land_unit(unit, 8'h0F, 1, old_slot);
    cfg.media_latency_min = 1500;
    cfg.media_latency_max = 1500;
    requests = sb.media_accepts.size();
    in_flight = read_unit(unit, 0);
    wait_requests(requests + 1, 200, "R1 read in flight");
    cfg.media_latency_min = 50;
    cfg.media_latency_max = 50;

    new_slot = u_write.take_slot();
    offered = cycle;
    open_entry(9, unit, new_slot, 8'hF0, -1, "R1 open");
    if (cycle > offered + UPDATE_CYCLES + 3) sb.fail($sformatf("R1: OPEN taken after %0d cycles", cycle - offered));
    tick(4);
    waiting = read_unit(unit, 1);
    tick(30);
    offered = cycle;
    evict_way(unit[8:0], 1, -1, "R1 evict");
    if (cycle > offered + UPDATE_CYCLES + 3) sb.fail($sformatf("R1: EVICT taken after %0d cycles", cycle - offered));
    offered = cycle;
    land_entry(9, 1, unit, new_slot, 8'hF0, -1, "R1 land");
    if (cycle > offered + UPDATE_CYCLES + 3) sb.fail($sformatf("R1: LAND taken after %0d cycles", cycle - offered));
    if (in_flight.units_done != 0) sb.fail("R1: the read in flight ended before its media return");
    wait_desc(waiting, 3000, "R1 waiting read");
    wait_desc(in_flight, 3000, "R1 read in flight");
    wait_quiet(5000, "R1");
    if (sb.model.slot_state[old_slot] != SLOT_FREE) sb.fail("R1: the evicted slot was not released");
    expect_errors(10'h000, "R1");
  endtask

  // Review finding R3: an OPEN that names a held slot is dropped and the read of that slot
  // keeps its data.
  task automatic landing_r3();
    bit [36:0] unit = cfg.pool_unit(130);
    bit [36:0] stranger = cfg.pool_unit(131);
    bit [10:0] slot;
    bit [10:0] landing_slot = u_write.take_slot();
    int requests;
    rrd_desc in_flight;
    rrd_desc passing;

    land_unit(unit, 8'h0F, 0, slot);
    cfg.media_latency_min = 4000;
    cfg.media_latency_max = 4000;
    requests = sb.media_accepts.size();
    in_flight = read_unit(unit, 0);
    wait_requests(requests + 1, 200, "R3 read in flight");
    cfg.media_latency_min = 50;
    cfg.media_latency_max = 50;

    // slot held in the index
    open_entry(10, stranger, slot, 8'hFF, ERR_OPEN_SLOT, "R3 open of an indexed slot");
    expect_errors(10'h002, "R3 open of an indexed slot");
    passing = read_unit(stranger, 1);
    wait_desc(passing, 2000, "R3 read of the dropped unit");
    land_entry(10, 0, stranger, slot, 8'hFF, ERR_LAND_ENTRY, "R3 land of the dropped entry");
    expect_errors(10'h004, "R3 land of the dropped entry");

    // slot held by an open landing entry
    open_entry(11, stranger, landing_slot, 8'h01, -1, "R3 open");
    open_entry(12, cfg.pool_unit(132), landing_slot, 8'h01, ERR_OPEN_SLOT, "R3 open of a landing slot");
    expect_errors(10'h002, "R3 open of a landing slot");
    land_entry(11, 1, stranger, landing_slot, 8'h01, -1, "R3 land");

    // slot in the release table, still read by the read in flight
    evict_way(unit[8:0], 0, -1, "R3 evict");
    open_entry(13, cfg.pool_unit(133), slot, 8'hFF, ERR_OPEN_SLOT, "R3 open of a slot awaiting release");
    if (in_flight.units_done != 0) sb.fail("R3: the read in flight ended before its media return");
    expect_errors(10'h002, "R3 open of a slot awaiting release");
    wait_desc(in_flight, 6000, "R3 read in flight");
    wait_quiet(5000, "R3");
    expect_errors(10'h000, "R3");
  endtask

  // Every row of the update error table, each followed by proof that nothing changed.
  task automatic landing_errors();
    bit [36:0] first = cfg.pool_unit(140);
    bit [36:0] second = cfg.pool_unit(141);
    bit [36:0] neighbour = first + 37'd512;
    bit [10:0] slot_a = u_write.take_slot();
    bit [10:0] slot_b = u_write.take_slot();
    bit [10:0] slot_d = u_write.take_slot();
    bit [10:0] slot_e = u_write.take_slot();
    rrd_desc d;

    // OPEN of an open entry
    open_entry(14, first, slot_a, 8'h01, -1, "open");
    open_entry(14, second, slot_b, 8'h02, ERR_OPEN_BUSY, "open of an open entry");
    expect_errors(10'h001, "open of an open entry");
    open_entry(15, second, slot_b, 8'h02, -1, "open of the slot of a dropped OPEN");
    d = read_sectors(second, 1, 1, 0);
    tick(200);
    if (d.units_done != 0) sb.fail("errors: a read passed an open entry");
    land_entry(15, 0, second, slot_b, 8'h02, -1, "land");
    wait_desc(d, 2000, "read after the land");
    land_entry(14, 0, first, slot_a, 8'h01, -1, "land of the entry kept by the dropped OPEN");

    // LAND of a closed entry, with another tag, with another slot
    land_entry(16, 1, first, slot_a, 8'h01, ERR_LAND_ENTRY, "land of a closed entry");
    expect_errors(10'h004, "land of a closed entry");
    open_entry(16, neighbour, slot_d, 8'hF0, -1, "open");
    land_entry(16, 1, neighbour + 37'd512, slot_d, 8'hF0, ERR_LAND_ENTRY, "land with another tag");
    expect_errors(10'h004, "land with another tag");
    land_entry(16, 1, neighbour, slot_e, 8'hF0, ERR_LAND_ENTRY, "land with another slot");
    expect_errors(10'h004, "land with another slot");

    // LAND over another unit, and of a unit held in another way
    land_entry(16, 0, neighbour, slot_d, 8'hF0, ERR_LAND_WAY, "land over another valid unit");
    expect_errors(10'h008, "land over another valid unit");
    land_entry(16, 1, neighbour, slot_d, 8'hF0, -1, "land");
    open_entry(17, first, slot_e, 8'h10, -1, "open");
    land_entry(17, 2, first, slot_e, 8'h11, ERR_LAND_WAY, "land of a unit valid in another way");
    expect_errors(10'h008, "land of a unit valid in another way");
    land_entry(17, 0, first, slot_e, 8'h11, -1, "land over the same unit");

    // op 0, and EVICT of an empty way
    update({74'(test_random.next()), OP_NONE}, ERR_OP, "op 0");
    expect_errors(10'h010, "op 0");
    evict_way(first[8:0], 3, -1, "evict of an empty way");
    d = read_unit(first, 1);
    wait_desc(d, 2000, "read after the errors");
    d = read_unit(neighbour, 2);
    wait_desc(d, 2000, "read after the errors");
    wait_quiet(5000, "update errors");
    expect_errors(10'h000, "update errors");
    if (sb.model.slot_state[slot_a] != SLOT_FREE) sb.fail("errors: the slot of the landed-over unit was not released");
  endtask

  // With releases held back, the ninth slot out of the index finds the release table full.
  // The write path takes releases while its EVICT waits, and the EVICT follows the first.
  task automatic landing_release_table();
    bit [10:0] slots [9];
    bit [31:0] status;
    longint unsigned offered;
    int first;
    for (int k = 0; k < 9; k++) land_unit(cfg.pool_unit(150 + k), 8'hFF, 0, slots[k]);
    cfg.release_ready = 0;
    tick(5);
    for (int k = 0; k < 8; k++) evict_way(cfg.pool_unit(150 + k) & 37'h1FF, 0, -1, "release table evict");
    tick(10);
    register_read(REG_STATUS, status);
    if (status[27:24] != 8) sb.fail($sformatf("release table: STATUS %h with 8 slots awaiting release", status));
    first = u_write.release_cycles.size();
    fork
      begin
        offered = cycle;
        evict_way(cfg.pool_unit(158) & 37'h1FF, 0, -1, "evict into a full release table");
        if (cycle < offered + 300) sb.fail("release table: an update was taken while the table was full");
        else if (u_write.last_accept > u_write.release_cycles[first] + 3)
          sb.fail($sformatf("release table: EVICT taken %0d cycles after the first release",
                            u_write.last_accept - u_write.release_cycles[first]));
      end
      begin
        tick(300);
        cfg.release_ready = 100;
      end
    join
    wait_quiet(5000, "release table");
    expect_errors(10'h000, "release table");
  endtask

  // Protocol model sequence T1: a read of the sectors of a LAND, transferred at every edge
  // from four before the LAND to six after it, is replayed or waits and always hits.
  task automatic landing_replay_by_land();
    for (int offset = -4; offset <= 6; offset++) begin
      bit [36:0] unit = cfg.pool_unit(400 + offset + 4);
      bit [10:0] slot = u_write.take_slot();
      longint target;
      longint unsigned hits = sb.units_hit;
      int error;
      rrd_desc d;
      open_entry(20, unit, slot, 8'h0F, -1, "T1 open");
      tick(12);
      target = cycle + 10;
      d = read_sectors(unit, 0, 4, (offset + 4) % 8);
      d.not_before = target + offset;
      u_write.update_at(land_update(20, 0, unit[36:9], slot, 8'h0F, 8'h0), target, -1, error);
      if (error != -1) sb.fail($sformatf("T1: LAND sets ERROR bit %0d in the model", error));
      wait_desc(d, 2000, "T1");
      if (longint'(d.accept_cycle) - longint'(u_write.last_accept) != offset)
        $display("rrd_tb: T1 descriptor at LAND plus %0d, aimed at plus %0d",
                 longint'(d.accept_cycle) - longint'(u_write.last_accept), offset);
      if (d.completed && sb.units_hit != hits + 1) sb.fail($sformatf("T1: the read at LAND plus %0d did not hit", offset));
    end
    wait_quiet(5000, "T1");
    expect_errors(10'h000, "T1");
  endtask

  // Protocol model sequence T2: EVICT of a unit read at every edge around it, with the
  // buffer read held back and the released slot opened again at once.
  task automatic landing_release_after_decision();
    for (int offset = -1; offset <= 3; offset++) begin
      bit [36:0] unit = cfg.pool_unit(420 + offset + 1);
      bit [36:0] other = cfg.pool_unit(430 + offset + 1);
      bit [10:0] slot;
      longint target;
      int entry;
      int error;
      rrd_desc d;
      land_unit(unit, 8'hFF, 0, slot);
      entry = u_write.free_landing();
      tick(12);
      u_write.reopen_slot = slot;
      u_write.reopen_data = open_update(entry, other, slot, 8'hFF, 13'h0);
      cfg.ar_stall = 100;
      target = cycle + 10;
      d = read_unit(unit, offset + 1);
      d.not_before = target + offset;
      u_write.update_at(evict_update(unit[8:0], 0, 51'h0), target, -1, error);
      wait_desc(d, 3000, "T2");
      cfg.ar_stall = 0;
      wait_quiet(5000, "T2");
      if (u_write.reopen_slot >= 0) sb.fail("T2: the evicted slot was never released");
      else land_entry(entry, 1, other, slot, 8'hFF, -1, "T2 land of the reopened slot");
    end
    wait_quiet(5000, "T2");
    expect_errors(10'h000, "T2");
  endtask

  // Protocol model sequence T3: a LAND that clears its entry in the merge cycle of a read
  // that waits for it must wake that read.
  task automatic landing_wake_at_merge();
    for (int offset = -1; offset <= 3; offset++) begin
      bit [36:0] unit = cfg.pool_unit(440 + offset + 1);
      bit [10:0] slot = u_write.take_slot();
      longint target;
      int error;
      rrd_desc d;
      open_entry(21, unit, slot, 8'hFF, -1, "T3 open");
      tick(12);
      target = cycle + 10;
      d = read_unit(unit, offset + 1);
      d.not_before = target + offset;
      u_write.update_at(land_update(21, 0, unit[36:9], slot, 8'hFF, 8'h0), target, -1, error);
      wait_desc(d, 2000, "T3");
      if (d.completed && d.accept_cycle + longint'(d.first_latency) > u_write.last_accept + 36)
        sb.fail($sformatf("T3: the read waited until %0d cycles after the LAND",
                          d.accept_cycle + longint'(d.first_latency) - u_write.last_accept));
    end
    wait_quiet(5000, "T3");
    expect_errors(10'h000, "T3");
  endtask

  // Protocol model sequence T4: an OPEN of a slot on the edge of its release is taken, and
  // one edge earlier it is dropped.
  task automatic landing_open_at_release(int early);
    bit [36:0] unit = cfg.pool_unit(460 + 2 * early);
    bit [36:0] other = cfg.pool_unit(461 + 2 * early);
    bit [10:0] slot;
    bit [31:0] status;
    int entry;
    int error;
    int waited = 0;
    int landings;
    rrd_desc d;
    land_unit(unit, 8'hFF, 0, slot);
    cfg.release_ready = 0;
    tick(5);
    evict_way(unit[8:0], 0, -1, "T4 evict");
    while (!(iu_rel_valid === 1'b1 && iu_rel_slot == slot) && waited < 200) begin
      tick(1);
      waited++;
    end
    if (waited == 200) sb.fail("T4: the evicted slot is not offered for release");
    tick(8);
    landings = sb.model.open_landings();
    entry = u_write.free_landing();
    u_write.update_at(open_update(entry, other, slot, 8'hFF, 13'h0), 0, early, error);
    tick(3);
    if (early == 0 && (error != -1 || u_write.last_release != u_write.last_accept))
      sb.fail($sformatf("T4: OPEN on the release edge: model error %0d, release at %0d, OPEN at %0d", error,
                        u_write.last_release, u_write.last_accept));
    if (early == 1 && (error != ERR_OPEN_SLOT || u_write.last_release != u_write.last_accept + 1))
      sb.fail($sformatf("T4: OPEN before the release edge: model error %0d, release at %0d, OPEN at %0d", error,
                        u_write.last_release, u_write.last_accept));
    void'(u_write.take_named_slot(slot));
    cfg.release_ready = 100;
    tick(10);
    register_read(REG_STATUS, status);
    if (status[21:16] != 6'(sb.model.open_landings()) || sb.model.open_landings() != landings + (early ? 0 : 1))
      sb.fail($sformatf("T4: STATUS %h with %0d landing entries open", status, sb.model.open_landings()));
    if (early == 0) begin
      d = read_unit(other, 0);
      tick(200);
      if (d.units_done != 0) sb.fail("T4: a read passed the OPEN taken on the release edge");
      land_entry(entry, 1, other, slot, 8'hFF, -1, "T4 land");
      wait_desc(d, 2000, "T4");
      expect_errors(10'h000, "T4, OPEN on the release edge");
    end else begin
      expect_errors(10'h002, "T4, OPEN before the release edge");
    end
    wait_quiet(5000, "T4");
  endtask

  // Protocol model sequence T5: an OPEN of the slot on offer for release, sent before the
  // release while the full table holds iu_ready low, is taken after it.
  task automatic landing_open_before_release();
    bit [10:0] slots [8];
    bit [10:0] slot;
    bit [36:0] other = cfg.pool_unit(488);
    int entry;
    int error;
    int waited = 0;
    for (int k = 0; k < 8; k++) land_unit(cfg.pool_unit(470 + k), 8'hFF, 0, slots[k]);
    cfg.release_ready = 0;
    tick(5);
    for (int k = 0; k < 8; k++) evict_way(cfg.pool_unit(470 + k) & 37'h1FF, 0, -1, "T5 evict");
    while (iu_rel_valid !== 1'b1 && waited < 200) begin
      tick(1);
      waited++;
    end
    slot = iu_rel_slot;
    entry = u_write.free_landing();
    fork
      u_write.update_at(open_update(entry, other, slot, 8'hFF, 13'h0), 0, -1, error);
      begin
        tick(30);
        if (u_write.busy == 0) sb.fail("T5: the OPEN was taken while the release table was full");
        u_write.release_budget = 1;
      end
    join
    if (error != -1) sb.fail($sformatf("T5: OPEN after the release sets ERROR bit %0d in the model", error));
    if (u_write.last_accept > u_write.last_release + 3)
      sb.fail($sformatf("T5: OPEN taken %0d cycles after the release", u_write.last_accept - u_write.last_release));
    void'(u_write.take_named_slot(slot));
    cfg.release_ready = 100;
    land_entry(entry, 1, other, slot, 8'hFF, -1, "T5 land");
    wait_quiet(5000, "T5");
    expect_errors(10'h000, "T5");
  endtask

  // TAGS
  // Every return is held until the tracker is full of all-miss units and more descriptors
  // wait, then the returns come slowly. An entry freed at a first media beat is taken again,
  // by a miss unit or by all-fresh units in turn, while its old return is still on the link.
  task automatic test_tags();
    bit [10:0] slot;
    bit [31:0] status;
    int requests;
    rrd_desc list [$];

    cycle_limit = 150000;
    cfg.media_latency_min = 20;
    cfg.media_latency_max = 20;
    cfg.write_units = 8;
    for (int k = 0; k < 8; k++) land_unit(cfg.pool_unit(k), 8'hFF, -1, slot);

    cfg.media_hold = 1;
    requests = sb.media_accepts.size();
    list.push_back(read({cfg.miss_base + 37'h4_0000, 3'd0}, 11 * 8, 0));
    wait_requests(requests + 11, 500, "tags, eleven units");
    tick(10);
    register_read(REG_STATUS, status);
    if (status[15:8] != 11 || status[21:16] != 0 || status[27:24] != 0 || status[0])
      sb.fail($sformatf("tags: STATUS %h with 11 units waiting for media", status));
    for (int i = 1; i < 32; i++) begin
      if (i >= 20 && i % 3 != 0)
        list.push_back(read({cfg.pool_unit(test_random.range(0, 6)), 3'd0}, 16, i % 8));
      else
        list.push_back(read({cfg.miss_base + 37'(i * 64 + test_random.range(0, 32)), 3'(test_random.range(0, 7))},
                            test_random.range(25, 40), i % 8));
    end
    wait_requests(requests + T, 3000, "tags, tracker filled");
    tick(50);
    if (rd_ready === 1'b1) sb.fail("tags: rd_ready high with every tracker entry waiting for media");
    register_read(REG_STATUS, status);
    if (status[15:8] != T) sb.fail($sformatf("tags: STATUS %h with every tracker entry waiting for media", status));

    // A return with the tag of a waiting entry but the other generation names no waiting unit.
    u_media.send_stray(u_media.pending[0].tag ^ 8'h80, u_media.pending[0].mask);
    tick(400);

    cfg.media_beat_gap = 70;
    cfg.media_hold = 0;
    tick(4000);
    cfg.media_beat_gap = 10;
    foreach (list[i]) wait_desc(list[i], 60000, "tags");
    $display("rrd_tb: tags, %0d map-table requests named the entry of the return on the link", sb.tags_retaken);
    if (sb.tags_retaken == 0) sb.fail("tags: no entry was taken again during its return");
    cfg.media_beat_gap = 0;
    wait_quiet(5000, "tags");
    expect_errors(10'h100, "tags, return with the other generation");
    tracker_queues();
    tracker_fresh_at_free_slot();
    tracker_entry_in_both_queues();
  endtask

  // All-fresh units wait for the few assembly slots that a slow host stream frees, while
  // map-table requests wait for a stalling link, so both tracker queues fill and drain at once.
  task automatic tracker_queues();
    rrd_desc list [$];
    cfg.hs_ready = 35;
    cfg.mt_ready = 40;
    cfg.media_latency_min = 20;
    cfg.media_latency_max = 200;
    cfg.media_any_order = 1;
    for (int i = 0; i < 48; i++) begin
      if (test_random.chance(65))
        list.push_back(read({cfg.pool_unit(test_random.range(0, 6)), 3'(test_random.range(0, 7))},
                            test_random.range(1, 12), i % 8));
      else
        list.push_back(read({cfg.miss_base + 37'(test_random.range(0, 1 << 20)), 3'(test_random.range(0, 7))},
                            test_random.range(1, 20), i % 8));
      if (test_random.chance(30)) list[$].not_before = cycle + longint'(test_random.range(0, 400));
    end
    foreach (list[i]) wait_desc(list[i], 150000, "tracker queues");
    cfg.hs_ready = 100;
    cfg.mt_ready = 100;
    cfg.media_any_order = 0;
  endtask

  // The first all-fresh unit of one sector is complete and streamed, which also keeps the
  // other slot of its bank. Six more fill the other banks, held back by a slow buffer, so that
  // no other unit is streamed, and an eighth waits for a slot in the tracker. The host takes all
  // but the last beat of the first unit and holds that one, so that the bank frees after a known
  // edge. A new all-fresh unit decides at every offset around that cycle. The waiting unit takes
  // the slot, and the new one must queue behind it.
  task automatic tracker_fresh_at_free_slot();
    int latency_min = cfg.buffer_latency_min;
    int latency_max = cfg.buffer_latency_max;
    wait_quiet(5000, "fresh unit at a free slot");
    for (int offset = -6; offset <= 0; offset++) begin
      rrd_desc list [$];
      rrd_desc probe;
      bit [31:0] status;
      longint target;

      cfg.hs_beats = 0;
      list.push_back(read_sectors(cfg.pool_unit(0), 0, 1, 0));
      while (!list[0].accepted) tick(1);
      tick(40);
      cfg.buffer_latency_min = 400;
      cfg.buffer_latency_max = 400;
      for (int i = 1; i < 8; i++) list.push_back(read_sectors(cfg.pool_unit(i % 7), i, 1, i));
      while (!list[7].accepted) tick(1);
      tick(20);
      register_read(REG_STATUS, status);
      if (status[15:8] != 1)
        sb.fail($sformatf("fresh unit at a free slot: STATUS %h with one unit waiting for a slot", status));
      cfg.hs_beats = 31;
      while (cfg.hs_beats != 0) tick(1);

      target = cycle + 10;
      probe = read_sectors(cfg.pool_unit(7), (offset + 8) % 8, 1, (offset + 8) % 8);
      probe.not_before = target + offset;
      while (cycle < target) tick(1);
      cfg.hs_beats = -1;
      cfg.buffer_latency_min = latency_min;
      cfg.buffer_latency_max = latency_max;
      foreach (list[i])
        wait_desc(list[i], 2000, $sformatf("fresh unit at a free slot, offset %0d, earlier units", offset));
      wait_desc(probe, 2000, $sformatf("fresh unit at a free slot, offset %0d, new unit", offset));
    end
  endtask

  // An all-fresh unit waits for a slot in the lowest tracker entry while map-table requests
  // queue behind a stalled link. Once it has its slot, the next unit that needs media takes
  // that entry again, in the middle of the request queue. The all-fresh queue still names the
  // entry as its tail, and nothing written through that stale tail may change the entry's
  // link in the request queue.
  task automatic tracker_entry_in_both_queues();
    rrd_desc held [$];
    rrd_desc waiting;
    rrd_desc first;
    rrd_desc second;
    bit [31:0] status;

    wait_quiet(5000, "entry in both queues");
    cfg.hs_ready = 0;
    for (int i = 0; i < 8; i++) held.push_back(read_sectors(cfg.pool_unit(i % 7), i, 1, i));
    waiting = read_sectors(cfg.pool_unit(7), 0, 1, 0);
    while (!waiting.accepted) tick(1);
    tick(20);

    cfg.mt_ready = 0;
    first = read({cfg.miss_base + 37'h10_0000, 3'd0}, 8 * 8, 1);
    while (!first.accepted) tick(1);
    tick(30);
    register_read(REG_STATUS, status);
    if (status[15:8] != 9) sb.fail($sformatf("entry in both queues: STATUS %h with 9 units in the tracker", status));

    cfg.hs_ready = 100;
    wait_desc(waiting, 2000, "entry in both queues, waiting unit");
    foreach (held[i]) wait_desc(held[i], 2000, "entry in both queues, held units");
    second = read({cfg.miss_base + 37'h20_0000, 3'd0}, 2 * 8, 2);
    while (!second.accepted) tick(1);
    tick(30);
    register_read(REG_STATUS, status);
    if (status[15:8] != 10) sb.fail($sformatf("entry in both queues: STATUS %h with 10 units in the tracker", status));

    cfg.mt_ready = 100;
    wait_desc(first, 5000, "entry in both queues, first misses");
    wait_desc(second, 5000, "entry in both queues, second misses");
  endtask

  // UPDATES
  task automatic test_updates();
    cycle_limit = 100000;
    cfg.media_latency_min = 40;
    cfg.media_latency_max = 40;
    register_write(REG_IRQ_ENABLE, 32'h3FF);
    updates_evict_then_land(0);
    updates_evict_then_land(1);
    updates_rewritten_sector();
    updates_evict_double();
    updates_inject_race();
  endtask

  // EVICT of a way with the LAND of another unit into it as the next update. A read of the
  // new unit hits its slot and the evicted slot is released once, also when a read of the
  // evicted unit still holds it.
  task automatic updates_evict_then_land(bit in_flight);
    bit [36:0] unit = cfg.pool_unit(500 + 2 * in_flight);
    bit [36:0] other = unit + 37'd512;
    bit [10:0] old_slot;
    bit [10:0] new_slot;
    int entry;
    update_t list [$];
    int errors [$];
    longint unsigned at [$];
    rrd_desc evicted_read = null;
    rrd_desc d;

    land_unit(unit, 8'hFF, 0, old_slot);
    new_slot = u_write.take_slot();
    entry = u_write.free_landing();
    open_entry(entry, other, new_slot, 8'hFF, -1, "evict then land, open");
    tick(8);
    if (in_flight) begin
      cfg.ar_stall = 150;
      evicted_read = read_unit(unit, 0);
      while (!evicted_read.accepted) tick(1);
      tick(12);
    end

    list.push_back(evict_update(unit[8:0], 0, 51'(test_random.next())));
    list.push_back(land_update(entry, 0, other[36:9], new_slot, 8'hFF, 8'(test_random.next())));
    u_write.update_burst(list, errors, at);
    if (errors[0] != -1 || errors[1] != -1)
      sb.fail($sformatf("evict then land: the model gives ERROR bits %0d and %0d", errors[0], errors[1]));
    if (at[1] > at[0] + UPDATE_CYCLES + 2)
      sb.fail($sformatf("evict then land: LAND taken %0d cycles after the EVICT", at[1] - at[0]));

    d = read_unit(other, 1);
    wait_desc(d, 2000, "evict then land, read of the landed unit");
    if (d.units_hit != 1) sb.fail("evict then land: the read of the landed unit did not hit");
    if (evicted_read != null) wait_desc(evicted_read, 3000, "evict then land, read of the evicted unit");
    wait_quiet(5000, "evict then land");
    if (sb.model.slot_state[old_slot] != SLOT_FREE)
      sb.fail($sformatf("evict then land: slot %0d is %s", old_slot, sb.model.slot_state[old_slot].name()));
    expect_errors(10'h000, "evict then land");
  endtask

  // EVICT of a way whose word holds a double error. The EVICT flags the index error and its
  // slot still comes back, so the write path can open it again.
  task automatic updates_evict_double();
    bit [36:0] unit = cfg.pool_unit(510);
    bit [10:0] slot;
    int waited = 0;
    int entry;
    rrd_desc d;

    register_write(REG_INJECT, 32'h2);
    land_unit(unit, 8'hFF, 2, slot);
    expect_register(REG_INJECT, 32'h0, "evict double, INJECT after the LAND");
    evict_way(unit[8:0], 2, ERR_INDEX, "evict double");
    while (sb.model.slot_state[slot] != SLOT_FREE && waited < 300) begin
      tick(1);
      waited++;
    end
    if (waited == 300) sb.fail($sformatf("evict double: slot %0d not released 300 cycles after the EVICT", slot));
    expect_errors(10'h020, "evict double");

    void'(u_write.take_named_slot(slot));
    entry = u_write.free_landing();
    open_entry(entry, unit, slot, 8'hFF, -1, "evict double, OPEN of the evicted slot");
    land_entry(entry, 2, unit, slot, 8'hFF, -1, "evict double, LAND");
    d = read_unit(unit, 2);
    wait_desc(d, 2000, "evict double, read");
    if (d.units_hit != 1) sb.fail("evict double: the unit landed again does not hit");
    wait_quiet(5000, "evict double");
    expect_errors(10'h000, "evict double, after the OPEN");
  endtask

  // The model takes INJECT when it accepts a LAND. Where the ports leave open which value the
  // LAND applied, the test sets the fault of the landed word afterwards.
  function automatic void set_fault(bit [36:0] unit, int way, bit [1:0] fault);
    bit [8:0] set = unit[8:0];
    int last = sb.model.set_history[set].size() - 1;
    set_version_t entry = sb.model.set_history[set][last];
    entry.ways[way].fault = fault;
    sb.model.set_history[set][last] = entry;
    sb.model.index[set][way].fault = fault;
  endfunction

  // A write of 2 to INJECT crosses while a LAND takes the field, with 1 pending. The LAND
  // applies either the pending value, and the written one waits for the next LAND, or the
  // written value, and the field clears. A written value never clears unapplied. The LAND
  // is offered at every core edge around the one at which the request of the write reaches
  // the core, counted from the pclk edge that raises it.
  task automatic updates_inject_race();
    // The LAND is timed from a core edge that lies this many edges ahead of the request.
    int lead = int'((6.0 * PCLK_NS - 10.0) / period);
    int early = 0;
    int late = 0;
    for (int offset = -8; offset <= 1; offset++) begin
      bit [36:0] unit = cfg.pool_unit(540 + offset);
      bit [10:0] slot = u_write.take_slot();
      int entry = u_write.free_landing();
      bit [31:0] value;
      realtime start;
      rrd_desc d;

      register_write(REG_INJECT, 32'h1);
      open_entry(entry, unit, slot, 8'hFF, -1, "inject race, open");
      // The acknowledge of the last access must have fallen, or the request would wait for it.
      ptick(8);
      start = $realtime - 0.1;
      fork
        begin
          bit [31:0] data;
          bit error;
          int waits;
          bit abandoned;
          u_apb.access(1'b1, REG_INJECT, 32'h2, 3, data, error, waits, abandoned);
          if (error || abandoned) sb.fail("inject race: the INJECT write fails");
        end
        begin
          longint request_edge;
          int error;
          // After three idle pclk edges the setup phase starts, and the request rises two
          // pclk edges later.
          #(start + 6.0 * PCLK_NS - real'(lead) * period - $realtime);
          tick(1);
          request_edge = longint'(cycle) + lead;
          u_write.update_at(land_update(entry, 0, unit[36:9], slot, 8'hFF, 8'h0), request_edge + offset, -1, error);
          if (error != -1) sb.fail($sformatf("inject race: LAND sets ERROR bit %0d in the model", error));
        end
      join

      register_read(REG_INJECT, value);
      if (value == 32'h2) begin
        late++;
        sb.model.inject = 2'h2;
        register_write(REG_INJECT, 32'h0);
      end else if (value == 32'h0) begin
        early++;
        set_fault(unit, 0, FAULT_DOUBLE);
      end else begin
        sb.fail($sformatf("inject race: INJECT reads %h after the LAND", value));
      end
      d = read_unit(unit, (offset + 8) % 8);
      wait_desc(d, 2000, "inject race, read");
      expect_errors(value == 32'h0 ? 10'h020 : 10'h000, "inject race");
    end
    $display("rrd_tb: inject race, %0d LANDs took the written value and %0d the pending one", early, late);
    if (early == 0 || late == 0) sb.fail("inject race: the LANDs did not meet the write on both sides");
  endtask

  // A read of a sector that the write path lands and opens again round after round waits
  // only for the write that was open at its first comparison. Once that write has landed,
  // its index write and landing clear take UPDATE_CYCLES, and the replayed lookup takes the
  // 8 cycles of an uncontended one. The OPEN that follows the LAND and the release of the
  // older slot may each hold the index for two cycles and replay the lookup once more, so
  // 6 cycles each. The second LAND comes at least 60 cycles after its OPEN, well past that.
  localparam int REWRITE_BOUND = UPDATE_CYCLES + 8 + 2 * 6;

  task automatic updates_rewritten_sector();
    bit [36:0] unit = cfg.pool_unit(520);
    int way = 1;
    int rounds = 12;
    bit [10:0] slot;
    longint unsigned lands [$];
    longint unsigned decided = 0;
    bit watching = 1;
    int errors [$];
    longint unsigned at [$];
    rrd_desc d;

    slot = u_write.take_slot();
    open_entry(24, unit, slot, 8'h01, -1, "rewritten sector, first OPEN");
    tick(8);
    d = read_sectors(unit, 0, 1, 3);
    fork
      begin
        while (!d.accepted) tick(1);
        while (watching && decided == 0) begin
          if (mt_valid === 1'b1 || bm_arvalid === 1'b1) decided = cycle;
          tick(1);
        end
      end
    join_none
    tick(60);
    if (decided != 0) sb.fail("rewritten sector: the read did not wait for the write open at its first comparison");

    for (int round = 0; round < rounds; round++) begin
      bit [10:0] next = u_write.take_slot();
      update_t list [$];
      list.push_back(land_update(24 + round % 2, way, unit[36:9], slot, 8'h01, 8'(test_random.next())));
      list.push_back(open_update(24 + (round + 1) % 2, unit, next, 8'h01, 13'(test_random.next())));
      u_write.update_burst(list, errors, at);
      if (errors[0] != -1 || errors[1] != -1)
        sb.fail($sformatf("rewritten sector: round %0d gives ERROR bits %0d and %0d in the model", round, errors[0],
                          errors[1]));
      if (at[1] > at[0] + UPDATE_CYCLES + 2)
        sb.fail($sformatf("rewritten sector: OPEN taken %0d cycles after the LAND", at[1] - at[0]));
      lands.push_back(at[0]);
      slot = next;
      tick(round == 0 ? 60 : test_random.range(0, 30));
    end
    if (!d.completed) sb.fail($sformatf("rewritten sector: the read is not complete after %0d rewrites of its sector",
                                        rounds));
    land_entry(24 + rounds % 2, way, unit, slot, 8'h01, -1, "rewritten sector, last LAND");
    lands.push_back(u_write.last_accept);
    wait_desc(d, 2000, "rewritten sector");
    watching = 0;

    if (decided == 0 || decided > lands[0] + REWRITE_BOUND) begin
      int later = 0;
      foreach (lands[i]) if (i > 0 && (decided == 0 || lands[i] < decided)) later++;
      sb.fail($sformatf("rewritten sector: the read decided %0d cycles after the first LAND, bound %0d, after %0d later LANDs",
                        decided == 0 ? -1 : longint'(decided - lands[0]), REWRITE_BOUND, later));
    end else begin
      $display("rrd_tb: rewritten sector, the read decided %0d cycles after the first LAND", decided - lands[0]);
    end
    wait_quiet(5000, "rewritten sector");
    expect_errors(10'h000, "rewritten sector");
  endtask

  // ERRORS
  task automatic test_errors();
    bit [36:0] single = cfg.pool_unit(200);
    bit [36:0] double = cfg.pool_unit(201);
    bit [36:0] plain = cfg.pool_unit(202);
    bit [10:0] slot;
    bit [31:0] value;
    bit [31:0] corrected;
    longint unsigned hits;
    rrd_desc d;

    cycle_limit = 200000;
    cfg.media_latency_min = 40;
    cfg.media_latency_max = 80;

    // register map
    expect_register(REG_ID, {16'h5244, 8'h01, 8'(T)}, "ID");
    register_write(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, {16'h5244, 8'h01, 8'(T)}, "ID after a write");
    for (int k = 0; k < 4; k++) begin
      bit [7:0] address = k == 0 ? 8'h20 : k == 1 ? 8'h44 : k == 2 ? 8'hFC : 8'h23;
      bit error;
      int waits;
      bit abandoned;
      u_apb.access(1'b0, address, 0, -1, value, error, waits, abandoned);
      if (!error || value != 0 || waits != 0)
        sb.fail($sformatf("unmapped read of %h: error %0d data %h after %0d waits", address, error, value, waits));
      u_apb.access(1'b1, address, 32'hFFFF_FFFF, -1, value, error, waits, abandoned);
      if (!error || waits != 0) sb.fail($sformatf("unmapped write of %h: error %0d after %0d waits", address, error, waits));
    end
    expect_register(REG_ID + 8'h3, {16'h5244, 8'h01, 8'(T)}, "ID with address bits 1:0 set");
    register_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h3FF, "IRQ_ENABLE");
    register_write(REG_INJECT, 32'hFFFF_FFFC);
    expect_register(REG_INJECT, 32'h0, "INJECT reserved bits");
    expect_register(REG_STATUS, 32'h0, "STATUS when idle");
    expect_errors(10'h000, "register map");

    // single-bit error, corrected at every lookup of the set
    register_write(REG_INJECT, 32'h1);
    expect_register(REG_INJECT, 32'h1, "INJECT pending");
    land_unit(single, 8'hFF, -1, slot);
    expect_register(REG_INJECT, 32'h0, "INJECT after the LAND");
    register_read(REG_CORRECTED, corrected);
    hits = sb.units_hit;
    d = read_unit(single, 0);
    wait_desc(d, 2000, "single-bit error");
    if (sb.units_hit != hits + 1) sb.fail("single-bit error: the unit did not hit");
    expect_register(REG_CORRECTED, corrected + 1, "CORRECTED after one lookup");
    d = read_unit(single + 37'd512, 1);
    wait_desc(d, 2000, "single-bit error, other unit of the set");
    expect_register(REG_CORRECTED, corrected + 2, "CORRECTED after a lookup of another unit of the set");
    expect_errors(10'h000, "single-bit error");
    register_write(REG_CORRECTED, 32'h0);
    expect_register(REG_CORRECTED, 32'h0, "CORRECTED after a write");

    // counter clears, each leaving the other counters as they were
    if (sb.units_decided <= sb.units_hit || sb.units_hit == 0)
      sb.fail($sformatf("counter clears: %0d units and %0d hits do not tell the counters apart", sb.units_decided,
                        sb.units_hit));
    expect_register(REG_UNITS, 32'(sb.units_decided), "UNITS after a write of CORRECTED");
    expect_register(REG_HITS, 32'(sb.units_hit), "HITS after a write of CORRECTED");
    register_write(REG_UNITS, 32'(test_random.next()) | 32'h1);
    expect_register(REG_UNITS, 32'h0, "UNITS after a write");
    expect_register(REG_HITS, 32'(sb.units_hit), "HITS after a write of UNITS");
    register_write(REG_HITS, 32'(test_random.next()) | 32'h1);
    expect_register(REG_HITS, 32'h0, "HITS after a write");
    expect_register(REG_UNITS, 32'h0, "UNITS after a write of HITS");
    d = read_unit(single, 1);
    wait_desc(d, 2000, "count after the clears");
    expect_register(REG_UNITS, 32'h1, "UNITS after one unit from a clear");
    expect_register(REG_HITS, 32'h1, "HITS after one hit from a clear");
    expect_register(REG_CORRECTED, 32'h1, "CORRECTED after one corrected lookup from a clear");
    register_write(REG_CORRECTED, 32'h0);

    // double error, seen as an index error by every lookup of the set
    register_write(REG_INJECT, 32'h3);
    expect_register(REG_INJECT, 32'h3, "INJECT pending");
    land_unit(double, 8'hFF, -1, slot);
    expect_register(REG_INJECT, 32'h0, "INJECT after the LAND");
    hits = sb.units_hit;
    d = read_unit(double, 2);
    wait_desc(d, 2000, "double error");
    if (!d.index_error_must) sb.fail("double error: the unit was not taken as an index error");
    if (sb.units_hit != hits) sb.fail("double error: the unit hit");
    d = read_sectors(double + 37'd1024, 3, 2, 3);
    wait_desc(d, 2000, "double error, other unit of the set");
    expect_errors(10'h020, "double error");

    // guard errors from media and buffer, read response error
    land_unit(plain, 8'hF0, -1, slot);
    cfg.media_guard_error = 1000;
    d = read_unit(plain, 4);
    wait_desc(d, 2000, "media guard error");
    cfg.media_guard_error = 0;
    if (!d.bad) sb.fail("media guard error: no sector flagged");
    expect_errors(10'h040, "media guard error");
    cfg.buffer_guard_error = 1000;
    d = read_sectors(plain, 4, 4, 5);
    wait_desc(d, 2000, "buffer guard error");
    cfg.buffer_guard_error = 0;
    if (!d.bad) sb.fail("buffer guard error: no sector flagged");
    expect_errors(10'h040, "buffer guard error");
    cfg.buffer_resp_error = 1000;
    d = read_unit(plain, 6);
    wait_desc(d, 2000, "read response error");
    cfg.buffer_resp_error = 0;
    expect_errors(10'h080, "read response error");

    // returns that nobody waits for
    wait_quiet(5000, "stray returns");
    u_media.send_stray(media_tag_t'(T), 8'h01);
    u_media.send_stray(media_tag_t'(T - 1), 8'h06);
    wait_quiet(5000, "stray media returns");
    expect_errors(10'h100, "media tag that names no waiting unit");
    u_buffer.send_stray(3'd3);
    u_buffer.send_stray(3'd0);
    wait_quiet(5000, "stray read data");
    expect_errors(10'h200, "read ID with no burst outstanding");

    // interrupt mask
    register_write(REG_IRQ_ENABLE, 32'h040);
    u_buffer.send_stray(3'd5);
    wait_quiet(5000, "masked interrupt");
    check_irq("masked interrupt");
    register_write(REG_IRQ_ENABLE, 32'h240);
    check_irq("unmasked interrupt");
    if (apb_irq !== 1'b1) sb.fail("unmasked interrupt: apb_irq low");
    expect_errors(10'h200, "interrupt mask");

    // everything at once
    cfg.media_latency_min = 20;
    cfg.media_latency_max = 400;
    cfg.media_any_order = 1;
    cfg.media_guard_error = 20;
    cfg.buffer_guard_error = 30;
    cfg.buffer_resp_error = 30;
    cfg.buffer_latency_max = 20;
    cfg.buffer_gap = 20;
    cfg.buffer_switch = 30;
    cfg.hs_ready = 80;
    cfg.write_units = 48;
    cfg.write_auto = 1;
    cfg.write_rate = 10;
    cfg.read_auto = 1;
    cfg.read_pool = 60;
    tick(15000);
    cfg.read_auto = 0;
    cfg.write_rate = 0;
  endtask

  // STRESS
  task automatic test_stress();
    cycle_limit = 250000;
    cfg.hs_ready = 70;
    cfg.cpl_ready = 60;
    cfg.mt_ready = 70;
    cfg.ar_ready = 60;
    cfg.release_ready = 50;
    cfg.descriptor_gap = 20;
    cfg.media_latency_min = 10;
    cfg.media_latency_max = 600;
    cfg.media_any_order = 1;
    cfg.media_gap = 20;
    cfg.buffer_latency_min = 1;
    cfg.buffer_latency_max = 30;
    cfg.buffer_gap = 25;
    cfg.buffer_switch = 40;
    cfg.write_auto = 1;
    cfg.write_rate = 20;
    cfg.write_evict = 20;
    cfg.write_full = 30;
    cfg.write_open_max = 12;
    cfg.write_hold_min = 2;
    cfg.write_hold_max = 80;
    cfg.write_units = 40;
    cfg.write_sets = 8;
    cfg.read_auto = 1;
    cfg.read_units_max = 6;
    cfg.read_pool = 60;
    cfg.read_unaligned = 30;
    cfg.read_empty = 10;
    cfg.read_long = 4;
    cfg.apb_auto = 1;
    tick(30000);
  endtask

  // INDEX BACKDOOR
  // Only the index fault bench, which stands above this one, serves these requests, because
  // a run of sign-off's bench may not reach inside the design. Unserved, a request fails.
  int        backdoor_requests = 0;
  int        backdoor_served = 0;
  bit        backdoor_write;
  int        backdoor_way;
  bit [8:0]  backdoor_set;
  bit [63:0] backdoor_data;

  task automatic index_word(bit write, int way, bit [8:0] set, inout bit [63:0] data);
    backdoor_write = write;
    backdoor_way = way;
    backdoor_set = set;
    backdoor_data = data;
    backdoor_requests++;
    #0.01;
    if (backdoor_served != backdoor_requests) begin
      sb.fail("index fault: no bench serves the index backdoor (run it in the index fault bench)");
      finish_run();
    end
    data = backdoor_data;
  endtask

  // The model takes a word written through the backdoor as part of the latest state of its set.
  function automatic void model_way(bit [8:0] set, int way, way_t entry);
    int last = sb.model.set_history[set].size() - 1;
    set_version_t version = sb.model.set_history[set][last];
    version.ways[way] = entry;
    sb.model.set_history[set][last] = version;
    sb.model.index[set][way] = entry;
  endfunction

  // INDEX FAULT
  // For each pair of ways, a unit is landed in the first way and its word is saved. The way is
  // cleared through the backdoor and the unit is landed again in the second way with another
  // slot. The saved word is then put back into the first way, so that both ways decode without
  // error to valid words of the unit's tag. A read of the unit must be an index error: every
  // sector comes from media, the completion carries the index-error flag, ERROR bit 5 is set
  // and HITS does not count it. Once the write path evicts the first way, the unit hits its
  // second slot.
  task automatic test_index_fault();
    int pair = 0;
    cycle_limit = 100000;
    cfg.media_latency_min = 40;
    cfg.media_latency_max = 40;
    for (int first = 0; first < WAYS; first++)
      for (int second = first + 1; second < WAYS; second++) begin
        bit [36:0] unit = cfg.pool_unit(300 + pair);
        bit [8:0] set = unit[8:0];
        bit [10:0] first_slot;
        bit [10:0] second_slot;
        bit [63:0] saved;
        bit [63:0] word;
        way_t saved_entry;
        longint unsigned hits;
        rrd_desc d;
        string what = $sformatf("index fault, ways %0d and %0d", first, second);

        // unit in both ways
        land_unit(unit, 8'hFF, first, first_slot);
        tick(10);
        index_word(1'b0, first, set, saved);
        saved_entry = sb.model.index[set][first];
        if (!saved_entry.valid || saved_entry.tag != unit[36:9] || saved_entry.slot != first_slot)
          sb.fail($sformatf("%s: the model does not hold the unit in way %0d", what, first));
        word = saved;
        word[54:0] = '0;
        index_word(1'b1, first, set, word);
        model_way(set, first, '0);
        land_unit(unit, 8'hFF, second, second_slot);
        wait_quiet(5000, {what, ", set-up"});
        index_word(1'b0, first, set, word);
        word[54:0] = saved[54:0];
        index_word(1'b1, first, set, word);
        model_way(set, first, saved_entry);

        // read of the unit
        hits = sb.units_hit;
        d = read_unit(unit, pair % 8);
        wait_desc(d, 2000, what);
        if (!d.index_error_must) sb.fail($sformatf("%s: the read was not an index error", what));
        if (sb.units_hit != hits) sb.fail($sformatf("%s: the read took sectors from the buffer", what));
        wait_quiet(5000, what);
        expect_errors(10'h020, what);

        // first way evicted
        evict_way(set, first, -1, {what, ", evict of the first way"});
        d = read_unit(unit, pair % 8);
        wait_desc(d, 2000, {what, ", first way evicted"});
        if (d.index_error_may || d.units_hit != 1)
          sb.fail($sformatf("%s, first way evicted: index error %0d, %0d units hit", what, d.index_error_may,
                            d.units_hit));
        evict_way(set, second, -1, {what, ", evict of the second way"});
        wait_quiet(5000, {what, ", first way evicted"});
        if (sb.model.slot_state[first_slot] != SLOT_FREE || sb.model.slot_state[second_slot] != SLOT_FREE)
          sb.fail($sformatf("%s: slots %0d and %0d are %s and %s at the end", what, first_slot, second_slot,
                            sb.model.slot_state[first_slot].name(), sb.model.slot_state[second_slot].name()));
        expect_errors(10'h000, {what, ", first way evicted"});
        pair++;
      end
  endtask

  // SLOW HOST
  // Short reads of fresh and stale units keep 32 descriptors outstanding while the host takes
  // a beat in one cycle of eight, then bursts of 24 beats with long gaps. Every assembly slot
  // then holds a complete unit most of the time, and the scoreboard checks for each unit how
  // many others began on the host stream while it was ready, and how many cycles it waited.
  task automatic test_slow_host();
    int peak;
    int crowded;
    int delivered;

    cycle_limit = 120000;
    stall_limit = 10000;
    sb.host_cycles_check = 1;
    if ($value$plusargs("host_wait_constant=%d", sb.host_wait_constant))
      $display("rrd_tb: host wait bound in cycles with the constant %0d", sb.host_wait_constant);
    cfg.write_units = 16;
    populate(16);

    cfg.media_latency_min = 20;
    cfg.media_latency_max = 300;
    cfg.media_any_order = 1;
    cfg.buffer_latency_min = 2;
    cfg.buffer_latency_max = 12;
    cfg.buffer_switch = 30;
    cfg.read_auto = 1;
    cfg.read_units_max = 1;
    cfg.read_pool = 70;
    cfg.read_unaligned = 100;
    cfg.read_empty = 0;

    // one beat in eight cycles
    cfg.hs_on = 1;
    cfg.hs_off = 7;
    tick(25000);
    delivered = sb.units_delivered;

    // bursts with long gaps
    cfg.hs_on = 24;
    cfg.hs_off = 200;
    tick(25000);
    cfg.read_auto = 0;
    cfg.hs_on = 0;
    wait_quiet(20000, "slow host, drain");

    peak = sb.occupancy_peak(crowded);
    $display("rrd_tb: slow host, %0d and %0d units delivered, assembly peak %0d units, worst wait %0d units",
             delivered, sb.units_delivered - delivered, peak, sb.host_wait_worst);
    $display("rrd_tb: slow host, %0d waits judged in cycles, worst %0d at N = %0d, least margin %0d cycles (wait %0d at N = %0d)",
             sb.host_cycles_units, sb.host_cycles_worst, sb.host_cycles_worst_period, sb.host_cycles_margin,
             sb.host_cycles_margin_wait, sb.host_cycles_margin_period);
    foreach (sb.period_worst[period])
      $display("rrd_tb: slow host, worst wait at N = %0d is %0d cycles, bound %0d", period, sb.period_worst[period],
               (HOST_WAIT_BEATS + 1) * period + sb.host_wait_constant);
    // The ports show a slot only from the unit's first media beat or buffer read address to
    // its last beat, which is not exact, so one slot less is asked for.
    if (peak < rrd_pkg::ASM_SLOTS - 1)
      sb.fail($sformatf("slow host: at most %0d units in assembly, so the slots never filled", peak));
  endtask

  // CORE RESET
  task automatic stress_traffic();
    cfg.hs_ready = 80;
    cfg.cpl_ready = 70;
    cfg.mt_ready = 80;
    cfg.ar_ready = 70;
    cfg.release_ready = 60;
    cfg.media_latency_min = 10;
    cfg.media_latency_max = 300;
    cfg.media_any_order = 1;
    cfg.buffer_latency_min = 1;
    cfg.buffer_latency_max = 20;
    cfg.buffer_gap = 20;
    cfg.buffer_switch = 30;
    cfg.write_auto = 1;
    cfg.write_rate = 15;
    cfg.write_units = 32;
    cfg.write_sets = 8;
    cfg.read_auto = 1;
    cfg.read_pool = 60;
  endtask

  task automatic stop_traffic();
    cfg.read_auto = 0;
    cfg.write_auto = 0;
    cfg.apb_auto = 0;
    cfg.hs_ready = 100;
    cfg.cpl_ready = 100;
    cfg.mt_ready = 100;
    cfg.ar_ready = 100;
    cfg.release_ready = 100;
    cfg.buffer_gap = 0;
    cfg.media_latency_min = 20;
    cfg.media_latency_max = 20;
  endtask

  // Waits for a cycle in which the host stream, media returns and buffer reads all move.
  task automatic wait_busy_links(int limit);
    for (int i = 0; i < limit; i++) begin
      tick(1);
      if (hs_tvalid && mr_valid && bm_rvalid && iu_valid) return;
    end
  endtask

  task automatic test_core_reset(bit traffic);
    bit [36:0] held = cfg.pool_unit(300);
    bit [10:0] slot;
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    longint unsigned hits;
    rrd_desc d;

    cycle_limit = 200000;
    register_write(REG_IRQ_ENABLE, 32'h2AA);
    land_unit(held, 8'hFF, -1, slot);
    hits = sb.units_hit;
    d = read_unit(held, 0);
    wait_desc(d, 2000, "hit before the reset");
    if (sb.units_hit != hits + 1) sb.fail("core reset: the held unit did not hit before the reset");

    // minimum reset in mid-traffic, an access on every link in the first cycle after it
    stress_traffic();
    tick(3000);
    wait_busy_links(5000);
    core_reset(RESET_MIN_NS);
    cfg.read_auto = 0;
    cfg.write_auto = 0;
    cfg.hs_ready = 100;
    cfg.cpl_ready = 100;
    cfg.mt_ready = 100;
    cfg.ar_ready = 100;
    cfg.release_ready = 100;
    cfg.media_latency_min = 20;
    cfg.media_latency_max = 20;
    u_media.send_stray(media_tag_t'(3), 8'h01);
    u_buffer.send_stray(3'd2);
    d = read_unit(held, 1);
    if (!u_write.take_named_slot(11'd5)) sb.fail("core reset: slot 5 not free after the reset");
    fork
      begin
        bit [31:0] status;
        u_apb.access(1'b0, REG_STATUS, 0, 0, status, error, waits, abandoned);
        if (!error && !status[0]) sb.fail($sformatf("STATUS %h right after the core reset, clear not running", status));
      end
    join_none
    update(open_update(0, cfg.pool_unit(301), 11'd5, 8'h0F, 13'h0), -1, "OPEN in the first cycle after the reset");
    wait_desc(d, 3000, "read in the first cycle after the reset");
    if (sb.units_hit != 0) sb.fail("core reset: a unit held before the reset still hits");
    wait_quiet(5000, "after the core reset");
    expect_errors(10'h300, "stray returns after the core reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    land_entry(0, 0, cfg.pool_unit(301), 11'd5, 8'h0F, -1, "land after the reset");

    // register access during a long core reset
    fork
      core_reset(1000.0);
      begin
        #200.0;
        u_apb.access(1'b0, REG_UNITS, 0, 0, value, error, waits, abandoned);
        if (!error || value != 0 || waits != 0)
          sb.fail($sformatf("UNITS read in core reset: error %0d data %h after %0d waits", error, value, waits));
        u_apb.access(1'b1, REG_IRQ_ENABLE, 32'h3FF, 0, value, error, waits, abandoned);
        if (!error || waits != 0)
          sb.fail($sformatf("IRQ_ENABLE write in core reset: error %0d after %0d waits", error, waits));
        u_apb.access(1'b0, REG_ID, 0, 0, value, error, waits, abandoned);
        if (error || value != {16'h5244, 8'h01, 8'(T)} || waits != 0)
          sb.fail($sformatf("ID read in core reset: error %0d data %h after %0d waits", error, value, waits));
      end
    join
    wait_clear();
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write in core reset");
    expect_register(REG_UNITS, 32'h0, "UNITS after the core reset");

    core_reset_sweep();

    stress_traffic();
    tick(3000);
    wait_busy_links(5000);
    core_reset(RESET_MIN_NS + real'(test_random.range(0, 20)));
    wait_clear();
    stress_traffic();
    tick(3000);
    stop_traffic();
    test_mode_reset(traffic);
  endtask

  // With test_mode high the core reset bypasses its synchronizers, so the core-domain
  // registers answer while rst_n is high and refuse an access that starts while it is low.
  // The phase sends no traffic, because the SRAMs are off in test mode, and a reset drops
  // the traffic still in flight as test_mode rises. With traffic set, test_mode rises while
  // the work in flight still moves, as the phase first did, and the host stream must then
  // carry the words that the assembly SRAMs hold.
  task automatic test_mode_reset(bit traffic);
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int test_cycles;
    int function_cycles;
    bit [10:0] slot;
    bit [36:0] unit = cfg.pool_unit(302);
    rrd_desc d;

    if (!traffic) begin
      @(posedge clk);
      #(period / 4.0);
      rst_n = 1'b0;
      core_up = 0;
      sb.core_reset();
      irq_enable = 0;
      test_mode = 1'b1;
      sb.test_mode_begin(cycle);
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      core_up = 1;
    end

    // no background access may hold the APB master
    ptick(210);
    while (u_apb.busy) ptick(1);

    // test mode over traffic in flight
    // The timed reset below asserts about six clk cycles after test_mode rises, so one beat
    // at most is held. +test_mode_hold=N keeps test_mode high for N cycles before it, with a
    // host that stalls, so that units start and end in test mode.
    if (traffic) begin
      int hold_cycles = 0;
      void'($value$plusargs("test_mode_hold=%d", hold_cycles));
      $display("rrd_tb: test mode rises with %0d descriptors outstanding and %0d units on the host stream, held %0d cycles",
               sb.descs.size(), sb.units.size(), hold_cycles);
      test_mode = 1'b1;
      sb.test_mode_begin(cycle);
      if (hold_cycles > 0) begin
        cfg.hs_ready = 60;
        tick(hold_cycles);
        cfg.hs_ready = 100;
      end
    end

    // setup phase ends at the first pclk edge that samples rst_n high
    fork
      timed_core_reset(test_cycles);
      begin
        @(negedge rst_n);
        ptick(2);
        u_apb.access(1'b0, REG_STATUS, 0, 0, value, error, waits, abandoned);
        if (!error || value != 0 || waits != 0)
          sb.fail($sformatf("test mode: STATUS read ending its setup phase as rst_n rises gives error %0d data %h after %0d waits",
                            error, value, waits));
      end
    join

    // setup phase ends at the second pclk edge that samples rst_n high
    fork
      timed_core_reset(test_cycles);
      begin
        @(posedge rst_n);
        u_apb.access(1'b0, REG_STATUS, 0, 0, value, error, waits, abandoned);
        if (error || value != 32'h1)
          sb.fail($sformatf("test mode: STATUS read starting at the first pclk edge after the release gives error %0d data %h, expected data 00000001",
                            error, value));
      end
    join
    if (traffic)
      $display("rrd_tb: test mode, %0d beats left with their own data and %0d with a held word before the reset",
               sb.test_mode_own, sb.test_mode_held);
    register_write(REG_IRQ_ENABLE, 32'h0AA);
    expect_register(REG_IRQ_ENABLE, 32'h0AA, "test mode");

    @(posedge clk);
    #(period / 4.0);
    rst_n = 1'b0;
    core_up = 0;
    sb.core_reset();
    irq_enable = 0;
    u_apb.access(1'b0, REG_IRQ_ENABLE, 0, 0, value, error, waits, abandoned);
    if (!error || value != 0 || waits != 0)
      sb.fail($sformatf("test mode: IRQ_ENABLE read in core reset gives error %0d data %h after %0d waits", error,
                        value, waits));
    test_mode = 1'b0;
    sb.test_mode_end();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    core_up = 1;
    wait_clear();
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after test mode");

    // the same release in function mode, two clk cycles slower
    timed_core_reset(function_cycles);
    $display("rrd_tb: rd_ready rises %0d clk edges after the release in test mode, %0d in function mode", test_cycles,
             function_cycles);
    if (test_cycles != function_cycles - 2)
      sb.fail($sformatf("test mode: rd_ready rises %0d clk edges after the release, %0d in function mode",
                        test_cycles, function_cycles));
    tick(2);

    land_unit(unit, 8'hFF, -1, slot);
    d = read_unit(unit, 2);
    wait_desc(d, 2000, "hit after leaving test mode");
  endtask

  // A minimum-length core reset that rises half a clk period after a clk edge and 3 to 11 ns
  // after a pclk edge, so that the first edge of each clock to sample it high does not depend
  // on the phase between the clocks. Cycles counts the clk edges from the release to the
  // one after which rd_ready is high.
  task automatic timed_core_reset(output int cycles);
    realtime pclk_edge;
    realtime release_time;

    @(posedge pclk);
    pclk_edge = $realtime;
    @(posedge clk);
    release_time = $realtime + period / 2.0;
    while (release_time < pclk_edge + 4 * PCLK_NS + 3.0) release_time += period;
    #(release_time - RESET_MIN_NS - $realtime);
    rst_n = 1'b0;
    core_up = 0;
    sb.core_reset();
    irq_enable = 0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    core_up = 1;

    cycles = 0;
    do begin
      tick(1);
      cycles++;
    end while (rd_ready !== 1'b1 && cycles < 2000);
    if (rd_ready !== 1'b1) sb.fail("rd_ready still low 2000 cycles after a timed core reset");
  endtask

  // Core reset asserted at every point of a core-register read, then of a write. An access
  // still open at the assertion ends by the third pclk edge after it, either normally or with
  // PSLVERR, because the core's answer may still be crossing. A read that ends normally gives
  // the value from before the reset and one with PSLVERR gives 0. The reset clears what a
  // write set, and a write must not take effect after the release.
  task automatic core_reset_sweep();
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int length;
    real step = 3.7;
    int normal [2] = '{0, 0};
    int refused [2] = '{0, 0};

    wait_quiet(5000, "core reset sweep");
    register_write(REG_IRQ_ENABLE, 32'h155);
    u_apb.access(1'b0, REG_IRQ_ENABLE, 0, 0, value, error, waits, abandoned);
    length = waits + 2;
    for (int write = 0; write < 2; write++) begin
      string kind = write ? "write" : "read";
      for (int point = 0; point * step < length * PCLK_NS; point++) begin
        bit [9:0] enabled = irq_enable;
        bit [9:0] pattern = 10'(test_random.next()) | 10'h001;
        bit answered;
        realtime asserted;
        realtime third_edge;
        fork
          u_apb.access(1'(write), REG_IRQ_ENABLE, {22'h0, pattern}, 0, value, error, waits, abandoned);
          begin
            @(posedge apb_psel);
            #(point * step);
            answered = apb_psel && apb_penable && apb_pready;
            rst_n = 1'b0;
            core_up = 0;
            asserted = $realtime;
            sb.core_reset();
            irq_enable = 0;
            fork
              begin
                repeat (3) @(posedge pclk);
                third_edge = $realtime;
              end
              begin
                #(RESET_MIN_NS);
                rst_n = 1'b1;
                core_up = 1;
              end
            join
          end
        join
        if (abandoned) sb.fail($sformatf("core reset sweep: %s abandoned", kind));
        else if (u_apb.done_time > asserted && !answered) begin
          if (u_apb.done_time > third_edge + 0.01)
            sb.fail($sformatf("core reset sweep: %s open at the reset ends %0.1f ns later, after the third pclk edge at %0.1f ns",
                              kind, u_apb.done_time - asserted, third_edge - asserted));
          if (!write && (error ? value != 0 : value != {22'h0, enabled}))
            sb.fail($sformatf("core reset sweep: read open at the reset ends with error %0d data %h, expected data %h, or 0 with an error",
                              error, value, {22'h0, enabled}));
          if (error) refused[write]++;
          else normal[write]++;
        end else if (error || (!write && value != {22'h0, enabled})) begin
          sb.fail($sformatf("core reset sweep: %s before the reset gives error %0d data %h", kind, error, value));
        end
        wait_clear();
        expect_register(REG_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after a reset over a %s in the sweep", kind));
        register_write(REG_IRQ_ENABLE, 32'h155);
      end
    end
    $display("rrd_tb: core reset sweep, reads open at the reset: %0d ended normally, %0d with PSLVERR; writes: %0d and %0d",
             normal[0], refused[0], normal[1], refused[1]);

    // The sweep moves no data, so the stall watchdog counts from its end.
    sb.last_progress = cycle;
  endtask

  // APB RESET
  // APB reset asserted at every point of a core-register access while the core keeps
  // working, then an access in the first cycle after it.
  task automatic test_apb_reset();
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int length;
    real step = 2.3;
    bit [9:0] pattern;
    bit [9:0] previous;

    cycle_limit = 200000;
    register_write(REG_IRQ_ENABLE, 32'h200);
    u_buffer.send_stray(3'd1);
    wait_quiet(3000, "APB reset set-up");
    check_irq("APB reset set-up");
    stress_traffic();
    cfg.apb_auto = 0;
    u_apb.access(1'b1, REG_IRQ_ENABLE, 32'h200, 0, value, error, waits, abandoned);
    length = waits + 2;
    previous = 10'h200;
    for (int point = 0; point * step < length * PCLK_NS; point++) begin
      bit write = point % 3 != 2;
      pattern = 10'h200 | 10'(test_random.next());
      fork
        begin
          u_apb.access(write, write ? REG_IRQ_ENABLE : REG_UNITS, {22'h0, pattern}, 0, value, error, waits, abandoned);
          if (!abandoned && error) sb.fail("APB reset sweep: access before the reset fails");
        end
        begin
          @(posedge apb_psel);
          #(point * step);
          presetn = 1'b0;
          apb_up = 0;
          #(RESET_MIN_NS);
          presetn = 1'b1;
          apb_up = 1;
        end
      join
      u_apb.access(1'b0, REG_IRQ_ENABLE, 0, 0, value, error, waits, abandoned);
      if (error || abandoned) sb.fail("APB reset sweep: first access after the reset fails");
      else if (value != {22'h0, previous} && !(write && value == {22'h0, pattern}))
        sb.fail($sformatf("APB reset sweep: IRQ_ENABLE reads %h, written %h over %h", value, pattern, previous));
      previous = value[9:0];
      irq_enable = previous;
      ptick(8);
      if (apb_irq !== 1'b1) sb.fail("APB reset sweep: apb_irq low after the reset with an enabled error");
    end
    cfg.apb_auto = 1;
    tick(2000);
    stop_traffic();
  endtask

  // BOTH RESETS
  task automatic both_reset_pulse();
    @(posedge clk);
    #(0.5 + real'(test_random.range(0, 1000)) / 1000.0 * (period - 1.0));
    rst_n = 1'b0;
    presetn = 1'b0;
    core_up = 0;
    apb_up = 0;
    sb.core_reset();
    irq_enable = 0;
    #(RESET_MIN_NS);
    release_both();
  endtask

  // Both resets asserted at every point of a core-register access, reads and writes in turn,
  // while apb_irq is high. An access still open is abandoned, and one that ended before the
  // assertion ended normally. A STATUS read offered as presetn rises is served, with PSLVERR
  // and data 0 while the APB side still sees the core in reset, else during the index clear.
  // The write never takes effect after the release.
  task automatic both_reset_sweep();
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    int length;
    real step = 2.3;
    int open_count = 0;
    int refused = 0;

    wait_quiet(5000, "both reset sweep");
    register_write(REG_IRQ_ENABLE, 32'h200);
    u_apb.access(1'b0, REG_IRQ_ENABLE, 0, 0, value, error, waits, abandoned);
    length = waits + 2;
    for (int point = 0; point * step < length * PCLK_NS; point++) begin
      bit write = point % 2 == 1;
      string kind = write ? "write" : "read";
      bit [9:0] enabled = irq_enable;
      bit [9:0] pattern = 10'(test_random.next()) | 10'h001;
      realtime asserted;
      realtime ended;
      bit [31:0] first_value;
      bit first_error;
      int first_waits;
      bit first_abandoned;

      // interrupt pending
      u_buffer.send_stray(3'(point));
      wait_quiet(2000, "both reset sweep, stray read data");
      ptick(4);
      if (apb_irq !== 1'b1) sb.fail("both reset sweep: apb_irq low with ERROR bit 9 enabled");

      fork
        begin
          u_apb.access(write, REG_IRQ_ENABLE, {22'h0, pattern}, 0, value, error, waits, abandoned);
          ended = u_apb.done_time;
        end
        begin
          @(posedge apb_psel);
          #(point * step);
          rst_n = 1'b0;
          presetn = 1'b0;
          core_up = 0;
          apb_up = 0;
          asserted = $realtime;
          sb.core_reset();
          irq_enable = 0;
          #(RESET_MIN_NS);
          fork
            release_both();
            begin
              wait (presetn);
              u_apb.access(1'b0, REG_STATUS, 0, 0, first_value, first_error, first_waits, first_abandoned);
            end
          join
        end
      join

      if (abandoned) open_count++;
      else if (ended > asserted)
        sb.fail($sformatf("both reset sweep: %s ends %0.1f ns after both resets asserted", kind, ended - asserted));
      else if (error || (!write && value != {22'h0, enabled}))
        sb.fail($sformatf("both reset sweep: %s before the resets gives error %0d data %h", kind, error, value));
      if (first_abandoned || first_value != (first_error ? 32'h0 : 32'h1))
        sb.fail($sformatf("both reset sweep: STATUS read as the resets release gives error %0d data %h, abandoned %0d",
                          first_error, first_value, first_abandoned));
      if (first_error) refused++;

      wait_clear();
      expect_register(REG_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after both resets over a %s", kind));
      expect_register(REG_ERROR, 32'h0, $sformatf("ERROR after both resets over a %s", kind));
      check_irq($sformatf("both resets over a %s", kind));
      register_write(REG_IRQ_ENABLE, 32'h200);
    end
    $display("rrd_tb: both reset sweep, %0d accesses open at the resets, %0d STATUS reads at the release with PSLVERR",
             open_count, refused);
    sb.last_progress = cycle;
  endtask

  task automatic test_both_reset();
    cycle_limit = 250000;
    stress_traffic();
    cfg.apb_auto = 1;
    tick(5000);
    wait_busy_links(5000);
    both_reset_pulse();
    expect_register(REG_ID, {16'h5244, 8'h01, 8'(T)}, "ID after both resets");
    wait_clear();
    stop_traffic();
    both_reset_sweep();
    register_write(REG_IRQ_ENABLE, 32'h3FF);
    stress_traffic();
    cfg.apb_auto = 1;
    tick(5000);
    stop_traffic();
  endtask
