Ornans-RRD protocol models
==========================

Two Murphi models check the ordering rules of the redirector (Ornans-RRD
plan, section *Ordering rules*) at the smallest size at which requests
collide. The message model follows every transfer between the write path,
the index, the landing table, the release table, the lookups, the tracker,
the assembly slots, the buffer manager and the flash read path, one atomic
step per message. The pipeline model follows the lookup and the update
unit edge by edge, with the index, the landing table and the release table,
and with only the stalls and bypasses that the plan states. Both live in
``model/protocol`` and run with ``make model``, outside CI.

Size
----

Both models put every unit in one set, so that every lookup and every
update collide. Sector masks are reduced to two groups, sectors 0 to 3 and
sectors 4 to 7, which is enough for a mask that overlaps a landing entry
and one that does not.

======================================  ==============  ===============
item                                    message model   pipeline model
======================================  ==============  ===============
sets                                    1               1
ways                                    2               2
units                                   2               2
landing entries                         2               2
buffer slots                            3               3
host reads, one unit each, one queue    2               2
tracker entries                         2               2
assembly slots                          1               not modelled
release table, with the ``iu_rel_``     1               1
output register
writes opened by the write path         2               2
OPENs of a held slot                    0               0
media beats per return                  2 (first,       not modelled
                                        last)
======================================  ==============  ===============

A release table of one slot makes ``iu_ready`` fall whenever a slot waits
for release, so every case of a full table is reached.

The message model runs at two more sizes, each the smallest at which its
own requests collide. With the OPEN of a held slot added at two reads it
passed 13 million states without finishing in 450 s, so that OPEN runs
with one read. A media tag can come round to a unit that needs media only
after a unit with every sector fresh has taken and freed the same tracker
entry during a return, which needs three reads and two assembly slots, so
the tags get a run of their own with one write.

===============================  ==========================================
run                              differs from the size above
===============================  ==========================================
OPEN of a held slot              1 read, 1 tracker entry, 1 OPEN of a held
                                 slot
media tags                       3 reads, 1 tracker entry, 2 assembly
                                 slots, 1 write
===============================  ==========================================

Message model
-------------

The write path keeps its own view of the index, its free slots and its
open writes. It sends OPEN, LAND and EVICT over a link one message deep,
flushes a unit's fresh sectors to media before it sends its EVICT, and
copies the fresh sectors of the old slot into the new one before a LAND
for a unit already in the index. Every LAND and EVICT carries the slot
that the named way holds in the write path's view, with its valid bit,
and the redirector releases that outgoing slot. It takes a release whenever one is
offered. The redirector applies an update in the step in which it takes
it, and takes none while the release table is full.

A lookup is accepted, reads the index, and merges in three separate
steps, so any update can fall between its read and its merge. A LAND or
EVICT marks every lookup that has read the index but not merged, and a
marked lookup reads again. At its first merge a lookup notes every open
landing entry of its unit with an overlapping mask and waits until the
LAND of each has been taken. Later merges ignore the landing table, as in
the pipeline model below. A read takes a free tracker entry
when it is accepted. After its decision a unit with media sectors sends
its map-table request, tagged with the entry number and the entry's
generation bit, which flips at the decision of every unit that needs
media. The return is a first beat and a last beat, and returns never
interleave. At the first beat the unit takes the assembly slot, frees its
tracker entry and reads the buffer, and its tag stays live until the last
beat. A unit with every requested sector fresh takes the assembly slot
and reads the buffer without flipping the generation. Completions leave
in acceptance order.

Data is tracked as versions. Every write gives each of its sector groups a
new version, and the buffer slots and media hold versions. The checks are:

- ownership: the write path opens only a slot to which nothing in the
  redirector refers, a release transfers only for a slot with no pending
  buffer read and no index or landing entry, and a buffer read finds its
  slot held and unchanged since the decision;
- tags: no two live requests share a media tag, and a first media beat
  finds the tracker entry that its tag names held by its unit with the
  same generation;
