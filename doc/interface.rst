Ornans-RRD interface
====================

Ornans-RRD sits between the command front end and the flash read path of
the controller. Host reads come in on the west edge as descriptors, are
split into 4-KB map units, and each unit is looked up in the open-write
index. Fresh sectors are read from the buffer manager on the north edge,
stale ones are requested from the map table on the north edge and return
as media data on the east edge. Finished units leave on the west edge as a
host stream, and one completion per descriptor follows. The write path
drives index updates on the south edge, and the registers sit on APB on the
south edge.

This note gives what is seen at the ports and registers. The units behind
them are described in the plan (Ornans-RRD plan).

Conventions
-----------

- Every link marked valid/ready transfers in a cycle in which both are high
  on a rising edge of its clock. Once a sender raises valid it holds valid
  and the data stable until the transfer. A receiver may lower ready at any
  time. Both directions hold for the redirector's outputs as well as for
  its partners.
- A sector is 512 bytes, a map unit is eight sectors (4 KB), and a beat is
  128 bits (16 bytes), so a sector is 32 beats and a unit 256 beats.
- Byte ``j`` of a beat is ``data[8*j+7:8*j]``. The first byte of a sector is
  byte 0 of its first beat.
- Reserved input bits are ignored. Reserved output bits are driven 0.
- ``N`` is the scan chain count ``SCAN_CHAINS`` and ``T`` is
  ``TRACKER_ENTRIES``, both in ``rrd_pkg``.

Ports
-----

Core clock domain
~~~~~~~~~~~~~~~~~

All ports in this table are timed on ``clk`` and reset by ``rst_n``.

=================  ====  =====  =====  ===========================================
port               dir   width  edge   meaning
=================  ====  =====  =====  ===========================================
``clk``            in    1      west   core clock, 130 MHz
``rst_n``          in    1      west   core reset, active low, asynchronous assert
``rd_valid``       in    1      west   read descriptor valid
``rd_ready``       out   1      west   read descriptor ready
``rd_desc``        in    96     west   read descriptor
``cpl_valid``      out   1      west   completion valid
``cpl_ready``      in    1      west   completion ready
``cpl_data``       out   32     west   completion
``hs_tvalid``      out   1      west   host stream valid
``hs_tready``      in    1      west   host stream ready
``hs_tdata``       out   128    west   host stream data
``hs_tlast``       out   1      west   last beat of a unit
``hs_tid``         out   3      west   queue of the unit
``hs_tuser``       out   34     west   unit and sector of the beat
``bm_arvalid``     out   1      north  buffer read address valid
``bm_arready``     in    1      north  buffer read address ready
``bm_araddr``      out   32     north  buffer byte address
``bm_arid``        out   3      north  read ID, the assembly slot
``bm_arlen``       out   8      north  always 31 (32 beats)
``bm_arsize``      out   3      north  always 4 (16 bytes)
``bm_arburst``     out   2      north  always 1 (INCR)
``bm_rvalid``      in    1      north  buffer read data valid
``bm_rready``      out   1      north  buffer read data ready
``bm_rdata``       in    128    north  buffer read data
``bm_rid``         in    3      north  read ID
``bm_rresp``       in    2      north  read response, 0 is OKAY
``bm_rlast``       in    1      north  last beat of the burst
``bm_ruser``       in    16     north  sector guard, valid with ``bm_rlast``
``mt_valid``       out   1      north  map-table request valid
``mt_ready``       in    1      north  map-table request ready
``mt_req``         out   64     north  map-table request
``iu_valid``       in    1      south  index update valid
``iu_ready``       out   1      south  index update ready
``iu_data``        in    76     south  index update
``iu_rel_valid``   out   1      south  slot release valid
``iu_rel_ready``   in    1      south  slot release ready
``iu_rel_slot``    out   11     south  released buffer slot
``mr_valid``       in    1      east   media return valid
``mr_ready``       out   1      east   media return ready
``mr_data``        in    128    east   media data
``mr_tag``         in    8      east   media tag from the map-table request
``mr_sector``      in    3      east   sector within the unit
``mr_last``        in    1      east   last beat of the sector
``mr_guard``       in    16     east   sector guard, valid with ``mr_last``
=================  ====  =====  =====  ===========================================

