module rrd_tb_write (
  input  logic        clk,
  input  logic        rst_n,
  output logic        iu_valid,
  input  logic        iu_ready,
  output logic [75:0] iu_data,
  input  logic        iu_rel_valid,
  output logic        iu_rel_ready,
  input  logic [10:0] iu_rel_slot
);

  import rrd_model_pkg::*;
  import rrd_tb_pkg::*;

  // DIRECTED UPDATES
  // An update waits for cycle not_before. A quiet one is checked here, the others return
  // their result to the task that sent them. With a release step the write path also
  // raises iu_rel_ready for one transfer, on the edge that offers the update (0) or on
  // the next (1).
  typedef struct {
    update_t         data;
    longint unsigned not_before;
    bit              quiet;
    int              release_step;
  } directed_t;

  rrd_random random = null;
  rrd_random release_random = null;
  bit [10:0] free_slots [$];
  longint unsigned land_at [LANDINGS];
  directed_t directed [$];
  int results [$];
  longint unsigned result_cycles [$];
  directed_t current;
  bit busy = 1'b0;
  bit busy_directed = 1'b0;
  int epoch = 0;
  bit cleared = 1'b0;                           // iu_ready seen high since the last reset
  longint unsigned last_index_update = 0;
  longint unsigned last_full = 0;
  longint unsigned last_accept = 0;
  longint unsigned last_release = 0;
  longint unsigned release_cycles [$];
  longint unsigned accepted_count = 0;
  int release_budget = 0;                       // releases to take while release_ready is 0
  int release_pulse = 0;
  int reopen_slot = -1;                         // opened again at once when released
  update_t reopen_data = 0;

  initial begin
    random = new(2);
    release_random = new(3);
    reset_slots();
  end

  function automatic void reset_slots();
    free_slots.delete();
    for (int s = 0; s < SLOTS; s++) free_slots.push_back(11'(s));
    foreach (land_at[e]) land_at[e] = 0;
  endfunction

  task automatic update_at(update_t data, longint unsigned not_before, int release_step, output int error);
    int start = epoch;
    directed.push_back('{data: data, not_before: not_before, quiet: 1'b0, release_step: release_step});
    while (results.size() == 0 && epoch == start) begin @(posedge clk); #0.1; end
    if (epoch != start) error = -2;
    else begin
      error = results.pop_front();
      void'(result_cycles.pop_front());
    end
  endtask

  // Offers the updates one after another, each as soon as iu_ready takes the one before,
  // and returns their ERROR bits and acceptance cycles.
  task automatic update_burst(input update_t list [$], output int errors [$], output longint unsigned at [$]);
    int start = epoch;
    errors.delete();
    at.delete();
    foreach (list[i]) directed.push_back('{data: list[i], not_before: 0, quiet: 1'b0, release_step: -1});
    while (errors.size() < list.size() && epoch == start) begin
      @(posedge clk);
      #0.1;
      while (results.size() != 0) begin
        errors.push_back(results.pop_front());
        at.push_back(result_cycles.pop_front());
      end
    end
    while (errors.size() < list.size()) begin
      errors.push_back(-2);
      at.push_back(0);
    end
  endtask

  // Returns the ERROR bit that the update must set, -1 for none, or -2 when a core reset
  // dropped it.
  task automatic update(update_t data, output int error);
    update_at(data, 0, -1, error);
  endtask

  function automatic bit [10:0] take_slot();
    return free_slots.pop_front();
  endfunction

  function automatic bit take_named_slot(bit [10:0] slot);
    foreach (free_slots[i]) if (free_slots[i] == slot) begin
      free_slots.delete(i);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int free_landing();
    int choices [$];
    foreach (sb.model.landing[e]) if (!sb.model.landing[e].open) choices.push_back(e);
    if (choices.size() == 0) return -1;
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  function automatic bit idle();
    return directed.size() == 0 && !busy;
  endfunction

  // No entry of a random OPEN is still waiting for its LAND.
  function automatic bit settled();
    foreach (land_at[e]) if (land_at[e] != 0 && sb.model.landing[e].open) return 1'b0;
    return 1'b1;
  endfunction

  // The write path gives LAND and EVICT the slot that the named way holds, as it knows it,
  // filled in when the update is offered.
  function automatic update_t outgoing(update_t data);
    bit [8:0] set;
    int way;
    if (data[1:0] == OP_EVICT) begin
      set = data[10:2];
      way = data[12:11];
    end else if (data[1:0] == OP_LAND && sb.model.landing[data[6:2]].open) begin
      set = sb.model.landing[data[6:2]].unit[8:0];
      way = data[8:7];
    end else begin
      return data;
    end
    return with_outgoing(data, sb.model.index[set][way].valid, sb.model.index[set][way].slot);
  endfunction

  // RANDOM UPDATES
  // Each one is legal for the model state in which it is offered. Only releases change
  // that state while it waits, and they only free slots.
  function automatic bit choose(output update_t data);
    int landing_due = -1;
    foreach (sb.model.landing[e])
      if (sb.model.landing[e].open && land_at[e] != 0 && land_at[e] <= cycle && landing_due < 0) landing_due = e;

    if (landing_due >= 0) begin
      landing_t entry = sb.model.landing[landing_due];
      bit [8:0] set = entry.unit[8:0];
      int way = sb.model.find_way(set, entry.unit[36:9]);
      bit [7:0] fresh = entry.mask;
      if (sb.model.set_has_double(set)) return 1'b0;
      if (way >= 0) fresh |= sb.model.index[set][way].fresh;
      else begin
        int empty [$];
        for (int w = 0; w < WAYS; w++) if (!sb.model.index[set][w].valid) empty.push_back(w);
        if (empty.size() == 0) begin
          data = evict_update(set, random.range(0, WAYS - 1), 51'(random.next()));
          return 1'b1;
        end
        way = empty[random.range(0, empty.size() - 1)];
      end
      data = land_update(landing_due, way, entry.unit[36:9], entry.slot, fresh, 8'(random.next()));
      return 1'b1;
    end

    if (!cfg.write_auto || !random.chance(cfg.write_rate)) return 1'b0;

    if (random.chance(cfg.write_evict)) begin
      bit [36:0] unit = cfg.pool_unit(random.range(0, cfg.write_units - 1));
      int way = random.range(0, WAYS - 1);
      if (sb.model.set_has_double(unit[8:0])) return 1'b0;
      data = evict_update(unit[8:0], way, 51'(random.next()));
      return 1'b1;
    end

    if (sb.model.open_landings() < cfg.write_open_max && free_slots.size() != 0) begin
      int entry = free_landing();
      bit [36:0] unit = cfg.pool_unit(random.range(0, cfg.write_units - 1));
      if (entry < 0 || sb.model.set_has_double(unit[8:0])) return 1'b0;
      data = open_update(entry, unit, free_slots.pop_front(), random.mask(random.chance(cfg.write_full)),
                         13'(random.next()));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // LINKS
  // Releases are taken before the update of the same edge, so an OPEN may name a slot
  // released on that edge. The write path takes releases whatever its own update waits on.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !checks_on) begin
      iu_valid <= 1'b0;
      iu_data <= '0;
      iu_rel_ready <= 1'b0;
      busy = 0;
      busy_directed = 0;
      cleared = 0;
      directed.delete();
      results.delete();
      result_cycles.delete();
      release_budget = 0;
      release_pulse = 0;
      reopen_slot = -1;
      reset_slots();
      epoch++;
    end else begin
      // releases
      if (iu_rel_valid && iu_rel_ready) begin
        automatic bit known = sb.model.slot_state[iu_rel_slot] == SLOT_RELEASE;
        foreach (sb.releases[i]) if (sb.releases[i] == iu_rel_slot) known = 0;
        sb.slot_released(iu_rel_slot, cycle);
        last_release = cycle;
        release_cycles.push_back(cycle);
        if (release_budget > 0) release_budget--;
        if (known && reopen_slot == int'(iu_rel_slot)) begin
          directed.push_front('{data: reopen_data, not_before: 0, quiet: 1'b1, release_step: -1});
          reopen_slot = -1;
        end else if (known) begin
          free_slots.push_back(iu_rel_slot);
        end
      end

      // update check
      // A ready registered from the table count may stay low for one cycle after the
      // release that frees a place.
      if (iu_ready) cleared = 1;
      if (sb.model.release_count >= RELEASE_SLOTS) last_full = cycle;
      if (checks_on && cleared && !iu_ready && sb.model.release_count < RELEASE_SLOTS && cycle > last_full + 1 &&
          cycle > last_index_update + UPDATE_CYCLES)
        sb.fail($sformatf("iu_ready low with %0d slots in the release table", sb.model.release_count));

      if (iu_valid && iu_ready) begin
        automatic int error = sb.update_accepted(iu_data, cycle);
        accepted_count++;
        last_accept = cycle;
        last_index_update = cycle;
        if (iu_data[1:0] == OP_OPEN && error < 0) land_at[iu_data[6:2]] =
          busy_directed ? 0 : cycle + longint'(random.range(cfg.write_hold_min, cfg.write_hold_max));
        if (busy_directed && !current.quiet) begin
          results.push_back(error);
          result_cycles.push_back(cycle);
        end
        else if (error >= 0) sb.fail($sformatf("update %h sets ERROR bit %0d", iu_data, error));
        busy = 0;
        busy_directed = 0;
      end

      if (!busy) begin
        automatic update_t data;
        if (directed.size() != 0 && directed[0].not_before <= cycle) begin
          current = directed.pop_front();
          busy = 1;
          busy_directed = 1;
          iu_valid <= 1'b1;
          iu_data <= outgoing(current.data);
          if (current.release_step == 0) release_pulse = 1;
          if (current.release_step == 1) release_pulse = 2;
        end else if (directed.size() == 0 && choose(data)) begin
          busy = 1;
          iu_valid <= 1'b1;
          iu_data <= outgoing(data);
        end else begin
          iu_valid <= 1'b0;
          iu_data <= UPDATE_BITS'({random.next(), random.next()});
        end
      end

      // release ready
      if (release_pulse == 1) begin
        iu_rel_ready <= 1'b1;
        release_pulse = 0;
      end else if (release_pulse == 2) begin
        iu_rel_ready <= 1'b0;
        release_pulse = 1;
      end else if (release_budget > 0) begin
        iu_rel_ready <= 1'b1;
      end else begin
        iu_rel_ready <= release_random.chance(cfg.release_ready);
      end
    end
  end

endmodule