- data: every requested sector group is taken from the newest landed
  version, in a slot or in media, never from a slot that is being
  written, and never older than a write that the redirector had accepted
  before the read;
- order: completions leave in acceptance order;
- unexpected messages: an update that the redirector drops must be one
  that the write path knew to break the rules and the reverse, a release
  must name a slot that the write path does not own, and a media return
  must find its unit waiting;
- consistency: a unit holds at most one way, the index equals the write
  path's view whenever the link is empty, the outgoing slot of a LAND or
  EVICT equals the slot that the redirector's index holds for that way,
  and the held slots are exactly those the write path has opened and not
  got back;
- deadlock: a state in which no step is enabled, other than the finished
  state, is an error.

Pipeline model
--------------

One rule is one clock edge. The host, the write path, ``iu_rel_ready`` and
the end of a unit's buffer reads are inputs that change between edges.
Edges are counted as in the plan (section *Lookup pipeline*). A unit reads
its set at SRAM edge *r*, which is edge 2 after its descriptor transfers
when uncontended, and registers its decision or its replay at edge *r* + 3.
A LAND or EVICT that transfers on ``iu_`` at edge *a* reads its set at SRAM
edge *a* + 2 and writes it at SRAM edge *a* + 6, where the landing entry of
a LAND clears and the outgoing slot that the update carries enters the
release table. ``iu_ready`` is low
from cycle *a* + 1 to *a* + 5, and an OPEN fills its landing entry at its
transfer edge, so that a unit merging at the next edge meets it. Each SRAM edge goes to one access, in the plan's
order: an update's write, an update's read, a replay, a new unit.

The model keeps the plan's rules for replay and release as built:

- a write at edge *r* + 1 or *r* + 2 replays the unit, and a write at edge
  *r* + 3 does not, because the merge then sees both tables as they stood
  before the write;
- at its first merge a unit notes in a wait mask every landing entry of
  its unit whose mask overlaps its own, also when the same merge is
  replayed for an index write, and parks if there is one;
- every LAND clears its entry's bit in every wait mask, including a mask
  written at the same edge, and a parked unit with an empty mask goes
  back to the index read;
- from its first merge on a unit ignores the landing table, and only the
  replay for an index write of its set applies;
- parked units go back to the index read ahead of new units;
- a slot in the release table has its free bit registered from a cycle in
  which neither the decision register nor the tracker reads it, is
  offered on the next edge, and no new offer is made in the cycle after a
  release transfers;
- the write path may take a release and send an OPEN of the same slot at
  one edge.

The checks are:

- snapshot: a unit that decides at its merge matches the index as it
  stands in that cycle, and no write that was open with an overlapping
  mask at its first merge is still open, so it has seen the landing entry
  or the new index entry and never neither. A write opened after the first
  merge may still be open, and the unit then reads the index as it was
  before that write;
- bounded wait: a parked unit with a non-empty wait mask waits for a
  landing entry that is still open, and only for one that it met at its
  first merge. Murphi has no fairness, and the model opens two writes,
  so this is the form in which a read that a reopened sector holds back
  for ever shows up. A unit waits for at most the LANDs of the writes it
  met;
- ownership: a decision that reads the buffer names a held slot, a
  release transfers only when neither the decision register nor the
  tracker reads the slot (a decision registered in the same cycle
  included), and a buffer read finds its slot held;
- latency: a unit that saw no update offered or in flight and no parked
  unit during its lookup merges in cycle 5 and raises ``mt_valid`` at edge
  6, sampled at edge 7, within the limit of 8;
- no lost or duplicated unit: each stage holds at most one unit, and from
  every reachable state a state can be reached in which every read is done
  and the update link is idle (a Rumur liveness property, which also
  finds deadlocks in a model whose clock is always enabled);
- an update finds its way unchanged between its read and its write, no
  lookup reads in a cycle that an update takes, a unit holds at most one
  way, and the release table stays within its size.

