`timescale 1ns/1ps

// Sustained workload with the buffer manager interleaving bursts of different IDs beat by beat.
module rrd_sustained_tb;
  import rrd_tb_pkg::*;

  localparam int  T              = rrd_pkg::TRACKER_ENTRIES;
  localparam int  LATENCY        = 95 * T * 256 / 100;
  localparam real UNIT_CYCLES_MAX = 258.0;

  // Cycles from a beat's transfer on bm_r to its write into a bank. Two cycles pass without a
  // wait, and the beat can wait one cycle in each of the fetch's two skid registers and the
  // splice's register, and one more where a media return's first beat takes its bank.
  localparam int BUFFER_WAIT_MAX = 6;

  rrd_tb bench ();

  // BUFFER MANAGER
  // The workload run sets its partners and then lands its pool units before the first read.
  // The buffer manager is changed while the pool lands, and the start of the traffic is taken
  // in the cycle in which the write path starts on its own.
  longint unsigned start;
  int              first_delivered;
  bit              started = 1'b0;

  initial begin
    while (!(cfg.test == "workload" && cfg.media_latency_min == LATENCY)) #1;
    cfg.buffer_latency_min = 1;
    cfg.buffer_latency_max = 4;
    cfg.buffer_switch = 100;
    cfg.buffer_in_order = 1'b0;
    $display("rrd_sustained_tb: buffer manager answers in 1 to 4 cycles, bursts interleave beat by beat");

    while (!cfg.write_auto) #0.05;
    start = cycle;
    first_delivered = sb.units_delivered;
    started = 1'b1;
  end

  // BUFFER BEAT WAIT
  // Beats pass through the redirector in order, so the accept cycles form a queue that each
  // bank write or dropped beat takes from. Sampled between edges, when the handshakes of the
  // next edge are settled.
  longint unsigned accepted [$];
  longint unsigned buffer_wait_worst = 0;
  longint unsigned buffer_wait_cycle = 0;

  always @(negedge bench.clk) begin
    if (!bench.dut.core_rst_n) begin
      accepted.delete();
    end else begin
      if (bench.dut.u_splice.buffer_write || (bench.dut.u_fetch.drop && bench.dut.u_fetch.consume)) begin
        if (accepted.size() == 0) begin
          sb.fail("buffer beat written with no beat accepted on bm_r");
        end else begin
          automatic longint unsigned wait_cycles = cycle - accepted.pop_front();
          if (bench.dut.u_splice.buffer_write && wait_cycles > buffer_wait_worst) begin
            buffer_wait_worst = wait_cycles;
            buffer_wait_cycle = cycle;
          end
        end
      end
      if (bench.bm_rvalid && bench.bm_rready) begin
        accepted.push_back(cycle);
      end
    end
  end

  // RESULT
  // The window is the one that the workload run prints its figure for.
  final begin
    int  window_first = -1;
    int  window_last;
    real unit_cycles;

    $display("rrd_sustained_tb: longest wait of a bm_r beat for its bank %0d cycles, at cycle %0d",
             buffer_wait_worst, buffer_wait_cycle);
    if (buffer_wait_worst > BUFFER_WAIT_MAX) begin
      $display("BENCH FAIL a bm_r beat waited %0d cycles for its bank, over %0d", buffer_wait_worst, BUFFER_WAIT_MAX);
    end

    if (!started) begin
      $display("BENCH FAIL the workload traffic never started");
    end else begin
      for (int i = first_delivered; i < sb.delivered_cycles.size(); i++) begin
        if (window_first < 0 && sb.delivered_cycles[i] > start + LATENCY + 1024) window_first = i;
      end
      window_last = sb.delivered_cycles.size() - 8;
      if (window_first < 0 || window_last - window_first < 64) begin
        $display("BENCH FAIL sustained window of %0d units is too short", window_last - window_first);
      end else begin
        unit_cycles = real'(sb.delivered_cycles[window_last] - sb.delivered_cycles[window_first]) /
                      real'(window_last - window_first);
        $display("rrd_sustained_tb: unit_cycles %0.2f over %0d units, %0d tracker entries, limit %0.0f",
                 unit_cycles, window_last - window_first, T, UNIT_CYCLES_MAX);
        if (unit_cycles > UNIT_CYCLES_MAX) begin
          $display("BENCH FAIL unit_cycles %0.2f over %0.0f", unit_cycles, UNIT_CYCLES_MAX);
        end
      end
    end
  end

endmodule