APB clock domain
~~~~~~~~~~~~~~~~

=================  ====  =====  =====  ===========================================
port               dir   width  edge   meaning
=================  ====  =====  =====  ===========================================
``pclk``           in    1      south  APB clock, 50 MHz
``presetn``        in    1      south  APB reset, active low, asynchronous assert
``apb_psel``       in    1      south  select
``apb_penable``    in    1      south  access phase
``apb_pwrite``     in    1      south  write
``apb_paddr``      in    8      south  byte address, bits 1:0 ignored
``apb_pwdata``     in    32     south  write data
``apb_prdata``     out   32     south  read data
``apb_pready``     out   1      south  transfer done
``apb_pslverr``    out   1      south  transfer error, valid with ``apb_pready``
``apb_irq``        out   1      south  interrupt, level, active high
=================  ====  =====  =====  ===========================================

Test ports
~~~~~~~~~~

=================  ====  =====  =====  ===========================================
port               dir   width  edge   meaning
=================  ====  =====  =====  ===========================================
``test_mode``      in    1      south  0 in function; 1 bypasses the reset
                                       synchronizers and turns the SRAMs off
                                       (Test mode, below)
``scan_en``        in    1      south  scan shift enable, also the clock-gate
                                       test enable
``scan_in``        in    N      south  scan chain inputs
``scan_out``       out   N      south  scan chain outputs, 0 in the RTL
=================  ====  =====  =====  ===========================================

In function ``test_mode`` and ``scan_en`` are 0. The scan chains are
stitched in the layout, so the RTL drives ``scan_out`` to 0 and reads
``scan_in`` nowhere. In the layout netlist each ``scan_out`` is the output
of the last flop of its chain, so in function it follows that flop's state
and carries no meaning. The testbench checks it only for being 0 or 1.
The chain on each port pair is fixed from release 1.2 on: the APB clock
domain's chain is on ``scan_in[13]`` and ``scan_out[13]``, and the core
clock domain's chains on the other 31 pairs.

Read descriptors
----------------

=========  ===================================================
bits       field
=========  ===================================================
39:0       first sector address
55:40      sector count, 1 to 65,535
58:56      queue
74:59      command tag
95:75      reserved
=========  ===================================================

The map-unit address of a sector is its address shifted right by three
(37 bits). A descriptor covers every unit from that of its first sector to
that of its last, and unit index 0 is the unit of its first sector. The
requested mask of a unit has bit ``s`` set for each sector ``s`` of the unit
inside the descriptor's range. A unit with fewer than eight requested
sectors is a short unit. A unit with some sectors from the buffer and some
from media is a partially fresh unit.

A descriptor with a count of 0 covers no unit. It is accepted and gets a
completion with the invalid flag, in its queue's order. A descriptor whose
range runs past sector 2\ :sup:`40` - 1 is outside the specification.

At most 32 descriptors are outstanding, from acceptance to the completion
transfer. The intake splits one unit per cycle. ``rd_ready`` is low while 32
descriptors are outstanding, while the previous descriptor is still being
split, while the tracker has no free entry, during reset and during the
index clear after a core reset.

Lookup
------

Each unit is looked up in the four ways of its set (unit address bits 8:0)
and compared with every landing entry. The decision takes, as one snapshot,
the index and the landing table as they stand in the unit's merge cycle.

1. A landing entry holding the same unit, with a sector mask that shares a
   bit with the requested mask, makes the lookup wait. The lookup notes
   every such entry at its first merge and waits until each of them has
   been cleared by its LAND. Entries opened after that first merge are not
   waited for, so a stream of writes to one sector cannot hold a read
   back. A LAND on the edge of the first merge counts as done. Later units
   may pass a waiting lookup.
2. A way whose entry is valid with the unit's tag is a hit. The fresh mask
   of the decision is the entry's fresh mask, and its buffer slot the
   entry's slot.
3. No hit is a miss, with a fresh mask of 0.
4. An uncorrectable word (double error) in any of the four ways, or hits in
   two ways, is an index error. The unit is then treated as a miss and its
   descriptor's completion carries the index-error flag. A single-bit error
   is corrected, counted in ``CORRECTED``, and has no other effect.

