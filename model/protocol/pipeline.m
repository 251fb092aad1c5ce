-- SIZES
const
  UNITS: 2;                        -- both in one set
  WAYS: 2;
  ENTRIES: 2;                      -- landing entries
  SLOTS: 3;                        -- buffer slots
  READS: 2;                        -- map units looked up
  TRACKER: 2;
  RELEASE: 1;                      -- release table, pending slots and the iu_rel_ output
  OPENS: 2;                        -- writes the write path may open
  LATENCY: 8;                      -- accept to first mt_valid or bm_arvalid, uncontended

-- RULE VARIANTS
-- Each is false here. Set one to true to see the counterexample it gives.
const
  REPLAY_AT_UPDATE_READ: false;    -- replay taken at the update's index read, not at its write
  RELEASE_IGNORES_DECISION: false; -- the decision register is not counted as a reader
  WAKE_MISSES_MERGE_CYCLE: false;  -- a LAND clearing in the merge cycle does not wake the unit
  WAIT_FOR_ANY_LAND: false;        -- a parked unit waits for any LAND, then compares again

type
  unit_t: scalarset(UNITS);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  read_t: 0..READS-1;
  mask_t: 0..3;                    -- bit 0 sectors 0 to 3, bit 1 sectors 4 to 7
  stage_t: 1..6;
  age_t: 0..7;
  update_stage_t: 0..5;

  index_entry_t: record
    valid: boolean;
    unit: unit_t;
    slot: slot_t;
    fresh: mask_t;
  end;

  landing_entry_t: record
    open: boolean;
    unit: unit_t;
    slot: slot_t;
    mask: mask_t;
  end;

  operation_t: enum { OPEN, LAND, EVICT };

  update_t: record
    operation: operation_t;
    entry: entry_t;
    unit: unit_t;
    slot: slot_t;
    mask: mask_t;                  -- OPEN sector mask or LAND fresh mask
    way: way_t;
    out_valid: boolean;            -- LAND and EVICT: the way's slot before the update
    out_slot: slot_t;
  end;

  sram_t: enum { IDLE_CYCLE, UPDATE_READ, UPDATE_WRITE };

  phase_t: enum { FREE, PIPE, PARKED, TRACKED, DONE };

  lookup_t: record
    phase: phase_t;
    stage: stage_t;                -- plan cycle 1 to 6 while in the pipeline
    unit: unit_t;
    mask: mask_t;
    hit: boolean;                  -- index snapshot
    slot: slot_t;
    fresh: mask_t;
    replay: boolean;
    merged: boolean;               -- past its first merge
    wait: array [entry_t] of boolean;  -- landing entries it waits for
    met: array [entry_t] of boolean;   -- writes open at its first merge and not landed, checks only
    reads: boolean;                -- buffer reads of slot still to come
    age: age_t;                    -- cycles since accept, while uncontended
    contended: boolean;
  end;

var
  -- REDIRECTOR
  index: array [way_t] of index_entry_t;
  landing: array [entry_t] of landing_entry_t;
  held: array [slot_t] of boolean;
  releasing: array [slot_t] of boolean;
  release_free: array [slot_t] of boolean;  -- no reader in the last cycle
  release_taken: boolean;          -- a release transferred in the last cycle
  release_valid: boolean;
  release_slot: slot_t;
  lookup: array [read_t] of lookup_t;
  sram: sram_t;                    -- update use of the index SRAMs in this cycle
  update_stage: update_stage_t;
  pending: update_t;               -- LAND or EVICT being read and written
  old_entry: index_entry_t;        -- the way as the update read it

  -- PORTS
  read_offer: boolean;
  offer_unit: unit_t;
  offer_mask: mask_t;
  reads_left: 0..READS;
  update_valid: boolean;
  update: update_t;
  release_ready: boolean;

  -- WRITE PATH
  write_free: array [slot_t] of boolean;
  write_entry: array [entry_t] of landing_entry_t;
  write_index: array [way_t] of index_entry_t;
  opens_left: 0..OPENS;