Results
-------

Every run passes. Times are for one thread (``MODEL_THREADS=1``) on the
project's build machine with other jobs running, and more threads make
the state search faster. The message model at two reads uses most of
the five minutes, so any growth of it needs a cut elsewhere. The pipeline model spends about half of its time
in the liveness check, which runs on one thread whatever the setting.

===============================  ============  ========  =======
run                              states        time (s)  verdict
===============================  ============  ========  =======
message                          5,257,585     255       pass
message, OPEN of a held slot     450,171       12        pass
message, media tags              317,036       19        pass
pipeline                         3,940,086     239       pass
===============================  ============  ========  =======

``make model-variants`` runs each rule variant of the findings below and
passes only when it gives its counterexample. With one thread the search
is breadth first, so each counterexample is a shortest one and the counts
repeat. Runs with more threads can stop at a different counterexample.

================================  =========  ========  ===========================
variant                           states     time (s)  counterexample
================================  =========  ========  ===========================
``HOLD_EVICT_FOR_READERS``        926,602    33        deadlock
``RELEASE_WAITS_FOR_UPDATE``      2,793,178  119       deadlock
``TAG_IS_ENTRY``                  18,841     0         two live requests, one tag
``GENERATION_ON_EVERY_UNIT``,     49,057     3         two live requests, one tag
media tag size
``REPLAY_AT_UPDATE_READ``         507,827    12        sees neither
``RELEASE_IGNORES_DECISION``      2,735,986  77        slot still read
``WAKE_MISSES_MERGE_CYCLE``       342,033    8         waits for a closed entry
``WAIT_FOR_ANY_LAND``             1,226,276  31        waits for a write it did
                                                       not meet
================================  =========  ========  ===========================

