module rrd_tb_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bm_arvalid,
  output logic         bm_arready,
  input  logic [31:0]  bm_araddr,
  input  logic [2:0]   bm_arid,
  input  logic [7:0]   bm_arlen,
  input  logic [2:0]   bm_arsize,
  input  logic [1:0]   bm_arburst,
  output logic         bm_rvalid,
  input  logic         bm_rready,
  output logic [127:0] bm_rdata,
  output logic [2:0]   bm_rid,
  output logic [1:0]   bm_rresp,
  output logic         bm_rlast,
  output logic [15:0]  bm_ruser
);

  import rrd_model_pkg::*;
  import rrd_tb_pkg::*;

  rrd_random random = null;
  rrd_random ready_random = null;
  rrd_random data_random = null;
  rrd_buffer_read bursts [8][$];
  int beat [8];
  bit [2:0] stray_ids [$];
  bit driving = 0;                             // a beat is on the bus
  bit driving_stray = 0;
  int current = 0;                             // ID of the beat on the bus
  bit address_seen = 0;
  int stall = 0;
  longint unsigned address_rise = 0;

  initial begin
    random = new(7);
    ready_random = new(8);
    data_random = new(9);
  end

  // One beat with an ID that has no burst outstanding.
  function automatic void send_stray(bit [2:0] id);
    stray_ids.push_back(id);
  endfunction

  function automatic bit idle();
    foreach (bursts[i]) if (bursts[i].size() != 0) return 1'b0;
    return !driving && stray_ids.size() == 0;
  endfunction

  function automatic bit head_ready(int id);
    return bursts[id].size() != 0 && bursts[id][0].ready_at <= cycle;
  endfunction

  // READ ADDRESSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      bm_arready <= 1'b0;
      address_seen = 0;
      stall = 0;
    end else begin
      if (bm_arvalid && !address_seen) begin
        address_seen = 1;
        address_rise = cycle;
        if (cfg.ar_stall > 0) begin
          stall = cfg.ar_stall;
          cfg.ar_stall = 0;
        end
      end
      if (bm_arvalid && bm_arready) begin
        automatic rrd_buffer_read r = sb.buffer_read(bm_araddr, bm_arid, bm_arlen, bm_arsize, bm_arburst, address_rise, cycle);
        r.ready_at = cycle + longint'(random.range(cfg.buffer_latency_min, cfg.buffer_latency_max));
        r.guard = buffer_guard(r.slot, r.generation, r.sector, 24'(r.serial));
        if (random.range(0, 999) < cfg.buffer_guard_error) r.bad_guard = 1'b1;
        if (random.range(0, 999) < cfg.buffer_resp_error) r.bad_resp_beat = random.range(0, 31);
        bursts[bm_arid].push_back(r);
        address_seen = 0;
      end
      if (stall > 0) stall--;
      bm_arready <= stall == 0 && ready_random.chance(cfg.ar_ready);
    end
  end

  // READ DATA
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      bm_rvalid <= 1'b0;
      bm_rdata <= '0;
      bm_rid <= '0;
      bm_rresp <= '0;
      bm_rlast <= 1'b0;
      bm_ruser <= '0;
      foreach (bursts[i]) bursts[i].delete();
      foreach (beat[i]) beat[i] = 0;
      stray_ids.delete();
      driving = 0;
      driving_stray = 0;
    end else begin
      if (bm_rvalid && bm_rready) begin
        driving = 0;
        if (driving_stray) begin
          sb.error_must[ERR_READ_ID] = 1'b1;
          driving_stray = 0;
        end else begin
          automatic rrd_buffer_read r = bursts[current][0];
          if (beat[current] == 31) begin
            if (r.bad_guard) sb.error_must[ERR_GUARD] = 1'b1;
            if (r.bad_resp_beat >= 0) sb.error_must[ERR_RESP] = 1'b1;
            r.finish_cycle = cycle;
            sb.buffer_read_done(r, cycle);
            void'(bursts[current].pop_front());
            beat[current] = 0;
          end else begin
            beat[current]++;
          end
        end
      end

      // Keep to the current burst unless told to switch, so IDs interleave beat by beat.
      if (!driving && !data_random.chance(cfg.buffer_gap)) begin
        automatic int choices [$];
        if (stray_ids.size() != 0) begin
          driving = 1;
          driving_stray = 1;
          current = stray_ids.pop_front();
        end else begin
          for (int id = 0; id < 8; id++) if (head_ready(id)) choices.push_back(id);
          if (choices.size() != 0) begin
            driving = 1;
            if (!(head_ready(current) && beat[current] != 0 && !data_random.chance(cfg.buffer_switch))) begin
              current = choices[data_random.range(0, choices.size() - 1)];
              if (cfg.buffer_in_order)
                foreach (choices[i]) if (bursts[choices[i]][0].serial < bursts[current][0].serial) current = choices[i];
            end
          end
        end
      end

      if (driving && driving_stray) begin
        bm_rvalid <= 1'b1;
        bm_rdata <= buffer_beat(11'h7FF, 32'hFFFFFFFF, 3'd7, 5'd31, 24'hFFFFFF);
        bm_rid <= 3'(current);
        bm_rresp <= 2'd0;
        bm_rlast <= 1'b1;
        bm_ruser <= 16'h0000;
      end else if (driving) begin
        automatic rrd_buffer_read r = bursts[current][0];
        automatic int b = beat[current];
        bm_rvalid <= 1'b1;
        bm_rdata <= buffer_beat(r.slot, r.generation, r.sector, 5'(b), 24'(r.serial));
        bm_rid <= 3'(current);
        bm_rresp <= b == r.bad_resp_beat ? 2'd2 : 2'd0;
        bm_rlast <= b == 31;
        bm_ruser <= b == 31 ? r.guard ^ (r.bad_guard ? 16'h0100 : 16'h0000) : 16'(mix64({32'(r.serial), 32'(b)}));
      end else begin
        bm_rvalid <= 1'b0;
        bm_rdata <= {data_random.next(), data_random.next()};
        bm_rid <= 3'(data_random.next());
        bm_rresp <= 2'(data_random.next());
        bm_rlast <= 1'(data_random.next());
        bm_ruser <= 16'(data_random.next());
      end
    end
  end

endmodule
