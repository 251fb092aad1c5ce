Whole sign-off run on the first routable layout
===============================================

Run clean-1 is the first layout of the full design that routes. The flow
of commit e114db8 built it at eight threads, from synthesis to a merged
GDS, on the floorplan of the routing congestion record (assembly banks in
B1 and B2, a street between the SRAMs of each row, TopMetal1 tracks at
their pitch, fanout trees by band, media pins at the ends of B1 and B2,
port buffers). The whole sign-off run of the same commit judged it in both
modes at every corner. The DRC deck was the last to finish, after 4,933 s
(82 minutes). The verdict is SIGNOFF FAIL: four checks failed only
because signoff/pending still held their rows from dirty-1, with nothing
left under them, and the rest of the misses are timing, slew and two DRC
markers.

Results
-------

=============  ========  ===========================================================
check          result    figure
=============  ========  ===========================================================
design         pass      14 of 14
bench          pass      16 of 16, ``unit_cycles`` 256, latency 8, interval 1.0
coverage       pass      99.65% of lines, 99.55% of branches
mutants        pass      27 of 30 (90%) and 17 of 20 (85%), testbench of e114db8
equiv          pass      6 of 6, routed netlist equal to the RTL with ``scan_en`` at 0
gatesim        pass      24 of 24 on the layout netlist
crossings      pass      7 of 7
structure      pass      7 of 7, with the ``[[allow]]`` entries
rtl, sdc       pass      7 of 7, 23 of 23
constrained    pass      19 of 19
exceptions     pass      3 of 3
size           pass      67,739 logic cells
placement      pass      116,114 placed cells
grid, macros   pass      7 of 7 each
corners        pass      12 of 12
goals          pass      3 of 3
power          pass      90.9 mW at the typical corner on the workload
ir             pass      0.077% (0.93 mV) on each rail
routing        stale     0 router violations, no open or short
antenna        stale     no net over the ratio
lvs            stale     clean, SRAMs as the kit's black boxes
parasitics     stale     every loaded net annotated
drc            open      2 markers of NW.b1, see below
slack          open      setup -1.341 ns slow, hold -0.273 ns fast, see below
clocks         open      typical clock pin slew 182.5 ps against 150 on 55 pins
electrical     open      396 pins over 0.8 ns at the slow corner
record         open      no runs/signoff.csv yet; written by a later --record run
=============  ========  ===========================================================

"stale" marks a check whose only failing item was its pending row from
dirty-1. Those rows are removed.

Slack by mode and corner, in ns:

=====  ==========  =========  =========
mode   corner      setup      hold
=====  ==========  =========  =========
func   slow        -1.341     -0.164
func   typical     +1.358     -0.225
func   fast        +1.976     -0.273
shift  slow        +1.664     -0.164
shift  typical     +4.181     -0.225
shift  fast        +5.418     -0.273
=====  ==========  =========  =========

Other figures: clock latency 2.95 ns and skew 1.41 ns at the slow corner,
port register skew 0.48 ns, 12.1 m of signal wire and 1,175,885 vias,
cell area 2,549,622 um2 in a core of 2,810.40 x 2,007.18 um (die 2,880.48
x 2,075.22 um).

From the report::

    OPEN  slack        35 of 42 items passed, 553 s
            fail setup/func/slow_1p08V_125C: -1.3413 ns (at least 0), u_media.west_main[0]$_DFF_P_/Q
            to u_media.u_west_main_gate.u_cell/GATE; 19 of 47596 endpoints miss, by 6.588 ns in all
            fail hold/func/fast_1p32V_m40C: -0.27305 ns (at least 0), u_tracker.g_entry[38].unit_q[34]$_DFF_P_/Q
            to u_tracker.g_entry[9].unit_q[34]$_DFF_P_/SCD; 690 of 47590 endpoints miss, by 36.8 ns in all
    OPEN  drc          3 of 4 items passed, 4933 s
            fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
            is 1.8 um' at (1227.59, 1543.06) in rrd_top, (1227.59, 747.62) in rrd_top
    SIGNOFF FAIL rrd (not signed off): 21 passed; failed: routing, antenna, lvs, parasitics;
    open: drc, slack, clocks, electrical, record

