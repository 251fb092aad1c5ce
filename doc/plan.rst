Ornans-RRD plan
===============

Ornans-RRD is the read redirector of the SSD controller. It sits between
the command front end and the flash read path. For every 4-KB map unit of
a host read it decides which of the eight sectors come from the open-write
buffer and which from flash, assembles the unit and streams it to host DMA.
It is one flat block on IHP SG13G2, closed at 130 MHz at the slow corner
(1.08 V, 125 C) with a long-life grade on top of the usual margins.

What is seen at the ports and registers, with field layouts and bit
numbers, is specified in the interface note (Ornans-RRD interface). This
plan gives the units behind the ports, the rules that cross units, and the
physical design. Figures marked *estimate* come from the plan and are
replaced by measured ones, with the run that made them, in the last
section.

Units
-----

Descriptors enter at the west edge and are split into map units, one per
cycle. Each unit is looked up in the index and the landing table. Stale
and missing sectors go north as a map-table request and come back from
the east as media data. Fresh sectors are read from the buffer manager on
the north edge. The splice writes every sector into the assembly buffer,
and the DMA unit streams finished units west. The tracker follows each
unit from its lookup until the unit takes an assembly slot, and the slot
follows it from then to delivery.

================  ==================================  ==========================================
unit              module                              function
================  ==================================  ==========================================
intake            ``rrd_intake``                      accepts descriptors on ``rd_``, splits
                                                      them into map units, one per cycle
index             ``rrd_index``                       four ways of 512 entries, one SRAM each,
                                                      SEC-DED encode, clear after reset
landing           ``rrd_landing``                     32-entry flop table of writes whose data
                                                      is still arriving
lookup            ``rrd_lookup``                      correction, tag compare, landing compare
                                                      and merge, decision, replay
update            ``rrd_update``                      ``iu_`` link, index writes, landing
                                                      updates, release table
tracker           ``rrd_tracker``                     one entry per unit in flight, read ports
                                                      for every update source
request           ``rrd_request``                     ``mt_`` link
fetch             ``rrd_fetch``                       AXI4 reads of fresh sectors on ``bm_``
media             ``rrd_media``                       ``mr_`` link, registered at the east edge
                                                      and carried west
splice            ``rrd_splice``                      sector source selection, CRC-16 guard
                                                      check
assembly          ``rrd_assembly``                    eight SRAMs as four 128-bit banks, eight
                                                      unit slots, bank arbitration
dma               ``rrd_dma``                         ``hs_`` stream
completion        ``rrd_completion``                  completions in submission order per queue
registers         ``rrd_regs``, ``rrd_reg_cdc``       APB registers, counters, error injection,
                                                      interrupt, register crossing
================  ==================================  ==========================================

Every SRAM, clock gate and synchronizer is behind a wrapper.

=======================  ==========================================================
wrapper                  contents
=======================  ==========================================================
``rrd_sram_512x64``      the macro (``RM_IHPSG13_1P_512x64_c2_bm_bist``), its DOUT
                         capture register, the write bit mask on ``A_BM``, BIST
                         inputs tied low, ``A_DLY`` tied high, memory enable off
                         in ``test_mode``
``rrd_clock_gate``       ``sg13g2_slgcp_1``, test enable on ``scan_en``
``rrd_sync``             two-flop synchronizer
``rrd_reset_sync``       asynchronous assert, two-flop release, bypassed by
                         ``test_mode``
=======================  ==========================================================

``TRACKER_ENTRIES`` in ``rrd_pkg`` sets the size of the block. We planned
96 entries, and 32 to 128 are allowed after trial synthesis. The RTL has
96 (section *Size*). It is written *T* below.

Lookup pipeline
---------------

The lookup is a fixed pipeline with no queue between its stages. Edges of
``clk`` are counted from the one at which the descriptor transfers on
``rd_`` (edge 0). Cycle *n* ends at edge *n*, and its step is registered
at that edge.

=====  ==========  ==============================================================
cycle  unit        step
=====  ==========  ==============================================================
0      intake      descriptor transfers on ``rd_``
1      intake      first map unit split and given a lookup entry, set address
                   (unit bits 8:0) registered at the SRAM input pins
2      index       address clocked into the four ways, at the SRAM clock, which
                   leads edge 2 by 0.7 to 1.2 ns (0.9 ns built)
3      index       DOUT captured in the registers at the SRAM pins
4      lookup      SEC-DED correction and tag compare in each way
5      lookup      landing compare and merge with the four way hits in one
                   cycle, decision or replay registered
6      tracker     tracker entry written, map-table request loaded into the
                   ``mt_`` port register, or an assembly slot taken by a unit
                   with every requested sector fresh
=====  ==========  ==============================================================

A new unit can enter cycle 1 in every cycle. ``mt_valid`` goes high at
edge 6. A unit with every requested sector fresh raises ``bm_arvalid`` at
edge 7, once its slot is held. A unit that needs media sends no buffer
read before its first media beat (rule 5).

The lookup has eight entries. A unit takes one in cycle 1 and keeps it
through any replays until its decision, so at most eight units are
between the intake and their decisions. With all eight taken the intake
holds its unit in cycle 1.

The index has one port, and each SRAM cycle goes to one access, in this
order: the clear after reset, an update's write, an update's read, the
held-bit clear of a released slot, a replay, a new unit.

Replay
~~~~~~

A lookup reads its set at SRAM edge *r* and registers its decision at edge
*r* + 3. A replayed unit keeps its entry and goes back to cycle 1. Later
units may pass it.

- A LAND or EVICT that writes the unit's set at edge *r* + 1 or *r* + 2
  replays it at once. Without the replay the unit could miss both the
  landing entry, cleared by the LAND, and the new index entry, read too
  early. The held-bit writes of an OPEN and of a release are not told
  apart from entry writes, so they replay lookups of their set too, which
  costs a few cycles and changes no decision.
- A write at edge *r* + 3 does not replay it. The landing entry of a LAND
  clears at that same edge, so the merge sees the landing table and the
  index both as they stood before the write. After an EVICT at that edge
  the decision uses the old entry, and the release table counts the
  decision as a reader of the evicted slot.
- A landing entry of the same unit whose sector mask shares a bit with the
  requested mask parks the unit at its first merge, and the unit's lookup
  entry notes every such landing entry in a 32-bit wait mask. Each LAND
  clears its bit in every wait mask, also in the cycle of the merge, and
  the unit is replayed once its mask is empty. From its first merge on, a
  unit ignores the landing table, so a write opened later is not waited
  for. A replay for an index write of the set still applies.

Stalls
~~~~~~

- Every update takes two SRAM cycles, its read and, four cycles later,
  its write, and a release takes one more for its held-bit clear. The
  clear after reset takes 512. A new unit waits in cycle 1 while the index
  is taken, and also while a replay is waiting.
- ``rd_ready`` is low while the intake is still splitting a descriptor,
  while 32 descriptors are outstanding, while every tracker entry is
  counted as in use and during reset and the clear. The intake counts an
  entry in use from the split of its unit until the tracker frees it.
  ``rd_ready`` is registered, so it is also low in the cycle in which the
  last unit of a descriptor is split, and back-to-back descriptors leave
  one idle split cycle between them. A descriptor's ID is free again one
  cycle after its completion transfers.
- The tracker queues map-table requests and all-fresh units in decision
  order when ``mt_ready`` is low or no assembly slot is free.

Latency bound
~~~~~~~~~~~~~

Uncontended, the first ``mt_valid`` of a descriptor is sampled high at
edge 7 and the first ``bm_arvalid`` at edge 8, against the limit of 8.
The bound holds because every step takes exactly one cycle and nothing
else can add one without contention: the intake offers the first unit in cycle 1,
a lookup entry and a tracker credit are free, the index is not taken, the
request queue has room and an assembly slot is free. The extra cycle of a
fully fresh unit is its slot allocation, so that path has no margin. The
limit also bounds the window from index read to merge, which the replay
rules above keep consistent.

Ordering rules
--------------

These rules cross the intake, lookup, landing, update and tracker, and
the protocol models check them (section *Protocol models* below).

1. The write path owns all allocation. OPEN names a landing entry (0 to
   31), its unit, a released buffer slot and the sector mask. LAND names
   the landing entry and carries the whole new index entry (way, tag,
   slot, fresh mask). A unit holds at most one way, so a LAND for a unit
   already in the index names that unit's way, and the new slot then holds
   every fresh sector of the unit. EVICT names a set and a way. LAND and
   EVICT also carry the slot that the way holds before the update, as the
   write path knows it, so that no release depends on reading the old
   index word. The redirector never refuses an update for lack of room. An update that
   breaks these rules is dropped and flagged (section *Protocol errors*).
2. LAND writes the index and clears its landing entry in the same cycle.
   EVICT writes an invalid entry. Either write to a set replays every
   lookup of that set between its index read and its merge, so a lookup
   sees the landing entry or the new index entry and never neither.
3. A lookup whose unit matches a landing entry with an overlapping sector
   mask waits. It notes those entries at its first merge and is replayed
   from the index read once each of them has landed. Entries opened after
   its first merge are not waited for, so a sector that the host keeps
   rewriting cannot hold a read back. Later units may pass a waiting
   lookup.
4. EVICT and LAND are accepted at once. The slot that they take out of the
   index (the evicted slot, or the older slot of a unit written again, as
   the update carries it) enters the release table, which holds 8 slots. Once no decided lookup,
   tracker entry or assembly slot will still read the slot, it is offered
   back to the write path on ``iu_rel_``. The write path reuses a slot
   only after its release. ``iu_ready`` falls for lack of room only while
   the release table, counting the slot of an update between its read and
   its write, is full.
5. A unit that needs media takes an assembly slot at its first media beat.
   A unit with every requested sector fresh takes a free slot at its
   decision, or waits in the tracker until one is free. Buffer reads are
   sent only while the unit holds its slot. The flash read path
   returns the stale sectors of one unit in one return, which may pause
   between beats and never interleaves with another.
6. The tracker entry is freed when its unit takes an assembly slot, and
   the slot carries the unit's state from then on. The media tag of a
   unit stays live until the last beat of its return, which can be long
   after its entry was freed and taken again. The tag therefore holds the
   entry's generation beside the entry number, and the generation changes
   whenever the entry is given to a unit that needs media. Returns never
   interleave, so only the return in progress can have a tag whose entry
   was freed, and the entry's next holder is told apart by its
   generation. The slot is free again
   in the cycle after the unit's ``hs_tlast`` transfers, so its number can
   reappear on ``bm_arid`` only after that.
7. The host stream carries units oldest first, each tagged with its
   queue, command tag and unit index, and a unit may be passed by at most
   one younger unit (section *Host stream order*). Completions leave in
   submission order per queue.

Rule 4 is what keeps the update link from stopping behind a unit that
waits in the landing table. Rules 5 and 6 keep an assembly slot and a
tracker entry from being held across a media latency that they do not
need.

Index entry
-----------

Each way holds 512 entries of 64 bits, for 2,048 units in all. The entry
is 48 bits of data under a SEC-DED code with 7 check bits.

=======  ================================================
bits     field
=======  ================================================
0        valid
28:1     tag, unit address bits 36:9
39:29    buffer slot
47:40    fresh-sector mask
54:48    check bits
55       held bit of buffer slot {way, set}
63:56    written 0
=======  ================================================

The code is a Hsiao code over bits 54:0. Every data bit has an odd-weight
column of check bits (all 35 columns of weight three and 13 of weight
five, chosen so that each check bit covers 24 or 25 data bits), and each
check bit covers itself alone. A syndrome that equals a data column, or
has a single bit set, is a single error. Any other non-zero syndrome,
which includes every double error, is uncorrectable. Bits 63:56 are
written 0 and not checked.

