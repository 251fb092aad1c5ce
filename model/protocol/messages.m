-- SIZES
const
  UNITS: 2;                        -- both in one set
  WAYS: 2;
  ENTRIES: 2;                      -- landing entries
  SLOTS: 3;                        -- buffer slots
  READS: 2;                        -- host reads, one map unit each, one queue
  TRACKER: 2;
  ASSEMBLY: 1;
  RELEASE: 1;                      -- release table, pending slots and the iu_rel_ output
  OPENS: 2;                        -- writes the write path may open
  BAD_OPENS: 0;                    -- OPENs of a held slot, 1 in the run of its own

-- RULE VARIANTS
-- Each is false here. Set one to true to see the counterexample it gives.
const
  HOLD_EVICT_FOR_READERS: false;   -- EVICT waits while a lookup still hits its slot
  RELEASE_WAITS_FOR_UPDATE: false; -- the write path takes a release only with no update pending
  TAG_IS_ENTRY: false;             -- media tag without the generation bit
  GENERATION_ON_EVERY_UNIT: false; -- generation flips for all-fresh units too

type
  unit_t: scalarset(UNITS);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  read_t: 0..READS-1;
  tracker_t: scalarset(TRACKER);
  generation_t: 0..1;
  half_t: 0..1;                    -- sectors 0 to 3, sectors 4 to 7
  mask_t: 0..3;
  version_t: 0..OPENS;
  versions_t: array [half_t] of version_t;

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
    data: versions_t;              -- versions the write carries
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
    data: versions_t;
    bad: boolean;                  -- the write path knows it breaks a rule
  end;

  write_entry_t: record
    open: boolean;
    bad: boolean;
    unit: unit_t;
    slot: slot_t;
    mask: mask_t;
    data: versions_t;
  end;

  phase_t: enum { IDLE, QUEUED, READ, WAITING, DECIDED, MEDIA, ASSEMBLED, STREAMED, COMPLETED };

  tag_t: record
    entry: tracker_t;
    generation: generation_t;
  end;

  lookup_t: record
    phase: phase_t;
    unit: unit_t;
    mask: mask_t;                  -- requested sectors
    floor: versions_t;             -- newest write accepted before the read
    hit: boolean;                  -- index snapshot
    slot: slot_t;
    fresh: mask_t;
    replay: boolean;
    merged: boolean;               -- past its first merge
    wait: array [entry_t] of boolean;  -- landing entries it waits for
    buffer_mask: mask_t;           -- decision
    media_mask: mask_t;
    expect: versions_t;
    entry: tracker_t;              -- tracker entry, held until the assembly slot is taken
    tag: tag_t;                    -- live from the request to the last media beat
    media_done: boolean;
    buffer_done: boolean;
  end;

var
  -- REDIRECTOR
  index: array [way_t] of index_entry_t;
  landing: array [entry_t] of landing_entry_t;
  held: array [slot_t] of boolean;
  releasing: array [slot_t] of boolean;
  release_valid: boolean;
  release_slot: slot_t;
  lookup: array [read_t] of lookup_t;
  generation: array [tracker_t] of generation_t;

  -- UPDATE LINK
  update_valid: boolean;
  update: update_t;

  -- WRITE PATH
  write_free: array [slot_t] of boolean;
  write_entry: array [entry_t] of write_entry_t;
  write_index: array [way_t] of index_entry_t;
  opens_left: 0..OPENS;
  bad_opens_left: 0..BAD_OPENS;
  written: array [unit_t] of versions_t;

  -- DATA
  content: array [slot_t] of versions_t;
  media: array [unit_t] of versions_t;
  landed: array [unit_t] of versions_t;

-- MASKS
function has(mask: mask_t; half: half_t): boolean;
begin
  if half = 0 then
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