A unit can be valid in two ways of its set only through a fault of the
write path or of an index SRAM, because a LAND of a unit that is valid in
another way is dropped. The lookup then takes neither way and treats the
set as it treats an uncorrectable word. Every requested sector of the unit
is read from media with one map-table request and no buffer read is
issued for it. ``UNITS`` counts the unit and ``HITS`` does not, ``ERROR``
bit 5 is set, and the completion carries the index-error flag. The index
is not changed, so every lookup of the unit does the same until the write
path evicts one of the two ways.

Sectors in the requested mask and the fresh mask are read from the buffer.
The other requested sectors are read from media. A unit with no media
sectors sends no map-table request.

The first merge is not seen at the ports. It lies at least five cycles
after the descriptor's acceptance and before the unit's first ``mt_valid``
or ``bm_arvalid``, and a landing entry counts from four cycles after its
OPEN transfers. The testbench may take any index state that held between
the acceptance and that first ``mt_valid`` or ``bm_arvalid`` as the
snapshot, provided that one state explains every sector of the unit and
that no overlapping write whose landing entry was filled before the
descriptor's acceptance is still open in that state. A write filled later
may still be open, and the unit then reads the data that the index held
before that write lands.

A descriptor is uncontended when nothing transfers on ``iu_`` or ``iu_rel_``
from four cycles before its acceptance until its first unit's ``mt_valid``
or ``bm_arvalid``, and in that time no landing entry overlaps that unit,
``mt_ready`` and ``bm_arready`` are high, a tracker entry and an assembly
slot are free, fewer than four buffer bursts are open, no burst of another
unit transfers on ``bm_ar``, and no complete unit waits for the host stream.
An update accepted up to four cycles earlier still uses the index, and a
slot release counts as contention because the write that clears its held bit
takes an index cycle ahead of new units. Uncontended, the first unit of a
descriptor raises ``mt_valid`` or ``bm_arvalid`` at most 8 cycles after the
descriptor's acceptance, and an all-miss descriptor of ``T`` less 8 units
issues one map-table request per cycle when ``mt_ready`` stays high and the
tracker starts empty.

Map-table requests
------------------

=========  ===================================================
bits       field
=========  ===================================================
36:0       map-unit address
44:37      media mask, the sectors wanted from media
52:45      media tag
63:53      reserved
=========  ===================================================

Requests leave in decision order. Every request is answered by exactly one
media return. A media tag is live from its request until the last beat of
that return, and the redirector never sends a tag that is live. Tag bits
6:0 name the unit's tracker entry and bit 7 is that entry's generation,
which changes each time the entry is given to a unit that needs media.
Its value after a reset is not specified.
The entry, and with it its count in ``STATUS`` bits 15:8, is freed when the
return's first beat takes an assembly slot. Since returns never interleave,
at most one freed entry can still have a live tag, the one of
the return in progress, which its next holder's generation tells apart.

Media return
------------

The flash read path returns the sectors of one request in one return, in
ascending sector order, 32 beats each, with ``mr_tag`` equal to the
request's tag, ``mr_sector`` the sector number within the unit, and
``mr_last`` on the 32nd beat of each sector. ``mr_guard`` on that beat is the
sector's guard. A return may pause between beats (``mr_valid`` low), and
never interleaves with another. Returns of different requests come in any
order. A return carries exactly the sectors of its request's media
mask. A return that breaks this is outside the specification.

A unit takes an assembly slot at its first media beat, and its buffer reads
follow in the order given in section *Buffer reads*. ``mr_ready`` may be low
in any cycle. While no assembly slot is free, the first beat of a new return
is held inside the redirector. The media bus is registered at the east edge
and carried west in two more stages, so at most six beats of that return are
accepted before ``mr_ready`` falls, and it stays low until a slot is free.
No beat is lost. A return also pauses inside the redirector, with
``mr_ready`` falling in the same way, while the host DMA reads the unit in
the other slot of its slot's bank (section *Buffer reads*), for up to that
unit's 256 reads. A return whose tag is not live at the transfer of its first
beat (its request transfers in that cycle or later, or the entry waits for
no media, or waits with the other generation) is accepted, dropped whole and
flagged in ``ERROR``. A dropped return's guards are not checked, so it sets
bit 8 alone. Its sectors are not known, so a dropped return ends at the last
beat (``mr_last``) that is followed by a beat with another tag or with a
sector number not above that last beat's. A return of the same tag that
is next on ``mr_`` after a dropped one, however late, from a higher sector,
is dropped with it.

