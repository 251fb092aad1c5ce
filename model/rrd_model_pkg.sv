// Reference model of the redirector: index, landing table, buffer slots and unit decisions.
package rrd_model_pkg;

  // SIZES
  localparam int SETS          = 512;
  localparam int WAYS          = 4;
  localparam int LANDINGS      = 32;
  localparam int SLOTS         = 2048;
  localparam int RELEASE_SLOTS = 8;

  // Updates that read and write the index finish within this many cycles of acceptance.
  localparam int UPDATE_CYCLES = 5;

  // UPDATE FIELDS
  localparam int UPDATE_BITS = 76;
  typedef bit [UPDATE_BITS-1:0] update_t;

  localparam bit [1:0] OP_NONE  = 2'd0;
  localparam bit [1:0] OP_OPEN  = 2'd1;
  localparam bit [1:0] OP_LAND  = 2'd2;
  localparam bit [1:0] OP_EVICT = 2'd3;

  // ERROR BITS
  localparam int ERR_OPEN_BUSY  = 0;
  localparam int ERR_OPEN_SLOT  = 1;
  localparam int ERR_LAND_ENTRY = 2;
  localparam int ERR_LAND_WAY   = 3;
  localparam int ERR_OP         = 4;
  localparam int ERR_INDEX      = 5;
  localparam int ERR_GUARD      = 6;
  localparam int ERR_RESP       = 7;
  localparam int ERR_MEDIA_TAG  = 8;
  localparam int ERR_READ_ID    = 9;

  // FAULTS OF A STORED INDEX WORD
  localparam bit [1:0] FAULT_NONE   = 2'd0;
  localparam bit [1:0] FAULT_SINGLE = 2'd1;
  localparam bit [1:0] FAULT_DOUBLE = 2'd2;

  typedef enum bit [1:0] {SLOT_FREE, SLOT_OPEN, SLOT_INDEX, SLOT_RELEASE} slot_state_t;

  typedef struct packed {
    bit        valid;
    bit [27:0] tag;
    bit [10:0] slot;
    bit [7:0]  fresh;
    bit [31:0] generation;                      // write generation of the slot at LAND
    bit [1:0]  fault;
  } way_t;

  typedef way_t [WAYS-1:0] set_t;

  typedef struct packed {
    bit [31:0] version;
    set_t      ways;
  } set_version_t;

  // One accepted write of a unit, from the version of its OPEN to that of its LAND.
  typedef struct packed {
    bit [7:0]  mask;
    bit [31:0] opened;
    bit [31:0] closed;                          // all ones while open
  } write_t;

  typedef struct packed {
    bit        open;
    bit [36:0] unit;
    bit [10:0] slot;
    bit [7:0]  mask;
  } landing_t;

  typedef struct packed {
    bit        waits;
    bit        index_error;
    bit        corrected;
    bit [7:0]  fresh;                           // requested sectors read from the buffer
    bit [10:0] slot;
    bit [31:0] generation;
    bit [31:0] version;
  } decision_t;

  typedef decision_t decision_queue_t[$];
  typedef set_version_t set_history_t[$];
  typedef write_t write_history_t[$];

  localparam bit [31:0] STILL_OPEN = 32'hFFFF_FFFF;

  // DESCRIPTOR AND UPDATE ENCODING
  function automatic bit [36:0] unit_of(bit [39:0] sector_address);
    return sector_address[39:3];
  endfunction

  function automatic bit [7:0] requested_mask(bit [39:0] first, bit [15:0] count, bit [36:0] unit);
    bit [7:0] mask = 0;
    bit [40:0] last = {1'b0, first} + count - 1;
    for (int s = 0; s < 8; s++) begin
      bit [40:0] address = {1'b0, unit, 3'(s)};
      if (count != 0 && address >= {1'b0, first} && address <= last) mask[s] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int unit_count(bit [39:0] first, bit [15:0] count);
    bit [40:0] last;
    if (count == 0) return 0;
    last = {1'b0, first} + count - 1;
    return int'(last[40:3] - {1'b0, first[39:3]}) + 1;
  endfunction

  function automatic bit [95:0] descriptor(bit [39:0] first, bit [15:0] count, bit [2:0] queue,
                                           bit [15:0] command_tag, bit [20:0] reserved);
    return {reserved, command_tag, queue, count, first};
  endfunction

  // LAND and EVICT leave the outgoing slot (74:64) and its valid bit (75) clear, for the
  // write path to fill from what it knows the way holds.
  function automatic update_t open_update(int entry, bit [36:0] unit, bit [10:0] slot, bit [7:0] mask,
                                          bit [12:0] reserved);
    return {reserved, mask, slot, unit, 5'(entry), OP_OPEN};
  endfunction

  function automatic update_t land_update(int entry, int way, bit [27:0] tag, bit [10:0] slot,
                                          bit [7:0] fresh, bit [7:0] reserved);
    return {1'b0, 11'h0, reserved, fresh, slot, tag, 2'(way), 5'(entry), OP_LAND};
  endfunction

  function automatic update_t evict_update(bit [8:0] set, int way, bit [50:0] reserved);
    return {1'b0, 11'h0, reserved, 2'(way), set, OP_EVICT};
  endfunction

  function automatic update_t with_outgoing(update_t data, bit valid, bit [10:0] slot);
    data[75] = valid;
    data[74:64] = slot;
    return data;
  endfunction

  // GUARD
  // CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection, no final XOR.
  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] data);
    crc = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  function automatic bit [15:0] crc16_beat(bit [15:0] crc, bit [127:0] beat);
    for (int j = 0; j < 16; j++) crc = crc16_byte(crc, beat[8*j +: 8]);
    return crc;
  endfunction

  localparam bit [15:0] CRC_INIT = 16'hFFFF;

  // DATA PATTERNS
  // Every beat carries its source, position and read serial in the upper bits and a hash of
  // them below, so a beat found on the host stream names exactly where it came from.
  localparam bit [7:0] KIND_MEDIA  = 8'hA5;
  localparam bit [7:0] KIND_BUFFER = 8'h5B;

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic bit [63:0] hash_fields(bit [82:0] fields);
    return mix64(fields[63:0] ^ mix64({45'd0, fields[82:64]} + 64'h9E3779B97F4A7C15));
  endfunction

  function automatic bit [127:0] media_beat(bit [36:0] unit, bit [2:0] sector, bit [4:0] beat, bit [23:0] serial);
    bit [76:0] fields = {KIND_MEDIA, unit, sector, beat, serial};
    bit [63:0] hash = hash_fields({6'd0, fields});
    return {fields, hash[50:0]};
  endfunction

  function automatic bit [127:0] buffer_beat(bit [10:0] slot, bit [31:0] generation, bit [2:0] sector,
                                             bit [4:0] beat, bit [23:0] serial);
    bit [82:0] fields = {KIND_BUFFER, slot, generation, sector, beat, serial};
    bit [63:0] hash = hash_fields(fields);
    return {fields, hash[44:0]};
  endfunction

  function automatic bit [15:0] media_guard(bit [36:0] unit, bit [2:0] sector, bit [23:0] serial);
    bit [15:0] crc = CRC_INIT;
    for (int b = 0; b < 32; b++) crc = crc16_beat(crc, media_beat(unit, sector, 5'(b), serial));
    return crc;
  endfunction

  function automatic bit [15:0] buffer_guard(bit [10:0] slot, bit [31:0] generation, bit [2:0] sector,
                                             bit [23:0] serial);
    bit [15:0] crc = CRC_INIT;
    for (int b = 0; b < 32; b++) crc = crc16_beat(crc, buffer_beat(slot, generation, sector, 5'(b), serial));
    return crc;
  endfunction

  typedef struct packed {
    bit        media;
    bit        buffer;
    bit [36:0] unit;
    bit [10:0] slot;
    bit [31:0] generation;
    bit [2:0]  sector;
    bit [4:0]  beat;
    bit [23:0] serial;
  } beat_source_t;

  // Returns a source with neither kind set when the beat matches no pattern.
  function automatic beat_source_t decode_beat(bit [127:0] data);
    beat_source_t source = '0;
    if (data[127:120] == KIND_MEDIA) begin
      source.unit   = data[119:83];
      source.sector = data[82:80];
      source.beat   = data[79:75];
      source.serial = data[74:51];
      source.media  = (media_beat(source.unit, source.sector, source.beat, source.serial) == data);
    end else if (data[127:120] == KIND_BUFFER) begin
      source.slot       = data[119:109];
      source.generation = data[108:77];
      source.sector     = data[76:74];
      source.beat       = data[73:69];
      source.serial     = data[68:45];
      source.buffer     = (buffer_beat(source.slot, source.generation, source.sector, source.beat,
                                       source.serial) == data);
    end
    return source;
  endfunction

  // MODEL
  class rrd_model;

    set_t             index [SETS];
    landing_t         landing [LANDINGS];
    slot_state_t      slot_state [SLOTS];
    bit [31:0]        slot_generation [SLOTS];
    bit [1:0]         inject;                   // INJECT field still to be applied
    int               release_count;            // slots taken out of the index, not yet released
    bit [31:0]        version;                  // updates accepted so far
    longint unsigned  version_cycle [$];        // acceptance cycle of update v at index v-1
    set_history_t     set_history [SETS];
    write_history_t   write_history [bit [36:0]];
    int               landing_write [LANDINGS]; // place of each open entry's write in its history

    function new();
      foreach (slot_generation[i]) slot_generation[i] = 0;
      version = 0;
      clear();
    endfunction

    // A core reset empties the index and the landing table and frees every slot. Buffer
    // contents and generations survive, so a stale hit after the reset shows in the data.
    function void clear();
      set_version_t entry;
      foreach (index[s]) index[s] = '0;
      foreach (landing[e]) landing[e] = '0;
      foreach (slot_state[i]) slot_state[i] = SLOT_FREE;
      inject = 0;
      release_count = 0;
      write_history.delete();
      entry.version = version;
      entry.ways = '0;
      foreach (set_history[s]) begin
        set_history[s].delete();
        set_history[s].push_back(entry);
      end
    endfunction

    // UPDATES
    function void record_set(bit [8:0] set);
      set_version_t entry;
      entry.version = version;
      entry.ways = index[set];
      set_history[set].push_back(entry);
    endfunction

    function void record_open(int entry, bit [36:0] unit, bit [7:0] mask);
      write_t write;
      write.mask = mask;
      write.opened = version;
      write.closed = STILL_OPEN;
      landing_write[entry] = write_history[unit].size();
      write_history[unit].push_back(write);
    endfunction

    function void record_land(int entry, bit [36:0] unit);
      write_history[unit][landing_write[entry]].closed = version;
    endfunction

    function int find_way(bit [8:0] set, bit [27:0] tag);
      for (int w = 0; w < WAYS; w++) if (index[set][w].valid && index[set][w].tag == tag) return w;
      return -1;
    endfunction

    // A LAND or EVICT takes an uncorrectable word as invalid for its checks.
    function bit way_valid(bit [8:0] set, int way);
      return index[set][way].valid && index[set][way].fault != FAULT_DOUBLE;
    endfunction

    function int find_checked_way(bit [8:0] set, bit [27:0] tag);
      for (int w = 0; w < WAYS; w++) if (way_valid(set, w) && index[set][w].tag == tag) return w;
      return -1;
    endfunction

    function bit set_has_double(bit [8:0] set);
      for (int w = 0; w < WAYS; w++) if (index[set][w].fault == FAULT_DOUBLE) return 1'b1;
      return 1'b0;
    endfunction

    function void take_out(bit [10:0] slot);
      slot_state[slot] = SLOT_RELEASE;
      release_count++;
    endfunction

    // Applies one accepted update and returns the ERROR bit that it must set, or -1.
    function int apply(update_t data, longint unsigned cycle);
      int error = -1;
      version++;
      version_cycle.push_back(cycle);
      case (data[1:0])
        OP_NONE: error = ERR_OP;
        OP_OPEN: begin
          int entry = data[6:2];
          bit [36:0] unit = data[43:7];
          bit [10:0] slot = data[54:44];
          bit [7:0] mask = data[62:55];
          if (landing[entry].open) error = ERR_OPEN_BUSY;
          else if (slot_state[slot] != SLOT_FREE) error = ERR_OPEN_SLOT;
          else begin
            landing[entry] = '{open: 1'b1, unit: unit, slot: slot, mask: mask};
            slot_state[slot] = SLOT_OPEN;
            slot_generation[slot]++;
            record_open(entry, unit, mask);
          end
        end
        OP_LAND: begin
          int entry = data[6:2];
          int way = data[8:7];
          bit [27:0] tag = data[36:9];
          bit [10:0] slot = data[47:37];
          bit [7:0] fresh = data[55:48];
          if (!landing[entry].open || landing[entry].unit[36:9] != tag || landing[entry].slot != slot) begin
            error = ERR_LAND_ENTRY;
          end else begin
            bit [36:0] unit = landing[entry].unit;
            bit [8:0] set = unit[8:0];
            int held = find_checked_way(set, tag);
            if (way_valid(set, way) && index[set][way].tag != tag) error = ERR_LAND_WAY;
            else if (held >= 0 && held != way) error = ERR_LAND_WAY;
            else begin
              if (set_has_double(set)) error = ERR_INDEX;
              if (data[75]) take_out(data[74:64]);
              index[set][way] = '{valid: 1'b1, tag: tag, slot: slot, fresh: fresh,
                                  generation: slot_generation[slot],
                                  fault: inject[1] ? FAULT_DOUBLE : inject[0] ? FAULT_SINGLE : FAULT_NONE};
              inject = 0;
              slot_state[slot] = SLOT_INDEX;
              landing[entry] = '0;
              record_set(set);
              record_land(entry, unit);
            end
          end
        end
        OP_EVICT: begin
          bit [8:0] set = data[10:2];
          int way = data[12:11];
          if (set_has_double(set)) error = ERR_INDEX;
          if (data[75]) take_out(data[74:64]);
          index[set][way] = '0;
          record_set(set);
        end
      endcase
      return error;
    endfunction

    // Returns 0 when the slot was waiting for its release.
    function bit release_slot(bit [10:0] slot);
      if (slot_state[slot] != SLOT_RELEASE) return 1'b0;
      slot_state[slot] = SLOT_FREE;
      release_count--;
      return 1'b1;
    endfunction

    function int open_landings();
      int count = 0;
      foreach (landing[e]) if (landing[e].open) count++;
      return count;
    endfunction

    // SNAPSHOTS
    // Lowest version whose state surely held by the given cycle: every update accepted at
    // least UPDATE_CYCLES+1 cycles earlier has been applied.
    function bit [31:0] version_before(longint unsigned cycle);
      int low = 0;
      int high = version_cycle.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (version_cycle[middle] + UPDATE_CYCLES + 1 <= cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // Highest version that may hold in the cycle before the given one.
    function bit [31:0] version_by(longint unsigned cycle);
      int low = 0;
      int high = version_cycle.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (version_cycle[middle] + 1 <= cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function set_t set_at(bit [8:0] set, bit [31:0] at);
      for (int i = set_history[set].size() - 1; i >= 0; i--)
        if (set_history[set][i].version <= at) return set_history[set][i].ways;
      return set_history[set][0].ways;
    endfunction

    // Versions whose OPEN had filled its landing entry, four cycles after its transfer, before
    // the given cycle.
    function bit [31:0] version_filled_before(longint unsigned cycle);
      int low = 0;
      int high = version_cycle.size();
      while (low < high) begin
        int middle = (low + high) / 2;
        if (version_cycle[middle] + 4 < cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // A state is ruled out for a lookup while an overlapping write whose landing entry was
    // filled before the descriptor's acceptance (an OPEN up to version filled) is still open.
    // Writes filled later may still be open.
    function bit write_pending(bit [36:0] unit, bit [7:0] requested, bit [31:0] filled, bit [31:0] at);
      if (!write_history.exists(unit)) return 1'b0;
      foreach (write_history[unit][i]) begin
        write_t write = write_history[unit][i];
        if ((write.mask & requested) != 0 && write.opened <= filled && write.closed > at) return 1'b1;
      end
      return 1'b0;
    endfunction

    function decision_t decide(bit [36:0] unit, bit [7:0] requested, bit [31:0] filled, bit [31:0] at);
      decision_t decision = '0;
      set_t ways = set_at(unit[8:0], at);
      int hits = 0;
      int hit_way = 0;
      bit double = 0;
      decision.version = at;
      decision.waits = write_pending(unit, requested, filled, at);
      for (int w = 0; w < WAYS; w++) begin
        if (ways[w].fault == FAULT_DOUBLE) double = 1'b1;
        if (ways[w].fault == FAULT_SINGLE) decision.corrected = 1'b1;
        if (ways[w].fault != FAULT_DOUBLE && ways[w].valid && ways[w].tag == unit[36:9]) begin
          hits++;
          hit_way = w;
        end
      end
      if (double || hits > 1) decision.index_error = 1'b1;
      else if (hits == 1) begin
        decision.fresh = ways[hit_way].fresh & requested;
        decision.slot = ways[hit_way].slot;
        decision.generation = ways[hit_way].generation;
      end
      return decision;
    endfunction

    // Every distinct state of the unit's set and writes between two versions.
    function decision_queue_t decisions(bit [36:0] unit, bit [7:0] requested, bit [31:0] low, bit [31:0] high,
                                        bit [31:0] filled);
      decision_queue_t result;
      bit [31:0] points [$];
      bit [8:0] set = unit[8:0];
      points.push_back(low);
      for (int i = 0; i < set_history[set].size(); i++)
        if (set_history[set][i].version > low && set_history[set][i].version <= high)
          points.push_back(set_history[set][i].version);
      if (write_history.exists(unit))
        foreach (write_history[unit][i])
          if (write_history[unit][i].closed > low && write_history[unit][i].closed <= high)
            points.push_back(write_history[unit][i].closed);
      foreach (points[i]) result.push_back(decide(unit, requested, filled, points[i]));
      return result;
    endfunction

  endclass

endpackage