function common(first: mask_t; second: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  if has(first, 0) & has(second, 0) then result := result + 1; endif;
  if has(first, 1) & has(second, 1) then result := result + 2; endif;
  return result;
end;

function without(first: mask_t; second: mask_t): mask_t;
var result: mask_t;
begin
  result := 0;
  if has(first, 0) & !has(second, 0) then result := result + 1; endif;
  if has(first, 1) & !has(second, 1) then result := result + 2; endif;
  return result;
end;

-- REDIRECTOR STATE QUERIES
function reads_pending(slot: slot_t): boolean;
begin
  return exists r: read_t do
    (lookup[r].phase = DECIDED | lookup[r].phase = MEDIA | lookup[r].phase = ASSEMBLED)
    & lookup[r].buffer_mask != 0 & !lookup[r].buffer_done & lookup[r].slot = slot
  endexists;
end;

function hits_pending(slot: slot_t): boolean;
begin
  return exists r: read_t do
    (lookup[r].phase = READ | lookup[r].phase = WAITING) & lookup[r].hit & lookup[r].slot = slot
  endexists;
end;

function referenced(slot: slot_t): boolean;
begin
  return reads_pending(slot)
    | releasing[slot]
    | (exists w: way_t do index[w].valid & index[w].slot = slot endexists)
    | (exists e: entry_t do landing[e].open & landing[e].slot = slot endexists);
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

function holds_entry(r: read_t): boolean;
begin
  switch lookup[r].phase
  case QUEUED, READ, WAITING, DECIDED, MEDIA:
    return true;
  else
    return false;
  endswitch;
end;

function entry_free(t: tracker_t): boolean;
begin
  return forall r: read_t do holds_entry(r) -> lookup[r].entry != t endforall;
end;

function tag_live(r: read_t): boolean;
begin
  return lookup[r].phase = MEDIA | (lookup[r].phase = ASSEMBLED & !lookup[r].media_done);
end;

function returning(): boolean;
begin
  return exists r: read_t do lookup[r].phase = ASSEMBLED & !lookup[r].media_done endexists;
end;

function assembly_count(): 0..READS;
var count: 0..READS;
begin
  count := 0;
  for r: read_t do
    if lookup[r].phase = ASSEMBLED then count := count + 1; endif;
  endfor;
  return count;
end;

procedure replay_set();
begin
  for r: read_t do
    if lookup[r].phase = READ then lookup[r].replay := true; endif;
  endfor;
end;

-- WRITE PATH STATE QUERIES
function write_overlap(unit: unit_t; mask: mask_t): boolean;
begin
  return exists e: entry_t do
    write_entry[e].open & !write_entry[e].bad & write_entry[e].unit = unit
    & overlaps(write_entry[e].mask, mask)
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
    write_free[s] := true;
    undefine content[s];
  endfor;
  release_valid := false;
  undefine release_slot;
  for r: read_t do
    undefine lookup[r];
    lookup[r].phase := IDLE;
  endfor;
  for t: tracker_t do
    generation[t] := 0;
  endfor;
  update_valid := false;
  undefine update;
  opens_left := OPENS;
  bad_opens_left := BAD_OPENS;
  for u: unit_t do
    for h: half_t do
      written[u][h] := 0;
      media[u][h] := 0;
      landed[u][h] := 0;
    endfor;
  endfor;
end;

-- WRITE PATH
ruleset e: entry_t; u: unit_t; s: slot_t; m: mask_t do
  rule "write path sends OPEN"
    !update_valid & opens_left > 0 & !write_entry[e].open & write_free[s] & m != 0
    & !write_overlap(u, m)
  ==>
  begin
    assert !referenced(s) & !held[s] "write path opens a slot the redirector still holds";
    opens_left := opens_left - 1;
    write_free[s] := false;
    write_entry[e].open := true;
    write_entry[e].bad := false;
    write_entry[e].unit := u;
    write_entry[e].slot := s;
    write_entry[e].mask := m;
    for h: half_t do
      if has(m, h) then
        written[u][h] := written[u][h] + 1;
        write_entry[e].data[h] := written[u][h];
      else
        undefine write_entry[e].data[h];
      endif;
    endfor;
    update.operation := OPEN;
    update.entry := e;
    update.unit := u;
    update.slot := s;
    update.mask := m;
    update.data := write_entry[e].data;
    update.bad := false;
    update_valid := true;
  end;
endruleset;

ruleset e: entry_t; u: unit_t; s: slot_t do
  rule "write path sends OPEN of a held slot"
    !update_valid & bad_opens_left > 0 & !write_entry[e].open & !write_free[s]
    & !releasing[s] & !(release_valid & release_slot = s)
  ==>
  begin
    bad_opens_left := bad_opens_left - 1;
    write_entry[e].open := true;
    write_entry[e].bad := true;
    write_entry[e].unit := u;
    write_entry[e].slot := s;
    write_entry[e].mask := 3;
    update.operation := OPEN;
    update.entry := e;
    update.unit := u;
    update.slot := s;
    update.mask := 3;
    update.bad := true;
    update_valid := true;
  end;
endruleset;

ruleset e: entry_t; w: way_t do
  rule "write path sends LAND"
    !update_valid & write_entry[e].open & !write_entry[e].bad
    & land_way_allowed(write_entry[e].unit, w)
  ==>
  var fresh: mask_t;
  var data: versions_t;
  begin
    fresh := write_entry[e].mask;
    data := write_entry[e].data;
    -- A unit written again gets one slot holding all its fresh sectors.
    if write_index[w].valid then
      fresh := merged(fresh, write_index[w].fresh);
      for h: half_t do
        if has(write_index[w].fresh, h) & !has(write_entry[e].mask, h) then
          data[h] := content[write_index[w].slot][h];
        endif;
      endfor;
    endif;
    content[write_entry[e].slot] := data;
    update.out_valid := write_index[w].valid;
    if write_index[w].valid then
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
    update.data := data;
    update.bad := false;
    update_valid := true;
    undefine write_entry[e];
    write_entry[e].open := false;
  end;
endruleset;

ruleset e: entry_t; w: way_t do
  rule "write path sends LAND of a dropped OPEN"
    !update_valid & write_entry[e].open & write_entry[e].bad
  ==>
  begin
    update.operation := LAND;
    update.entry := e;
    update.unit := write_entry[e].unit;
    update.slot := write_entry[e].slot;
    update.mask := 3;
    update.way := w;
    update.out_valid := write_index[w].valid;
    if write_index[w].valid then
      update.out_slot := write_index[w].slot;
    endif;
    update.bad := true;
    update_valid := true;
    undefine write_entry[e];
    write_entry[e].open := false;
  end;
endruleset;

ruleset w: way_t do
  rule "write path flushes a unit and sends EVICT"
    !update_valid & write_index[w].valid
  ==>
  begin
    for h: half_t do
      if has(write_index[w].fresh, h) then
        media[write_index[w].unit][h] := content[write_index[w].slot][h];
      endif;
    endfor;
    update.out_valid := true;
    update.out_slot := write_index[w].slot;
    undefine write_index[w];
    write_index[w].valid := false;
    update.operation := EVICT;
    update.way := w;
    update.bad := false;
    update_valid := true;
  end;
endruleset;

rule "write path takes a release"
  release_valid & (!RELEASE_WAITS_FOR_UPDATE | !update_valid)
==>
begin
  assert !write_free[release_slot] "release of a slot the write path owns";
  assert !referenced(release_slot) "release of a slot that is still read";
  write_free[release_slot] := true;
  held[release_slot] := false;
  undefine content[release_slot];
  release_valid := false;
  undefine release_slot;
end;

-- UPDATE INTAKE
rule "redirector takes an update"
  update_valid & release_count() < RELEASE
  & !(HOLD_EVICT_FOR_READERS & update.operation = EVICT & index[update.way].valid
      & (hits_pending(index[update.way].slot) | reads_pending(index[update.way].slot)))
==>
begin
  switch update.operation
  case OPEN:
    if landing[update.entry].open then
      assert update.bad "OPEN of an open entry dropped";
    elsif held[update.slot] then
      assert update.bad "OPEN of a released slot dropped";
    else
      assert !update.bad "OPEN of a held slot accepted";
      landing[update.entry].open := true;
      landing[update.entry].unit := update.unit;
      landing[update.entry].slot := update.slot;
      landing[update.entry].mask := update.mask;
      landing[update.entry].data := update.data;
      held[update.slot] := true;
    endif;

  case LAND:
    if !landing[update.entry].open
       | landing[update.entry].unit != update.unit
       | landing[update.entry].slot != update.slot then
      assert update.bad "good LAND dropped as closed";
    elsif (index[update.way].valid & index[update.way].unit != update.unit)
       | (exists w: way_t do w != update.way & index[w].valid & index[w].unit = update.unit endexists) then
      assert update.bad "good LAND dropped for its way";
    else
      assert !update.bad "bad LAND accepted";
      assert update.out_valid = index[update.way].valid
             & (update.out_valid -> update.out_slot = index[update.way].slot)
             "outgoing slot differs from the index";
      if update.out_valid then
        releasing[update.out_slot] := true;
      endif;
      index[update.way].valid := true;
      index[update.way].unit := update.unit;
      index[update.way].slot := update.slot;
      index[update.way].fresh := update.mask;
      for h: half_t do
        if has(update.mask, h) then
          landed[update.unit][h] := update.data[h];
        endif;
      endfor;
      undefine landing[update.entry];
      landing[update.entry].open := false;
      for r: read_t do
        if lookup[r].phase = READ | lookup[r].phase = WAITING | lookup[r].phase = QUEUED then
          if lookup[r].merged then
            lookup[r].wait[update.entry] := false;
          endif;
        endif;
      endfor;
      replay_set();
    endif;

  case EVICT:
    assert update.out_valid = index[update.way].valid
           & (update.out_valid -> update.out_slot = index[update.way].slot)
           "outgoing slot differs from the index";
    if update.out_valid then
      releasing[update.out_slot] := true;
    endif;
    if index[update.way].valid then
      undefine index[update.way];
      index[update.way].valid := false;
      replay_set();
    endif;
  endswitch;
  update_valid := false;
  undefine update;
end;

-- SLOT RELEASE
ruleset s: slot_t do
  rule "redirector offers a release"
    releasing[s] & !release_valid & !reads_pending(s)
  ==>
  begin
    releasing[s] := false;
    release_valid := true;
    release_slot := s;
  end;
endruleset;

-- LOOKUP
ruleset r: read_t; u: unit_t; m: mask_t; t: tracker_t do
  rule "host read accepted"
    lookup[r].phase = IDLE & m != 0 & (r = 0 | lookup[r - 1].phase != IDLE)
    & entry_free(t)
  ==>
  begin
    lookup[r].phase := QUEUED;
    lookup[r].entry := t;
    lookup[r].merged := false;
    lookup[r].unit := u;
    lookup[r].mask := m;
    for h: half_t do
      if has(m, h) then
        lookup[r].floor[h] := landed[u][h];
        for e: entry_t do
          if landing[e].open & landing[e].unit = u & has(landing[e].mask, h) then
            lookup[r].floor[h] := landing[e].data[h];
          endif;
        endfor;
      endif;
    endfor;
  end;
endruleset;

ruleset r: read_t do
  rule "lookup reads the index"
    lookup[r].phase = QUEUED
  ==>
  begin
    lookup[r].phase := READ;
    lookup[r].hit := false;
    lookup[r].replay := false;
    for w: way_t do
      if index[w].valid & index[w].unit = lookup[r].unit then
        lookup[r].hit := true;
        lookup[r].slot := index[w].slot;
        lookup[r].fresh := index[w].fresh;
      endif;
    endfor;
  end;

  rule "lookup merges"
    lookup[r].phase = READ
  ==>
  var source: version_t;
  var parks: boolean;
  begin
    parks := false;
    if !lookup[r].merged then
      for e: entry_t do
        lookup[r].wait[e] := landing[e].open & landing[e].unit = lookup[r].unit
                             & overlaps(landing[e].mask, lookup[r].mask);
        if lookup[r].wait[e] then parks := true; endif;
      endfor;
      lookup[r].merged := true;
    endif;
    if lookup[r].replay & !parks then
      lookup[r].phase := QUEUED;
      undefine lookup[r].hit;
      undefine lookup[r].slot;
      undefine lookup[r].fresh;
      undefine lookup[r].replay;
    elsif parks then
      lookup[r].phase := WAITING;
      if !HOLD_EVICT_FOR_READERS then
        undefine lookup[r].hit;
        undefine lookup[r].slot;
      endif;
      undefine lookup[r].fresh;
      undefine lookup[r].replay;
    else
      if lookup[r].hit then
        lookup[r].buffer_mask := common(lookup[r].mask, lookup[r].fresh);
      else
        lookup[r].buffer_mask := 0;
      endif;
      lookup[r].media_mask := without(lookup[r].mask, lookup[r].buffer_mask);
      for h: half_t do
        if has(lookup[r].buffer_mask, h) then
          assert !isundefined(content[lookup[r].slot][h]) "decision names a slot being written";
          source := content[lookup[r].slot][h];
        elsif has(lookup[r].mask, h) then
          source := media[lookup[r].unit][h];
        endif;
        if has(lookup[r].mask, h) then
          assert source = landed[lookup[r].unit][h] "lookup misses the newest landed data";
          assert source >= lookup[r].floor[h] "lookup passes a write accepted before it";
          lookup[r].expect[h] := source;
        endif;
      endfor;
      if lookup[r].buffer_mask = 0 then
        undefine lookup[r].slot;
      endif;
      undefine lookup[r].hit;
      undefine lookup[r].fresh;
      undefine lookup[r].replay;
      undefine lookup[r].merged;
      undefine lookup[r].wait;
      undefine lookup[r].floor;
      -- The map-table request leaves with the decision.
      if lookup[r].media_mask != 0 | GENERATION_ON_EVERY_UNIT then
        generation[lookup[r].entry] := 1 - generation[lookup[r].entry];
      endif;
      if lookup[r].media_mask = 0 then
        lookup[r].phase := DECIDED;
      else
        lookup[r].phase := MEDIA;
        lookup[r].tag.entry := lookup[r].entry;
        if TAG_IS_ENTRY then
          lookup[r].tag.generation := 0;
        else
          lookup[r].tag.generation := generation[lookup[r].entry];
        endif;
      endif;
      lookup[r].media_done := lookup[r].media_mask = 0;
      lookup[r].buffer_done := lookup[r].buffer_mask = 0;
    endif;
  end;

  rule "waiting lookup replays"
    lookup[r].phase = WAITING & !exists e: entry_t do lookup[r].wait[e] endexists
  ==>
  begin
    lookup[r].phase := QUEUED;
    undefine lookup[r].hit;
    undefine lookup[r].slot;
  end;

  -- DATA PATH
  -- A return is its first and its last beat, and returns never interleave.
  rule "first media beat takes an assembly slot"
    lookup[r].phase = MEDIA & !returning() & assembly_count() < ASSEMBLY
  ==>
  begin
    assert lookup[r].tag.entry = lookup[r].entry
           & (TAG_IS_ENTRY | lookup[r].tag.generation = generation[lookup[r].entry])
           "media return finds no unit waiting with its tag";
    lookup[r].phase := ASSEMBLED;
    undefine lookup[r].entry;
  end;

  rule "last media beat"
    lookup[r].phase = ASSEMBLED & !lookup[r].media_done
  ==>
  var entry: tracker_t;
  begin
    entry := lookup[r].tag.entry;
    lookup[r].media_done := true;
    undefine lookup[r].tag;
    -- Reset a generation that no live tag names. Every use of it is a flip or
    -- a compare, so this only merges states that behave alike.
    if !exists q: read_t do tag_live(q) & lookup[q].tag.entry = entry endexists then
      generation[entry] := 0;
    endif;
  end;

  rule "fresh unit takes an assembly slot"
    lookup[r].phase = DECIDED & lookup[r].media_mask = 0 & assembly_count() < ASSEMBLY
  ==>
  begin
    lookup[r].phase := ASSEMBLED;
    undefine lookup[r].entry;
  end;

  rule "buffer read returns"
    lookup[r].phase = ASSEMBLED & !lookup[r].buffer_done
  ==>
  begin
    assert !write_free[lookup[r].slot] "buffer read of a released slot";
    for h: half_t do
      if has(lookup[r].buffer_mask, h) then
        assert !isundefined(content[lookup[r].slot][h])
               & content[lookup[r].slot][h] = lookup[r].expect[h] "buffer read of a rewritten slot";
      endif;
    endfor;
    lookup[r].buffer_done := true;
    undefine lookup[r].slot;
  end;

  rule "unit streamed"
    lookup[r].phase = ASSEMBLED & lookup[r].media_done & lookup[r].buffer_done
  ==>
  begin
    lookup[r].phase := STREAMED;
    undefine lookup[r].unit;
    undefine lookup[r].mask;
    undefine lookup[r].buffer_mask;
    undefine lookup[r].media_mask;
    undefine lookup[r].expect;
    undefine lookup[r].media_done;
    undefine lookup[r].buffer_done;
  end;

  rule "completion"
    lookup[r].phase = STREAMED & (r = 0 | lookup[r - 1].phase = COMPLETED)
  ==>
  begin
    lookup[r].phase := COMPLETED;
  end;
endruleset;

rule "quiescent"
  !update_valid & !release_valid
  & (forall s: slot_t do !releasing[s] endforall)
  & (forall r: read_t do lookup[r].phase = COMPLETED endforall)
  & (forall e: entry_t do !write_entry[e].open endforall)
==>
begin
end;

-- PROPERTIES
invariant "a unit holds at most one way"
  forall v: way_t do forall w: way_t do
    (v != w & index[v].valid & index[w].valid) -> index[v].unit != index[w].unit
  endforall endforall;

invariant "the write path knows the index"
  update_valid | forall w: way_t do
    index[w].valid = write_index[w].valid
    & (index[w].valid -> (index[w].unit = write_index[w].unit
                          & index[w].slot = write_index[w].slot
                          & index[w].fresh = write_index[w].fresh))
  endforall;

invariant "held slots are the write path's open ones"
  forall s: slot_t do
    held[s] = (!write_free[s] & !(update_valid & update.operation = OPEN & !update.bad & update.slot = s))
  endforall;

invariant "release table within its size"
  release_count() <= RELEASE;

invariant "no two live requests share a media tag"
  forall r: read_t do forall q: read_t do
    (r != q & tag_live(r) & tag_live(q)) ->
      !(lookup[r].tag.entry = lookup[q].tag.entry & lookup[r].tag.generation = lookup[q].tag.generation)
  endforall endforall;

invariant "completions in submission order"
  forall r: read_t do
    (r > 0 & lookup[r].phase = COMPLETED) -> lookup[r - 1].phase = COMPLETED
  endforall;