``model/protocol/trace_cycles.py`` prints a counterexample of the pipeline
model as one line per edge, with the stage of each unit, the update's
step, the open landing entries, the index and the release on offer. ``make model-test`` runs the
runner on the inputs in ``tests/cases/protocol_models`` and checks that it
fails on a failed property, a deadlock, a model that does not compile, a
missing model or tool, a missing constant, a timeout, a verifier that
prints nothing and one that crashes.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - Slot X waits on ``iu_rel_`` and the release table is full, so
       ``iu_ready`` is low. The write path offers OPEN of X, then takes the
       release of X, and the OPEN transfers afterwards. The held-slot check
       sees a free slot and accepts the OPEN, although the write path used
       X before its release. Found on the message model's first run.
     - low
     - None in the redirector, which can judge an OPEN only at its
       transfer. The write path offers an OPEN of a slot no earlier than
       the cycle in which it takes the slot's release, as the integration
       notes state. The model's bad OPEN names only held slots that are
       not awaiting release.
     - landing run, sequences T4 and T5
   * - M2
     - R1 of the design review with its original rule. Unit U is in way 1
       with slot X, a read of U hits X and waits for OPEN E (U, new slot),
       the EVICT of way 1 is held while the read still hits X, and LAND E
       waits behind the EVICT: deadlock.
     - high
     - The plan's rule 4: EVICT and LAND are accepted at once and the slot
       goes to the release table.
     - landing run, R1 case; ``make model-variants``
       (``HOLD_EVICT_FOR_READERS``)
   * - M3
     - A write path that takes a release only after its own pending update
       has transferred. With the release table full, ``iu_ready`` stays low,
       the update never transfers and the release is never taken:
       deadlock.
     - high
     - The write path holds ``iu_rel_ready`` independent of ``iu_valid``
       and ``iu_ready``. The integration notes state it.
     - landing run, release table case; ``make model-variants``
       (``RELEASE_WAITS_FOR_UPDATE``)
   * - M4
     - The replay taken at the update's own index read (edge *a* + 2)
       instead of its write (edge *a* + 6). A unit of the set that reads at
       *a* + 4 or *a* + 5 merges after the write with the old miss and no
       landing entry, so it sees neither.
     - high
     - The plan's replay rule: a write at edge *r* + 1 or *r* + 2 replays
       the unit.
     - landing run, sequence T1; ``make model-variants``
       (``REPLAY_AT_UPDATE_READ``)
   * - M5
     - The release table counting only the tracker as a reader. A unit
       that reads at *w* - 3 decides with the evicted slot at the EVICT's
       write edge *w*. The free bit is registered at *w* + 1 while the
       decision register holds the unit, the slot is offered at *w* + 2
       and taken at *w* + 3, and the tracker entry then reads a released
       slot.
     - high
     - The plan's reader list: the decision register counts in the cycle
       after the decision is registered.
     - landing run, sequence T2; ``make model-variants``
       (``RELEASE_IGNORES_DECISION``)
   * - M6
     - A LAND that clears its landing entry at the merge edge of a unit
       that overlaps it. The unit sees the entry and parks with its bit
       set, and a clear that reaches only masks written before that edge
       is lost. The unit waits for an entry that is already closed, and
       with no other LAND for ever.
     - high
     - The plan's replay rule: a LAND clears its bit in every wait mask,
       also in the cycle of the merge.
     - landing run, sequence T3; ``make model-variants``
       (``WAKE_MISSES_MERGE_CYCLE``)
   * - M7
     - The earlier wait rule, in which a parked unit waits for any LAND
       and then compares with the landing table again. OPEN E0 (U, sectors
       0 to 3) transfers, a read of U's sectors 0 to 3 parks on E0, LAND
       E0 transfers at edge *a* and the write path sends OPEN E1 (U,
       sectors 0 to 3) at *a* + 6, as soon as ``iu_ready`` rises. The
       woken unit reads the index at *a* + 8, merges at *a* + 11, meets E1
       and parks again. A write path that reopens the sector after every
       LAND holds the read back for ever.
     - high
     - The plan's rule 3: the wait mask is noted at the first merge, and
       later entries are not waited for.
     - testbench directed case for a sector rewritten while a read
       waits; ``make model-variants`` (``WAIT_FOR_ANY_LAND``)
   * - M8
     - The media tag as the tracker entry number alone. With one tracker
       entry, unit A misses, sends its request with tag 0 and its first
       media beat frees the entry. Unit B takes the entry, misses and
       sends tag 0 while A's return is still in progress, so two live
       requests share a tag.
     - high
     - The plan's rule 6: the tag carries the entry's generation, which
       flips for a unit that needs media.
     - testbench directed case for a tracker entry taken again during a
       return; ``make model-variants`` (``TAG_IS_ENTRY``)
   * - M9
     - A generation that flips at every tracker write, all-fresh units
       included. With one tracker entry, unit A misses and flips the
       generation to 1, and its first beat frees the entry. All-fresh
       unit B takes the entry, flips to 0 and frees it at its assembly
       slot. Unit C takes the entry, misses and flips back to 1 while A's
       return is in progress, so both live tags are (0, 1).
     - high
     - The generation flips only for a unit that needs media, so only one
       unit that needs media can take the entry between the first and the
       last beat of a return.
     - testbench directed case for a tracker entry taken again during a
       return; ``make model-variants`` (``GENERATION_ON_EVERY_UNIT``)

M2 to M9 are rule variants that the plan rules out. Each is kept in the
model as a constant, false by default, so that the model shows why the
rule is there and fails if the rule is lost. M7 to M9 were found when the
rules for waiting lookups and media tags changed, and the variants are the
rules as they stood before. The models found no counterexample against
the plan as it stands.

Decisions for the specification
-------------------------------

Writing the models needed the following decisions. The redirector's side
is stated in the plan (Ornans-RRD plan, sections *Ordering rules*,
*Replay*, *Protocol errors* and *Release table*), and the side of the
write path and the flash read path in the integration notes (Ornans-RRD
integration notes, sections *Write path* and *Flash read path*).