Buffer reads
------------

Each fresh sector is one AXI4 read burst of 32 beats at
``bm_araddr = slot * 4096 + sector * 512``, with ``bm_arid`` the unit's
assembly slot (0 to 7). Which free slot a unit takes is free. Bursts of one
unit are issued in ascending sector order, and only while the unit holds its
assembly slot. Units issue their bursts in the order in which they took
their slots, passing a unit that the bank rule below holds, and at most four
bursts are open at once, from ``bm_arvalid`` to the last beat. Slots *s*
and *s* XOR 1 share one SRAM bank, so a unit in slot *s* issues no burst
while slot *s* XOR 1 holds a unit that the host stream is taking or one of
the two oldest complete units, and goes on once that unit has left. A unit holds its slot until the cycle after its last
host-stream beat transfers, so an ID is reused only after the unit that held
it has been delivered. The buffer manager returns bursts of one ID in order.
Bursts of different IDs may interleave beat by beat.

``bm_ruser`` on the ``bm_rlast`` beat is the sector's guard. A response
other than OKAY on any beat marks the sector bad, like a guard mismatch,
and sets the response bit in ``ERROR``. Read data with an ID that has no
burst outstanding is accepted, dropped and flagged.

Guard
-----

The guard of a sector is CRC-16 with polynomial 0x1021, initial value
0xFFFF, no reflection and no final XOR (the CCITT-FALSE variant, check value
0x29B1 for the ASCII string ``123456789``), over the sector's 512 bytes in
order, each byte most significant bit first. The splice computes it over
the 32 beats of each sector from either source and compares it with the
guard that came with the sector. A mismatch marks the sector bad. Bad data
is delivered as received.

Host stream
-----------

A unit is ready once the last of its requested sectors has been accepted,
that is, in the cycle in which the last beat (``mr_last`` or ``bm_rlast``)
of the last of those sectors transfers on ``mr_`` or ``bm_r``. A ready unit
is streamed. Its requested sectors leave in ascending order, 32 beats each,
with ``hs_tlast`` on the last beat of the unit. A unit begins on the host
stream in the cycle in which its first beat transfers. A fill of the other
slot of its bank holds a unit's beats back by at most two cycles at a time:
a media return into that slot pauses (section *Media return*), and each
beat of a buffer burst into it costs the unit at most one cycle.

Ready units are served oldest first, and queues play no part in the
order. The order on the stream is still not exactly the order of
readiness, because a unit may be passed while the other slot of its
assembly bank is being filled, and because a buffer sector accepted
earlier can land later than a media sector accepted after it. The wait
has a bound:

- Between the cycle in which a unit becomes ready and the cycle in which
  it begins on the host stream, at most 8 other units (``ASM_SLOTS``)
  begin on the host stream. A unit that begins in the cycle in which the
  unit becomes ready is counted.
- At most 2,048 beats of other units transfer in that time, the rest of a
  unit that began before it included.
- If ``hs_tready`` is high in at least one cycle of every *N*, the unit
  begins at most 2,049 *N* + 2,576 cycles after it becomes ready.

The bound holds whatever the partners do, provided that they keep to this
note. The cycle figure is a worst case over bank clashes and is derived
in the plan (Ornans-RRD plan, section *Host stream order*).

=========  ===================================================
bits       ``hs_tuser`` field
=========  ===================================================
15:0       command tag
29:16      unit index within the descriptor
32:30      sector within the unit
33         sector bad (guard mismatch or read error)
=========  ===================================================

``hs_tid`` is the descriptor's queue. ``hs_tuser`` is constant over a
sector's 32 beats.

