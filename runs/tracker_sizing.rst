Tracker sizing
==============

``TRACKER_ENTRIES`` sets the size of the block. With the held bits in the
index words and the data path's long paths restructured (RTL of commit
8c061a2), we placed the design at five settings on the outline of the first
synthesis, with the same flow and thread count.

=======  ==============  ================
entries  synthesized     placed instances
=======  ==============  ================
96       73,745          92,376
100      75,379          94,145
102      76,354          95,552
104      77,088          97,026
112      79,906          99,899
=======  ==============  ================

We set 102 entries, the value nearest the specification's 95,000 placed
instances. Each entry adds about 370 synthesized cells and about 440 placed
instances. With it the media latency over which one unit per 256 cycles is
sustained is 102 x 256 = 26,112 cycles (201 us at 130 MHz), less the few
cycles of the lookup.

The placement at 102 entries on commit 39bc4ea (run place-102) gave:

=================================  ====================
figure                             place-102
=================================  ====================
synthesized cells                  75,876 (23,448 flops)
placed instances                   95,002
cell area                          2.20 mm2
utilization, column                68.1%
utilization, bands B1, B2, B3      39.5%, 49.4%, 31.9%
utilization, core                  58.1%
setup WNS / TNS, ideal clocks       -0.030 ns / -21.1 ns
setup WNS, 0.9 ns SRAM clock lead  +0.870 ns
hold WNS, ideal / with lead        -0.711 ns / +0.189 ns
=================================  ====================

The worst setup path without the lead is the SRAM read path (DOUT to its
capture flop), which the plan's designed clock lead closes. The core's
utilization of 58.1% is under the floorplan check's 60% to 70%, because the
outline was sized from the first synthesis (2.50 mm2 of cells). The outline
is sized again from this placement for 66% at RTL freeze. The synthesized
netlist of this run was proved equal to the RTL by the equivalence check.