Diagnosis
---------

- The flow's own timing after its ECO stage read -0.145 ns of setup and
  +0.002 ns of hold, far from sign-off's. The platform's RC script, which
  every stage sources, sets each via to 2 ohm, a tenth of the 20 ohm of the
  technology LEF, and the flow extracted with that. With the kit's values
  the same database reads -1.510 ns of setup, -0.359 ns of hold at the
  fast corner and 762 slew violations. Every repair of the flow therefore
  worked against wires that were too fast.
- The worst setup paths are the enables of clock gates whose own registers
  sit behind them: the launching register is clocked about 1.7 ns after
  the gate, through the gated tree, and the enable logic spans B1 and B2.
- The hold misses are scan data between tracker entries, whose gated
  trees arrive at different times, at every corner.
- The slew misses are long nets from the splice to the bank input
  registers, buffered by repair with the same optimistic vias.
- The two DRC markers lie where cell rows of the column end beside the
  MX-oriented rows R2 and R4, whose N-well reaches the macro's west edge.
  The 2-um halo leaves a P-well narrower than 1.8 um there.

What was tried after
--------------------

ECO stages with the kit's via resistance, a setup margin of 0.4 ns,
rebuffering and a slew margin were run on the routed database of
clean-1 and read by the flow itself only:

========================================  ===========  ===========  ==============
ECO stage                                 setup slow   hold fast    clock slew
========================================  ===========  ===========  ==============
before repair, kit's vias                 -1.510       -0.359       n/a
rt-15: margins, rebuffering, hold 0.05,   -2.174       -2.263       clock drivers
clock drivers resized                                               resized
rt-16: as rt-15 without the clock         -1.206       -0.102       1.351 ns worst
drivers and with hold margin 0                                      transition
========================================  ===========  ===========  ==============

Resizing clock drivers on the routed tree broke its balance (rt-15), and
rt-16 gained 0.3 ns of setup but left the slews and a worst clock
transition of 1.35 ns, so neither was taken.

The whole flow was then run once more with the kit's via resistance set
after the platform's RC script in every stage (rt-17, the flow of commit
aa6f168 with that change in the working tree, at four threads). Sign-off's
timing and electrical checks (``--only slack,clocks,electrical,routing``)
on its layout:

=============================  ===========  ===========
figure                         clean-1      rt-17
=============================  ===========  ===========
setup, function, slow          -1.341 ns    -0.783 ns
hold, fast                     -0.273 ns    -0.013 ns
setup, shift, slow             +1.664 ns    -0.048 ns
pins over 0.8 ns, slow         396          318
router violations (flow)       0            45
antenna nets (flow)            0            63
=============================  ===========  ===========

Repair on honest wires closed most of the hold and half of the setup miss,
but the ECO stage put in 2,511 hold buffers and its reroute left 45 router
violations and 63 antenna nets, so rt-17 was not taken and the change is
not committed. It is the next step, with the ECO's hold repair moved ahead
of detailed routing.

Own checks
----------

``make signoff`` also ran the project's own scripts on clean-1:

- scan shift simulation: SCAN SHIFT PASS, 32 chains, 23,127 flops, 3,148
  cycles.
- four-state reset simulation: XSIM PASS on the RTL and on the layout
  netlist.
- equivalence of the ECO netlist (``make equiv-routed``): the
  equivalence checker ended with exit 0 and found no difference.
- route check at the ECO stage: PASS with signoff/pending, setup -0.145 ns
  slow listed.
- trunk audit: FAIL, 18,740 faults in 932 of 1,912 trunk nets: 16,106
  segments on Metal2 or Metal3 and 2,634 narrower than the double width,
  outside pin access. Its worst clock transition, 0.159 ns, comes from the
  flow's extraction with the platform's via resistance, and so is too
  optimistic as well.

runs/signoff.csv is written by the sign-off command (``signoff run
--record``) from a second run on the same layout, of the checks that give
the main figures (size, placement, slack, clocks, electrical, corners,
power, ir, routing, bench, coverage, goals). Its twelve figures equal the
whole run's.

Not run: DRC density (the deck's note says density was not checked),
sign-off on rt-15 and rt-16, and a whole sign-off run on rt-17.
