package rrd_tb_pkg;

  import rrd_model_pkg::*;

  localparam int TRACKER_ENTRIES = rrd_pkg::TRACKER_ENTRIES;
  localparam int ERROR_LIMIT     = 20;

  // Units that may begin on the host stream between the last sector of a unit arriving and
  // the unit's own first beat, one for each assembly slot.
  localparam int HOST_WAIT_UNITS = rrd_pkg::ASM_SLOTS;

  // Bound in cycles on the same wait, for a host that raises hs_tready at least once in
  // every N cycles: HOST_WAIT_BEATS + 1 beats that each wait N cycles at most, and the
  // cycles in which the stream stands empty.
  localparam int HOST_WAIT_BEATS    = HOST_WAIT_UNITS * 256;
  localparam int HOST_WAIT_CONSTANT = 2576;

  // Beats of the DMA's output queue and its stream register, read before test_mode rose,
  // that can still leave with their own data, and the edges after the rise in which a beat
  // that transfers was read before it.
  localparam int TEST_MODE_OWN_BEATS = 9;
  localparam int TEST_MODE_OWN_EDGES = 4;

  // MEDIA TAG
  localparam int MEDIA_TAG_BITS = 8;
  typedef bit [MEDIA_TAG_BITS-1:0] media_tag_t;

  longint unsigned cycle = 0;                   // core clock edges since time 0
  bit checks_on = 1'b0;                         // set once the first reset has acted
  bit core_up = 1'b0;                           // rst_n high
  bit apb_up = 1'b0;                            // presetn high
  bit trace = 1'b0;                             // +trace prints every transfer

  function automatic int plusarg_seed();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    return seed;
  endfunction

  // RANDOM SOURCE
  // A bench-owned generator keeps the stimulus of a seed the same in every simulator. The
  // constructor reads the seed itself, because Verilator passed 0 for a plusarg function
  // called in the argument list of new, so every seed ran the same stimulus.
  class rrd_random;
    bit [63:0] state;

    function new(int stream);
      int seed = plusarg_seed();
      state = mix64({32'(seed), 32'(stream)} ^ 64'h2545F4914F6CDD1D);
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      bit [63:0] value;
      if (high <= low) return low;
      value = next();
      return low + int'(value[62:31] % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [7:0] mask(bit full);
      bit [7:0] value;
      if (full) return 8'hFF;
      do value = 8'(next() >> 40); while (value == 8'h00);
      return value;
    endfunction
  endclass

  // CONFIGURATION
  class rrd_config;
    string test = "stress";
    int    seed = 1;
    real   period_ns = 7.692;

    int hs_ready = 100;                         // percent of cycles with ready high
    int hs_beats = -1;                          // beats that the host still takes, -1 for no limit
    int hs_on = 0;                              // ready for hs_on cycles in every hs_on + hs_off, 0 for hs_ready
    int hs_off = 0;
    int cpl_ready = 100;
    int mt_ready = 100;
    int ar_ready = 100;
    int release_ready = 100;
    int descriptor_gap = 0;                     // percent of idle cycles between descriptors

    int media_latency_min = 40;
    int media_latency_max = 40;
    bit media_any_order;
    bit media_hold;                             // no return starts
    int media_gap = 0;                          // percent chance of idle cycles between returns
    int media_beat_gap = 0;                     // percent of idle cycles inside a return
    int media_guard_error = 0;                  // per mille of sectors

    int buffer_latency_min = 2;
    int buffer_latency_max = 2;
    int buffer_gap = 0;                         // percent of idle beats
    int buffer_switch = 0;                      // percent of beats that move to another ID
    bit buffer_in_order;                        // a new burst starts with the oldest one taken
    int buffer_guard_error = 0;                 // per mille of bursts
    int buffer_resp_error = 0;
    int ar_stall = 0;                           // cycles of bm_arready low after the next address

    bit write_auto;                             // random updates by the write path
    int write_rate = 5;                         // percent of idle cycles that start an update
    int write_evict = 15;
    int write_full = 30;                        // percent of OPENs with a full mask
    int write_open_max = 8;
    int write_hold_min = 4;                     // cycles between OPEN and LAND
    int write_hold_max = 60;
    bit [36:0] write_base = 37'h0_0000_1000;
    int write_units = 48;
    int write_sets = 512;                       // pool units k and k+write_sets share a set

    bit read_auto;                              // random descriptors
    int read_outstanding = 32;
    int read_units_max = 6;
    int read_pool = 50;                         // percent of descriptors inside the write pool
    int read_unaligned = 30;
    int read_empty = 2;                         // per mille with count 0
    int read_long = 0;                          // per mille of long descriptors
    bit [36:0] miss_base = 37'h0_1000_0000;

    int apb_idle_max = 3;
    bit apb_auto;                               // background register reads

    function bit [36:0] pool_unit(int k);
      return write_base + 37'(k % write_sets) + 37'(k / write_sets) * 37'(512);
    endfunction
  endclass

  rrd_config cfg = new();

  // RECORDS
  class rrd_desc;
    bit [15:0]       tag;
    bit [2:0]        queue;
    bit [39:0]       first;
    bit [15:0]       count;
    int              units;
    longint unsigned accept_cycle;
    longint unsigned not_before;
    bit              accepted;
    bit              completed;
    int              units_done;
    int              units_hit;                 // units with sectors from the buffer
    bit              bad;
    bit              index_error_must;
    bit              index_error_may;
    longint unsigned last_beat_cycle;
    longint unsigned complete_cycle;
    int              first_latency = -1;
    bit              done [int];
  endclass

  class rrd_media_request;
    int              serial;
    bit [36:0]       unit;
    bit [7:0]        mask;
    media_tag_t      tag;
    longint unsigned rise;
    longint unsigned accept;
    longint unsigned ready_at;
    bit              started;
    longint unsigned first_beat;
    bit              finished;
    longint unsigned finish_cycle;
    bit [7:0]        bad;
    bit [7:0]        delivered;
    bit              consumed;
  endclass

  class rrd_buffer_read;
    int              serial;
    bit [31:0]       address;
    bit [2:0]        id;
    bit [10:0]       slot;
    bit [2:0]        sector;
    bit [31:0]       generation;
    longint unsigned rise;
    longint unsigned accept;
    longint unsigned ready_at;
    bit              finished;
    longint unsigned finish_cycle;
    bit [15:0]       guard;
    bit              bad_guard;
    int              bad_resp_beat = -1;
    bit              delivered;
  endclass

  class rrd_unit;
    rrd_desc         desc;
    int              index;
    bit [36:0]       unit;
    bit [7:0]        requested;
    int              sector = -1;
    int              beat;
    bit [7:0]        done;
    bit [33:0]       user;
    bit              sector_media;
    int              sector_serial;
    bit [7:0]        media;
    int              media_serial = -1;
    bit [7:0]        buffer;
    bit [10:0]       slot;
    bit [31:0]       generation;
    int              buffer_serial [8];
    bit [7:0]        bad;
    longint unsigned first_beat_cycle;
    bit [127:0]      last_word;                 // data of the last beat that carried its own
    bit              has_word;
    bit              held;                      // a beat read in test mode has left
    bit [127:0]      held_word;
  endclass

  // SCOREBOARD
  class rrd_scoreboard;

    rrd_model model = new();
    int errors;

    rrd_desc descs [bit [15:0]];
    rrd_desc queue_order [8][$];
    bit [15:0] next_tag;
    rrd_unit units [bit [29:0]];

    rrd_media_request media [int];
    int media_waiting [media_tag_t];
    int media_live [media_tag_t];               // request sent, last beat of its return not yet
    int media_serial;
    int return_serial = -1;                     // return on the link
    int tags_retaken;                           // requests for the entry of the return on the link
    longint unsigned media_accepts [$];

    rrd_buffer_read reads [int];
    int reads_open [bit [10:0]];
    int read_serial;

    bit [9:0] error_must;
    bit [9:0] error_may;
    longint unsigned units_decided;
    longint unsigned units_hit;
    longint unsigned corrected_low;
    longint unsigned corrected_high;
    bit corrected_exact;

    int units_delivered;
    int units_partial;
    longint unsigned delivered_cycles [$];
    longint unsigned last_progress;
    longint unsigned occupancy_start [$];
    longint unsigned occupancy_end [$];
    int arid_last_unit_end [8];
    longint unsigned stream_starts [$];         // cycle of the first beat of every unit
    int host_wait_worst;

    bit host_cycles_check;                      // judge every wait against the bound in cycles
    int host_wait_constant = HOST_WAIT_CONSTANT;
    bit ready_low;
    longint unsigned ready_low_since;
    longint unsigned ready_low_first [$];       // runs of edges with hs_tready low
    longint unsigned ready_low_last [$];
    int host_cycles_units;
    longint unsigned host_cycles_worst;
    int host_cycles_worst_period;
    longint host_cycles_margin = -1;
    longint unsigned host_cycles_margin_wait;
    int host_cycles_margin_period;
    longint unsigned period_worst [int];        // worst wait for each N

    bit test_mode_on;
    longint unsigned test_mode_edge;            // first clk edge that samples test_mode high
    int test_mode_own;                          // beats from that edge on with their own data
    int test_mode_held;                         // beats with a held word
    bit test_mode_reset_seen;                   // a core reset emptied the queue in test mode

    // REPORTING
    function void fail(string message);
      errors++;
      $display("BENCH ERROR %0d at cycle %0d (%0t): %s", errors, cycle, $time, message);
    endfunction

    function bit quiet();
      return descs.size() == 0 && units.size() == 0 && media_waiting.size() == 0 && reads_open_total() == 0;
    endfunction

    function int reads_open_total();
      int total = 0;
      foreach (reads_open[slot]) total += reads_open[slot];
      return total;
    endfunction

    function int outstanding();
      return descs.size();
    endfunction

    // CORE RESET
    // Partners are reset with the core, so every transfer in flight is forgotten.
    function void core_reset();
      releases.delete();
      released_early.delete();
      model.clear();
      descs.delete();
      foreach (queue_order[q]) queue_order[q].delete();
      units.delete();
      media_waiting.delete();
      media_live.delete();
      return_serial = -1;
      media.delete();
      reads.delete();
      reads_open.delete();
      error_must = 0;
      error_may = 0;
      units_decided = 0;
      units_hit = 0;
      corrected_low = 0;
      corrected_high = 0;
      foreach (arid_last_unit_end[i]) arid_last_unit_end[i] = 0;
      stream_starts.delete();
      ready_low = 0;
      ready_low_first.delete();
      ready_low_last.delete();
      if (test_mode_on) test_mode_reset_seen = 1'b1;
    endfunction

    // DESCRIPTORS
    function bit [15:0] allocate_tag();
      while (descs.exists(next_tag)) next_tag++;
      return next_tag++;
    endfunction

    function rrd_desc make_desc(bit [39:0] first, bit [15:0] count, bit [2:0] queue);
      rrd_desc d = new();
      d.first = first;
      d.count = count;
      d.queue = queue;
      d.units = unit_count(first, count);
      d.tag = allocate_tag();
      descs[d.tag] = d;
      return d;
    endfunction

    function void note(string text);
      if (trace) $display("%0d: %s", cycle, text);
    endfunction

    function void desc_accepted(rrd_desc d, longint unsigned at);
      note($sformatf("rd tag %h queue %0d first %h count %0d units %0d", d.tag, d.queue, d.first, d.count, d.units));
      d.accepted = 1'b1;
      d.accept_cycle = at;
      queue_order[d.queue].push_back(d);
      last_progress = at;
    endfunction

    function int accepted_outstanding();
      int count = 0;
      foreach (queue_order[q]) count += queue_order[q].size();
      return count;
    endfunction

    // MAP-TABLE REQUESTS
    function rrd_media_request media_request(bit [63:0] request, longint unsigned rise, longint unsigned at);
      rrd_media_request r = new();
      r.serial = media_serial++;
      r.unit = request[36:0];
      r.mask = request[44:37];
      r.tag = request[45 +: MEDIA_TAG_BITS];
      r.rise = rise;
      r.accept = at;
      if (request[63:45+MEDIA_TAG_BITS] != 0) fail($sformatf("mt_req reserved bits %h", request[63:45+MEDIA_TAG_BITS]));
      if (r.mask == 0) fail($sformatf("map-table request for unit %h with an empty media mask", r.unit));
      if (r.tag[6:0] >= TRACKER_ENTRIES) fail($sformatf("media tag %h names no tracker entry", r.tag));
      if (media_live.exists(r.tag))
        fail($sformatf("media tag %h sent while live: the return of request %0d has not ended", r.tag,
                       media_live[r.tag]));
      if (return_serial >= 0 && media.exists(return_serial) && media[return_serial].tag[6:0] == r.tag[6:0])
        tags_retaken++;
      note($sformatf("mt serial %0d unit %h mask %b tag %h", r.serial, r.unit, r.mask, r.tag));
      media_waiting[r.tag] = r.serial;
      media_live[r.tag] = r.serial;
      media[r.serial] = r;
      media_accepts.push_back(at);
      last_progress = at;
      return r;
    endfunction

    function void media_started(rrd_media_request r, longint unsigned at);
      r.started = 1'b1;
      r.first_beat = at;
      note($sformatf("mr serial %0d first beat", r.serial));
      if (media_waiting.exists(r.tag) && media_waiting[r.tag] == r.serial) media_waiting.delete(r.tag);
      return_serial = r.serial;
      occupancy_start.push_back(at);
      last_progress = at;
    endfunction

    function void media_finished(rrd_media_request r, longint unsigned at);
      r.finished = 1'b1;
      r.finish_cycle = at;
      if (media_live.exists(r.tag) && media_live[r.tag] == r.serial) media_live.delete(r.tag);
      return_serial = -1;
    endfunction

    // BUFFER READS
    function rrd_buffer_read buffer_read(bit [31:0] address, bit [2:0] id, bit [7:0] length, bit [2:0] size,
                                         bit [1:0] burst, longint unsigned rise, longint unsigned at);
      rrd_buffer_read r = new();
      r.serial = read_serial++;
      r.address = address;
      r.id = id;
      r.slot = address[22:12];
      r.sector = address[11:9];
      r.rise = rise;
      r.accept = at;
      r.generation = model.slot_generation[r.slot];
      if (length != 8'd31 || size != 3'd4 || burst != 2'd1)
        fail($sformatf("buffer read with length %0d size %0d burst %0d", length, size, burst));
      if (address[8:0] != 0 || address[31:23] != 0)
        fail($sformatf("buffer read address %h is not a sector of a slot", address));
      if (model.slot_state[r.slot] != SLOT_INDEX && model.slot_state[r.slot] != SLOT_RELEASE)
        fail($sformatf("buffer read of slot %0d, which is %s", r.slot, model.slot_state[r.slot].name()));
      note($sformatf("ar serial %0d id %0d slot %0d sector %0d", r.serial, id, r.slot, r.sector));
      reads[r.serial] = r;
      if (!reads_open.exists(r.slot)) reads_open[r.slot] = 0;
      reads_open[r.slot]++;
      last_progress = at;
      return r;
    endfunction

    function void buffer_read_done(rrd_buffer_read r, longint unsigned at);
      r.finished = 1'b1;
      if (reads_open.exists(r.slot)) begin
        reads_open[r.slot]--;
        if (reads_open[r.slot] == 0) reads_open.delete(r.slot);
      end
      last_progress = at;
    endfunction

    // UPDATES AND RELEASES
    function int update_accepted(update_t data, longint unsigned at);
      int error;
      if (data[1:0] == OP_OPEN)
        foreach (releases[i]) if (releases[i] == data[54:44] && !released_early.exists(releases[i])) begin
          if (!model.release_slot(releases[i]))
            fail($sformatf("release of slot %0d, which is %s", releases[i], model.slot_state[releases[i]].name()));
          released_early[releases[i]] = 1'b1;
        end
      error = model.apply(data, at);
      note($sformatf("iu %h op %0d error %0d", data, data[1:0], error));
      if (error >= 0) error_must[error] = 1'b1;
      last_progress = at;
      return error;
    endfunction

    // Releases are judged after every transfer of their edge has been taken, so a read
    // whose last beat moves on the same edge counts as finished.
    bit [10:0] releases [$];

    function void slot_released(bit [10:0] slot, longint unsigned at);
      note($sformatf("release slot %0d", slot));
      releases.push_back(slot);
      last_progress = at;
    endfunction

    // An OPEN may name a slot released on its own edge, so that release reaches the model
    // first. Its read check still waits for the end of the edge.
    bit released_early [bit [10:0]];

    function void settle();
      foreach (releases[i]) begin
        bit [10:0] slot = releases[i];
        if (reads_open.exists(slot))
          fail($sformatf("slot %0d released while %0d reads of it are outstanding", slot, reads_open[slot]));
        if (!released_early.exists(slot) && !model.release_slot(slot))
          fail($sformatf("release of slot %0d, which is %s", slot, model.slot_state[slot].name()));
      end
      releases.delete();
      released_early.delete();
    endfunction

    // One simulator read the descriptor of a missing tag in spite of the exists test before
    // it, and stopped on the null handle, so the two tests are kept apart.
    function bit tag_outstanding(bit [15:0] tag);
      if (!descs.exists(tag)) return 1'b0;
      return descs[tag].accepted;
    endfunction

    // HOST STREAM
    function void hs_beat(bit [127:0] data, bit last, bit [2:0] queue, bit [33:0] user, longint unsigned at);
      bit [15:0] tag = user[15:0];
      int index = user[29:16];
      bit [2:0] sector = user[32:30];
      bit bad = user[33];
      bit [29:0] key = {tag, 14'(index)};
      rrd_desc d;
      rrd_unit u;
      beat_source_t source;
      bit expect_last;
      bit held;

      last_progress = at;
      if (!tag_outstanding(tag)) begin
        fail($sformatf("host beat with command tag %h, which is not outstanding", tag));
        return;
      end
      d = descs[tag];
      if (queue != d.queue) fail($sformatf("hs_tid %0d for a descriptor of queue %0d", queue, d.queue));
      if (index >= d.units) begin
        fail($sformatf("unit index %0d of tag %h beyond its %0d units", index, tag, d.units));
        return;
      end
      if (d.done.exists(index)) begin
        fail($sformatf("unit %0d of tag %h streamed twice", index, tag));
        return;
      end
      if (!units.exists(key)) begin
        u = new();
        u.desc = d;
        u.index = index;
        u.unit = unit_of(d.first) + index;
        u.requested = requested_mask(d.first, d.count, u.unit);
        u.first_beat_cycle = at;
        units[key] = u;
        stream_starts.push_back(at);
      end
      u = units[key];
      source = decode_beat(data);
      held = test_mode_on && at >= test_mode_edge && !own_data(u, source, sector);
      if (test_mode_on && at >= test_mode_edge) test_mode_beat(u, held, data, sector, at);

      // sector start
      if (u.beat == 0) begin
        int expected = -1;
        for (int s = 7; s >= 0; s--) if (u.requested[s] && !u.done[s]) expected = s;
        if (expected != sector) begin
          fail($sformatf("tag %h unit %0d sends sector %0d, expected %0d (requested %b, done %b)",
                         tag, index, sector, expected, u.requested, u.done));
          return;
        end
        u.sector = sector;
        u.user = user;
        u.sector_media = source.media;
        u.sector_serial = source.serial;
        if (!held && source.media) begin
          if (!media.exists(source.serial)) fail($sformatf("media data of unknown request %0d", source.serial));
          else begin
            rrd_media_request r = media[source.serial];
            if (r.unit != u.unit || source.unit != u.unit)
              fail($sformatf("unit %h of tag %h carries media data of unit %h", u.unit, tag, r.unit));
            if (!r.mask[sector]) fail($sformatf("media sector %0d of unit %h was not requested", sector, u.unit));
            if (r.delivered[sector]) fail($sformatf("media sector %0d of request %0d delivered twice", sector, r.serial));
            if (!r.finished || r.finish_cycle >= u.first_beat_cycle)
              fail($sformatf("unit %h streamed before its media return %0d ended", u.unit, r.serial));
            r.delivered[sector] = 1'b1;
            if (u.media_serial >= 0 && u.media_serial != r.serial)
              fail($sformatf("unit %h takes media from requests %0d and %0d", u.unit, u.media_serial, r.serial));
            u.media_serial = r.serial;
            u.media[sector] = 1'b1;
            if (bad != r.bad[sector])
              fail($sformatf("unit %h sector %0d from media: bad flag %0d, expected %0d", u.unit, sector, bad, r.bad[sector]));
            if (bad) u.bad[sector] = 1'b1;
          end
        end else if (!held && source.buffer) begin
          if (!reads.exists(source.serial)) fail($sformatf("buffer data of unknown read %0d", source.serial));
          else begin
            rrd_buffer_read r = reads[source.serial];
            bit expect_bad = r.bad_guard || r.bad_resp_beat >= 0;
            if (r.slot != source.slot || r.sector != sector || r.generation != source.generation)
              fail($sformatf("unit %h sector %0d carries buffer read %0d of slot %0d sector %0d", u.unit, sector,
                             r.serial, r.slot, r.sector));
            if (r.delivered) fail($sformatf("buffer read %0d delivered twice", r.serial));
            if (!r.finished || r.finish_cycle >= at)
              fail($sformatf("buffer read %0d streamed before its last beat", r.serial));
            r.delivered = 1'b1;
            if (u.buffer != 0 && (u.slot != source.slot || u.generation != source.generation))
              fail($sformatf("unit %h mixes buffer slots %0d and %0d", u.unit, u.slot, source.slot));
            u.slot = source.slot;
            u.generation = source.generation;
            u.buffer[sector] = 1'b1;
            u.buffer_serial[sector] = r.serial;
            if (bad != expect_bad)
              fail($sformatf("unit %h sector %0d from buffer: bad flag %0d, expected %0d", u.unit, sector, bad, expect_bad));
            if (bad) u.bad[sector] = 1'b1;
          end
        end else if (!held) begin
          fail($sformatf("unit %h sector %0d beat 0 matches no source: %h", u.unit, sector, data));
        end
      end else if (user != u.user) begin
        fail($sformatf("hs_tuser changes inside a sector: %h then %h", u.user, user));
      end

      // every beat
      if (!held && (!(source.media || source.buffer) || source.sector != u.sector || source.beat != u.beat ||
                    source.serial != u.sector_serial || source.media != u.sector_media))
        fail($sformatf("unit %h sector %0d beat %0d carries %h", u.unit, u.sector, u.beat, data));
      if (!held) begin
        u.last_word = data;
        u.has_word = 1'b1;
      end
      u.beat++;
      if (u.beat == 32) begin
        u.done[u.sector] = 1'b1;
        u.beat = 0;
      end
      expect_last = (u.beat == 0 && u.done == u.requested);
      if (last != expect_last) fail($sformatf("hs_tlast %0d on unit %h sector %0d beat %0d", last, u.unit, sector,
                                              u.beat == 0 ? 31 : u.beat - 1));
      if (expect_last) unit_complete(u, at);
    endfunction

    // TEST MODE
    // With test_mode high every SRAM is disabled and holds its output, so a beat read from
    // the assembly buffer then carries the last word that its bank read before. A unit that
    // was being read keeps sending the word of its last beat read before the rise, and one
    // whose reads all fall in test mode sends one word throughout.
    function void test_mode_begin(longint unsigned edge_cycle);
      test_mode_on = 1'b1;
      test_mode_edge = edge_cycle;
      test_mode_own = 0;
      test_mode_held = 0;
      test_mode_reset_seen = 1'b0;
    endfunction

    function void test_mode_end();
      test_mode_on = 1'b0;
    endfunction

    // Once a unit has sent a held word, its later reads all fall in test mode.
    function bit own_data(rrd_unit u, beat_source_t source, bit [2:0] sector);
      if (u.held) return 1'b0;
      if (!(source.media || source.buffer) || source.sector != sector || source.beat != u.beat) return 1'b0;
      if (u.beat != 0) return source.serial == u.sector_serial && source.media == u.sector_media;
      if (source.media) return source.unit == u.unit;
      return reads.exists(source.serial) && reads[source.serial].slot == source.slot;
    endfunction

    function void test_mode_beat(rrd_unit u, bit held, bit [127:0] data, bit [2:0] sector, longint unsigned at);
      string where = $sformatf("unit %h sector %0d beat %0d at %0d edges into test mode", u.unit, sector, u.beat,
                               at - test_mode_edge);
      if (!held) begin
        test_mode_own++;
        if (test_mode_held != 0 || test_mode_reset_seen)
          fail($sformatf("test mode: %s carries its own data after a held word or a reset", where));
        else if (test_mode_own > TEST_MODE_OWN_BEATS)
          fail($sformatf("test mode: %s carries its own data, the %0dth such beat", where, test_mode_own));
        return;
      end
      test_mode_held++;
      if (at <= test_mode_edge + TEST_MODE_OWN_EDGES)
        fail($sformatf("test mode: %s was read before test_mode rose but carries %h", where, data));
      if (!u.held) begin
        u.held = 1'b1;
        u.held_word = u.has_word ? u.last_word : data;
      end
      if (data != u.held_word) fail($sformatf("test mode: %s carries %h, expected the held word %h", where, data,
                                              u.held_word));
    endfunction

    function void unit_complete(rrd_unit u, longint unsigned at);
      rrd_desc d = u.desc;
      decision_queue_t options;
      longint unsigned request_cycle = 0;
      longint unsigned take_cycle = 0;
      longint unsigned ready_cycle = 0;
      bit matched = 0;
      bit error_seen = 0;
      bit clean_seen = 0;
      bit corrected_seen = 0;
      bit uncorrected_seen = 0;
      int id = -1;
      longint unsigned first_read = 0;
      int last_sector = -1;
      int last_serial = -1;
      bit [31:0] low, high;

      units.delete({d.tag, 14'(u.index)});
      d.done[u.index] = 1'b1;
      note($sformatf("hs tag %h unit %0d (%h) buffer %b media %b bad %b", d.tag, u.index, u.unit, u.buffer, u.media, u.bad));

      // A held unit shows no source, so only its count is kept. A core reset follows.
      if (u.held) begin
        units_delivered++;
        d.units_done++;
        if (d.units_done == d.units) d.last_beat_cycle = at;
        return;
      end

      // media request of the unit
      if (u.media != 0) begin
        rrd_media_request r = media[u.media_serial];
        if (r.mask != u.media)
          fail($sformatf("unit %h took sectors %b from media, its request asked for %b", u.unit, u.media, r.mask));
        if (r.consumed) fail($sformatf("media request %0d serves two units", r.serial));
        r.consumed = 1'b1;
        request_cycle = r.rise;
        take_cycle = r.first_beat;
        ready_cycle = r.finish_cycle;
      end

      // buffer reads of the unit
      for (int s = 0; s < 8; s++) if (u.buffer[s]) begin
        rrd_buffer_read r = reads[u.buffer_serial[s]];
        if (id >= 0 && r.id != id) fail($sformatf("unit %h reads the buffer with IDs %0d and %0d", u.unit, id, r.id));
        id = r.id;
        if (first_read == 0) first_read = r.rise;
        if (last_serial >= 0 && r.serial < last_serial)
          fail($sformatf("unit %h reads buffer sector %0d before sector %0d", u.unit, s, last_sector));
        last_serial = r.serial;
        last_sector = s;
        if (r.finish_cycle >= u.first_beat_cycle)
          fail($sformatf("unit %h streamed before its buffer read of sector %0d ended", u.unit, s));
        if (u.media != 0 && r.rise <= take_cycle)
          fail($sformatf("unit %h reads the buffer at cycle %0d, before its first media beat at %0d", u.unit, r.rise,
                         take_cycle));
        if (u.media == 0 && (request_cycle == 0 || r.rise < request_cycle)) request_cycle = r.rise;
        if (r.finish_cycle > ready_cycle) ready_cycle = r.finish_cycle;
        reads.delete(r.serial);
      end
      if (u.media == 0) take_cycle = request_cycle;
      host_wait(u, ready_cycle);
      if (u.media != 0) media.delete(u.media_serial);
      if (id >= 0) begin
        if (first_read <= arid_last_unit_end[id])
          fail($sformatf("read ID %0d used at cycle %0d before its previous unit ended at %0d", id, first_read,
                         arid_last_unit_end[id]));
        arid_last_unit_end[id] = at;
      end
      if (u.media == 0 && u.buffer == 0) fail($sformatf("unit %h delivered from nowhere", u.unit));

      // decision snapshot
      low = model.version_before(d.accept_cycle);
      high = model.version_by(request_cycle);
      if (high < low) high = low;
      options = model.decisions(u.unit, u.requested, low, high, model.version_filled_before(d.accept_cycle));
      foreach (options[i]) begin
        decision_t o = options[i];
        if (o.waits) continue;
        if (o.fresh != u.buffer) continue;
        if (o.fresh != 0 && (o.slot != u.slot || o.generation != u.generation)) continue;
        matched = 1'b1;
        if (o.index_error) error_seen = 1'b1;
        else clean_seen = 1'b1;
        if (o.corrected) corrected_seen = 1'b1;
        else uncorrected_seen = 1'b1;
      end
      if (!matched) begin
        string text = "";
        foreach (options[i])
          text = {text, $sformatf(" [v%0d waits %0d error %0d fresh %b slot %0d gen %0d]", options[i].version,
                                  options[i].waits, options[i].index_error, options[i].fresh, options[i].slot,
                                  options[i].generation)};
        fail($sformatf("unit %h (tag %h index %0d, requested %b) took buffer %b slot %0d gen %0d and media %b; no state between versions %0d and %0d explains it:%s",
                       u.unit, d.tag, u.index, u.requested, u.buffer, u.slot, u.generation, u.media, low, high, text));
      end
      if (error_seen) begin
        d.index_error_may = 1'b1;
        error_may[ERR_INDEX] = 1'b1;
        if (!clean_seen) begin
          d.index_error_must = 1'b1;
          error_must[ERR_INDEX] = 1'b1;
        end
      end
      if (corrected_seen) corrected_high++;
      if (corrected_seen && !uncorrected_seen) corrected_low++;

      // counters and figures
      units_decided++;
      if (u.buffer != 0) units_hit++;
      if (u.buffer != 0) d.units_hit++;
      if (u.buffer != 0 && u.media != 0) units_partial++;
      if (u.bad != 0) d.bad = 1'b1;
      if (u.index == 0) d.first_latency = int'(request_cycle - d.accept_cycle);
      units_delivered++;
      delivered_cycles.push_back(at);
      occupancy_end.push_back(at);
      if (u.media == 0) occupancy_start.push_back(take_cycle);
      d.units_done++;
      if (d.units_done == d.units) d.last_beat_cycle = at;
    endfunction

    // HOST STREAM WAIT
    // Counts the units that began on the host stream after the last sector of this one was
    // accepted and before its own first beat. A unit over the bound is also reported with
    // $error, at which Verilator stops the run.
    function void host_wait(rrd_unit u, longint unsigned ready_cycle);
      int passed = 0;
      for (int i = stream_starts.size() - 1; i >= 0 && stream_starts[i] > ready_cycle; i--)
        if (stream_starts[i] < u.first_beat_cycle) passed++;
      if (passed > host_wait_worst) host_wait_worst = passed;
      if (passed > HOST_WAIT_UNITS) begin
        string text = $sformatf("unit %h (tag %h index %0d) waited for %0d other units on the host stream, bound %0d; last sector at cycle %0d, first beat at %0d",
                                u.unit, u.desc.tag, u.index, passed, HOST_WAIT_UNITS, ready_cycle, u.first_beat_cycle);
        fail(text);
        $error("%s", text);
      end
      if (host_cycles_check) host_wait_cycles(u, ready_cycle);
    endfunction

    // Called at every clk edge out of reset with hs_tready as sampled there.
    function void host_ready(bit ready, longint unsigned at);
      if (!ready && !ready_low) begin
        ready_low = 1'b1;
        ready_low_since = at;
      end else if (ready && ready_low) begin
        ready_low = 1'b0;
        ready_low_first.push_back(ready_low_since);
        ready_low_last.push_back(at - 1);
      end
    endfunction

    // N is taken from the port: one more than the longest run of edges with hs_tready low
    // inside the wait.
    function void host_wait_cycles(rrd_unit u, longint unsigned ready_cycle);
      longint unsigned wait_cycles = u.first_beat_cycle - ready_cycle;
      longint unsigned longest = 0;
      longint bound;
      longint margin;
      int period;
      for (int i = ready_low_last.size() - 1; i >= 0 && ready_low_last[i] > ready_cycle; i--) begin
        longint unsigned first = ready_low_first[i] > ready_cycle ? ready_low_first[i] : ready_cycle + 1;
        longint unsigned last = ready_low_last[i] < u.first_beat_cycle ? ready_low_last[i] : u.first_beat_cycle - 1;
        if (last >= first && last - first + 1 > longest) longest = last - first + 1;
      end
      period = int'(longest) + 1;
      bound = longint'(HOST_WAIT_BEATS + 1) * period + host_wait_constant;
      margin = bound - longint'(wait_cycles);

      host_cycles_units++;
      if (wait_cycles > host_cycles_worst) begin
        host_cycles_worst = wait_cycles;
        host_cycles_worst_period = period;
      end
      if (host_cycles_margin < 0 || margin < host_cycles_margin) begin
        host_cycles_margin = margin;
        host_cycles_margin_wait = wait_cycles;
        host_cycles_margin_period = period;
      end
      if (!period_worst.exists(period) || wait_cycles > period_worst[period]) period_worst[period] = wait_cycles;

      if (longint'(wait_cycles) > bound) begin
        string text = $sformatf("unit %h (tag %h index %0d) waited %0d cycles for the host stream, bound %0d for N = %0d; last sector at cycle %0d, first beat at %0d",
                                u.unit, u.desc.tag, u.index, wait_cycles, bound, period, ready_cycle,
                                u.first_beat_cycle);
        fail(text);
        $error("%s", text);
      end
    endfunction

    // COMPLETIONS
    function void completion(bit [31:0] data, longint unsigned at);
      bit [15:0] tag = data[15:0];
      bit [2:0] queue = data[18:16];
      rrd_desc d;
      last_progress = at;
      note($sformatf("cpl %h", data));
      if (!tag_outstanding(tag)) begin
        fail($sformatf("completion %h for a command tag that is not outstanding", data));
        return;
      end
      d = descs[tag];
      if (queue != d.queue) fail($sformatf("completion of tag %h in queue %0d, accepted in queue %0d", tag, queue, d.queue));
      if (queue_order[d.queue].size() == 0 || queue_order[d.queue][0] != d)
        fail($sformatf("completion of tag %h out of order in queue %0d (oldest is %h)", tag, d.queue,
                       queue_order[d.queue].size() ? queue_order[d.queue][0].tag : 16'hFFFF));
      if (d.units_done != d.units || (d.units != 0 && d.last_beat_cycle >= at))
        fail($sformatf("completion of tag %h after %0d of its %0d units", tag, d.units_done, d.units));
      if (data[31:22] != 0) fail($sformatf("completion reserved bits set: %h", data));
      if (data[19] != d.bad) fail($sformatf("completion of tag %h: bad flag %0d, expected %0d", tag, data[19], d.bad));
      if (data[20] && !d.index_error_may) fail($sformatf("completion of tag %h flags an index error", tag));
      if (!data[20] && d.index_error_must) fail($sformatf("completion of tag %h misses its index error", tag));
      if (data[21] != (d.count == 0))
        fail($sformatf("completion of tag %h: invalid flag %0d with count %0d", tag, data[21], d.count));
      for (int i = 0; i < queue_order[d.queue].size(); i++) if (queue_order[d.queue][i] == d) begin
        queue_order[d.queue].delete(i);
        break;
      end
      d.completed = 1'b1;
      d.complete_cycle = at;
      descs.delete(tag);
    endfunction

    // REGISTERS
    function void check_error_register(bit [31:0] value, string where);
      bit [9:0] allowed = error_must | error_may;
      if (value[31:10] != 0) fail($sformatf("%s: ERROR reserved bits %h", where, value));
      if ((value[9:0] & ~allowed) != 0 || (error_must & ~value[9:0]) != 0)
        fail($sformatf("%s: ERROR %h, expected %h (may also hold %h)", where, value[9:0], error_must, error_may));
    endfunction

    function void error_cleared(bit [9:0] mask);
      error_must &= ~mask;
      error_may &= ~mask;
    endfunction

    // Assembly slots in use at once, a lower bound taken from the ports.
    function int occupancy_peak(output int crowded_cycles);
      longint unsigned starts [$] = occupancy_start;
      longint unsigned ends [$] = occupancy_end;
      int level = 0;
      int peak = 0;
      int i = 0;
      int j = 0;
      longint unsigned since = 0;
      crowded_cycles = 0;
      starts.sort();
      ends.sort();
      while (i < starts.size() && j < ends.size()) begin
        if (starts[i] <= ends[j]) begin
          level++;
          if (level == 5) since = starts[i];
          i++;
        end else begin
          if (level == 5) crowded_cycles += int'(ends[j] - since);
          level--;
          j++;
        end
        if (level > peak) peak = level;
      end
      return peak;
    endfunction

  endclass

  rrd_scoreboard sb = new();

endpackage
