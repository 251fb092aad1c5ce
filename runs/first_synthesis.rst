First synthesis and trial placement
===================================

The first synthesis of the whole RTL (working tree after commit d92d215,
``TRACKER_ENTRIES`` 96, slow corner Liberty, mission clock) and a trial
placement of that netlist on the flow of commit cf39376 decided three
things: the slot held bits leave the flops, the scan chain count goes to 32,
and the outline grows from the plan's estimate.

Synthesis
---------

The netlist had 99,018 cells and 24,484 flops, against the plan's 95,000
instances and about 15,000 flops. Counted by unit:

============  ======  ======  ===========================
unit          cells   flops   area with scan flops (mm2)
============  ======  ======  ===========================
u_tracker     27,295  10,939  0.858
u_update      24,384   2,383  0.383
u_completion   8,947   1,440  0.159
u_media        8,152   1,091  0.141
others        30,228   8,631  0.769
total         99,006  24,484  2.310
============  ======  ======  ===========================

The update unit, planned at about 3,000 instances, held the 2,048 slot held
bits in flops with a 2,048-way read multiplexer and set and clear decoders.
We moved the held bits into a spare bit of the index words (bit 55 of the
word at way ``s[10:9]``, set ``s[8:0]``) behind the SRAM's bit mask. Every
update is now a read-modify-write of the index, so an OPEN holds
``iu_ready`` low for up to five cycles, as LAND and EVICT already did. The
next synthesis (commit 4356c02 and the data path's bda8cdf) gave 73,600
cells.

24,484 flops need at least 25 chains of at most 1,000 flops, so
``SCAN_CHAINS`` went from 24 to 32.

Trial placement
---------------

The trial used 28 chains in a copy of the package, on a die of 2,877.6 by
2,060.1 um sized for 66% of the core less the macros at the measured area
(the plan's estimate of 2,540 by 1,815 um gave 93% and the tracker fence did
not fit).

================================  ==================
figure                            trial (slow corner)
================================  ==================
placed instances                  125,690
utilization, column               73.4%
utilization, bands B1, B2, B3     53.9%, 48.7%, 53.5%
utilization, core                 65.7%
setup WNS / TNS                   -1.432 ns / -1,107 ns
hold WNS, ideal clocks            -0.716 ns
hold WNS, 0.9 ns SRAM clock lead  +0.184 ns
================================  ==================

Three placement faults were found in the paths and the picture and fixed in
the flow:

- Repair had put a buffer between every SRAM ``A_DOUT`` and its capture flop,
  which cost 0.13 ns on the read path that the plan leaves -0.04 ns. Those
  nets are now left unbuffered.
- Repair buffers on nets crossing the tracker fence were pushed to the fence
  edge, leaving wires of about 1 mm with 3 to 4.5 ns of slew. The fence now
  takes in buffers that land inside it, and a second repair runs after
  legalization. WNS went from -5.11 to -1.91 ns.
- Every flop without a reset had its own tie cell (22,000 tie-high cells).
  Sharing them took the design from 143,082 to 125,690 instances and WNS
  from -1.91 to -1.43 ns.

The worst paths were the held bits (-1.43 ns, over 40 logic levels), the
assembly slot records (-1.36 ns) and the media bus west stage (-1.25 ns).
The first went with the held bits, and the other two were restructured in
commit bda8cdf. The band density caps were taken off before detailed
placement, because the legalizer read them as hard blockages.

Not checked in this run: clock tree, routing, hold with a built tree, and
the fast corner.