Bit 55 is the held bit of the buffer slot whose number is the word's way
(slot bits 10:9) and set (slot bits 8:0). It is not covered by the code.
The SRAM wrapper takes a bit mask, so an entry write leaves the held bit
alone and a held-bit write leaves the entry alone. Kept there, the 2,048
held bits cost no flops and no 2,048-way read multiplexer.

On every lookup each of the four words is decoded:

- A single error, in a data bit or a check bit, is corrected and the
  lookup goes on with the corrected word. The stored word is not written
  back. ``CORRECTED`` counts decided lookups in which at least one word
  was corrected, once per lookup however many ways were, and does not
  count replayed passes.
- An uncorrectable word in any of the four ways, or a valid tag match in
  two ways, is an index error. The unit is treated as a miss, so every
  requested sector is read from media, ``ERROR`` bit 5 is set, and the
  completion of its descriptor carries the index-error flag.

A LAND or EVICT decodes the four words of its set in its own read. An
uncorrectable word there also sets ``ERROR`` bit 5 and counts as invalid,
so the write goes ahead and no slot is released for that word. The write
path can recover such a slot only through its own error handling.

After each core reset release the index writes an all-zero word, which is
an invalid entry with correct check bits, into every set of the four ways,
one set per cycle. That takes 512 cycles, during which ``rd_ready`` and
``iu_ready`` are low. Without the clear, an entry left from before the
reset could name a slot that the write path has since reused, and about
half the words at power-on would decode as uncorrectable.

``INJECT`` bit 0 flips word bit 1 (the lowest tag bit), and bit 1 flips
word bits 1 and 2, of the next entry that a LAND writes. A dropped LAND
does not use it. The field clears when it is applied, so the testbench can
reach both decoder outcomes on a unit of its choice.

Guard and read errors
---------------------

