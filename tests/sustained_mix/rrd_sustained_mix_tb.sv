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
  localparam int  GAP_COUNTED      = 32;            // shortest stall listed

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
  // hs_tready stays high, so a cycle without a beat inside a unit is a stall of the stream.
  // Sampled between edges. The bank writes counted are those of the streaming unit's bank.
  bit              in_unit = 1'b0;
  int              stream_slot;
  int              gap_length = 0;
  longint unsigned gap_first;
  int              gap_blocked;
  int              gap_buffer_writes [rrd_pkg::ASM_SLOTS];
  int              gap_media_writes [rrd_pkg::ASM_SLOTS];
  bit [7:0]        gap_fresh [rrd_pkg::ASM_SLOTS];
  int              gaps_counted = 0;
  int              worst_length = 0;
  longint unsigned worst_first;
  int              worst_slot;
  int              worst_blocked;
  int              worst_buffer_writes [rrd_pkg::ASM_SLOTS];
  int              worst_media_writes [rrd_pkg::ASM_SLOTS];
  bit [7:0]        worst_fresh [rrd_pkg::ASM_SLOTS];
  int              fresh_beside_filling = 0;        // all-fresh units placed beside a filling slot
  int              reads_refused = 0;               // host DMA reads held back by a bank write

  always @(negedge bench.clk) begin
    if (started && !judged) begin
      // shared banks
      if (bench.dut.u_assembly.fill_valid && bench.dut.u_assembly.fill_info.fresh == bench.dut.u_assembly.fill_info.requested &&
          bench.dut.u_assembly.slot_filling[bench.dut.u_assembly.fill_slot ^ 1])
        fresh_beside_filling++;
      if (bench.dut.u_assembly.read_main_valid && !bench.dut.u_assembly.read_grant) reads_refused++;

      // stalls inside a unit
      if (bench.hs_tvalid && bench.hs_tready) begin
        if (gap_length >= GAP_COUNTED) gaps_counted++;
        if (gap_length > worst_length) begin
          worst_length = gap_length;
          worst_first = gap_first;
          worst_slot = stream_slot;
          worst_blocked = gap_blocked;
          worst_buffer_writes = gap_buffer_writes;
          worst_media_writes = gap_media_writes;
          worst_fresh = gap_fresh;
        end
        gap_length = 0;
        in_unit = !bench.hs_tlast;
        stream_slot = int'(bench.dut.u_dma.out_slot);
      end else if (in_unit) begin
        automatic int bank = stream_slot / 2;
        if (gap_length == 0) begin
          gap_first = cycle;
          gap_blocked = 0;
          foreach (gap_buffer_writes[s]) gap_buffer_writes[s] = 0;
          foreach (gap_media_writes[s]) gap_media_writes[s] = 0;
          foreach (gap_fresh[s]) gap_fresh[s] = bench.dut.u_assembly.slot_info[s].fresh;
        end
        gap_length++;
        if (bench.dut.u_assembly.read_main_valid && !bench.dut.u_assembly.read_grant) gap_blocked++;
        if (bench.dut.u_assembly.buffer_write && int'(bench.dut.u_assembly.buffer_write_bank) == bank)
          gap_buffer_writes[2 * bank + int'(bench.dut.u_assembly.buffer_write_row[8])]++;
        if (bench.dut.u_assembly.media_write && int'(bench.dut.u_assembly.media_write_bank) == bank)
          gap_media_writes[2 * bank + int'(bench.dut.u_assembly.media_write_row[8])]++;
      end
    end
  end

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
    $display("rrd_sustained_mix_tb: %0d stalls of %0d cycles or more inside a unit on hs_", gaps_counted, GAP_COUNTED);
    if (worst_length > 0) begin
      string writes = "";
      foreach (worst_buffer_writes[s])
        if (worst_buffer_writes[s] != 0 || worst_media_writes[s] != 0)
          writes = {writes, $sformatf(" slot %0d (fresh %b) %0d buffer and %0d media;", s, worst_fresh[s],
                                      worst_buffer_writes[s], worst_media_writes[s])};
      $display("rrd_sustained_mix_tb: longest stall %0d cycles from cycle %0d, slot %0d (fresh %b) streaming from bank %0d, %0d reads refused; bank writes:%s",
               worst_length, worst_first, worst_slot, worst_fresh[worst_slot], worst_slot / 2, worst_blocked,
               writes == "" ? " none" : writes);
    end
  endtask

  final begin
    if (!judged) $display("BENCH FAIL the mixed traffic did not finish");
  end

endmodule