- The replay window is a write at SRAM edge *r* + 1 or *r* + 2 for a unit
  that read at *r*, taken at the update's write and not at its read. A
  unit whose merge falls on the write edge uses the old state.
- Because an update reads at *a* + 2 and writes at *a* + 6, a unit can read
  at *a* + 3 and merge at the write edge. For an EVICT it then decides with
  the evicted slot, so the decision register counts as a reader in the
  cycle after the decision.
- A parked unit waits for the LANDs of the landing entries that it met at
  its first merge, and a LAND on the edge of that merge counts. The wait
  mask is noted at the first merge also when that merge is replayed for
  an index write, and later merges ignore the landing table (M7).
- A unit keeps its lookup entry through every replay, and parked units go
  to the index read ahead of new units.
- The held-slot check is made at the OPEN's transfer. An OPEN may transfer
  at the same edge as the release of its slot and is then accepted. An
  OPEN offered earlier but transferred after the release is accepted too,
  so the write path offers an OPEN of a slot no earlier than the cycle in
  which it takes that slot's release (M1).
- ``iu_ready`` counts the slot of an update still between its read and its
  write, so a full table never overflows.
- The write path takes a release whatever the state of its own update
  (M3).
- The write path lands two open writes of one unit with overlapping masks
  in the order in which it opened them, and a LAND for a unit already in
  the index carries the newest version of every fresh sector. The
  redirector returns the last landed data and cannot order them itself.
- The write path flushes a unit to media before it sends the EVICT, so a
  lookup that decides after the EVICT finds the same data in media.
- LAND and EVICT carry the outgoing slot as the write path knows it, and
  the release table takes that slot. With clean index words it always
  equals the slot read from the index, which both models assert.
- The media tag is the tracker entry and its generation bit. The bit flips
  when the tracker entry is written for a unit that needs media, and not
  for an all-fresh unit (M8, M9). The model resets the generation of an
  entry that no live tag names to 0. Every use of the bit is a flip or a
  compare, so this only merges states that behave alike.

Test sequences for the testbench
--------------------------------

Edges are counted as in the plan. "At edge *n*" means that the transfer
happens at that edge. The sequences assume the uncontended timing of the
plan, in which a descriptor that transfers at edge *t* reads the index at
SRAM edge *t* + 2. Each sequence sweeps the descriptor over a range of
edges, so that the window is hit even if the RTL is a cycle off, and every
step of the sweep uses a unit of its own.

T1, replay by a LAND (M4)

1. Unit U is not in the index. OPEN E (U, slot Y, mask 0x0F) transfers,
   and Y is written with known data.
2. LAND E (way 0, tag of U, slot Y, fresh mask 0x0F) transfers at edge *a*.
3. A descriptor for sectors 0 to 3 of U transfers at edge *t*, for each *t*
   from *a* - 4 to *a* + 6. At *t* = *a* + 2 and *a* + 3 the unit reads the
   index between the LAND's read and its write and must be replayed.
4. Expected for every *t*: no map-table request names U, four bursts read
   ``slot * 4096 + sector * 512`` of Y for sectors 0 to 3, the data and
   guards are Y's, and ``ERROR`` stays 0.

T2, release after a decision at the write edge (M5)

1. Unit U is in way 0 with slot X and fresh mask 0xFF, and X holds known
   data. The media model holds the same data for U, as after a flush.
2. The testbench's buffer manager holds ``bm_arready`` low for 100 cycles
   after the first ``bm_arvalid`` of U. Its write path holds
   ``iu_rel_ready`` high, and when it takes the release of X it opens X
   for another unit at once and writes new data into it.
3. EVICT (set of U, way 0) transfers at edge *e*.
4. A descriptor for all eight sectors of U transfers at edge *t*, for each
   *t* from *e* - 1 to *e* + 3. At *t* = *e* + 1 the unit reads at *e* + 3 and
   decides with X at the EVICT's write edge *e* + 6.