The splice checks the CRC-16 guard of every sector from either source
against the guard that came with it (``bm_ruser`` or ``mr_guard`` on the
sector's last beat). A read response other than OKAY on any beat of a
buffer burst counts like a guard mismatch. In both cases the sector is
marked bad in ``hs_tuser``, its data is delivered as received, the
completion of its descriptor carries the bad-sector flag, and ``ERROR``
records the cause.

Beats that name no waiting transfer are accepted, so that the link keeps
moving, then dropped and flagged. This covers read data with an ID that
has no burst outstanding, and a media return whose tag is not live at
its first beat. The media path judges a return once, at its first beat,
with the tracker's waiting bit and a mark that each held beat takes when a
request for its entry transfers while the beat is inside, and then drops
the whole return (Ornans-RRD interface, section *Media return*).

The splice gives a bank to the media beat of the cycle first. A buffer
beat that is refused its bank holds the media path's next beat for one
cycle, so the buffer beat writes at the next edge and the two alternate
at a shared bank. The beat that starts a return is never held, so a
buffer beat waits at most two cycles for a media beat. Without the hold,
one buffer beat behind a media return into its bank kept every buffer beat
of every slot waiting for up to a whole return.

A DMA read takes a bank in a cycle in which no write uses it, and a read
that waits for its bank keeps the fills of the other slot back. The media
path holds the next beat of a return into that bank until no read waits
there. A buffer beat for it lets one read go first and writes at the next
edge, so the reads and the buffer beats take turns. A unit that the DMA
has taken therefore streams at one beat per cycle beside a media return,
which waits for its reads, and loses at most one cycle to each beat of a
buffer burst into the other slot. A read is refused at most twice in a
row: for a media beat already on its way, and then for a buffer beat that
has let a read go.

The fetch issues the fresh sectors of the oldest unit first, in the order
in which the units took their slots, and keeps at most four bursts open
from loading AR to the last beat. Four cover the buffer manager's answer
of a few cycles. With more, a buffer manager that interleaves bursts beat
by beat spreads its data over every slot, all units complete late and
together, and the host stream runs dry meanwhile.

A unit can wait long in this order, so a unit placed beside one that is
still filling may fill only after that neighbour is complete and being
streamed, and its beats would take turns with the neighbour's reads for
up to a whole unit. The fetch therefore sends no burst for a slot whose
bank partner the DMA has claimed (the unit being streamed, or one of the
two oldest complete units, the set that the allocation avoids), and
resumes once that unit has left. Bursts already open finish.

Protocol errors
---------------

An update on ``iu_`` that breaks rule 1 is accepted, dropped with no
other effect, and flagged in a sticky bit of ``ERROR``. The interface note
gives the bit of each case (Ornans-RRD interface, section *Index
updates*).

==================================================  =========================================
update                                              why it is dropped
==================================================  =========================================
OPEN of a landing entry that is open                the entry still tracks a write
OPEN of a buffer slot that is held                  a read in flight may still fetch that
                                                    slot, and its guard would fail on good
                                                    data
LAND of a closed entry, or with another tag or      the index entry would not match the
slot than the OPEN                                  write that landed
LAND over a way that holds another valid unit,      a unit holds at most one way, and a
or of a unit valid in another way                   valid unit is evicted first
operation 0                                         no such operation
==================================================  =========================================

Update timing
~~~~~~~~~~~~~

Counting from the edge at which an update transfers on ``iu_`` (edge 0),
the update unit decodes it in cycle 1 and holds it until its write. Every
update reads the index at SRAM edge 2 and checks what it read in cycle 4:

- An OPEN reads the word that holds its slot's held bit. If its landing
  entry is closed and the slot is free, the landing entry fills at edge
  4, so every lookup that merges after edge 4 sees it, and the held bit is
  set at SRAM edge 6.
- A LAND or EVICT reads the four ways of its set, checks the corrected
  words and writes the way at SRAM edge 6. A LAND clears its landing
  entry, and the outgoing slot that the update carries enters the release
  table, at edge 6 as well. Updates are taken one at a time, so a LAND
  that follows an EVICT of its way reads the word that the EVICT wrote.

``iu_ready`` is low in cycles 1 to 5 after every update but operation 0,
so one update can transfer every six cycles.

Release table
~~~~~~~~~~~~~

A slot is held from the OPEN that names it until its release transfers on
``iu_rel_``. After a core reset every slot is free, because the clear
writes whole words.

The release table holds 8 slots. It checks one slot a cycle for readers,
in turn over the slots not yet found free. The readers are a tracker
entry with fresh sectors in that slot, an assembly slot with a buffer
burst for it not yet sent or not fully received, and a decision that
uses the slot in the cycle after it is registered. A slot found without a
reader stays free, because no new reader of a slot can appear once it has
left the index, and is then offered on ``iu_rel_``. A slot can therefore
wait up to eight cycles longer than the last read of it. ``iu_ready``
is low while the release table, counting the slot of an update between
its read and its write, is full.

When a release transfers, the slot's held bit is cleared by a write of its
own in the first cycle that no update's read or write takes, and the next
offer waits for that write. An OPEN whose read comes before the clear
counts the slot as free if the release transferred at or before the
OPEN's own transfer edge. An OPEN of a slot may therefore transfer at the
same edge as the slot's release, and one that transfers earlier is
dropped (section *Protocol errors*).

Resets
------

Each reset asserts asynchronously and releases through a two-flop
synchronizer in its own domain, which ``test_mode`` bypasses. While a
domain is in reset none of its ports accepts a transfer, and every valid
and ready output of the domain is low.

``rst_n`` resets the whole core clock domain of the controller, which
includes the command front end, the write path, the buffer manager, the
flash read path and host DMA. No transfer, read ID or media tag survives a
core reset on either side of a core-domain link. A reset of one domain
alone therefore means either the core domain together with those
partners while the APB domain runs, or the APB domain while the core
runs.

Register crossing
~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk`` and answers ``ID`` and unmapped addresses
itself. For a core-domain register it raises a request and holds the
address, write flag and write data stable under it. The core side takes
the request through a two-flop synchronizer, carries out the access in
one ``clk`` cycle and raises its acknowledge with the read data held
stable. The acknowledge returns through a two-flop synchronizer on
``pclk``, the APB slave completes the access and drops the request, and a
new request waits until the acknowledge has fallen. The interrupt is a
core-domain flop, set while any bit of ``ERROR`` and ``IRQ_ENABLE`` is set
in both, synchronized into ``pclk`` as ``apb_irq``.

Each side watches the other side's reset. The APB side resynchronizes
``rst_n`` on ``pclk`` (asynchronous assert, two-flop release, one more
flop before use). The core half of the crossing takes ``presetn`` as
data through a two-flop synchronizer on ``clk``. While that shows the
APB reset, the core half holds the synchronized request low, so no
access starts and the acknowledge falls at the next edge. The core half
therefore enters and leaves the APB reset at a ``clk`` edge, and an
access is never cut off between edges. The core reset clears the core
half at once, together with the registers.

The APB reset does not clear the held address, write flag and write
data. A request that is already in the core's synchronizer may still be
carried out after ``presetn`` falls, and it must then decode the whole
access. The request qualifies the held fields, so their value while no
request is up does not matter.

Reset of each domain
~~~~~~~~~~~~~~~~~~~~

Edges below are counted from the first edge of the domain's clock that
samples its reset high (edge 1).

===========  ==================================================================
reset        what happens
===========  ==================================================================
core alone   Every core-domain flop is cleared at once, including the lookup
             pipeline, landing table, tracker, release table, assembly slots,
             the core registers and the core half of the crossing. The APB
             side resamples its view of ``rst_n`` at the first ``pclk`` edge
             after the fall. An access to a core-domain register whose setup
             phase ends after that edge completes in its first access cycle
             with ``apb_pslverr``. One whose setup phase ended at or before it
             is ended with ``apb_pslverr`` by the third ``pclk`` edge after
             the fall (at most 60 ns), because the asynchronous reset is
             never clocked into ``apb_pready`` through a single flop. The
             exception is an access whose acknowledge had already entered
             the APB side's synchronizer before the fall. The core carried
             it out before the reset, so it completes at the second ``pclk``
             edge after the fall without ``apb_pslverr``, with the value read
             for a read. ``ID`` and
             unmapped addresses answer normally. No APB flop is reset by
             ``rst_n``, but ``apb_irq`` falls within three ``pclk`` cycles,
             because the core reset clears ``ERROR`` and ``IRQ_ENABLE``.
             After release the core leaves reset at edge 2, the clear writes
             sets 0 to 511 at SRAM edges 4 to 515, and ``rd_ready`` and
             ``iu_ready`` rise at edge 515. The APB side serves core-domain
             registers again from its third ``pclk`` edge that samples
             ``rst_n`` high, so ``STATUS`` can be read during the clear.
APB alone    The APB domain is cleared at once, with ``apb_pready``,
             ``apb_pslverr`` and ``apb_irq`` low, except for the held
             address, write flag and write data. The core half of the
             crossing is cleared at the second ``clk`` edge that samples
             ``presetn`` low. An access in progress is abandoned. A write
             whose request had reached the core's synchronizer output by
             the first of those edges takes effect whole, and any other has
             not. The core keeps working, and its registers keep their
             values. APB accesses are served from
             edge 2 on, the first one included. The slave leaves reset just
             after edge 2, so an access whose setup phase ends at edge 2 is
             taken up in its first access cycle and has one more wait state.
             ``apb_irq`` follows the core again two ``pclk`` edges later.
both         Both domains are cleared. Either may release first. While the
             APB side still sees the core in reset, core-domain accesses
             complete with ``apb_pslverr``.
===========  ==================================================================

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets assert asynchronously. A core reset clears every core flop
and the APB side's view of the core reset at once. An APB reset clears
the APB slave at once, and the core half of the crossing at a ``clk``
edge. The length is set by the handshake of the register crossing:

- A core reset in the middle of an access must not leave the request
  standing when the core comes back, or the core would carry out an
  access that APB has already ended with ``apb_pslverr``. The APB side
  sees the reset at the first ``pclk`` edge after ``rst_n`` falls and drops
  the request at the second, at most 2 x 20 = 40 ns after the fall. The
  core samples requests again at the third ``clk`` edge after ``rst_n``
  rises (two for its reset synchronizer, one for the request
  synchronizer), at least 2 x 7.692 = 15.4 ns after the rise. ``rst_n``
  must therefore stay low for at least 40 - 15.4 = 24.6 ns.
- An APB reset clears the APB slave and its request at once. The core
  half of the crossing samples ``presetn`` through a synchronizer and is
  cleared at the second ``clk`` edge that samples it low, so ``presetn``
  must be low at one ``clk`` edge at least, which takes one ``clk``
  period (7.7 ns) and the flop's setup and hold. Once the request has
  fallen, the acknowledge falls within four ``clk`` edges (30.8 ns),
  and the APB slave first samples it at its third ``pclk`` edge after
  ``presetn`` rises, at least 40 ns after the rise. The core half is
  released two ``clk`` edges after ``presetn`` rises and the APB slave
  two ``pclk`` edges after. A request raised before the core half is
  released waits behind its synchronizer, so no order of release loses
  or repeats an access.

The specification's minimum for each reset is 62 ns with both clocks
running, which is three ``pclk`` cycles and eight ``clk`` cycles and
two and a half times the longer need above. Section *Verification*
gives the runs that test this length.

Performance
-----------

The data path moves one 128-bit beat per cycle at the splice and one at
the DMA, and a unit is 256 beats, so the block delivers one unit per 256
cycles. The index accepts one unit per cycle, far more than the data
path, so the lookup is never the limit in a sustained workload.

A tracker credit is held from the split of a unit until the unit takes
its assembly slot at its first media beat. That is the media latency *L*,
from the request's transfer on ``mt_`` to the first beat on ``mr_``, plus
about 12 cycles for the lookup, the three media register stages, the read
of the tracker entry into the slot and the return of the credit
(*estimate*). By Little's law the *T* credits sustain one unit per 256
cycles while

    *L* + 12 < *T* x 256

which at *T* = 96 is a media latency under 24,564 cycles.

An assembly slot lives from the first media beat to the last host-stream
beat, at least 512 cycles for a full unit, so the eight slots allow a unit
every 64 cycles and are not the limit. The tracker hands out at most one
slot per cycle, and when a media unit at its first beat and an all-fresh
unit both wait, they take turns. A media unit reserves its slot at the
bind, and its tracker entry fills the slot two cycles later, when the
entry is freed. An all-fresh unit fills its slot at once.

Slots 2\ *b* and 2\ *b* + 1 live in bank *b*, and each bank is single
ported. The DMA reads wait in a two-entry skid buffer, and a read that
waits there goes before a media return into the other slot of its bank
and takes turns with buffer beats into it (*Guard and read errors*). A
media return beside a unit being streamed therefore pauses on ``mr_`` for
up to the unit's 256 reads, and a burst already open beside it costs the
stream a cycle for each of its beats. A new unit goes first to a bank with
both slots free, then to a bank whose other slot is not complete, since a
complete unit is about to be streamed. It never goes beside a unit being
streamed or beside one of the two oldest complete units, which are
streamed next. The DMA takes the oldest complete unit unless the splice is
filling the other slot of its bank, and starts the next unit on the cycle
after the last read of the current one. The fetch holds back the buffer
reads of a slot beside a unit that the DMA has claimed. A fill and a
stream therefore meet in one bank only through a media return or a burst
already open beside a unit that completes and is taken, and then the
media return waits for the stream.

Host stream order
~~~~~~~~~~~~~~~~~

A unit that waits for the host stream holds its assembly slot, and since
completions leave in order per queue, it also holds every later
completion of its queue. The DMA therefore serves complete units by age,
with one exception for the banks, and the wait of a unit has a bound.

- Each slot keeps, in a row of eight flops, the slots that became
  complete before it and have not been started. Slots that become
  complete in the same cycle are ordered by slot number.
- The oldest complete unit is chosen unless the other slot of its bank is
  filling. In that case the oldest unit of the best bank group goes
  instead: first a unit beside a complete unit that is not started, then
  one beside a slot that is not filling, then any.
- A unit that has been passed by one younger unit is marked, and once the
  oldest unit is marked it is chosen whatever its bank.
- The allocation does not place a new unit beside the two oldest complete
  units, so that a marked unit seldom meets a fill in its bank. Without
  this, the workload run gave ``unit_cycles`` of 257.26 and 256.44 with
  seeds 2 and 3 (256.44 and 256.00 with the old choice). With it, seeds 1
  to 6 give 256.00, except 256.03 with seed 6, as with the old choice.
- The choice is registered a cycle ahead, as before. The path to it is
  about 20 gates deep and had 3.6 ns of slack at the slow corner on the
  synthesized netlist without wires, with the grade's derate.

The bound counts units that begin on the host stream (first beat
transferred) between the cycle in which unit *U* becomes ready (its last
sector accepted on ``mr_`` or ``bm_r``) and the first beat of *U*.

- Every such unit either holds one of the other seven slots when *U*
  becomes ready, or takes a slot later. A unit that takes a slot later
  fills at least one sector after that, so it becomes complete after
  *U*, and is younger. *U* is complete 6 cycles after a media sector is
  accepted and 5 after a buffer sector, and a buffer beat waits at most
  three cycles for its bank (two for a media beat, one for a read),
  behind at most two others (9 cycles).
- Younger units pass *U* at most once. The mark is monotone in age,
  because every load that passes *U* also passes all older waiting units,
  so after the first pass the oldest unit is marked and every later load
  is older than *U* or is *U*.
- Hence at most 7 units that held a slot and 1 younger unit begin first,
  which is 8 (``ASM_SLOTS``). If a unit was already streaming when *U*
  became ready, it holds one of the seven slots and is not counted, so
  the count is 7.

In beats, at most 8 x 256 = 2,048 beats of other units leave first, or
255 + 7 x 256 = 2,047 with a unit already streaming. For a host that
raises ``hs_tready`` at least once in every *N* cycles, each of these
beats and *U*'s first beat waits at most *N* cycles once it is valid,
which gives 2,049 *N* cycles. The stream can also be empty in the window,
and we bound those cycles separately:

- A read is refused its bank only for a media beat already on its way or
  a buffer beat that has let a read go, and while one unit is read the
  splice writes at most 256 beats into the other slot of its bank,
  because no unit is placed beside a unit that is being streamed. At most
  9 units are read in the window (8 others and *U*, or one already
  streaming, 7 others and *U*), so bank clashes cost at most 2,304
  cycles.
- *U*'s last buffer beat can wait in the splice for up to 9 cycles for
  its bank.
- From acceptance to the first beat on an idle stream takes at most 16
  cycles (15 for a media sector and 14 for a buffer sector in simulation
  of the RTL).

The wait is therefore at most 2,049 *N* + 2,329 cycles. The ``slow_host``
run holds every unit to 2,049 *N* + 2,576 cycles, with *N* taken from
``hs_tready`` in the unit's own wait, which is 247 cycles looser than the
bound. The sustained bench (``make bench-sustained``) measures the
buffer beats' wait for their bank, and fails above 6 cycles from
``bm_r`` to the bank. With the old choice, in turn after the slot streamed
last, a unit could be passed without bound, and the testbench run on a
layout found a ready unit that waited about 75,000 cycles under a slow
host (Ornans-RRD design review, row L1).

Measured figures
~~~~~~~~~~~~~~~~

The testbench prints three figures, and the specification's limits on
them are in the table.

======================  ================  =====  ======================================
figure                  run               limit  measured as
======================  ================  =====  ======================================
``unit_cycles``         workload          258    core cycles per unit delivered on
                                                 ``hs_`` over the sustained window
``lookup_latency``      lookup            8      the longest uncontended count of
                                                 cycles from the edge at which a
                                                 descriptor transfers to the first edge
                                                 at which its first unit's
                                                 ``mt_valid`` or ``bm_arvalid`` is
                                                 sampled high
``lookup_interval``     lookup            1.0    cycles per map-table request over one
                                                 uncontended all-miss descriptor
======================  ================  =====  ======================================

For ``unit_cycles`` the flash read path model offers the first beat of
each request no earlier than *L* = 0.95 x *T* x 256 cycles after the
request transfers on ``mt_`` (23,347 cycles at *T* = 96), and as soon as
the link is free after that. The reads are of whole units, some missing
and some in units that the write path holds, and at least one unit in ten
is partially fresh, with some requested sectors in the buffer and some on
media. The write path keeps opening, landing and evicting during the run,
the buffer manager answers within a few cycles, and ``hs_tready``,
``mt_ready`` and ``bm_arready`` stay high. At some point at least five
units must be in assembly at once, so that two units share a bank.

The window opens at the last beat of the first unit delivered more than
*L* + 1,024 cycles after the first read is offered, when the tracker has
reached its steady state. It closes at the last beat of the eighth unit
from the end, before the flow of reads runs dry, and must hold at least
64 units. The figure is the number of cycles between the two last beats
divided by the number of units delivered after the first of them.

For ``lookup_latency`` a descriptor is uncontended as the interface
defines it (Ornans-RRD interface, section *Lookup*), so a slot release on
``iu_rel_`` in the window is contention.

For ``lookup_interval`` one descriptor of *T* - 8 units (88 at *T* = 96)
with every unit a miss is offered to an empty tracker, with ``mt_ready``
high and no update on ``iu_``. The figure is the number of cycles from
the first request transfer to the last, divided by the number of units
less one. We take *T* - 8 units because the tracker fills after *T*
units, and from then on a longer descriptor runs at the delivery rate.
The eight spare entries keep the figure clear of the point where the
intake runs out of tracker credits.

SRAM timing
-----------

All twelve SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Their read path
does not fit a cycle by itself with the grade applied.

===================================================  ========
read path, slow corner                               ns
===================================================  ========
period                                               7.692
clock to DOUT, 0.1 ns clock slew, light load         6.45
with 5% OCV and 6% end-of-life derate (x 1.113)      7.18
setup uncertainty                                    0.23
capture scan flop setup                              0.32
left for wire, clock slew and skew                   -0.04
with the SRAM clock 0.8 to 1.0 ns early              0.76 to 0.96
===================================================  ========

We therefore capture DOUT in flops placed at the SRAM pins, and drive
each SRAM clock pin from a high level of the tree so that it arrives
about 0.9 ns before the clock of the flops around it at the slow corner.
This is a designed skew. Each SRAM clock pin has its own driver with a
slew under 0.15 ns, because clock to DOUT grows by 0.06 ns at a clock slew
of 0.35 ns.

The input side needs the same lead, for hold. The SRAM inputs are
launched by flops whose clock comes 0.9 ns after the SRAM clock, and SRAM
hold is large (1.03 ns on data and mask, 0.89 ns on address at the slow
corner, 0.38 ns on address at the fast corner).

- Hold at the slow corner is 0.9 + 0.33 - 1.03 - 0.05 = 0.15 ns before
  derates, with 0.33 ns of clock to Q and 0.05 ns of hold uncertainty.
  OCV on the branches of the tree that the two clocks do not share takes
  most of that, and under 0.1 ns is left.
- At the fast corner the lead shrinks to about half, and about 0.15 ns is
  left.
- With a lead of only 0.3 to 0.5 ns every input would fail hold by 0.3 to
  0.5 ns and need about 1,600 delay cells more. With 0.8 to 1.0 ns, hold
  repair covers the rest within the allowance of 5.5k instances for scan,
  tree, repair and port buffers (*estimate*).
- The lead costs input setup, which has room for it. Address and data
  setup are negative and enable setup is at most 0.85 ns, which leaves
  over 5 ns of the cycle for wire.

Lead range from the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The range above was set before layout, from the read path alone. We
derived it again from the SRAM slacks of run clean-4, read with the
flow's extraction after the ECO stage (worst path of each SRAM). A change
of the lead moves each SRAM's slacks one for one at the slow corner (read
and input hold up, input setup down), and by about 0.41 of that at the
fast corner, where the measured lead is 0.40 to 0.42 of the slow one.