Completions
-----------

One completion leaves for each descriptor after the last beat of every
unit of the descriptor has transferred on the host stream. Completions of
one queue leave in the order in which their descriptors were accepted. Completions of
different queues leave in any order.

=========  ===================================================
bits       field
=========  ===================================================
15:0       command tag
18:16      queue
19         some sector of the descriptor was bad
20         some unit of the descriptor had an index error
21         invalid descriptor (count 0)
31:22      reserved
=========  ===================================================

Index updates
-------------

The write path owns all buffer slots and all allocation. It opens a landing
entry when it accepts a write, lands it when the data is complete, and
evicts index entries. ``iu_data[1:0]`` gives the operation.

======  ======  ==========================================================
op      name    fields
======  ======  ==========================================================
0       none    reserved, dropped and flagged
1       OPEN    6:2 landing entry, 43:7 map-unit address, 54:44 buffer
                slot, 62:55 sector mask
2       LAND    6:2 landing entry, 8:7 way, 36:9 tag, 47:37 buffer slot,
                55:48 fresh mask, 74:64 outgoing slot, 75 outgoing valid
3       EVICT   10:2 set, 12:11 way, 74:64 outgoing slot, 75 outgoing
                valid
======  ======  ==========================================================

Other bits are reserved. The outgoing fields of LAND and EVICT give the
slot that the named way holds before the update, as the write path knows
it, and whether the way holds a valid unit at all. With bit 75 clear
nothing is released, whatever the index holds.

- OPEN fills the landing entry with the unit, slot and mask four cycles
  after its transfer, once it has read the slot's held bit. From then on,
  lookups of that unit whose requested mask shares a sector with the mask
  wait. A lookup that merges earlier reads the index as it was, which is
  the state before the write.
- LAND writes the new index entry (valid, tag, slot, fresh mask) into the
  named way of the entry's set and clears the landing entry in the same
  cycle. If the outgoing valid bit is set, the outgoing slot is released. A unit
  holds at most one way, so a LAND for a unit already in the index names
  that unit's way, and the new slot holds every fresh sector of the unit.
- EVICT writes an invalid entry into the named way. If the outgoing valid
  bit is set, the outgoing slot is released.
- A lookup of the set that read the index before such a write and had not
  reached its merge is replayed, so it sees either the landing entry or
  the new index entry.

An update that breaks the rules is dropped, with no other effect, and sets
a bit in ``ERROR``:

===================================================  =========
update                                               ERROR bit
===================================================  =========
OPEN of a landing entry that is open                 0
OPEN of a buffer slot that is held                   1
LAND of a closed entry, or with another tag or slot  2
LAND over a way holding another valid unit, or of
a unit valid in another way                          3
op 0                                                 4
===================================================  =========

An OPEN that breaks both of its rules sets bits 0 and 1. A LAND that sets
bit 2 is not checked for bit 3. An OPEN reads only the held bit, which the
code does not cover, and never sets bit 5.

The redirector releases the outgoing slot as the update gives it and does
not compare it with the word that it reads from the index, which serves
only the checks in the table above. A LAND or EVICT that reads an
uncorrectable word in a way of its set sets ``ERROR`` bit 5 and takes that
word as invalid for the checks. It writes as usual, and its outgoing slot
is released as for any other update, so an index error costs no buffer
slot.

A buffer slot is held from the acceptance of the OPEN that names it until
the transfer of its release on ``iu_rel_``. After a core reset every slot is
free.

``iu_ready`` is low during reset and the index clear, while the release
table, counting the slot of an update between its read and its write, is
full, and for the cycles in which an accepted update reads and
writes the index (at most 5 cycles from acceptance). Every operation reads
the index first: OPEN for the slot's held bit, LAND and EVICT for the ways
of the set.

Slot release
------------

A slot taken out of the index (evicted, or the older slot of a unit landed
again) enters the release table, which holds 8 slots. Once no decided
lookup, tracker entry or assembly slot will still read the slot, it is
offered on ``iu_rel_slot``. Releases leave in any order, and each slot taken
out of the index is released exactly once.

Resets
------

