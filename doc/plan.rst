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
                         capture register, BIST inputs tied low, ``A_DLY`` tied
                         high, memory enable off in ``test_mode``
``rrd_clock_gate``       ``sg13g2_slgcp_1``, test enable on ``scan_en``
``rrd_sync``             two-flop synchronizer
``rrd_reset_sync``       asynchronous assert, two-flop release, bypassed by
                         ``test_mode``
=======================  ==========================================================

``TRACKER_ENTRIES`` in ``rrd_pkg`` sets the size of the block. We plan 96
entries, and 32 to 128 are allowed after trial synthesis. It is written
*T* below.

Lookup pipeline
---------------

The lookup is a fixed pipeline with no queue between its stages. Cycle 0
ends with the edge at which the descriptor transfers on ``rd_``, and the
step of cycle *n* is registered at the edge that ends it.

=====  ==========  ==============================================================
cycle  unit        step
=====  ==========  ==============================================================
0      intake      descriptor transfers on ``rd_``
1      intake      first map unit split, set address (unit bits 8:0) registered
                   in the strip beside the index SRAMs
2      index       address clocked into the four ways
3      index       DOUT captured in the registers at the SRAM pins
4      lookup      SEC-DED correction and tag compare in each way
5      lookup      landing compare and merge with the four way hits in one
                   cycle, decision registered
6      tracker     tracker entry written, ``mt_valid`` or ``bm_arvalid``
                   registered
=====  ==========  ==============================================================

A new unit enters cycle 1 in every cycle. The snapshot of a lookup is the
index as read in cycle 2, corrected for every write that reaches its set
before cycle 5, and the landing table as it stands in cycle 5.

Replay
~~~~~~

A replayed unit goes back to cycle 2 and reads the index again. Later
units may pass it. A unit is replayed in two cases:

- A LAND or EVICT writes the unit's set while the unit is between its
  index read (cycle 2) and its merge (cycle 5). Without the replay the
  unit could miss both the landing entry, already cleared, and the new
  index entry, read too early.
- The merge finds a landing entry of the same unit whose sector mask shares
  a bit with the unit's requested mask. The unit is replayed until no such
  entry remains.

Stalls
~~~~~~

- An index write (LAND, EVICT or the clear after reset) takes the SRAM
  cycle of its set, and no lookup reads in that cycle. The unit in cycle 1
  holds for one cycle.
- A replayed unit takes the read slot ahead of a new unit, which holds in
  cycle 1.
- ``rd_ready`` is low while the intake is still splitting a descriptor,
  while 32 descriptors are outstanding and while the tracker has no free
  entry.
- ``mt_valid`` and ``bm_arvalid`` wait for their ready. A unit with every
  requested sector fresh also waits for an assembly slot before its first
  buffer read.

Latency bound
~~~~~~~~~~~~~

The decision is registered at the end of cycle 5 and the request valid at
the end of cycle 6, so the first ``mt_valid`` or ``bm_arvalid`` of a
descriptor is high at its port from edge 6 and is sampled at edge 7. The
limit is 8 cycles. The bound holds because every stage takes exactly one
cycle and the only sources of delay are the stalls above, all of which
are contention (an index write, a replay, a full tracker, a missing ready
or a missing assembly slot). The limit matters for correctness as well as
speed, since the replay window from cycle 2 to cycle 5 is what keeps the
snapshot consistent.

Ordering rules
--------------

These rules cross the intake, lookup, landing, update and tracker, and
the protocol models check them (section *Protocol models* below).

1. The write path owns all allocation. OPEN names a landing entry (0 to
   31), its unit, a released buffer slot and the sector mask. LAND names
   the landing entry and carries the whole new index entry (way, tag,
   slot, fresh mask). A unit holds at most one way, so a LAND for a unit
   already in the index names that unit's way, and the new slot then holds
   every fresh sector of the unit. EVICT names a set and a way. The
   redirector never refuses an update for lack of room. An update that
   breaks these rules is dropped and flagged (section *Protocol errors*).
2. LAND writes the index and clears its landing entry in the same cycle.
   EVICT writes an invalid entry. Either write to a set replays every
   lookup of that set between its index read and its merge, so a lookup
   sees the landing entry or the new index entry and never neither.