==================================  ==============  ======================
SRAM slack, clean-4                 worst           at SRAM (lead, slow)
==================================  ==============  ======================
read (clock to DOUT capture), slow  +0.516 ns       g_bank[1] lo (0.852)
read, lead less slack               0.432 ns        g_bank[3] hi (1.049)
input setup, slow                   +3.966 ns       g_bank[3] lo (1.007)
input hold, slow                    +0.415 ns       index ways 1 and 3
input hold, fast                    +0.160 ns       banks 0 and 1 lo, way 3
DOUT capture hold, fast             +1.760 ns       g_bank[2] hi (1.052)
==================================  ==============  ======================

- Read path. Every SRAM keeps a positive read slack down to a lead of
  0.43 ns, and 0.1 ns of it down to 0.53 ns.
- Input hold. Each 0.1 ns of lead below the measured one takes about
  0.04 ns off the fast-corner hold at the inputs. Down to 0.7 ns that is
  at most 0.15 ns, and every SRAM keeps at least +0.025 ns at the fast
  corner on the cells of clean-4, so no new hold cells are needed. Below
  that, hold repair grows toward the 1,600 delay cells estimated above
  for a lead of 0.3 to 0.5 ns.
- Input setup and DOUT hold leave over 1.3 ns at any lead below 2 ns, so
  they set no upper end.
- The upper end comes from the tree. Pads can only delay, so the flops
  around an SRAM wait for its clock plus the lead. Every 0.1 ns of lead
  above what the SRAM's own driver needs adds 0.1 ns to the core clock's
  insertion delay, which the chip has to balance against. We hold the
  lead under 1.2 ns for that reason.

The lead must therefore lie between 0.7 and 1.2 ns at the slow corner,
and the clock tree builds for 0.9 ns. The clock tree stage fails when a
lead on its estimated wires falls outside that range
(``SRAM_CLOCK_LEAD_RANGE``). clean-4 read 0.815 to 0.963 ns there, and
0.838 to 1.052 ns after routing.

The assembly banks follow the same rules as the index ways.

Logic paths
~~~~~~~~~~~

Synthesis times the netlist with the grade's late derate and aims for
every path to arrive by 0.84 of the period, 6.46 ns at the slow corner.
That leaves about 1 ns of the 7.692 ns cycle, beyond the 0.23 ns of
uncertainty, for the skew of a five-level tree, placement and wire. The
aim costs about 0.4% in area. Wide carry chains (the 32-bit counters and
the 37-bit unit address of the intake) are therefore split into pieces
with their carries taken from the pieces below.

Size
----

The first plan estimated about 95,000 instances and 1.7 mm\ :sup:`2` of
standard cells, most of it about 15,000 scan flops at 63.5 um\ :sup:`2`.
The routed layout of run clean-4 is larger, and its figures are the size
of the block from here on:

==================================  ======================  =============================
figure                              first plan (estimate)   clean-4
==================================  ======================  =============================
registers                           about 15,000            23,127
cells after synthesis               about 93,000            76,058 and 12 SRAMs
instances, routed, without fill     about 95,000            109,906 and 12 SRAMs
standard-cell area, routed          1.7 mm\ :sup:`2`        2.450 mm\ :sup:`2`
                                                            (2,449,721 um\ :sup:`2`)
utilization of the core less SRAMs  66%                     63.8%
==================================  ======================  =============================

Clean-4 has 96 tracker entries. Tracker sizing had set 102, the value
whose placement came nearest 95,000 instances (95,002 placed, before the
clock tree), and the RTL went back to 96 at commit 39f2af5 when the
review fixes added about 2,400 cells. We correct the estimate and keep
the entries, because the entries set the media latency over which the
delivery rate holds.

The table below counts the synthesized netlist of clean-4 by unit. The
synthesis report lists every module on its own, so each unit's clock
gates, synchronizers and SRAM wrappers are added to it, and the SRAM
macros are left out of the cells and the area. Counting the instances of
the flat netlist by the unit path at the start of their names
(``u_tracker``, ``u_index`` and so on) gives the same figures. The area
is that of synthesis, with plain flops before the scan swap.

===============  ================  ===========  ======  =========  =================
unit             module            first plan   cells   registers  area
                                   (instances)                     (mm\ :sup:`2`)
===============  ================  ===========  ======  =========  =================
intake           rrd_intake        2,000        1,041   193        0.017
index            rrd_index         2,000        1,102   565        0.033
landing          rrd_landing       6,000        2,350   1,830      0.095
lookup           rrd_lookup        8,000        5,040   1,283      0.106
update           rrd_update        3,000        4,999   329        0.068
tracker          rrd_tracker       45,000       33,574  11,399     0.781
request          rrd_request       1,000        1,058   228        0.019
fetch            rrd_fetch         3,000        1,924   512        0.038
media            rrd_media         2,000        2,431   963        0.060
splice           rrd_splice        5,000        2,290   559        0.048
assembly         rrd_assembly      4,000        4,639   1,907      0.117
dma              rrd_dma           3,000        3,666   1,701      0.103
completion       rrd_completion    4,000        7,779   1,440      0.128
registers        rrd_regs,         5,000        1,051   214        0.018
                 rrd_reg_cdc
reset            rrd_reset_sync                 4       4          0.000
synchronizers
top level        rrd_top                        3,110   0          0.031
total                              93,000       76,058  23,127     1.663
===============  ================  ===========  ======  =========  =================

The 3,110 top-level cells have no unit path in their names. ``rrd_top``
holds almost no logic of its own, so these are cells that synthesis
moved across the unit boundaries, which it may do while it keeps each
module's boundary for naming.

Two things make the block larger than the estimate:

- The netlist holds 23,127 registers against about 15,000, and the
  tracker alone holds 11,399 of them (about 119 an entry, its shared
  registers included). After the scan swap the registers take 1.469
  mm\ :sup:`2`, against the 0.95 mm\ :sup:`2` planned for them. The
  units together have fewer cells than planned (76,058 against 93,000).
- The layout adds 33,848 instances to the synthesized netlist, against
  the 5,500 planned for scan, tree, repair and port buffers.

=======================  ===========  ===========  ===================
class                    synthesized  routed       routed area
                                      (clean-4)    (mm\ :sup:`2`)
=======================  ===========  ===========  ===================
registers                23,127       23,127       1.469
logic                    38,328       38,328       0.421
buffers and inverters    14,337       35,153       0.311
clock tree               0            5,781        0.125
clock gates              208          2,630        0.081
hold cells               0            2,595        0.026
tie cells                58           2,292        0.017
total                    76,058       109,906      2.450
=======================  ===========  ===========  ===================

Most of the 20,816 added buffers and inverters come in at placement
(repair, port buffers and fanout trees), the rest with repair after the
clock tree and 78 after global routing. The clock tree stage copies the
208 clock gates into 2,630 (section *Clock structure*). Repair split the
tie cells that held too many pins. The cell area grows at each stage of
clean-4: 1.664 mm\ :sup:`2` at the floorplan, 2.000 after the scan swap,
2.202 after detailed placement, 2.431 after the clock tree, 2.445 after
global routing and 2.450 after the ECO stage.

Floorplan
---------

The outline is a rectangle of 1.4:1 at 66% utilization of the core less
the macros, with the core 35.04 um inside the die at the sides and 34.02
um at the top and bottom, on the site and row grid.
It is fixed at RTL freeze from the measured cell area *A*:

    core area = 1.801 mm\ :sup:`2` + *A* / 0.66

The plan's estimate of *A* was 1.7 mm\ :sup:`2` (*estimate*). The first
full synthesis gave 2.50 mm\ :sup:`2` with scan flops, mainly because the
design has far more flops than the plan's 15,000. The first routed layout
measured 2.53 mm\ :sup:`2` of standard cells with the tree, repair and
hold cells (run dirty-1), and the outline now follows that figure.

=======================================  ======================  ======================
item                                     plan, *A* = 1.7         current, *A* = 2.53
=======================================  ======================  ======================
core area                                4.314 mm\ :sup:`2`      5.641 mm\ :sup:`2`
core                                     2,470.08 x 1,746.36 um  2,810.40 x 2,007.18 um
die                                      2,540.16 x 1,814.40 um  2,880.48 x 2,075.22 um
cell rows in the core                    462                     531
=======================================  ======================  ======================

The twelve SRAMs of 784.48 x 191.34 um take 1.801 mm\ :sup:`2`. The
current core less the macros is 3.840 mm\ :sup:`2`, of which 66% is 2.53
mm\ :sup:`2`. The street and the gaps between back-to-back rows hold no
cells (0.067 mm\ :sup:`2`), so the same area fills 67.1% of the core where
cells can be placed. Run dirty-1 had a die of 2,762.40 x 1,973.16 um, in
which the 2.53 mm\ :sup:`2` filled 76.2% of the core less the macros. The
figures below are for the current outline.

SRAM rows
~~~~~~~~~

The twelve SRAMs stand in six rows of two, flush with the east core edge.
Their signal pins run along one long edge on Metal2, and every row faces
its pins into a band of logic.

=====================  ===========  ==========  ============================
row, from north        orientation  pins face   contents
=====================  ===========  ==========  ============================
R1, at the north edge  R0           south, B1   assembly bank 0
R2                     MX           north, B1   assembly bank 1
R3, back to R2         R0           south, B2   assembly bank 2
R4                     MX           north, B2   assembly bank 3
R5, back to R4         R0           south, B3   index ways 0 and 1
R6, at the south edge  MX           north, B3   index ways 2 and 3
=====================  ===========  ==========  ============================

Over a back-to-back pair only TopMetal1 runs north to south, and at its
pitch of 3.28 um, less the supply straps, it carries about 330 wires across
the width of a pair. The assembly banks therefore fill B1 and B2, so that
no read or write path of the assembly crosses more than one pair, and the
index ways have B3 to themselves beside the update unit on the south edge.
The two SRAMs of a row stand 48 um apart, and that gap is a street without
cells over every row, where Metal2 and Metal4 add about 170 wires north to
south across each pair. Neighbours back to back are 3.78 um (one cell row)
apart.

- Two SRAMs and their street take 1,616.96 um of the core width, which
  leaves a column of 1,193.44 um west of them.
- Six rows and two gaps take 1,155.60 um of the core height, which leaves
  851.58 um for the three bands, or 283.86 um each.

==========  ========================  ===================
region      size                      area
==========  ========================  ===================
column      1,193.44 x 2,007.18 um    2.395 mm\ :sup:`2`
bands       3 x 1,616.96 x 283.86 um  1.377 mm\ :sup:`2`
==========  ========================  ===================

The bands are therefore not kept for the SRAM logic alone. Each band has
three parts:

- A strip along each of its two pin edges holds only the DOUT capture
  registers and input registers of that row and the gates between them
  and the pins, at 45% density and at least four cell rows deep. An SRAM
  needs about 140 flops there (64 capture, 64 data, 9 address and the
  enables), about 8,900 um\ :sup:`2`, so four SRAMs give strips of about
  seven rows, 26.5 um (*estimate*).