-- MASKS
function has(mask: mask_t; bit: 0..1): boolean;
begin
  if bit = 0 then
    return mask % 2 = 1;
  else
    return mask >= 2;
  endif;
end;

function overlaps(first: mask_t; second: mask_t): boolean;
begin
  return (has(first, 0) & has(second, 0)) | (has(first, 1) & has(second, 1));
end;

function merged(first: mask_t; second: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  if has(first, 0) | has(second, 0) then result := result + 1; endif;
  if has(first, 1) | has(second, 1) then result := result + 2; endif;
  return result;
end;

-- REDIRECTOR STATE QUERIES
function landing_overlap(unit: unit_t; mask: mask_t): boolean;
begin
  return exists e: entry_t do
    landing[e].open & landing[e].unit = unit & overlaps(landing[e].mask, mask)
  endexists;
end;

function in_stage(r: read_t; stage: stage_t): boolean;
begin
  return lookup[r].phase = PIPE & lookup[r].stage = stage;
end;

function stage_busy(stage: stage_t): boolean;
begin
  return exists r: read_t do in_stage(r, stage) endexists;
end;

-- Readers of a slot in the release table: the decision register and the
-- tracker, as they stand at the start of a cycle.
function slot_reader(slot: slot_t; with_decision: boolean): boolean;
begin
  return exists r: read_t do
    ((lookup[r].phase = TRACKED) | (with_decision & in_stage(r, 6)))
    & lookup[r].reads & lookup[r].slot = slot
  endexists;
end;

function release_count(): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for s: slot_t do
    if releasing[s] then count := count + 1; endif;
  endfor;
  if release_valid then count := count + 1; endif;
  return count;
end;

function tracker_count(): 0..READS;
var count: 0..READS;
begin
  count := 0;
  for r: read_t do
    if lookup[r].phase = PIPE | lookup[r].phase = PARKED | lookup[r].phase = TRACKED then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function waiting(r: read_t): boolean;
begin
  return exists e: entry_t do lookup[r].wait[e] endexists;
end;

function first_parked(): 0..READS;
begin
  for r: read_t do
    if lookup[r].phase = PARKED & !waiting(r) then
      return r;
    endif;
  endfor;
  return READS;
end;

function any_parked(): boolean;
begin
  return exists r: read_t do lookup[r].phase = PARKED endexists;
end;

-- WRITE PATH STATE QUERIES
function write_overlap(unit: unit_t; mask: mask_t): boolean;
begin
  return exists e: entry_t do
    write_entry[e].open & write_entry[e].unit = unit & overlaps(write_entry[e].mask, mask)
  endexists;
end;

function write_way_of(unit: unit_t; way: way_t): boolean;
begin
  return write_index[way].valid & write_index[way].unit = unit;
end;

function land_way_allowed(unit: unit_t; way: way_t): boolean;
begin
  if exists w: way_t do write_way_of(unit, w) endexists then
    return write_way_of(unit, way);
  else
    return !write_index[way].valid;
  endif;
end;

procedure park(r: read_t);
begin
  lookup[r].phase := PARKED;
  undefine lookup[r].stage;
  undefine lookup[r].hit;
  undefine lookup[r].slot;
  undefine lookup[r].fresh;
  undefine lookup[r].replay;
  undefine lookup[r].reads;
  undefine lookup[r].age;
  lookup[r].contended := true;
end;

startstate
begin
  for w: way_t do
    undefine index[w];
    index[w].valid := false;
    undefine write_index[w];
    write_index[w].valid := false;
  endfor;
  for e: entry_t do
    undefine landing[e];
    landing[e].open := false;
    undefine write_entry[e];
    write_entry[e].open := false;
  endfor;
  for s: slot_t do
    held[s] := false;
    releasing[s] := false;
    release_free[s] := false;
    write_free[s] := true;
  endfor;
  release_valid := false;
  release_taken := false;
  undefine release_slot;
  for r: read_t do
    undefine lookup[r];
    lookup[r].phase := FREE;
  endfor;
  sram := IDLE_CYCLE;
  update_stage := 0;
  undefine pending;
  undefine old_entry;
  read_offer := false;
  undefine offer_unit;
  undefine offer_mask;
  reads_left := READS;
  update_valid := false;
  undefine update;
  release_ready := false;
  opens_left := OPENS;
end;

-- HOST
ruleset u: unit_t; m: mask_t do
  rule "host offers a read"
    !read_offer & reads_left > 0 & m != 0
  ==>
  begin
    read_offer := true;
    offer_unit := u;
    offer_mask := m;
    reads_left := reads_left - 1;
  end;
endruleset;

-- WRITE PATH
ruleset e: entry_t; u: unit_t; s: slot_t; m: mask_t do
  rule "write path offers OPEN"
    !update_valid & opens_left > 0 & !write_entry[e].open & write_free[s] & m != 0
    & !write_overlap(u, m)
  ==>
  begin
    opens_left := opens_left - 1;
    write_free[s] := false;
    write_entry[e].open := true;
    write_entry[e].unit := u;
    write_entry[e].slot := s;
    write_entry[e].mask := m;
    update.operation := OPEN;
    update.entry := e;
    update.unit := u;
    update.slot := s;
    update.mask := m;
    update.out_valid := false;
    update_valid := true;
  end;
endruleset;

-- The write path may reuse a slot in the cycle in which it takes its release.
ruleset e: entry_t; u: unit_t; m: mask_t do
  rule "write path offers OPEN of the slot it is taking"
    !update_valid & opens_left > 0 & !write_entry[e].open & m != 0
    & release_valid & release_ready & !write_overlap(u, m)
  ==>
  begin
    opens_left := opens_left - 1;
    write_entry[e].open := true;
    write_entry[e].unit := u;
    write_entry[e].slot := release_slot;
    write_entry[e].mask := m;
    update.operation := OPEN;
    update.entry := e;
    update.unit := u;
    update.slot := release_slot;
    update.mask := m;
    update.out_valid := false;
    update_valid := true;
  end;
endruleset;

ruleset e: entry_t; w: way_t do
  rule "write path offers LAND"
    !update_valid & write_entry[e].open & land_way_allowed(write_entry[e].unit, w)
  ==>
  var fresh: mask_t;
  begin
    fresh := write_entry[e].mask;
    update.out_valid := write_index[w].valid;
    if write_index[w].valid then
      fresh := merged(fresh, write_index[w].fresh);
      update.out_slot := write_index[w].slot;
    endif;
    write_index[w].valid := true;
    write_index[w].unit := write_entry[e].unit;
    write_index[w].slot := write_entry[e].slot;
    write_index[w].fresh := fresh;
    update.operation := LAND;
    update.entry := e;
    update.unit := write_entry[e].unit;
    update.slot := write_entry[e].slot;
    update.mask := fresh;
    update.way := w;
    update_valid := true;
    undefine write_entry[e];
    write_entry[e].open := false;
  end;
endruleset;

ruleset w: way_t do
  rule "write path offers EVICT"
    !update_valid & write_index[w].valid
  ==>
  begin
    update.out_valid := true;
    update.out_slot := write_index[w].slot;
    undefine write_index[w];
    write_index[w].valid := false;
    update.operation := EVICT;
    update.way := w;
    update_valid := true;
  end;
endruleset;

rule "write path raises iu_rel_ready"
  !release_ready & release_valid
==>
begin
  release_ready := true;
end;

-- DATA PATH
ruleset r: read_t do
  rule "unit finishes its buffer reads"
    lookup[r].phase = TRACKED
  ==>
  begin
    if lookup[r].reads then
      assert !write_free[lookup[r].slot] "buffer read of a released slot";
    endif;
    undefine lookup[r];
    lookup[r].phase := DONE;
  end;
endruleset;

-- CLOCK
rule "clock"
  true
==>
var next_sram: sram_t;
var winner: 0..READS;
var intake_moves: boolean;
var read_accept: boolean;
var update_accept: boolean;
var occupancy: 0..SLOTS;
var clears: boolean;
var cleared: entry_t;
var parks: boolean;
var reader: array [slot_t] of boolean;
var parked_before: array [read_t] of boolean;
begin
  -- readers as the cycle begins
  for s: slot_t do
    reader[s] := slot_reader(s, !RELEASE_IGNORES_DECISION);
  endfor;
  clears := false;
  if sram = UPDATE_WRITE then
    clears := pending.operation = LAND;
    if clears then
      cleared := pending.entry;
    endif;
  endif;
  for r: read_t do
    parked_before[r] := lookup[r].phase = PARKED;
  endfor;

  -- SRAM arbitration for the next cycle: update write, update read, replay, new unit
  intake_moves := !stage_busy(1);
  winner := READS;
  if update_stage = 5 then
    next_sram := UPDATE_WRITE;
  elsif update_stage = 1 then
    next_sram := UPDATE_READ;
  else
    next_sram := IDLE_CYCLE;
    winner := first_parked();
    if winner = READS then
      for r: read_t do
        if in_stage(r, 1) then
          winner := r;
          intake_moves := true;
        endif;
      endfor;
    endif;
  endif;

  -- port handshakes, the release table counting the insert still in flight
  occupancy := release_count();
  if sram = UPDATE_WRITE then
    if pending.out_valid then
      occupancy := occupancy + 1;
    endif;
  endif;
  read_accept := read_offer & intake_moves & tracker_count() < TRACKER;
  update_accept := update_valid & update_stage = 0 & occupancy < RELEASE;

  -- contention seen by every lookup not yet decided
  for r: read_t do
    if lookup[r].phase = PIPE & lookup[r].stage <= 5 then
      if update_stage != 0 | update_valid | sram != IDLE_CYCLE | any_parked() then
        lookup[r].contended := true;
        undefine lookup[r].age;
      endif;
    endif;
  endfor;

  -- STAGE 6: decision register, tracker entry written
  for r: read_t do
    if in_stage(r, 6) then
      lookup[r].phase := TRACKED;
      undefine lookup[r].stage;
      undefine lookup[r].hit;
      undefine lookup[r].fresh;
      undefine lookup[r].replay;
      undefine lookup[r].merged;
      undefine lookup[r].wait;
      undefine lookup[r].met;
      undefine lookup[r].age;
      undefine lookup[r].contended;
    endif;
  endfor;

  -- STAGE 5: landing compare and merge, as the tables stand in this cycle
  for r: read_t do
    if in_stage(r, 5) then
      parks := false;
      if !lookup[r].merged | WAIT_FOR_ANY_LAND then
        for e: entry_t do
          lookup[r].wait[e] := landing[e].open & landing[e].unit = lookup[r].unit
                               & overlaps(landing[e].mask, lookup[r].mask);
          if lookup[r].wait[e] then
            parks := true;
          endif;
        endfor;
        if !lookup[r].merged then
          for e: entry_t do
            lookup[r].met[e] := lookup[r].wait[e];
          endfor;
        endif;
        lookup[r].merged := true;
      endif;
      if lookup[r].replay | parks then
        park(r);
      else
        assert lookup[r].hit = (exists w: way_t do
                  index[w].valid & index[w].unit = lookup[r].unit endexists)
               "lookup sees neither the landing entry nor the new index entry";
        for w: way_t do
          if index[w].valid & index[w].unit = lookup[r].unit then
            assert lookup[r].slot = index[w].slot & lookup[r].fresh = index[w].fresh
                   "lookup sees neither the landing entry nor the new index entry";
          endif;
        endfor;
        assert !exists e: entry_t do
                  landing[e].open & landing[e].unit = lookup[r].unit
                  & overlaps(landing[e].mask, lookup[r].mask) & lookup[r].met[e]
                endexists
               "lookup decides before a write it met has landed";
        if !lookup[r].contended then
          assert lookup[r].age = 5 & lookup[r].age + 2 <= LATENCY "uncontended lookup too slow";
        endif;
        lookup[r].reads := lookup[r].hit;
        if lookup[r].hit then
          lookup[r].reads := overlaps(lookup[r].mask, lookup[r].fresh);
        endif;
        if lookup[r].reads then
          assert held[lookup[r].slot] & !write_free[lookup[r].slot] "decision names a released slot";
        else
          undefine lookup[r].slot;
        endif;
        lookup[r].stage := 6;
      endif;
    endif;
  endfor;

  -- STAGES 3 AND 4: a write of the set replays the lookups that read before it
  for r: read_t do
    if in_stage(r, 4) then
      if sram = UPDATE_WRITE & !REPLAY_AT_UPDATE_READ then lookup[r].replay := true; endif;
      if sram = UPDATE_READ & REPLAY_AT_UPDATE_READ then lookup[r].replay := true; endif;
      lookup[r].stage := 5;
    endif;
  endfor;
  for r: read_t do
    if in_stage(r, 3) then
      if sram = UPDATE_WRITE & !REPLAY_AT_UPDATE_READ then lookup[r].replay := true; endif;
      if sram = UPDATE_READ & REPLAY_AT_UPDATE_READ then lookup[r].replay := true; endif;
      lookup[r].stage := 4;
    endif;
  endfor;

  -- STAGE 2: index read
  for r: read_t do
    if in_stage(r, 2) then
      lookup[r].stage := 3;
      lookup[r].hit := false;
      lookup[r].replay := false;
      for w: way_t do
        if index[w].valid & index[w].unit = lookup[r].unit then
          lookup[r].hit := true;
          lookup[r].slot := index[w].slot;
          lookup[r].fresh := index[w].fresh;
        endif;
      endfor;
    endif;
  endfor;
  if sram = UPDATE_READ then
    old_entry := index[pending.way];
  endif;

  -- STAGE 1: the winner takes the SRAM in the next cycle
  if winner != READS then
    lookup[winner].phase := PIPE;
    lookup[winner].stage := 2;
  endif;
  for r: read_t do
    if lookup[r].phase = PIPE & !isundefined(lookup[r].age) then
      if lookup[r].age < 7 then lookup[r].age := lookup[r].age + 1; endif;
    endif;
  endfor;

  -- SLOT RELEASE: transfer, offer from the last cycle's free bits, then free bits
  if release_valid & release_ready then
    assert !slot_reader(release_slot, true) "release of a slot that is still read";
    write_free[release_slot] := !(update_valid & update.operation = OPEN & update.slot = release_slot);
    held[release_slot] := false;
    release_valid := false;
    undefine release_slot;
    release_taken := true;
  elsif !release_valid & !release_taken then
    for s: slot_t do
      if !release_valid & releasing[s] & release_free[s] then
        releasing[s] := false;
        release_valid := true;
        release_slot := s;
      endif;
    endfor;
    release_taken := false;
  else
    release_taken := false;
  endif;
  release_ready := false;
  for s: slot_t do
    release_free[s] := releasing[s] & !reader[s];
  endfor;

  -- UPDATE: index write, landing clear and release insert at one edge
  if sram = UPDATE_WRITE then
    assert old_entry.valid = index[pending.way].valid
           & (old_entry.valid -> (old_entry.unit = index[pending.way].unit
                                  & old_entry.slot = index[pending.way].slot))
           "index changed under an update";
    assert old_entry.valid = pending.out_valid
           & (old_entry.valid -> old_entry.slot = pending.out_slot)
           "outgoing slot differs from the index";
    if pending.out_valid then
      releasing[pending.out_slot] := true;
    endif;
    if pending.operation = LAND then
      assert !old_entry.valid | old_entry.unit = pending.unit "LAND over another unit";
      index[pending.way].valid := true;
      index[pending.way].unit := pending.unit;
      index[pending.way].slot := pending.slot;
      index[pending.way].fresh := pending.mask;
      undefine landing[pending.entry];
      landing[pending.entry].open := false;
    else
      undefine index[pending.way];
      index[pending.way].valid := false;
    endif;
    undefine pending;
    undefine old_entry;
  endif;
  if update_stage = 5 then
    update_stage := 0;
  elsif update_stage != 0 then
    update_stage := update_stage + 1;
  endif;

  -- A LAND clears its bit in every wait mask, also in a mask written at
  -- this edge, because the merge above saw the entry still open.
  if clears then
    for r: read_t do
      if !isundefined(lookup[r].merged) then
        if lookup[r].merged then
          lookup[r].met[cleared] := false;
        endif;
      endif;
      if lookup[r].phase = PARKED & (parked_before[r] | !WAKE_MISSES_MERGE_CYCLE) then
        if WAIT_FOR_ANY_LAND then
          for e: entry_t do
            lookup[r].wait[e] := false;
          endfor;
        else
          lookup[r].wait[cleared] := false;
        endif;
      endif;
    endfor;
  endif;

  -- UPDATE LINK
  if update_accept then
    if update.operation = OPEN then
      assert !landing[update.entry].open & !held[update.slot] "good OPEN dropped";
      landing[update.entry].open := true;
      landing[update.entry].unit := update.unit;
      landing[update.entry].slot := update.slot;
      landing[update.entry].mask := update.mask;
      held[update.slot] := true;
    else
      if update.operation = LAND then
        assert landing[update.entry].open & landing[update.entry].slot = update.slot "good LAND dropped";
      endif;
      pending := update;
      update_stage := 1;
    endif;
    update_valid := false;
    undefine update;
  endif;

  -- READ LINK
  if read_accept then
    for r: read_t do
      if read_accept & lookup[r].phase = FREE then
        lookup[r].phase := PIPE;
        lookup[r].stage := 1;
        lookup[r].unit := offer_unit;
        lookup[r].mask := offer_mask;
        lookup[r].age := 1;
        lookup[r].contended := false;
        lookup[r].merged := false;
        read_accept := false;
      endif;
    endfor;
    read_offer := false;
    undefine offer_unit;
    undefine offer_mask;
  endif;

  sram := next_sram;
end;

-- PROPERTIES
invariant "one lookup per stage"
  forall r: read_t do forall q: read_t do
    (r != q & lookup[r].phase = PIPE & lookup[q].phase = PIPE) -> lookup[r].stage != lookup[q].stage
  endforall endforall;

invariant "no lookup reads while an update has the SRAM"
  stage_busy(2) -> sram = IDLE_CYCLE;

invariant "a unit holds at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & index[v].valid & index[w].valid) -> index[v].unit != index[w].unit
  endforall endforall;

invariant "release table within its size"
  release_count() <= RELEASE;

invariant "a parked unit waits for a write that is still open"
  forall r: read_t do
    (lookup[r].phase = PARKED & waiting(r)) ->
      exists e: entry_t do
        landing[e].open & landing[e].unit = lookup[r].unit & overlaps(landing[e].mask, lookup[r].mask)
      endexists
  endforall;

-- Murphi has no fairness, so a read's progress is checked in bounded form.
-- A unit waits for at most the LANDs of the writes open at its first merge.
invariant "a parked unit waits only for writes it met at its first merge"
  forall r: read_t do
    (lookup[r].phase = PARKED & waiting(r)) ->
      exists e: entry_t do
        landing[e].open & landing[e].unit = lookup[r].unit & overlaps(landing[e].mask, lookup[r].mask)
        & lookup[r].met[e]
      endexists
  endforall;

liveness "every lookup and update completes"
  !update_valid & update_stage = 0 & !read_offer
  & (forall r: read_t do lookup[r].phase = FREE | lookup[r].phase = DONE endforall);