3. A lookup whose unit matches a landing entry with an overlapping sector
   mask waits. It is replayed from the index read until the overlap
   clears, and later units may pass it.
4. EVICT and LAND are accepted at once. The slot that they take out of the
   index (the evicted slot, or the older slot of a unit written again)
   enters the release table, which holds 8 slots. Once no decided lookup,
   tracker entry or assembly slot will still read the slot, it is offered
   back to the write path on ``iu_rel_``. The write path reuses a slot
   only after its release. ``iu_ready`` falls for lack of room only while
   the release table is full.
5. A unit that needs media takes an assembly slot at its first media beat
   and issues its buffer reads then. A unit with every requested sector
   fresh takes a slot when it issues its first buffer read. Buffer reads
   are issued only while the unit holds its slot. The flash read path
   returns the stale sectors of one unit back to back.
6. The tracker entry is freed when its unit takes an assembly slot, and
   the slot carries the unit's state from then on.
7. The host stream carries units in any order, each tagged with its queue,
   command tag and unit index. Completions leave in submission order per
   queue.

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
63:55    written 0
=======  ================================================

Six Hamming check bits cover the 48 data bits and the check bits
themselves (2\ :sup:`6` = 64 is at least 48 + 6 + 1), and one more bit of
overall parity tells a double error from a single one.

On every lookup each of the four words is decoded:

- A single-bit error is corrected and counted in ``CORRECTED``. The
  lookup goes on with the corrected word, and the stored word is not
  written back.
- A double error in any of the four ways, or a valid tag match in two
  ways, is an index error. The unit is treated as a miss, so every
  requested sector is read from media, ``ERROR`` bit 5 is set, and the
  completion of its descriptor carries the index-error flag.

After each core reset release the index writes an invalid entry with
correct check bits into every set of the four ways, one set per cycle.
That takes 512 cycles, during which ``rd_ready`` and ``iu_ready`` are
low. Without the clear, an entry left from before the reset could name a
slot that the write path has since reused, and about half the words at
power-on would decode as double errors.

``INJECT`` corrupts one or two stored bits of the next entry that a LAND
writes, so the testbench can reach both decoder outcomes.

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
has no burst outstanding and a media return whose tag names no unit
waiting for media.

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

A slot is held from the OPEN that names it until its release transfers on
``iu_rel_``. After a core reset every slot is free.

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

=====================  =========================================================
reset                  what happens
=====================  =========================================================
core alone             Every core-domain flop is cleared, including the index
                       pipeline, the landing table, the tracker, the release
                       table, the assembly slots and the core side of the
                       register crossing. APB keeps running. An APB access to a
                       core-domain register completes at once with
                       ``apb_pslverr``, and APB-domain registers answer
                       normally. Two ``clk`` cycles after release the index
                       clear starts, and ``rd_ready`` and ``iu_ready`` rise in
                       the first cycle after it ends.
APB alone              The APB domain is cleared and ``apb_irq`` is low. An
                       access in progress is abandoned. A write that had already
                       crossed into the core domain takes effect there, and the
                       core side of the crossing is cleared by ``presetn``
                       synchronized into ``clk``. The core keeps working and its
                       registers keep their values. Two ``pclk`` cycles after
                       release APB accesses are served, the first one included.
both                   Both domains are cleared. Either may release first. While
                       the core is still in reset, accesses to core-domain
                       registers complete with ``apb_pslverr``.
=====================  =========================================================

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 62 ns with both clocks running. The
assert is asynchronous, so the domain's own flops clear at once. The
length is set by the other side of the register crossing, which must see
the reset through its own synchronizer before it ends:

- The APB side learns of a core reset through a two-flop synchronizer of
  ``rst_n`` on ``pclk``. One ``pclk`` cycle is needed for the asynchronous
  edge to be sampled and two to pass the synchronizer, so ``rst_n`` must
  last 3 x 20 ns = 60 ns.
- The core side learns of an APB reset through a two-flop synchronizer of
  ``presetn`` on ``clk``, which needs 3 x 7.692 ns = 23.1 ns.

We give one figure for both resets, 62 ns, which is at least three
``pclk`` cycles (60 ns) and eight ``clk`` cycles (61.5 ns). The testbench
runs every reset at this length.