- The middle, about 227 um high, takes logic at a density of at most 60%,
  so that the channels between the rows keep room for their wires. The
  splice, the assembly's bank logic and part of the host stream queue sit
  in B1 and B2, and the lookup, the landing table and the update unit's
  index writes in B3.
- A halo of 2 um north and south of each macro. East and west the rows
  stop 22.5 um from it, so that a channel without cells runs along the
  column's edge beside the SRAM rows, where the column's wires turn into
  the mouths of the bands.

The plan expected the bands to hold about 30% of the logic. A cell of a
band middle that shares a net with another band is placed again in the
column, since its wires would cross a pair, and so the bands hold less.
The floorplan check holds the placed design to a core utilization of 55%
to 70% (the tree, repair and hold cells add about nine points after
placement), the column to at most 80% and the band middles to at most 63%.

The tracker, the largest unit, has an exclusive fence in the column, 120
um from its west edge and 60 um from its east edge (1,013.44 um wide),
centred in height with at least 100 um of the column left at each end.
The fence is sized for 69% density from the tracker's area, and repair
buffers placed inside it stay inside. It was sized for 70% until release
1.2; the 35 spare groups inside it (12,065 um\ :sup:`2`) left the ECO
stage no free place near a weak driver in run sp-7, and 69% gives the
fence about the spares' share at the old density. Together with the band cap it keeps
the tracker's read-port wiring out of the channels between the SRAM rows,
where Metal1 to Metal4 are blocked over the macros. The fence may be
1,807 um high, so the tracker may take up to 0.69 x 1,013.44 x 1,807 um,
or 1.26 mm\ :sup:`2`. In the first outline the fence was 716 um wide and
the tracker needed 1,879 um of the 1,546 um allowed, which is what moved
the outline.

The floorplan script reports the utilization of the column, of each band
and of the whole core at every placement.

Pins
~~~~

Pins are placed on the edges by interface prefix. R1 and R6 reach the
north and south core edges, so the north and south pins sit along the
column's part of those edges. The east pins are shared out over the ends
of B1 and B2, where the splice and the assembly banks are, in the order of
their names, because the rest of the east edge is SRAM. West and east pins are on Metal3, north and south pins on Metal2,
at least two tracks apart. ``clk`` is on Metal5 at the middle of the west
edge, and ``pclk`` on Metal4 at the middle of the column's south edge.

=====  ============================================  ======  ================  ===========
edge   prefixes                                      pins    length used       um per pin
=====  ============================================  ======  ================  ===========
west   ``rd_``, ``cpl_``, ``hs_``, ``clk``,          302     2,007 um          6.6
       ``rst_n``
north  ``bm_``, ``mt_``                              268     1,193 um          4.5
south  ``iu_``, ``apb_``, ``pclk``, ``presetn``,     237     1,193 um          5.0
       ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
east   ``mr_``                                       158     2 x 280 um        3.5
=====  ============================================  ======  ================  ===========

The pin counts are taken from the interface note with 32 scan chains.

The media bus is registered at the east pins and carried west over the
rows on Metal5 and TopMetal1, in two more register stages placed in the
bands. No buffer can be placed over a macro, so the bus is re-registered
before each unbuffered span becomes too long for one cycle. Each stage is
a skid pair with a registered ready, so that no ready crosses the die in
one cycle. ``mr_ready`` therefore falls within three cycles of the stall
that causes it, after at most five more beats are taken and held.

Clock structure
---------------

``core_clk`` had about 15,000 flops in the plan (*estimate*). At a fanout
limit of 8 they need five buffer levels above the flops, since 8\ :sup:`4`
= 4,096 is less than 15,000. The levels hold about 1, 4, 30, 235 and 1,875
drivers from the root down. Five levels serve up to 8\ :sup:`5` = 32,768
flops, so they hold for the larger flop count of the first synthesis as
well, but only for the free branches. A clock gate drives at most four
flops or one buffer, and each gated branch has its own tree behind the
gate, so the gated branches have one to three levels more. The tree
builder adds the levels that it needs, and the SRAM lead is set against
the tree as built (*SRAM timing*), not against a level count.

- ``clk`` enters on the west edge at mid-height. A Metal5 net runs to the
  root driver near the centre of the column, a Metal4 spine runs the
  height of the column's east side, and Metal5 ribs run from the spine
  into each band and into the column.
- The upper levels are placed by script along the spine and the ribs. The
  tree builder makes the lower levels and the leaves.
- Every net from the clock pin to the last buffer level before the leaves
  is trunk. A script gives every trunk net the double-width rule (0.4 um
  wide, 0.24 um spacing) and the Metal4 to Metal5 layer range before
  routing. Only the leaf nets use the ordinary rules. The clock ribs run
  between the Metal5 power straps. The router keeps the default width
  where a step cannot hold the rule's spacing, so the ECO stage ends with
  a trunk mend: each trunk net left narrower than the rule further than
  the pin-access reach from its pins is routed again alone, ahead of the
  other nets, which make way for it. The router cures the antenna of a
  long trunk net with a bridge up to TopMetal1, so a trunk net that it
  takes off its layers then gets a diode beside each of its loads and is
  routed again first.
- The SRAM clock pins hang from a high level on their rib, for the lead
  given in *SRAM timing*.
- Leaf nets are held to 0.22 ns of slew at the slow corner. That is about
  0.14 ns at the typical corner, where sign-off allows 0.15 ns on clock
  pins, and it keeps the grade's 0.35 ns on clock nets with margin.
- There is one clock gate per tracker entry, one per landing entry and
  one per pipeline group with an enable in the RTL. A gate drives at most
  four flops or one buffer, because a gate driving eight flops reaches
  about 0.17 ns of slew at the typical corner.
- The registers of one tracker entry lie over about 1.0 by 1.2 mm of the
  column, so one gated tree for each entry would run most of the clock
  wire above the leaves and spread its arrivals by up to 0.5 ns. The clock
  tree stage therefore copies each gate for every tap that is the nearest
  to some of its registers, and again for every further 20 registers
  there, and places each copy at the centre of its registers. The 208
  gates of the netlist became 2,630 in clean-4. In release 1.2 the
  netlist's 211 gates become 2,559 (rel-3), 2,112 of them below the three
  upper gates. The copies share the gate's enable
  and test enable, so the function is unchanged. The equivalence checker
  finds no partner in the RTL for a copy, so the routed equivalence proof
  first merges each copy onto its gate: a copy whose enable, test enable
  and clock reach its gate's nets through buffers alone has the gate's
  output once its clock has been low, and is written as a buffer from the
  gate's output. A copy that fails this stops the proof. The merged
  netlist is then proved equal to the RTL.
- The entry gates of the tracker, the landing table and the completion
  table hang from one upper gate in each unit (*Power*). The stage copies
  the entry gates first, as above, and then each upper gate once for
  every tap near its loads, with a gated tree behind each copy. A copy of
  an entry gate is then clocked from a copy of its upper gate, so the
  proof merges the copies in rounds, and a merged upper copy counts as a
  buffer when the entry copies below it are traced.

``apb_clk`` enters on ``pclk`` on the south edge. Its root buffer stands
straight north of the pin, a row and a half inside the core, so that the
trunk from the pin is one Metal4 wire of about 37 um between two Metal4
straps; the tree below it reaches the register block, which is placed by
the south pins. With the root at the registers' centre, the router ran
the trunk 280 um along the die edge, beside the other south pins.

Power grid
----------

The block has two supply nets, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``
and ``VDDARRAY!`` pins join ``VDD`` and their ``VSS!`` pins join ``VSS``.

==========  ==========  ==========================================================
layer       direction   straps
==========  ==========  ==========================================================
Metal1      horizontal  follow-pins along every cell row, 0.44 um
Metal4      vertical    under each TopMetal1 strap outside the SRAMs, 2 um wide and
                        centred on it, so each net every 50 um
Metal5      horizontal  across the core outside the SRAMs, 2 um wide, each net every
                        60 um, first ``VDD`` centred 17 um above the core's south
                        edge and ``VSS`` 30 um above that
Metal5      horizontal  over each SRAM, 2 um wide, each net every 30 um, reaching
                        the macro's Metal4 supply pins
TopMetal1   vertical    over the whole core, 4 um wide, the two nets alternating
                        and each repeating every 50 um, first ``VDD`` 12 um from the
                        core's west edge. These are the block's supply pins.
==========  ==========  ==========================================================

The rails join the Metal4 straps alone: a stack through Metal2 and Metal3
stands wherever a Metal4 strap crosses a rail of its net. The Metal4
straps join the Metal5 straps where they cross, and the Metal5 straps
join the TopMetal1 straps above them, so the two trunk layers hold only
straps and no via pad of their own. Over the SRAMs the Metal5 straps of
the SRAM grid cross the macros' Metal4 supply pins and join the TopMetal1
straps above, as before. In the 48 um street between the two SRAMs of a
row the core's Metal5 straps are cut out, and the stacks that the
generator leaves there from TopMetal1 to the Metal4 straps stand alone on
Metal5. The power grid stage removes them, since no rail lies in the
street, and fails if any pad on Metal4 or Metal5 is left outside a strap
of its net or an SRAM.

Until release 1.0 the rails were joined to TopMetal1 by a stack at every
crossing, which left a loose pad on Metal4 and Metal5 at every rail in
columns 4 um wide every 25 um. The router cannot keep the trunk rule's
spacing where a trunk steps beside such a column, and writes the step at
the default width. In the trunk taper record's runs the pads made about
95% of the audit's segments; the rest lay on ``pclk``, which ran along
the die's south edge, and on three tracker clock gate copies, and are
treated apart (*Clock structure*).

Budget. The shares below are of the routing tracks over the west column
and band B2, outside the SRAMs, counting a track as taken where a supply
shape lies within the least spacing of a wire on it. They are measured
on the power grid stage's output.

============  ==========================  ==========================
layer         release 1.0 grid            strap grid
============  ==========================  ==========================
Metal2        18% of tracks crossed by    10% crossed by a pad,
              a pad, 0.7% of length       0.4% of length
Metal3        11% crossed, 0.9% of        11% crossed, 0.4% of
              length                      length
Metal4        18% crossed by a pad        10% taken whole by straps,
              column, 0.7% of length      none crossed
Metal5        33% crossed by a pad,       8.5% taken whole by
              2.7% of length              straps, none crossed
============  ==========================  ==========================

The strap grid takes about a tenth of Metal4 and Metal5 whole, where the
old grid took little length but broke a third of the Metal5 tracks and a
fifth of the Metal4 tracks every 25 um. Long routes in the west column and
the bands, and the trunks, now keep their track between the straps. The
spine and the column's Metal4 routes run between the Metal4 straps, 23 um
apart. The Metal5 ribs and the long Metal5 routes run between the Metal5
straps, 28 um apart, and the street's north-south routes keep Metal4
between its two straps. Metal2 and Metal3 lose about half their pad
crossings, since the stacks are 2 um wide where they were 4 um. The
placement is unchanged: no strap or pad lies on Metal1 beyond the rails.

IR. The feed points stay as they are. Current takes the same path through
the rails to the stack at each strap, 25 um at most. It then rises through
at most 30 um of a Metal4 strap, 2 um wide at 0.103 ohm a square, to a
Metal5 strap, a 4 by 4 Via4 array and a 1 by 4 TopVia1 array into
TopMetal1. At the block's current density of about 15 mA per
mm\ :sup:`2` one strap segment carries under 50 uA, so the new path adds
about 0.13 mV, and the drop is expected to stay near 0.2% on each rail
(release 1.0: 0.17%) against the limit of 3%. The straps and cuts carry
about 1% of their current limits in the technology LEF. Where release
1.0's drop of 2 mV arises was not traced, and the change leaves the SRAM
grid as it was. Sign-off's static analysis decides it: in run rel-1 it
read 2.17 mV (0.181%) on each rail.