Each reset asserts asynchronously and releases through a two-flop
synchronizer in its own domain. ``rst_n`` resets the whole core clock domain
of the controller, including the front end, write path, buffer manager,
flash read path and host DMA, so no transfer, read ID or media tag survives
it on either side of any core-domain link.

=====================  ==========================================================
event                  behaviour
=====================  ==========================================================
``rst_n`` low          Every core-domain state is cleared. Every valid and ready
                       output of the core domain is low. No APB-domain flop is
                       reset, but ``apb_irq`` falls within three ``pclk`` cycles,
                       because the core reset clears ``ERROR`` and
                       ``IRQ_ENABLE``. An APB access to a core-domain register
                       that starts during the reset completes in its first
                       access cycle with ``apb_pslverr``. One that had already
                       started completes by the third ``pclk`` edge after the
                       reset's assertion, either normally with the read data
                       from before the reset, if the core had answered it, or
                       with ``apb_pslverr`` and read data 0. The ports do not
                       show which, because the core's answer may still be in
                       the synchronizer. The same holds for a write, and a
                       write never takes effect after the release, since the
                       reset clears the register it aimed at.
``rst_n`` release      Two ``clk`` cycles later the index clear starts. It writes
                       an invalid entry, with its check bits, into every set of
                       the four ways, taking 512 cycles. ``rd_ready`` and
                       ``iu_ready`` stay low until it ends. Registers keep their
                       reset values (``ERROR``, counters and ``INJECT`` are 0).
                       Core-domain registers are served again from the third
                       ``pclk`` edge that samples ``rst_n`` high, and until then
                       complete with ``apb_pslverr``. An access whose setup
                       phase ends at that third edge may complete either way.
                       ``STATUS`` bit 0 reads 1 while the clear runs.
``presetn`` low        The APB domain is cleared and ``apb_irq`` is low. An access
                       in progress is abandoned. A write that had already crossed
                       into the core domain takes effect there whole, others do
                       not. Core-domain registers keep their values, and the core
                       keeps working.
``presetn`` release    Two ``pclk`` cycles later APB accesses are served
                       normally, the first access included.
both low               Both domains are cleared. Either may release first.
=====================  ==========================================================

Each reset must stay low for at least 62 ns, which is three ``pclk`` cycles
and eight ``clk`` cycles, with both clocks running. That covers the
synchronizers of both domains and the handshake of the register crossing.

At power-up both resets must be asserted. A domain that has not yet been
reset holds an unknown state, and an APB domain in that state can carry one
write that no access made into a core-domain register. Software that applies
the core reset alone at power-up must therefore write every writable
register again after the APB reset.

With ``test_mode`` high the synchronizers are bypassed, so the index clear
starts in the first ``clk`` cycle after ``rst_n`` rises and ``rd_ready``
rises two ``clk`` cycles earlier than in function. Core-domain registers are
then served from the first ``pclk`` edge that samples ``rst_n`` high instead
of the third, and an access whose setup phase ends at that edge still
completes with ``apb_pslverr``.

Test mode
---------

``test_mode`` is high for scan test only. It holds the memory enable of
every SRAM low, which the kit's data sheet for the macro
(RM_IHPSG13_1P_512x64_c2_bm_bist, operation table) gives as no operation:
the macro writes nothing, and its output keeps the word of its last read.
In a cycle with ``test_mode`` high, therefore:

- an index update, and each write of the index clear, is lost, and a
  lookup reads in each way the last word that the way read before
  ``test_mode`` rose, so its decision does not follow the index,
- a sector that the splice writes into the assembly buffer is lost,
- a read of the assembly buffer for the host stream returns the last word
  that its bank read before ``test_mode`` rose.

On the host stream only ``hs_tdata`` changes. The order of units and
sectors, ``hs_tuser``, ``hs_tid``, ``hs_tlast`` and the completions are
kept as in function, since they come from flops. The sector bad flag and
the completion flags still follow the guards of the sectors as they
arrived, so a held word is not flagged. Counting from the first ``clk``
edge that samples ``test_mode`` high:

- A beat that transfers at that edge or at one of the four after it was
  read before it and carries its own data. At most nine beats carry their
  own data from that edge on, the eight of the DMA's output queue and the
  one in the stream register.
