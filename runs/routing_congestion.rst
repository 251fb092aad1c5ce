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
   * - rt-5
     - assembly banks in R1 to R4, index ways in R5 and R6
     - global route
     - 22% of the die at first, 26% after repair
     - setup -1.690 ns slow; a tracker clock net 1.4 ns late
   * - rt-6
     - die 2,880.48 x 2,075.22 um (66% of the routed area of dirty-1)
     - global route
     - 25%, 18.0k units
     - setup -1.167 ns slow
   * - rt-7
     - rt-6 with a 48-um street between the SRAMs of each row
     - global route
     - 24%, 17.0k units
     - setup -1.398 ns slow
   * - rt-8
     - rt-5, rt-7, TopMetal1 tracks at 3.28 um and fanout trees by band
       (commit 9ff0954)
     - detail route
     - 9%, 1.8k units
     - setup +0.037 ns, hold -0.053 ns fast at global route; 2,347
       router violations at the 30-minute limit, at the mouth of B2
   * - rt-9
     - rt-8, and larger nets keep only the largest band's loads
     - global route
     - 19%, 2.2k units
     - setup -0.775 ns slow, taken back
   * - rt-10
     - rt-9 with the host stream unit kept in the column
     - global route
     - 12%, 3.3k units
     - setup -0.393 ns slow, taken back
   * - rt-11
     - rt-8 with the media pins on the ends of B1 and B2 (commit 84d7272)
     - detail route
     - 8%, 3.8k units
     - 0 router violations after 14 minutes, 6 antenna nets; setup
       -0.002 ns slow, hold -0.075 ns slow before the ECO stage
   * - rt-12
     - rt-11 with the tracker fence at 62% density
     - global route
     - 15%, 2.9k units
     - setup +0.029 ns, hold -0.039 ns fast, no gain, taken back
   * - rt-13
     - rt-11 with repair buffers that join two bands moved to the column
     - global route
     - 11%, 4.5k units
     - more overflow over the R2 and R3 pair, taken back

rt-1 ran on the placement of the CI run at 102 entries. lead-2 to lead-5,
rt-3, rt-4 and dirty-1 ran at 96 entries (commit 39f2af5 and later, 76,070 cells after
synthesis). rt-5 ran on the outline of dirty-1, and rt-5 to rt-7 with
TopMetal1 tracks at 2.28 um. Overflow in units is the sum over the final
congestion report of the global route stage, after repair and antenna
diodes.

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

What routed
-----------

Three findings made the layout routable (rt-8 and rt-11):

- TopMetal1 tracks were laid at 2.28 um, but the layer's wires and spaces
  are 1.64 um each, so global routing counted about 44% more north to
  south room over the SRAM pairs than detailed routing could use. With the
  tracks at 3.28 um the global route shows the real capacity: about 330
  wires across a pair, less the supply straps.
- The fanout trees split their loads by location only, so one buffer often
  served loads in two bands and its wires crossed a pair. In a rebuild of
  commit 2bdf22a, whose global route had 17,942 units of overflow, such
  trees and their repair buffers turned 137 nets whose loads lie in more
  than one band into about 640 wires between bands. The trees now group
  their loads by band before they split them.
- With the assembly banks in B1 and B3, every bank read and write path
  crossed a pair, and those between B1 and B3 crossed two. The banks now
  fill B1 and B2, and the index ways B3, so no assembly path crosses more
  than one pair (R2 and R3). A 48-um street between the two SRAMs of each
  row adds Metal2 and Metal4 tracks across the pairs, the die grew to the
  66% outline of the routed area of dirty-1, and the media pins stand at
  the ends of B1 and B2 only, beside the splice.

The overflow fell from those 17,942 units (33% of the die over capacity,
with the old tracks) to 1,831 (rt-8) and 3,791 (rt-11, more over the R2 and R3
pair but less at the mouths). rt-8's detailed route stopped at its limit
with 2,347 violations, most at the mouth of B2 beside the tracker fence.
rt-11 routed with no violation in 14 minutes. Its router left 6 nets over
the antenna ratio, on ports (``scan_in[4]`` among them) where a diode
cannot be placed between the pin and the wire.

Four further ideas gained nothing at global route and were taken back:
keeping only the largest band's loads of large nets in the bands (rt-9),
keeping the host stream unit in the column (rt-10), a tracker fence at
62% density (rt-12) and moving repair buffers that join two bands to the
column's edge (rt-13). The bank multiplexers were not split by band, so
the RTL did not change for routing.

Not run
-------

rt-5 to rt-7, rt-9, rt-10, rt-12 and rt-13 stopped at global route and
were not taken through detailed routing. rt-8 was not taken past detailed
routing, and rt-11's ECO stage was stopped when the ECO's reroute stayed at
three to six spacing violations at the west end of the pins of row R3 for
ten minutes.