5. Expected: a unit decided with X reads X's old data with good guards,
   the release of X transfers only after the ``bm_rlast`` beat of the
   unit's last burst from X, and ``ERROR`` stays 0. A unit that reads at
   *e* + 4 or later is replayed or misses, and is read from media.

T3, LAND clearing in the merge cycle (M6)

1. OPEN E (U, slot Y, mask 0xFF) transfers, and Y is written.
2. LAND E (way 0, tag of U, slot Y, fresh mask 0xFF) transfers at edge *a*.
3. A descriptor for all eight sectors of U transfers at edge *t*, for each
   *t* from *a* - 1 to *a* + 3. At *t* = *a* + 1 the unit reads at *a* + 3 and
   merges at *a* + 6, the edge at which E clears.
4. No other update transfers for 200 cycles.
5. Expected: every unit reads Y within 30 cycles of edge *a* + 6 and its
   completion follows. A unit still waiting after 200 cycles is the lost
   wake-up.

T4, OPEN at the edge of the release (M1, as stated)

1. Unit U is in way 0 with slot X. EVICT (set of U, way 0) transfers with
   no read of U in flight, and the testbench holds ``iu_rel_ready`` low
   until ``iu_rel_valid`` shows X.
2. OPEN F (unit V, slot X, mask 0xFF) and the release of X transfer at the
   same edge *n*.
3. Expected: F is accepted, ``ERROR`` bit 1 stays 0, ``STATUS`` shows one
   more open landing entry, and a read of V waits until LAND F.
4. Repeat with OPEN F transferring at edge *n* - 1. Expected: F is dropped,
   ``ERROR`` bit 1 is set, and the landing count is unchanged.

T5, OPEN offered before the release (M1)

1. Eight units are each in the index with their own slot. The testbench
   holds ``iu_rel_ready`` low and evicts all eight, so the release table is
   full and ``iu_ready`` is low. Let X be the slot on ``iu_rel_slot``.
2. The testbench offers OPEN F (unit V, slot X, mask 0xFF) on ``iu_`` and
   holds it, then raises ``iu_rel_ready`` for one transfer.
3. Expected: the release of X transfers while F waits, ``iu_ready`` rises
   within two cycles, F transfers and is accepted with ``ERROR`` bit 1
   clear.

T6, release while an update waits (M3)

The landing run's release-table case already does this. Its write path
must take the releases while its EVICT waits on ``iu_ready``, and the
EVICT must transfer within a few cycles of the first release.

The landing run's R1 case covers M2.

What the models leave out
-------------------------

- Resets, the index clear after a core reset, and APB. Both models start
  from the state after the clear.
- Index errors, two-way hits and error injection. Every word decodes
  cleanly, so a release after an uncorrectable word, which takes the
  outgoing slot all the same, is left to the testbench.
- More than one set, two ways, two units, two landing entries, three
  slots, two reads and two writes. A third write was cut for time, the
  OPEN of a held slot runs with one read only, and the media tags with
  one write and one tracker entry.
- Descriptors of more than one unit, the split, several queues and the
  limit of 32 outstanding descriptors. Both reads are single units of one
  queue.
- Beats within a return. A media return is its first and its last beat,
  a buffer read and the host stream are each one step, and bank
  arbitration in the assembly buffer (R8 of the design
  review) is not modelled. The testbench's bank assertion covers it.
- Media data after a request. The map-table request is taken to point at
  the data that media held when the request left.
- In the pipeline model, the SRAM cycles of an OPEN and of a release's
  held-bit clear, and the OPEN's own check. An OPEN fills its landing
  entry at its transfer edge rather than at the plan's edge 4, so a lookup
  meets it four cycles sooner than in the RTL.
- In the pipeline model, everything after the tracker write. A unit holds
  its slot until an input says that its buffer reads have ended, and the
  tracker and assembly slots are not limited.
- Write path errors other than one OPEN of a held slot, which the message
  model follows with the LAND of that entry. A write path that lands
  overlapping writes out of order is excluded.
