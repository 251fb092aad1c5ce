`timescale 1ns/1ps

// Sustained reads of four whole units with one unit in four held by the write path.
module rrd_sustained_mix_tb;
  import rrd_model_pkg::*;
  import rrd_tb_pkg::*;

  localparam int  T                = rrd_pkg::TRACKER_ENTRIES;
  localparam int  WORKLOAD_LATENCY = 95 * T * 256 / 100;
  localparam int  UNITS            = 320;
  localparam int  DESC_UNITS       = 4;
  localparam int  DESCS            = UNITS / DESC_UNITS;
  localparam int  REGION           = 64;            // first pool unit read, past the write path's 64
  localparam real UNIT_CYCLES_MAX  = 258.0;
  localparam int  GAP_COUNTED      = 32;            // shortest idle run counted
  // Ornans-RRD plan, Guard and read errors: a host DMA read is refused its bank at most twice in
  // a row, for a media beat already on its way and then a buffer beat that has let a read go.
  localparam int  READ_WAIT_MAX    = 2;

  rrd_tb bench ();

  int              latency = WORKLOAD_LATENCY;
  int              group = DESC_UNITS;              // consecutive units held together
  rrd_random       random = null;
  rrd_desc         mixed [$];
  longint unsigned start;
  int              first_delivered;
  int              first_partial;
  bit              started = 1'b0;
  bit              judged = 1'b0;

  function automatic bit [7:0] partial_mask();
    bit [7:0] mask;
    do mask = random.mask(1'b0); while (mask == 8'hFF);
    return mask;
  endfunction

  // TRAFFIC
  initial begin
    random = new(40);
    void'($value$plusargs("media_latency=%d", latency));
    void'($value$plusargs("held_group=%d", group));
    traffic();
    if (started) begin
      foreach (mixed[i]) while (!mixed[i].completed) @(posedge bench.clk);
      judge();
    end
  end

  task automatic traffic();
    rrd_desc   workload [$];
    bit [10:0] slot;
    int        held = 0;
    int        full = 0;
    int        reused;

    if (!(group inside {1, 2, 4, 8, 16})) begin
      sb.fail($sformatf("mixed traffic: held_group %0d, expected 1, 2, 4, 8 or 16", group));
      return;
    end

    // partners
    while (!(cfg.test == "workload" && cfg.media_latency_min == WORKLOAD_LATENCY)) #1;
    cfg.media_latency_min = latency;
    cfg.media_latency_max = latency;
    cfg.buffer_latency_min = 1;
    cfg.buffer_latency_max = 4;
    cfg.buffer_switch = 100;
    cfg.buffer_in_order = 1'b0;
    $display("rrd_sustained_mix_tb: media latency %0d cycles, buffer manager answers in 1 to 4 cycles, bursts interleave beat by beat",
             latency);

    // The workload run queues all its descriptors in the cycle in which its write path starts.
    // They are taken off the link before the first goes out and sent last, rewritten as reads
    // of the mixed region, so that the run waits for the whole traffic and applies its own
    // checks to it.
    while (!cfg.write_auto) #0.05;
    cfg.write_auto = 1'b0;
    workload = bench.u_reads.pending;
    bench.u_reads.pending.delete();
    if (bench.u_reads.current != null || workload.size() == 0 || workload.size() > DESCS) begin
      sb.fail($sformatf("mixed traffic: %0d workload descriptors queued, expected 1 to %0d", workload.size(), DESCS));
      return;
    end

    // held units
    // Each run of held_group units is held with a chance of one in four, and each held unit
    // is all fresh with a chance of one in five. The others hold some sectors fresh.
    for (int first = 0; first < UNITS; first += group) begin
      if (random.chance(25)) begin
        for (int i = first; i < first + group; i++) begin
          bit all_fresh = random.chance(20);
          bench.land_unit(cfg.pool_unit(REGION + i), all_fresh ? 8'hFF : partial_mask(), -1, slot);
          held++;
          full += all_fresh;
        end
      end
    end

    // reads
    cfg.write_auto = 1'b1;
    start = cycle;
    first_delivered = sb.units_delivered;
    first_partial = sb.units_partial;
    started = 1'b1;
    reused = DESCS - workload.size();
    for (int d = 0; d < DESCS; d++) begin
      bit [39:0] first = {cfg.pool_unit(REGION + d * DESC_UNITS), 3'd0};
      int queue = random.range(0, 7);
      if (d < reused) begin
        mixed.push_back(bench.read(first, DESC_UNITS * 8, queue));
      end else begin
        rrd_desc w = workload[d - reused];
        w.first = first;
        w.count = 16'(DESC_UNITS * 8);
        w.units = DESC_UNITS;
        w.queue = 3'(queue);
        bench.u_reads.send(w);
        mixed.push_back(w);
      end
    end
    $display("rrd_sustained_mix_tb: %0d descriptors of %0d units from cycle %0d, %0d units held in runs of %0d, %0d of them all fresh",
             DESCS, DESC_UNITS, start, held, group, full);
  endtask

  // HOST STREAM GAPS
  // hs_tready stays high, so every cycle without a beat is lost to the stream. Each idle run is
  // kept with the slots that were filling when it began, the writes that each slot took during
  // it and the host reads that a bank write held back. Sampled between edges.
  typedef struct {
    longint unsigned                   first;
    int                                length;
    bit                                mid_unit;       // inside a unit, after its first beat
    int                                slot;           // streaming slot, or the next one to stream
    int                                refused;
    bit [rrd_pkg::ASM_SLOTS-1:0]       filling;
    bit [rrd_pkg::ASM_SLOTS-1:0][7:0]  fresh;
    bit [rrd_pkg::ASM_SLOTS-1:0][15:0] buffer_writes;
    bit [rrd_pkg::ASM_SLOTS-1:0][15:0] media_writes;
  } gap_t;

  gap_t gaps [$];
  gap_t gap;
  bit   in_unit = 1'b0;
  int   stream_slot = 0;
  bit   idle = 1'b0;
  int   fresh_beside_filling = 0;                     // all-fresh units placed beside a filling slot
  int   reads_refused = 0;                            // host reads held back by a bank write
  int   refused_run = 0;                              // the current read's refusals in a row
  int   refused_run_worst = 0;
  longint unsigned refused_run_cycle = 0;

  always @(negedge bench.clk) begin
    if (started && !judged) begin
      // shared banks
      if (bench.dut.u_assembly.fill_valid && bench.dut.u_assembly.fill_info.fresh == bench.dut.u_assembly.fill_info.requested &&
          bench.dut.u_assembly.slot_filling[bench.dut.u_assembly.fill_slot ^ 1])
        fresh_beside_filling++;
      if (bench.dut.u_assembly.read_main_valid && !bench.dut.u_assembly.read_grant) begin
        reads_refused++;
        refused_run++;
        if (refused_run > refused_run_worst) begin
          refused_run_worst = refused_run;
          refused_run_cycle = cycle;
        end
      end else begin
        refused_run = 0;
      end

      // idle runs
      if (bench.hs_tvalid && bench.hs_tready) begin
        if (idle) begin
          if (!gap.mid_unit) gap.slot = int'(bench.dut.u_dma.out_slot);
          gaps.push_back(gap);
        end
        idle = 1'b0;
        in_unit = !bench.hs_tlast;
        stream_slot = int'(bench.dut.u_dma.out_slot);
      end else begin
        if (!idle) begin
          idle = 1'b1;
          gap = '{default: '0};
          gap.first = cycle;
          gap.mid_unit = in_unit;
          gap.slot = stream_slot;
          gap.filling = bench.dut.u_assembly.slot_filling;
          for (int k = 0; k < rrd_pkg::ASM_SLOTS; k++) gap.fresh[k] = bench.dut.u_assembly.slot_info[k].fresh;
        end
        gap.length++;
        if (bench.dut.u_assembly.read_main_valid && !bench.dut.u_assembly.read_grant) gap.refused++;
        if (bench.dut.u_assembly.buffer_write)
          gap.buffer_writes[{bench.dut.u_assembly.buffer_write_bank, bench.dut.u_assembly.buffer_write_row[8]}]++;
        if (bench.dut.u_assembly.media_write)
          gap.media_writes[{bench.dut.u_assembly.media_write_bank, bench.dut.u_assembly.media_write_row[8]}]++;
      end
    end
  end

  function automatic string describe(gap_t g);
    string text = $sformatf("%0d cycles from cycle %0d, slot %0d (fresh %b) of bank %0d", g.length, g.first, g.slot,
                            g.fresh[g.slot], g.slot / 2);
    string writes = "";
    if (g.mid_unit) text = {text, " streaming"};
    else text = {text, " next"};
    for (int k = 0; k < rrd_pkg::ASM_SLOTS; k++) begin
      if (g.buffer_writes[k] == 0 && g.media_writes[k] == 0) continue;
      writes = {writes, $sformatf(" slot %0d (fresh %b", k, g.fresh[k])};
      if (g.filling[k]) writes = {writes, ", filling"};
      writes = {writes, $sformatf(") %0d buffer and %0d media;", g.buffer_writes[k], g.media_writes[k])};
    end
    if (writes == "") writes = " none";
    return {text, $sformatf(", %0d reads refused; writes:", g.refused), writes};
  endfunction

  // RESULT
  // The window opens at the first unit delivered more than L + 1,024 cycles after the first
  // read is offered and closes at the eighth unit from the end. Failures go to the scoreboard,
  // so the run ends with BENCH FAIL.
  task automatic judge();
    int  window_first = -1;
    int  window_last = sb.delivered_cycles.size() - 8;
    int  delivered = sb.units_delivered - first_delivered;
    int  partial = sb.units_partial - first_partial;
    int  peak;
    int  crowded;
    real unit_cycles;

    judged = 1'b1;
    for (int i = first_delivered; i < sb.delivered_cycles.size(); i++)
      if (window_first < 0 && sb.delivered_cycles[i] > start + latency + 1024) window_first = i;
    if (window_first < 0 || window_last - window_first < 64) begin
      sb.fail($sformatf("mixed traffic: sustained window of %0d units is too short", window_last - window_first));
    end else begin
      unit_cycles = real'(sb.delivered_cycles[window_last] - sb.delivered_cycles[window_first]) /
                    real'(window_last - window_first);
      $display("rrd_sustained_mix_tb: unit_cycles %0.2f over %0d units, cycles %0d to %0d, %0d tracker entries, latency %0d, limit %0.0f",
               unit_cycles, window_last - window_first, sb.delivered_cycles[window_first],
               sb.delivered_cycles[window_last], T, latency, UNIT_CYCLES_MAX);
      if (unit_cycles > UNIT_CYCLES_MAX)
        sb.fail($sformatf("mixed traffic: unit_cycles %0.2f over %0.0f", unit_cycles, UNIT_CYCLES_MAX));
    end

    peak = sb.occupancy_peak(crowded);
    $display("rrd_sustained_mix_tb: %0d units delivered, %0d mixed buffer and media, assembly peak %0d units, %0d cycles with five",
             delivered, partial, peak, crowded);
    if (delivered != UNITS) sb.fail($sformatf("mixed traffic: %0d units delivered, %0d read", delivered, UNITS));
    if (partial * 10 < delivered) sb.fail($sformatf("mixed traffic: only %0d of %0d units partially fresh", partial, delivered));
    if (crowded == 0) sb.fail("mixed traffic: never five units in assembly, so no bank was shared");

    $display("rrd_sustained_mix_tb: %0d all-fresh units filled beside a filling slot, %0d bank reads refused for a write",
             fresh_beside_filling, reads_refused);
    $display("rrd_sustained_mix_tb: a host read was refused its bank %0d cycles in a row at most, ending at cycle %0d, limit %0d",
             refused_run_worst, refused_run_cycle, READ_WAIT_MAX);
    if (refused_run_worst > READ_WAIT_MAX)
      sb.fail($sformatf("mixed traffic: a host read was refused its bank %0d cycles in a row, over %0d", refused_run_worst,
                        READ_WAIT_MAX));
    if (window_first >= 0 && window_last > window_first) begin
      gap_t stall_worst = '{default: '0};
      gap_t gap_worst = '{default: '0};
      int   idle_mid_unit = 0;
      int   idle_between = 0;
      int   refused = 0;
      int   counted = 0;
      foreach (gaps[i]) begin
        if (gaps[i].first <= sb.delivered_cycles[window_first] || gaps[i].first >= sb.delivered_cycles[window_last]) continue;
        if (gaps[i].mid_unit) idle_mid_unit += gaps[i].length;
        else idle_between += gaps[i].length;
        refused += gaps[i].refused;
        if (gaps[i].length >= GAP_COUNTED) counted++;
        if (gaps[i].mid_unit && gaps[i].length > stall_worst.length) stall_worst = gaps[i];
        if (!gaps[i].mid_unit && gaps[i].length > gap_worst.length) gap_worst = gaps[i];
      end
      $display("rrd_sustained_mix_tb: %0d idle cycles on hs_ in the window, %0d inside units and %0d between them, %0d runs of %0d or more, %0d reads refused in them",
               idle_mid_unit + idle_between, idle_mid_unit, idle_between, counted, GAP_COUNTED, refused);
      if (stall_worst.length > 0) $display("rrd_sustained_mix_tb: longest stall %s", describe(stall_worst));
      if (gap_worst.length > 0) $display("rrd_sustained_mix_tb: longest gap between units %s", describe(gap_worst));
    end
  endtask

  final begin
    if (!judged) $display("BENCH FAIL the mixed traffic did not finish");
  end

endmodule