- Every later beat carries the held word of its bank. A unit that was
  being read when ``test_mode`` rose repeats the word of its last beat
  read before, and a unit whose reads all fall in test mode carries the
  same word on every beat.

A core reset released with ``test_mode`` high runs its index clear
(``STATUS`` bit 0, ``rd_ready`` low for 512 cycles) but writes nothing,
so the index keeps the words that it held. Traffic still in flight when
``test_mode`` rises is delivered with held words, so the tester stops the
traffic, or holds the core in reset, before it raises ``test_mode``.
Function traffic starts only after a core reset released with
``test_mode`` low.

Registers
---------

APB accesses follow APB3. ``apb_pready`` rises in the first access cycle for
APB-domain registers and for unmapped addresses, and after the crossing
(a few cycles of both clocks) for core-domain registers. An unmapped
address, and a core-domain register while the core is in reset, complete
with ``apb_pslverr`` high, read data 0 and no write effect.

======  ==============  ======  ======  ===================================================
offset  name            domain  access  contents
======  ==============  ======  ======  ===================================================
0x00    ``ID``          APB     RO      31:16 0x5244, 15:8 version 0x01, 7:0 ``T``
0x04    ``STATUS``      core    RO      0 index clear running, 15:8 tracker entries in
                                        use, 21:16 landing entries open, 27:24 release
                                        table entries in use
0x08    ``ERROR``       core    RW1C    sticky error bits, below
0x0C    ``IRQ_ENABLE``  core    RW      9:0 mask over ``ERROR``
0x10    ``CORRECTED``   core    RW      decided lookups with at least one corrected
                                        word; any write clears it
0x14    ``UNITS``       core    RW      units decided; any write clears it
0x18    ``HITS``        core    RW      units decided with at least one sector from the
                                        buffer; any write clears it
0x1C    ``INJECT``      core    RW      1:0 index error injection, below
======  ==============  ======  ======  ===================================================

The counters are 32 bits and wrap. A unit decided in the ``clk`` cycle in
which a write clears ``UNITS`` or ``HITS`` may or may not be counted, and
either is correct. An event in the cycle of a write that clears its
``ERROR`` bit leaves the bit set. A write to ``ID`` or ``STATUS`` completes
without ``apb_pslverr`` and has no effect. Bits that the table does not
list read 0, and writes to them have no effect.

``ERROR`` bits 0 to 4 are the update errors above. The others are:

===  =========================================================
bit  set by
===  =========================================================
5    an index error (uncorrectable word or two-way hit)
6    a guard mismatch from either source
7    a buffer read response other than OKAY
8    a media return whose tag names no waiting unit
9    buffer read data with an ID that has no burst outstanding
===  =========================================================

Each bit is set within the bound below, counted in ``clk`` cycles from the
edge of the port event to the first edge after which ``ERROR`` holds the bit.

===  ===================================================  ===============
bit  counted from                                         most clk cycles
===  ===================================================  ===============
0    OPEN on ``iu_``                                      5
1    OPEN on ``iu_``                                      5
2    LAND on ``iu_``                                      2
3    LAND on ``iu_``                                      5
4    update with op 0 on ``iu_``                          2
5    LAND or EVICT on ``iu_``                             5
5    lookup, the unit's request first offered on ``mt_``  0
6    last beat of a media sector on ``mr_``               11
6    last beat of a buffer sector on ``bm_r``             8
7    beat with a response other than OKAY on ``bm_r``     5
8    first beat of a dropped return on ``mr_``            9
9    stray beat on ``bm_r``                               4
===  ===================================================  ===============

Bits 6 and 7 of a sector are set at least 10 cycles before the first beat
of that sector on the host stream.

``apb_irq`` is high while any bit of ``ERROR`` and ``IRQ_ENABLE`` is set in
both, through a two-flop synchronizer into ``pclk``.

``INJECT`` bit 0 flips one stored bit, and bit 1 two stored bits (bit 1
wins when both are set), of the next index entry that a LAND writes. The
field clears when it has been applied. A later lookup of that unit then
sees a corrected entry, or an index error.