Timing. The clock wires were estimated as trunk all along and the
placement does not see the straps, so the clock tree and setup slack are
expected to move only with the new routes. The Metal5 capacity that long
routes can use rises, and the Metal4 capacity falls by a tenth, so the
global route's overflow and the congestion maps of the west column and of
the channels beside the SRAM rows decide the grid before detailed
routing.

The chip feeds the block from TopMetal2 straps that cross the TopMetal1
straps, so the IR analysis takes its sources at those crossings, one
strap of each net every 100 um (Ornans-RRD integration notes, section
*Power*). The static drop limit is 3% per rail for the block, measured
from the crossings. The block is flat, so no share of the limit goes to a
lower level, and the chip's own drop to the crossings is outside this
figure. TopMetal2 is left to the chip.

Power
-----

Power is judged by sign-off on the workload run of the bench at the
typical corner and the signed-off period of 7.692 ns, from the routed
netlist with its parasitics and the activity of a gate-level simulation.
Release 1.1 (run rel-1) drew 102.9 mW. Release 1.2 aims at 92.6 mW or
less, 10% below it, with every other signed-off figure held. The causes
are ranked in the power record (runs/power_recovery.rst).

=====================  =========  ==========  ==========================================
group                  rel-1      budget      what sets it
=====================  =========  ==========  ==========================================
clock                  31.6 mW    19 mW       tree buffers 26.3 mW, gates and copies
                                              5.3 mW
sequential             35.0 mW    27 mW       flops clocked in a cycle, about 5.5 uW
                                              each even with no new data
macro                  27.3 mW    27.3 mW     SRAM accesses, buffer SRAMs 3.2 to 3.4 mW
                                              each, index SRAMs 0.2 mW
combinational          9.1 mW     9.1 mW      logic, repair buffers, hold cells 0.7 mW
total                  102.9 mW   at most     
                                  92.6 mW
=====================  =========  ==========  ==========================================

About 7,500 of the 23,212 flops are clocked in most cycles. A flop
behind a closed gate draws almost nothing, but a gate's clock pin
toggles in every cycle, and so does the leaf net that feeds it. The
clock tree stage copies each gate near its registers (*Clock structure*),
so the 208 gates of the netlist were 2,562 gates with clock pins that
toggle in every cycle, about 5.5 uW each with their share of the leaf
buffers (buf_8 and buf_16 leaves drive them at about 3.5 uW a load).
The tracker's 96 entry gates alone became 1,861 of them, while each
entry gate was open in under 0.0001 of the cycles.

Release 1.2 (run rel-3) measured 84.4 mW: clock 17.8 mW, sequential
31.3 mW, macro 27.3 mW and combinational 8.0 mW. Change 1 below gave all
of the saving. Change 2 was tried and stopped at the layout (run p-5,
power record, *Release 1.2*), so the sequential group stays over its
budget, and changes 3 and 4 were not needed for the target.

We take the changes in this order:

1. **Upper gates.** The tracker, the landing table and the completion
   table each get one gate from which their entry gates are clocked. Its
   enable is the union of the entry enables, which the unit already has
   as one signal: a decision (``decision_valid``) in the tracker, an open
   or a clear in the landing table, a descriptor or a delivery in the
   completion table, and reset in both tables, whose entries clear on
   clock edges. The tracker's entry links (672 flops, clocked in every
   cycle) load only with a decision, so they move behind the upper gate
   too. The clock tree stage copies the entry gates as before and then
   the upper gate once for each tap near its loads, with a gated tree
   behind each copy. Expected saving: 2,182 always-clocked copies less
   about 100 upper copies, some 11 mW, and 3.5 mW in the links.
2. **Registers with no new data.** Register sets that are clocked in
   every cycle while their data changes in under 1% of the cycles go
   behind gates of their own, on the load condition that the RTL already
   has, with at least 8 bits behind each gate, and only where the set's
   worst launch slack in release 1.1 is 1.0 ns or more, since a gated
   register launches later: the index words, the lookup's wait masks,
   the request queues, the buffer CRCs and other sets of the power
   record. The SRAM output registers stay ungated. They set each SRAM's
   clock lead with the flops around them, they reload the held word in
   test mode, and reads take a third of the cycles in the assembly
   SRAMs. Expected saving: 3 to 8 mW for about 1,500 to 2,500 flops.
3. **Clock tree buffers.** Fewer and smaller leaf buffers where the
   first two changes leave leaves that drive only a few gates, within
   the 0.35 ns clock transition limit and sign-off's clock pin slew. The
   trunks stay at double width on Metal4 and Metal5.
4. **Data side.** SRAM accesses that the function does not need, wide
   compares without a new operand, and the hold cells (4,301 cells,
   0.7 mW, repaired to 0.05 ns), only if the first three fall short.

What each change can cost, and how it is checked:

- *Setup at the gate enables.* An upper gate's copies stand near the
  taps, so their enables must arrive about a gate and a tree earlier
  than the entry gates'. ``decision_valid``, ``open``, ``clear``,
  ``descriptor_valid`` and ``delivered_valid`` come from registers of
  the unit's neighbours. Gate enables of change 2 are load conditions
  of one or two levels. The clock gating checks are part of sign-off's
  setup items.
- *Latency and hold.* An entry register now sits behind two gates and
  two trees, about 0.3 ns later than an ungated flop before the tap
  pads. The tree builder balances each tree against the gates that it
  drives, and the tap pads balance the taps. Hold across the tracker's
  scan data and its reads is repaired to the same margin as before.
- *Scan, test mode and resets.* ``scan_en`` is the test enable of every
  new gate, so shift clocks every flop. No synchronizer or reset
  synchronizer goes behind a gate, and an asynchronous reset stays as it
  is. A table whose entries clear on clock edges keeps its gate open in
  reset at both levels.
- *Area and trunks.* Each upper copy's tree reaches no register, so its
  nets are trunk and take the double-width rule on Metal4 and Metal5,
  about 1,000 short nets more in the column. New gates and trees add
  about 0.5% of cell area.
- *Equivalence.* A copy of an entry gate hangs from a copy of its upper
  gate, so the routed proof merges copies in rounds (*Clock structure*).

Scan and test
-------------

Every flop is a scan flop. The flops are swapped after the floorplan and
stitched by location after global placement. A chain holds at most 1,000
flops and stays in one clock domain. ``SCAN_CHAINS`` in ``rrd_pkg`` is 32,
which at 1,000 flops a chain allows up to 32,000 flops, one chain or more
of them in the APB domain.

From release 1.3 on, the chains keep the scan port pairs of release 1.2
whatever the placement: the APB chain is on ``scan_in[13]`` and
``scan_out[13]``, and the 31 core chains take the other pairs, west to
east by the centre of their strips, in the order of their ``scan_in``
pins along the south edge (0, 10 to 12, 14 to 19, 1, 20 to 29, 2, 30, 31,
3 to 9). The stitch still orders the flops within each chain by placement. Every pin
keeps the edge, layer, shape and position of release 1.2, read from an
excerpt of release 1.2's final DEF.

In ``test_mode`` the reset synchronizers are bypassed, so the tester
drives the resets directly, and the SRAMs are disabled. A disabled SRAM
writes nothing and keeps the word of its last read, and the interface note
gives what the ports then show (Ornans-RRD interface, section *Test
mode*). ``scan_en`` is also the test enable of every clock gate. In the
shift mode both clock ports carry the 25 MHz tester clock under their own
clock names.

Spare cells and ECOs
--------------------