Performance
-----------

The data path moves one 128-bit beat per cycle at the splice and one at
the DMA, and a unit is 256 beats, so the block delivers one unit per 256
cycles. The index accepts one unit per cycle, far more than the data
path, so the lookup is never the limit in a sustained workload.

A tracker entry lives from the unit's lookup to its first media beat, that
is the media latency *L* plus the few cycles of the lookup (about 6). By
Little's law the *T* entries sustain one unit per 256 cycles while

    *L* + 6 < *T* x 256

which at *T* = 96 is a media latency under 24,570 cycles. An assembly slot
lives from the first media beat to the last host-stream beat, at least 512
cycles for a full unit, so the eight slots allow a unit every 64 cycles
and are not the limit. The four banks are single ported. Each bank is
arbitrated every cycle, splice first, with the DMA behind a short skid
buffer, and the slot allocator and the DMA prefer banks that the other is
not using, so a fill and a stream rarely meet in one bank.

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
                                                 ``mt_valid`` or ``bm_arvalid`` is high
``lookup_interval``     lookup            1.0    cycles per map-table request over one
                                                 uncontended all-miss descriptor
======================  ================  =====  ======================================

For ``unit_cycles`` the flash read path model offers the first beat of
each request no earlier than *L* = 0.95 x *T* x 256 cycles after the
request transfers on ``mt_`` (23,347 cycles at *T* = 96), and as soon as
the link is free after that. At least one read in ten includes a
partially fresh unit, which has some requested sectors in the buffer and
some on media. ``hs_tready``, ``mt_ready`` and ``bm_arready`` stay high,
and the buffer manager answers within a few cycles. The window opens at
the last beat of the *T*-th unit delivered, when the tracker has reached
its steady state, and closes at the last beat of the last unit offered.
The figure is the window length in cycles divided by the number of units
whose last beat falls in it.

For ``lookup_latency`` uncontended means no update on ``iu_`` in the
window, no landing overlap, ``mt_ready`` and ``bm_arready`` high, a free
tracker entry and a free assembly slot.

For ``lookup_interval`` one descriptor of *T* - 8 units (88 at *T* = 96)
with every unit a miss is offered to an empty tracker, with ``mt_ready``
high and no update on ``iu_``. The figure is the number of cycles from
the first request transfer to the last, divided by the number of units
less one. We take *T* - 8 units because the tracker fills after *T*
units, and from then on a longer descriptor runs at the delivery rate.
The eight spare entries cover the units still in the pipeline.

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
each SRAM clock pin from a high level of the tree so that it arrives 0.8
to 1.0 ns before the clock of the flops around it at the slow corner.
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

The assembly banks follow the same rules as the index ways.

Floorplan
---------

The outline is a rectangle of 1.4:1 at 66% utilization of the core less
the macros, and it is fixed at RTL freeze from the measured cell area.
Until then it is sized from the plan's 1.7 mm\ :sup:`2` of cells
(*estimate*).

=================================================  =======================
item                                               size
=================================================  =======================
die, 480 rows of 3.78 um high                      2,540.16 x 1,814.40 um
core, 35.04 um and 34.02 um inside the die         2,470.08 x 1,746.36 um
core area                                          4.314 mm\ :sup:`2`
twelve SRAMs of 784.48 x 191.34 um                 1.801 mm\ :sup:`2`
core less macros                                   2.512 mm\ :sup:`2`
cells at 66%                                       1.658 mm\ :sup:`2`
=================================================  =======================

The plan's 1.7 mm\ :sup:`2` would fill this core to 68%. Note that the
unit estimates add up to about 93k instances, and to 98.5k with the 5.5k
of scan, tree, repair and port buffers, against the 95,000 of the
requirement. The scan flops are most of the area, about 15,000 at 63.5
um\ :sup:`2` each (``sg13g2_sdfrbpq_1``), or 0.95 mm\ :sup:`2`.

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
R3, back to R2         R0           south, B2   index ways 0 and 1
R4                     MX           north, B2   index ways 2 and 3
R5, back to R4         R0           south, B3   assembly bank 2
R6, at the south edge  MX           north, B3   assembly bank 3
=====================  ===========  ==========  ============================

