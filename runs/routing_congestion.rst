First routing: congestion at the band mouths
============================================

The first routes of the full design at 66% of the core did not close. The
global router reported a fifth to a third of the die over capacity, and the
detailed router ended its time limit with a few hundred thousand
violations. The clock tree and the timing before routing were close to the
targets, so the layout, not the logic, is what stands in the way.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - stage
     - overflow
     - result
   * - rt-1
     - as committed, 102 entries
     - detail route
     - 22% of the die, up to 382%
     - 374,302 router violations at 900 s
   * - lead-2
     - assembly, DMA and splice fenced in a 250 um strip east in the column
     - global route
     - 34%, up to 1,474%
     - not routable
   * - lead-3
     - band middles fenced for the lookup, landing, update, media, completion, registers and request
     - clock tree
     - n/a
     - legalization 28,715 sites short
   * - lead-4
     - lead-3 without the completion unit
     - clock tree
     - n/a
     - legalization 133,028 sites short
   * - lead-5
     - lead-3 on a die 130 um wider
     - clock tree
     - n/a
     - setup -13.4 ns slow
   * - rt-3
     - two-pass band placement, lower layer adjustments
     - global route
     - 13.0k units of overflow
     - setup +0.254 ns, hold +0.054 ns slow
   * - rt-4
     - rt-3 with buffers at each band mouth for nets entering a band
     - global route
     - 17.3k units
     - worse, taken back
   * - dirty-1
     - as committed at 934321e, 96 entries, routing forced on
     - final, GDS
     - 18% of the die, up to 258%
     - 106,447 router violations after the ECO stage

rt-1 ran on the placement of the CI run at 102 entries. lead-2 to lead-5,
rt-3, rt-4 and dirty-1 ran at 96 entries (commit 39f2af5 and later, 76,070 cells after
synthesis).

Cause
-----

The SRAM rows stand back to back in pairs (R2 with R3, R4 with R5), and
each pair blocks Metal1 to Metal4 over 383 um of height. Over the rows only
TopMetal1 runs north to south, between the supply straps, so a net that
joins two bands must either cross a pair on TopMetal1 or leave its band
through the mouth at the column and come back through another. The global
router's own count for rt-1 was 2,118 nets across the edge of band B2
against 1,652 tracks.

The placer filled the band middles with logic of any unit, because the
column was at 73% and the bands at 55%. In rt-1 band B2 held 1,342 cells of
the DMA unit, 1,130 of the media unit, 515 of the assembly and 775 of the
update unit, and B3 held the lookup and landing cells that belong beside
the index ways in B2. Cells that serve the assembly banks of both B1 and
B3 (the bank multiplexers of the DMA and the splice) were placed in B2,
between them, and about 1,400 signal nets joined two bands.

What the placement experiments showed
-------------------------------------

- Fencing the units that reach two bands into a strip of the column
  (lead-2) moved the overflow into the strip, because four banks of
  128-bit read and write paths then run the full height of the die in
  250 um.
- Fencing the band-affine units into the band middles (lead-3 to lead-5)
  keeps the multi-band units out of the bands, but every region of the
  place-and-route tool is closed to cells outside its group. The repair and
  tree buffers of nets that join a band region to the column then stand
  outside the region, and the reset tree of lead-5 zig-zagged between the
  two with 24 ns of arrival. The column outside the tracker fence was also
  short of room unless the die grew by about 130 um.
- A second pass of global placement that keeps each band's cells to the
  band of the SRAMs that they serve (rt-3, commit 8cf475f) cut the
  overflow from 56.6k to 13.0k units. About 10,000 of the 14,000 units
  left are north to south wires over the SRAM pairs, from fanout trees and
  repair buffers built after placement in one band for loads in another,
  from gated clock trees of the DMA and media units whose flops sit in two
  bands, and from the north pins of the buffer manager into B1. Buffering
  every such net at the band mouths (rt-4) made it worse.
- The bank multiplexers are the cells that want to sit between two bands.
  Multiplexing the two banks of each band inside that band, so that each
  band mouth carries one 128-bit read path and one write path, would cut
  the nets that join bands. That is an RTL change in the assembly and DMA
  units, and the reason why the RTL is not frozen yet.

Not run
-------

No floorplan variant has reached a clean global route. The whole sign-off
ran on dirty-1 only (signoff_dirty1.rst). rt-3's placement has not been
taken through detailed routing outside CI.