From release 1.3 on, the base layers (wells, diffusion, poly and the
cells' own layers) are meant to last through a late functional fix: such
a fix is then a patch to the metal and via layers only. For that, the
standard-cell area carries groups of spare cells, tied off, and a stage
of the flow connects them by a patch on the routed database.

*Contents of a group.* Each group holds eighteen spare cells and their
tie cells. The kinds are those that the small fixes of this design
need: an enable term on a register or clock gate, a mux select, one
bit of a compare, a register with its own gate.

==========================  =====  =====================================================
cell                        count  what a fix uses it for
==========================  =====  =====================================================
``sg13g2_sdfrbpq_1``        2      a register with reset and scan pins, the cell of
                                   nearly every register of the design: a delayed flag,
                                   a state bit, a pipeline stage
``sg13g2_slgcp_1``          1      a clock gate with test enable, like the design's own,
                                   which clocks the two spare registers
``sg13g2_nand2_1``          2      inverting AND: an enable term, a qualifier
``sg13g2_nor2_1``           2      inverting OR: a kill term, an either-of condition
``sg13g2_and2_1``           1      an enable term without a change of polarity
``sg13g2_or2_1``            1      a set term without a change of polarity
``sg13g2_a21o_1``           1      AND-OR: a qualified term added to an existing condition
``sg13g2_o21ai_1``          1      OR-AND (inverting): a condition held off by a third
``sg13g2_mux2_1``           1      a 2:1 mux: a select added in a data or next-state path
``sg13g2_xor2_1``           1      one bit of a compare, or a polarity fix
``sg13g2_inv_1``            2      a polarity fix; as a pair, a function-neutral
                                   repeater; from a tie net, a constant 1
``sg13g2_buf_1``            1      a weak repeater
``sg13g2_buf_4``            1      a strong repeater for a long or loaded net
``sg13g2_dlygate4sd3_1``    1      a hold delay, for a fix whose new path is short
``sg13g2_tielo``            5      the ties of the 37 tied spare inputs, eight loads at most
==========================  =====  =====================================================

The fifteen logic cells give every two-input function with one or two
cells, and the inverters a constant 1 where a fix needs one. No tie-high
cell is placed: a spare input that a fix needs at 1 takes an inverter's
output.

*Placement.* Groups stand over the whole standard-cell area, so that
every register of the design lies within 150 um of a group (straight
line from the register's centre to the centre of the box around the
group's cells). The west column (1,193 by 2,007 um) takes a grid of 6 by
11 groups at 198.9 by 182.5 um, each at the centre of its grid cell,
which leaves any point at most 135 um from a group. Each band (1,617 by
284 um) takes two rows of seven groups at 231 um, a quarter of the band's
height from its north and south edges, which leaves any point of the band
at most 136 um from a group. That is 66 + 42 = 108 groups. A group is two
rows of about 45 um, placed on the row and site grid at its grid point,
or at the nearest free place, clear of the SRAMs with their halos, the
streets, the keep-out strips at the SRAM pins, the DOUT capture flops and
the reset synchronizer. A group inside the tracker fence joins the fence.
The groups are placed and fixed (``FIRM``) at the start of global
placement, ahead of the placer, so that the design's cells are placed
around them, and no later stage moves them. Spare cells are named
``spare_gNNN_KIND``, their tie cells ``spare_gNNN_tieN`` and the tie nets
``spare_gNNN_lowN`` (a net may not share a cell's name in the netlist),
with ``NNN`` the group's number; the ECO stage, the spare list and the spare check go
by the prefix ``spare_``.

*Tie-off and clock.* A register whose clock is tied has no clock, and
the timer lists it as unclocked, which the constraint check and sign-off
do not allow. The group's clock gate therefore takes the core clock on
its clock pin, and its enable from the first spare register, which is
held in reset (reset, data, scan data and scan enable tied low), so the
enable is 0. Both spare registers are clocked from the gate, whose output
stays low. The registers are timed like any other and switch no clock.
The gate's clock pin is no sink of the tree builder: the clock tree stage
takes it off the core clock until the trees are built, and then hangs it
from the nearest net of the free-running trees below the taps that has
room under the fanout limit, as the design's own gates hang from those
trees, at 36 um from a pin of that net on average (run sp-7). As a sink of its tap,
the tree builder had gathered the spare gates, a grid pitch apart, on 42
leaf buffers of their own that reached no register and were routed as
trunk; with their parents those buffers drew 1.03 mW (run record *Release
1.3: held pins, fixed scan ports and spare cells*, power of
sp-3). The gate's clock pin still draws clock power, which the sign-off
power figure holds. Every other spare
input, the gate's test enable among them, is tied low through the
group's tie cells; no input floats, and the outputs of the logic cells
are open. The spare logic cells, the tie cells and the tie nets are held
from repair (``dont_touch``); the spare registers and the gate are left
free, since the clock tree builder stops on a held register. The scan
stitch and the scan shift simulation leave every cell with the prefix
out, so the spare registers sit on no chain; the chains keep their
length and their ports. The spare registers are in the core clock
domain; a fix in the APB domain uses logic cells only.

*Cost.* 108 groups of 308.4 um\ :sup:`2` of spare cells and 36.3 um\ :sup:`2`
of tie cells take 37,231 um\ :sup:`2`, 1.5% of release 1.2's
2.477 mm\ :sup:`2` of standard cells. The spare area is held between 1%
and 2.5% of the standard-cell area, the upper end so that utilization of
the core less the SRAMs can stay under the outline's 66%. Release 1.2
stood at 64.5%, and the spares alone would take it to about 65.5%. The
groups also move the placement, and the design's own cells grew against
release 1.2 (more gate copies, hold cells and repair buffers): with the
spare gates as sinks of the tree builder and the fence at 70% the core
stood at 66.2% (run sp-3), and with the spare gates on the trees and the
fence at 69% it stands at 65.88% (run sp-13, 2,529,495 um\ :sup:`2`).
Smaller groups (102 groups of fifteen cells, 31,277 um\ :sup:`2`) brought
it to 65.6% (sp-4), but their layouts missed setup or data transition
(sp-4, sp-8, sp-10, sp-11), and are not used. The spare logic draws
leakage only; the spare gates' clock pins draw 0.21 mW.

*Timing and routing.* A fixed group moves the placement around it: the
design's cells there shift by up to a group's width, and a net through a
group's place bends around it. Two rows of 45 um leave room on every side
of a group, and the 108 groups are spread too thinly to crowd a channel.
The worst setup path of release 1.2 (from ``hs_tready`` to a register on
an early leaf) runs at the west edge; placement's worst paths are read
against release 1.0's floor before routing.

*A metal-only fix.* A patch file names the spare cells that a fix uses
and the new connections of their pins and of the design's pins: new nets,
pins moved from a tie net or a design net to another net. It adds,
removes and moves no cell, and moves no output of a design cell. The ECO
stage reads the routed database, keeps every cell and the fill where
they are, applies the patch, takes away the wires of the touched nets,
and routes those nets again (incremental global route, then detailed
route). It writes a layout of its own flow variant, which sign-off then
judges against the released layout with ``base_layers``, ``pins`` and
``outline`` held. Rules for a patch:

- A spare register is clocked only from its own group's gate, which is
  already on the tree. A patch that uses the registers first gives the
  gate its enable. The ECO stage refuses any change to a clock net of the
  design, so the tree and its balance stay as built.
- No diode or cell can be added, so the ECO stage fails on any router or
  antenna violation that it leaves. Such a fix takes a nearer group, or
  routes the net with a higher bottom layer.
- A functional fix also changes the RTL. Its sign-off then compares the
  patched layout with the new RTL and its synthesis, in a configuration
  of its own; the released RTL is not changed for it. A function-neutral
  patch (buffers, inverter pairs) is compared with the released RTL.

*Checks.* The project's spare check reads the final DEF and fails on a
register farther than 150 um from the centre of every spare group, on a
spare input that is not driven by a tie cell of the prefix (other than
the gate's clock and enable and the spare registers' clocks, which it
traces to the design's clock, the first spare register and the group's
gate), or on a spare output that drives anything else. A spare list
(every spare cell with its kind, position, region and nearest unit),
generated from the final DEF, joins the hand-off views.

Grade set-up
------------

A script reads the installed kit and writes the grade into the build
folder. The flow and sign-off read its output. It prints each value
beside the kit's and fails if any is looser.

===========================================  ==========  ==========
item                                         kit         grade
===========================================  ==========  ==========
late cell derate, slow corner                1           1.113
late cell derate, typical and fast           1           1.05
late net derate                              1           1.05
early cell and net derate                    1           0.95
maximum transition, data nets (ns)           2.507       0.8
maximum transition, clock nets (ns)          2.507       0.35
trunk width on Metal4 and Metal5 (um)        0.2         0.4
trunk spacing on Metal4 and Metal5 (um)      0.24        0.24
===========================================  ==========  ==========

The slow-corner late derate is 1.06 for end of life on top of 5% OCV. The
early derate stays at the OCV value, so hold takes no credit for aging.
The trunk spacing is the kit's own for a 0.4 um wire. Twice the least
spacing (0.42 um) could not be held beside the grid's via stacks, and the
router then wrote those pieces of trunk at single width.
The SRAM models keep their own, tighter pin transition limits.

Protocol models
---------------

The ordering rules are model-checked in two Murphi models before the RTL
of the units they cross (Ornans-RRD protocol models). The message model
follows every transfer between the write path and the redirector one
message at a time. The pipeline model follows the lookup and the update
unit edge by edge, with the index, the landing table and the release table
and only the stalls and bypasses stated here. Both run at one set, two
ways, two units, two landing entries and three buffer slots, and both
pass. They found no fault in the rules as stated above. Their findings
M1 to M9 are rows of the design review, and M2 to M9 stay in the models
as rule variants that must each give their counterexample.

Writing the models fixed these points, which the sections above now
state:

- The replay window is a write at SRAM edge *r* + 1 or *r* + 2, taken at
  the update's write and not at its read, and a unit that merges on the
  write edge uses the old state.
- The decision register counts as a reader of its slot in the cycle after
  the decision, because a unit can decide with an evicted slot at the
  EVICT's write edge.
- A parked unit waits for the LANDs of the landing entries that it met at
  its first merge, and a LAND on the edge of that merge counts (M7).
- The media tag holds the entry's generation, which flips only for a unit
  that needs media (M8, M9).
- The release table takes the outgoing slot that LAND and EVICT carry.
- A unit keeps its lookup entry through every replay, and replays go to
  the index ahead of new units.
- ``iu_ready`` counts the slot of an update still between its read and
  its write, so a full release table never overflows.

They also fixed what the redirector needs of the write path (Ornans-RRD
integration notes, section *Write path*). It offers an OPEN of a slot no
earlier than the cycle in which it takes that slot's release, since the
redirector judges an OPEN only when it takes it (M1). It takes a release
whatever the state of its own pending update (M3). It lands two open
writes of one unit with overlapping masks in the order in which it opened
them, and a LAND for a unit already in the index carries the newest
version of every fresh sector. It writes a unit back to media before it
sends the EVICT, so that a lookup deciding after the EVICT finds the same
data on media.

The models leave out resets and the index clear, index errors, more than
one set, multi-unit descriptors, beats within a return and bank
arbitration, and in the pipeline model everything after the tracker
write. The testbench covers those.

Verification
------------

The self-checking testbench drives the ports of ``rrd_top`` and checks
every transfer against the reference model. Its runs are the plusargs of
the bench list in design.json. Sign-off runs each of them on the RTL
(check ``bench``) and on the synthesized and layout netlists from three
random start states and from all ones (check ``gatesim``). The checker
module of the testbench runs in every run: it fails an unknown core
control output, any core valid or ready output high while ``rst_n`` is
low, ``apb_irq`` high in an APB reset, and ``rd_ready`` or ``iu_ready``
high within the 512 cycles of the index clear. Results are those of run
rel-3, the release run of release 1.2, whose bench is release 1.1's, as
locked, and whose RTL adds the upper clock gates (*Power*).

Function and performance:

=======================================  ==============================================  ===================
requirement                              run or check                                    rel-3
=======================================  ==============================================  ===================
every transfer as the reference model    every run; ``stress`` with random readies,      bench 12 of 12,
gives it, with stalls on every link      latencies, updates and reads                    gatesim 24 of 24
one unit per 256 cycles while media      ``workload``, media latency 0.95 x *T* x 256,   ``unit_cycles``
latency is under *T* x 256 cycles,       at least one unit in ten partly fresh; its      256.0 (limit 258),
and the activity for power               activity feeds sign-off's power check           84.4 mW
decision within 8 cycles of accept       ``lookup``, 24 uncontended probes of misses,    ``lookup_latency`` 8
                                         fresh and partly fresh units
one map unit per cycle                   ``lookup``, one all-miss descriptor of *T* - 8  ``lookup_interval``
                                         units from an empty tracker                     1.0
landing overlap waits, replay on a       ``landing``: overlap, every entry, two entries  pass
write to the set, later units pass       of one unit, model sequences T1 to T3
update rules, dropped updates, release   ``landing``: every row of the update error      pass
table, OPEN at the release edge          table, full release table, R1, R3, T4, T5;
                                         ``updates``
SEC-DED correction and index errors,     ``errors`` and ``errors +seed=2``; ``updates``  pass
``CORRECTED``, ``INJECT``                (EVICT of a double error, ``INJECT`` race)
guard and read errors, stray returns     ``errors``                                      pass
and read IDs, interrupt mask,
register map
clearing ``UNITS`` and ``HITS`` by a     ``errors``: each counter cleared by a write of  pass
write                                    random data with the other counters unchanged,
                                         then one unit counted from zero
media tag generation, entry reuse        ``tags``                                        pass
during a return, tracker queues
completions in submission order per      ``lookup``: a descriptor joins each queue at    pass
queue                                    every offset around the last completion; the
                                         model's order in every run
host stream wait bound of 8 units        ``slow_host``, a slow host with every slot      pass, 7 at most
                                         full; the bound is checked in every run
host stream wait bound of 2,049 *N* +    ``slow_host``, every unit, with *N* taken from  6,633 of 18,968
2,576 cycles                             ``hs_tready`` in its wait (8, 201 and 1)        cycles, *N* = 8
=======================================  ==============================================  ===================

Resets, each case of the specification. A minimum-length reset is 62 ns.

=======================================  ==============================================  ===================
case                                     run                                             rel-3
=======================================  ==============================================  ===================
core reset alone, in mid-traffic         ``core_reset``: minimum-length ``rst_n`` while  pass
                                         the host stream, media returns, buffer reads
                                         and updates all move, APB running; no unit
                                         from before the reset hits after it
APB reset alone, in mid-traffic          ``apb_reset``: minimum-length ``presetn``       pass
                                         during register accesses, core traffic
                                         running; core registers keep their values
access in the first cycle after the      ``core_reset``: a descriptor, an OPEN, a stray  pass
core reset                               media beat, stray read data and a ``STATUS``
                                         read offered in the cycle after ``rst_n``
                                         rises, every core ready input high
access in the first cycle after the      ``apb_reset``: a read right after ``presetn``   pass
APB reset                                rises, at every point of the sweep
minimum length, alone                    ``core_reset`` (also once at 62 to 82 ns),      pass
                                         ``apb_reset``
minimum length, together                 ``both_reset``: both at a random point of busy  pass
                                         traffic, released in either order up to 40 ns
                                         apart
from a random start state, together      ``both_reset`` powers up at minimum length;     pass
                                         ``gatesim`` starts every run on both netlists
                                         from three random states and all ones
from a random start state, alone         ``core_reset`` and ``apb_reset`` power up with  pass
                                         their own reset alone at minimum length, the
                                         other domain reset first while the clock under
                                         test stands
in each cycle of a transfer between      ``core_reset``: ``rst_n`` at every 3.7 ns       pass
the clocks, core alone                   point of a core-register read, then of a        pass
                                         write, which must not take effect after the
                                         release
in each cycle of a transfer between      ``apb_reset``: ``presetn`` at every 2.3 ns      pass
the clocks, APB alone                    point of register writes and reads
in each cycle of a transfer between      ``both_reset``: both at every 2.3 ns point of   pass
the clocks, together                     a core-register read or write with ``apb_irq``
                                         high, released in either order, and a
                                         ``STATUS`` read as ``presetn`` rises
reset bypass in ``test_mode``            ``core_reset``, test mode phase                 pass
SRAMs off in ``test_mode``, with         ``core_reset_traffic``, also with               pass, 1 and 1,671
traffic in flight                        ``+test_mode_hold=3000``: ``test_mode`` rises   held beats
                                         over traffic, and the host stream carries the
                                         held words (``make bench`` only)
no control output unknown after reset    four-state reset simulation (``make xsim``) on  XSIM PASS
                                         the RTL and the layout netlist
=======================================  ==============================================  ===================

A sweep step under the 7.692 ns ``clk`` period and the 20 ns ``pclk``
period puts the reset in every cycle of both clocks during the access.
The reset runs start from a random state in the bench targets and in
``gatesim``, while sign-off's ``bench`` check starts every run from
zeros.

The figures of the rows for the wait in cycles and for test mode over
traffic are those of ``make bench`` in the simulator on the commit that
added them. In rel-3 the cycle check ran in ``slow_host`` within
sign-off's bench, which passed. The two ``core_reset_traffic``
runs are not in sign-off's list of twelve, so ``gatesim``, coverage and
mutants do not run them.

Sign-off and the project's own checks:

=======================================  ==============================================  ===================
check                                    what it covers                                  rel-3
=======================================  ==============================================  ===================
``bench``                                the bench list on the RTL, with the three       16 of 16
                                         figures against their limits
``gatesim``                              the bench list on the synthesized and layout    24 of 24
                                         netlists from random states
``coverage``                             lines and branches of the RTL                   100%, 99.78%
``mutants``                              30 mutants and 20 control mutants               28 of 30, 19 of 20
                                                                                         (survivors 6, 7;
                                                                                         control 95)
``equiv``                                the layout netlist against the synthesized      6 of 6
                                         one, register by register, ``scan_en`` at 0
``rtl``                                  the layout netlist against the RTL              7 of 7, 47 points on
                                                                                         random cycles
``crossings``                            every crossing in function mode, by structure   7 of 7
``slack``, ``clocks``, ``electrical``,   setup, hold, recovery, removal and port         42 of 42, 16 of 16,
``corners``                              budgets in function and shift at the slow,      19 of 19, 12 of 12
                                         typical and fast corners with extracted
                                         parasitics and the grade; port register skew,
                                         clock pin slew, transition, load, fanout
scan shift simulation                    ``make scan-sim``: every chain of the layout    SCAN SHIFT PASS,
                                         netlist, with ``test_mode`` and ``scan_en`` at  32 chains
                                         1 and both clocks at 25 MHz
four-state reset simulation              ``make xsim``: no control output unknown after  XSIM PASS
                                         reset, on the RTL and the layout netlist
=======================================  ==============================================  ===================

- The two survivors of the mutants check are a term of ``multiple_hits``
  in the lookup and ``fresh_head_select`` in the tracker left without
  reset. The index fault bench (``make bench-index-fault``) kills the
  first, and a proof from reset (``tests/mutant7_proof/run.sh``) shows the
  second equivalent (Surviving mutants of the c115c1d draw).
- The 46 points that the rtl check left to random cycles on clean-4 are
  proved through the synthesized netlist (Whole sign-off runs clean-3 and
  clean-4, section *Compare points left to random cycles*). close-3 and
  rel-1 leave 40 of the same kinds, named in close-3's record (Closing
  runs). rel-3 leaves 47, which were not sorted by kind.
- Control mutant 95, ``link_write`` stuck at 1 in the tracker, survives
  the mutants check from release 1.2 on. The links load only with a
  decision since the upper gate, and the locked bench makes no case in
  which a stray link write in such a cycle changes a result. The directed
  bench of the tracker's queue links (``make bench-tracker-links``, in
  ``make ci``) makes one, an all-fresh unit decided while the empty
  all-fresh queue's stale tail names an entry inside the request queue,
  and fails on the mutant with a wrong map-table request (Surviving
  mutants of the c115c1d draw, *Control mutant 95 in release 1.2*). The
  check's figure stays at 19 of 20, since it runs only sign-off's bench
  list.
- The crossings check judges structure only, and leaves pulse widths,
  data stability and reset-domain crossings to the bench. The bench
  exercises them at the register crossing, ``apb_irq`` and in the reset
  sweeps above, and no other check judges them. The bench of an APB
  reset in a core-register write (``make bench-apb-reset-write``, in
  ``make ci``) adds routed delays on the held fields and on ``presetn``,
  and drops ``presetn`` at every 0.05 ns point of the 24 ns before the
  ``clk`` edge at which the core takes a write of ``INJECT``. Every other
  core register must keep its value.
- The directed bench of the buffer reads (``make bench-fetch-stray``, in
  ``make ci``) runs ``rrd_fetch`` alone. It sends stray beats while AR
  offers a burst of their ID, in the cycle of that burst's AR handshake,
  with ``bm_rlast`` while waiting in the read-data skid as a burst of their
  ID is accepted, and behind a held last beat, then whole and interleaved
  bursts with stray beats of idle IDs. Every beat handed to the splice is
  checked, and so are the order of units on AR and the four open bursts.
- The early media return bench (``make bench-media-early``, in ``make
  ci``) runs the whole top. A return with a tag that is not yet live
  starts while the next unit's request transfers inside its sector 1, or
  0 to 6 cycles after its first beat, or one cycle before it, and the
  unit's own return follows. A media path stalled by a buffer burst into
  the bank of a return's tail takes the next first beat through every
  register of the path while requests for other entries transfer, and a
  dropped return is followed at once by another tag's return from a
  higher sector. Every host beat of the unit is checked against its own
  return, and ``ERROR`` bit 8 after each return.
- The sustained bench (``make bench-sustained``, in ``make ci``) runs the
  ``workload`` run with the buffer manager answering in 1 to 4 cycles and
  interleaving bursts beat by beat, at 96 tracker entries (seeds 1, 3, 4
  and 5) and at 32 (seeds 1 to 4). A run fails above 258 cycles a unit,
  or when a buffer beat waits more than 6 cycles from ``bm_r`` to its
  bank. Seed 2 at 96 entries and seed 6 at 32 are left out, because their
  traffic never holds five units in assembly at once, which the
  ``workload`` run requires.
- The sustained bench of mixed units (``make bench-sustained-mix``, in
  ``make ci``) runs the ``workload`` run at 32 tracker entries with its
  reads replaced by 80 descriptors of four whole units. Each run of four
  units is held by the write path with a chance of one in four, and each
  held unit is all fresh with a chance of one in five, the others partly
  fresh. The write path keeps opening, landing and evicting units of other
  sets, and the buffer manager answers as in the sustained bench. The
  media latency is 7,782 cycles (95% of *T* x 256) or 7,992 (*T* x 256
  less 200). The figure is taken over the window of *Measured figures*,
  and a run also fails when fewer than one unit in ten is partially fresh,
  when five units are never in assembly at once, or when a host read is
  refused its bank more than twice in a row. The seeds are 2286, 572, 265,
  1088 and 964 at 7,782 cycles and 1088, 1988, 978, 580 and 152 at 7,992.
  The first four at each latency are the worst of sweeps of 3,000 seeds at
  7,782 cycles and 1,500 at 7,992 on the RTL without the fetch's
  bank-partner rule (run record *Early media returns and bank fills*).
  Seeds 964 and 152 are traffics in which a partly fresh unit became
  complete beside an all-media return into the other slot of its bank,
  with no other unit complete, on the RTL in which writes went before
  every read (run record *Bank fills beside a stream*). With
  ``MIX_SIZES=96`` it runs at 96 entries, with latencies
  of 23,347 and 24,376 cycles and the two worst passing seeds of 150 at
  each (257.16 and 257.20 at worst). ``make sustained-mix-sweep
  SEEDS=...`` runs many seeds outside CI, and ``MIX_RTL`` points both
  targets at another RTL folder.
- The bank share bench (``make bench-bank-share``, in ``make ci``) runs
  the whole top. A partly fresh unit becomes complete, with no other unit
  complete, while an all-media return fills the other slot of its bank at
  one beat per cycle; its first host beat must follow its last buffer beat
  within 9 + 16 cycles (*Host stream order*), and it must stream with no
  idle cycle. Then the DMA moves on to such a unit while a buffer burst
  already open into the other slot delivers a beat per cycle, and no two
  cycles in a row may be idle on ``hs_`` until the unit ends. Three
  all-fresh units with unanswered bursts in the other banks make the
  allocation place the neighbour, and the bench checks inside the design
  which slots hold units before it judges.
- The protocol models (``make model``) check the ordering rules outside
  sign-off, and their counterexamples T1 to T5 are sequences of the
  ``landing`` run. No timing across a hierarchy is needed, because the
  block is flat.

Estimates and measured figures
------------------------------

Each figure below is a plan estimate until a run replaces it. A measured
figure is entered with the name of the run that made it.

=================================  ======================  =====================  ==========
figure                             estimate                measured               run
=================================  ======================  =====================  ==========
instances, routed                  about 95,000            112,352 and 12 SRAMs   rel-3
cells after synthesis              about 93,000            76,462 and 12 SRAMs    rel-3
cell area                          1.7 mm\ :sup:`2`        2.477 mm2 routed       rel-3
flops                              about 15,000            23,212                 rel-3
die outline at RTL freeze          2,878 x 2,060 um        2,880.48 x 2,075.22    clean-1
                                                           um
utilization, column / bands /      72% / 56% / 66%         79 / 32-50 / 64.5      rel-3
core
tracker area, fence height         0.81 mm\ :sup:`2`,      0.95 mm2, 1,338 um     clean-1
                                   1,610 um
scan chains and longest chain      32, under 1,000         32, 745                dirty-1
SRAM clock lead, slow corner       0.7 to 1.2 ns           0.915 to 1.045 ns      rel-3
SRAM read path slack, slow         0.76 to 0.96 ns         +0.523 ns              rel-3
SRAM input hold slack, slow /      under 0.1 / about       +0.522 / +0.203 ns     rel-3
fast                               0.15 ns
worst leaf clock slew, slow        0.22 ns                 0.186 ns               rel-3
worst clock transition             under 0.35 ns           0.306 ns               rel-3
static IR drop, worst rail         under 3%                0.074%                 rel-3
power, workload, typical corner    at most 92.6 mW         84.4 mW                rel-3
``unit_cycles``                    256 or less             256.0                  clean-1
``lookup_latency``                 7, or 8 all fresh       8                      lookup
``lookup_interval``                1.0                     1.0                    lookup
=================================  ======================  =====================  ==========

The SRAM clock lead, the SRAM slacks, the worst leaf clock slew and the
worst clock transition of rel-3 come from the flow's own extraction
after the ECO stage (the final stage's reports), and the trunk audit reads
the same worst clock transition. The lead is within the range derived from
the routed slacks (SRAM timing). The IR drop comes from sign-off. The
tracker area and fence height are those of clean-1.