The macros' shapes reach their outlines, so neighbours are kept 4.80 um
apart in a row and 3.78 um (one cell row) apart back to back.

- Two SRAMs and their gap take 1,573.76 um of the core width, which leaves
  a column of 896.32 um west of them.
- Six rows and two gaps take 1,155.60 um of the core height, which leaves
  590.76 um for the three bands, or 196.92 um each.

==========  ========================  ===================
region      size                      area
==========  ========================  ===================
column      896.32 x 1,746.36 um      1.565 mm\ :sup:`2`
bands       3 x 1,573.76 x 196.92 um  0.930 mm\ :sup:`2`
==========  ========================  ===================

The bands are therefore not kept for the SRAM logic alone. Each band has
three parts:

- A strip along each of its two pin edges holds only the DOUT capture
  registers and input registers of that row and the gates between them
  and the pins, at 45% density and at least four cell rows deep. An SRAM
  needs about 140 flops there (64 capture, 64 data, 9 address and the
  enables), about 8,900 um\ :sup:`2`, so four SRAMs give strips of about
  seven rows, 26.5 um (*estimate*).
- The middle, about 140 um high, takes logic at a density of at most 60%,
  so that the channels between the rows keep room for their wires. The
  landing table and the merge sit in the middle of B2, where the index
  outputs meet the column, and the splice and the completion ordering in
  B1 and B3.
- A halo of 2 um along each macro.

The bands then hold about 0.50 mm\ :sup:`2` of cells, 0.11 in the strips
and 0.40 in the middles, which is about 30% of the logic. The column takes
the other 1.16 mm\ :sup:`2`, about 74% of its area (*estimate*). Without
the bands it would have held 1.36 mm\ :sup:`2` at about 90% before the
tree and repair.

The tracker, the largest unit at about 45k instances (*estimate*), has an
exclusive fence in the column, 120 um from its west edge and 60 um from
its east edge (716 um wide), centred in height. The fence is sized for
70% density from the tracker's area. Together with the band cap it keeps
the tracker's read-port wiring out of the channels between the SRAM rows,
where Metal1 to Metal4 are blocked over the macros. At the design's mean
of about 18 um\ :sup:`2` an instance the tracker is about 0.81
mm\ :sup:`2`, which needs a fence about 1,610 um high. The floorplan script
allows at most 1,546 um (the column less 200 um), so the tracker's
measured area after trial synthesis decides whether ``TRACKER_ENTRIES``
stays at 96.

The floorplan script reports the utilization of the column, of each band
and of the whole core at every placement.

Pins
~~~~

Pins are placed on the edges by interface prefix. R1 and R6 reach the
north and south core edges, so the north and south pins sit along the
column's part of those edges. The east pins are shared out over the three
band ends in the order of their names, because the rest of the east edge
is SRAM. West and east pins are on Metal3, north and south pins on Metal2,
at least two tracks apart. ``clk`` is on Metal5 at the middle of the west
edge, and ``pclk`` on Metal4 at the middle of the column's south edge.

=====  ============================================  ======  ================  ===========
edge   prefixes                                      pins    length used       um per pin
=====  ============================================  ======  ================  ===========
west   ``rd_``, ``cpl_``, ``hs_``, ``clk``,          302     1,746 um          5.8
       ``rst_n``
north  ``bm_``, ``mt_``                              268     896 um            3.3
south  ``iu_``, ``apb_``, ``pclk``, ``presetn``,     209     896 um            4.3
       ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
east   ``mr_``                                       157     3 x 193 um        3.7
=====  ============================================  ======  ================  ===========

The pin counts are taken from the interface note with 24 scan chains.

The media bus is registered at the east pins and carried west over the
rows on Metal5 and TopMetal1, in two more register stages placed in the
bands. No buffer can be placed over a macro, so the bus is re-registered
before each unbuffered span becomes too long for one cycle.

Clock structure
---------------

``core_clk`` has about 15,000 flops. At a fanout limit of 8 they need
five buffer levels above the flops, since 8\ :sup:`4` = 4,096 is less than
15,000. The levels hold about 1, 4, 30, 235 and 1,875 drivers from the
root down.

- ``clk`` enters on the west edge at mid-height. A Metal5 net runs to the
  root driver near the centre of the column, a Metal4 spine runs the
  height of the column's east side, and Metal5 ribs run from the spine
  into each band and into the column.
- The upper levels are placed by script along the spine and the ribs. The
  tree builder makes the lower levels and the leaves.
- Every net from the clock pin to the last buffer level before the leaves
  is trunk. A script gives every trunk net the double-width rule (0.4 um
  wide, 0.42 um spacing) and the Metal4 to Metal5 layer range before
  routing. Only the leaf nets use the ordinary rules. The clock ribs run
  between the Metal5 power straps.
- The SRAM clock pins hang from a high level on their rib, for the lead
  given in *SRAM timing*.
- Leaf nets are held to 0.22 ns of slew at the slow corner. That is about
  0.14 ns at the typical corner, where sign-off allows 0.15 ns on clock
  pins, and it keeps the grade's 0.35 ns on clock nets with margin.
- There is one clock gate per tracker entry, one per landing entry and
  one per pipeline group with an enable. A gate drives at most four flops
  or one buffer, because a gate driving eight flops reaches about 0.17 ns
  of slew at the typical corner.

``apb_clk`` enters on ``pclk`` on the south edge and has a short Metal4
trunk to the register block, which is placed by the south pins.

Power grid
----------

- Metal1 follow-pins along every row of cells.
- TopMetal1 vertical straps over the whole core. They are the block's
  supply pins.
- Metal5 horizontal straps over the SRAM rows, which reach the macros'
  Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``).
- TopMetal2 is left to the chip.

The chip feeds the block from TopMetal2 straps that cross the TopMetal1
straps, so the IR analysis takes its sources at those crossings. The
static drop limit is 3% per rail for the block, measured from the
crossings. The block is flat, so no share of the limit goes to a lower
level. The chip's own drop to the crossings is outside this figure, and
the integration notes state the pitch of the crossings that we assume.

Scan and test
-------------

Every flop is a scan flop. The flops are swapped after the floorplan and
stitched by location after global placement. A chain holds at most 1,000
flops and stays in one clock domain. ``SCAN_CHAINS`` in ``rrd_pkg`` is 24,
which for about 15,000 flops gives chains of about 650 (*estimate*).

In ``test_mode`` the reset synchronizers are bypassed, so the tester
drives the resets directly, and the SRAMs are disabled. ``scan_en`` is
also the test enable of every clock gate. In the shift mode both clock
ports carry the 25 MHz tester clock under their own clock names.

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
trunk spacing on Metal4 and Metal5 (um)      0.24        0.42
===========================================  ==========  ==========

The slow-corner late derate is 1.06 for end of life on top of 5% OCV. The
early derate stays at the OCV value, so hold takes no credit for aging.
The SRAM models keep their own, tighter pin transition limits.

Protocol models
---------------

The ordering rules are model-checked before the RTL of the units they
cross. Their results, and the decisions they forced, are recorded here
once the models have run.

Estimates and measured figures
------------------------------

Each figure below is a plan estimate until a run replaces it. A measured
figure is entered with the name of the run that made it.

=================================  ======================  ==============  ==========
figure                             estimate                measured        run
=================================  ======================  ==============  ==========
instances after synthesis          about 95,000            not yet run
cell area                          1.7 mm\ :sup:`2`        not yet run
flops                              about 15,000            not yet run
die outline                        2,540 x 1,815 um        not yet run
utilization, column / bands /      74% / 54% / 66%         not yet run
core
tracker area, fence height         0.81 mm\ :sup:`2`,       not yet run
                                   1,610 um
scan chains and longest chain      24, about 650           not yet run
SRAM clock lead, slow corner       0.8 to 1.0 ns           not yet run
SRAM read path slack, slow         0.76 to 0.96 ns         not yet run
SRAM input hold slack, slow /      under 0.1 / about       not yet run
fast                               0.15 ns
worst leaf clock slew, slow        0.22 ns                 not yet run
worst clock transition             under 0.35 ns           not yet run
static IR drop, worst rail         under 3%                not yet run
``unit_cycles``                    256 or less             not yet run
``lookup_latency``                 7                       not yet run
``lookup_interval``                1.0                     not yet run
=================================  ======================  ==============  ==========
