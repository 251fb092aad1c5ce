Early media returns and bank fills
==================================

Two faults were found in the RTL of release 1.4 (commit f0ca570, layout
fx-2). Each got a test of its own outside the locked testbench, run in
``make ci``, which failed on that RTL. Both mends went into one new
layout, which was signed off again with the locked limits.

A media return that starts before its tag is live
-------------------------------------------------

``rrd_media`` judged every beat outside an active return on its own at the
west stage, two or more cycles after the beat's transfer, against the
tracker's waiting bit of that moment. A dropped return left no state
behind, so each of its later beats was judged again, and once a request
with the same tag had transferred, a beat from the middle of the early
return started the unit's return. The unit was delivered with another
return's data, and its own return was dropped with ``ERROR`` bit 8.

Each beat held in the media path now takes a mark when a request for its
entry transfers while it is inside, and a first beat with the mark is
dropped even if the entry waits. After a dropped first beat, every beat is
dropped until one that follows a last beat and carries another tag or a
sector number not above that last beat's (commit 6b020b0).

The bench (``make bench-media-early``, tests/media_early) drives the whole
top. On the old ``rrd_media`` it failed in 8 of its first 9 cases:

.. code-block:: none

   BENCH ERROR request in sector 1, cycle 1493: command b000 sector 1 beat 0 carries return 1 (tag 00) sector 1 beat 4 instead of return 2, is flagged bad
   BENCH ERROR request in sector 1, cycle 1721: command b000 delivered 224 of its 256 beats wrong, expected return 2
   BENCH ERROR request in sector 1, cycle 1757: ERROR 00000100 after the unit's own return
   BENCH ERROR held request at offset 0, cycle 4776: command b002 sector 0 beat 0 carries return 1 (tag 00) sector 0 beat 0 instead of return 2
   BENCH FAIL 8 of 9 cases: request in sector 1, held request at offset 0, held request at offset 1, ... offset 6

and every case passes on the mended one. The function checks' mutants
run on the mended RTL (locked testbench only) left two new control
mutants alive: 92, ``u_media.west_early_now`` stuck at 0, and 107, the
entry compare stuck at 1 for the west spare register. The bench was then
extended (commit b078929) with a media path stalled by a buffer burst
into the bank of a return's tail, so that a first beat passes through
every register of the path, and with a dropped return followed at once by
another tag's return. Hand-made copies of the RTL with either mutant, and
with the same two faults on each of the other five registers and each
term of the end rule (20 copies in all), each fail the extended bench;
the RTL passes its 18 cases. These copies were made by hand from the
mutants' descriptions and are not the sign-off command's own mutant
files.

A fill beside a unit that is being streamed
-------------------------------------------

An all-fresh unit can take a slot beside a unit still filling, on the
premise that the two fill together and are streamed after both are
written. Since release 1.4 the fetch serves the oldest unit first with at
most four bursts open, so a younger unit's bursts can wait until its
neighbour is complete and being streamed. Its writes then take the bank
ahead of every host DMA read. The fetch now sends no burst for a slot
whose bank partner the DMA has claimed (the unit being streamed or one of
the two oldest complete units) and goes on once that unit has left
(commit d8de0eb).

The mixed sustained bench (``make bench-sustained-mix``,
tests/sustained_mix) runs the ``workload`` run at 32 tracker entries with
descriptors of four whole units, one run of four in four held by the
write path, and a fifth of held units all fresh. Sweeps on the old RTL:

=======  ==========  =========  =========  ============================
latency  seeds       over 258   over 257   worst
=======  ==========  =========  =========  ============================
7,782    1 to 3,000  0          87         257.98 (seed 2286)
7,992    1 to 1,500  1          37         258.36 (seed 1088)
=======  ==========  =========  =========  ============================

In the run at 258.36 all 728 idle cycles of the window fell between
cycles 14,777 and 16,785, where a run of held units, mostly fresh, filled
from the buffer: 566 were stalls inside units, in which a bank write held
back 303 host reads, and 162 were waits between units. The sweeps did not
reach the single stall of 228 cycles that the same mechanism can give;
the longest stall inside a unit in any swept run was 151 cycles (seed
2236 at 7,782). The eight runs of the target, on the old and on the
mended RTL:

=======  =====  =========  =======
latency  seed   old RTL    mended
=======  =====  =========  =======
7,782    2286   257.98     256.82
7,782    572    257.45     256.67
7,782    265    257.42     256.94
7,782    1088   257.19     256.46
7,992    1088   258.36     256.52
7,992    1988   257.42     256.65
7,992    978    257.37     256.26
7,992    580    257.29     257.29
=======  =====  =========  =======

On the old RTL the longest stall inside a unit in these runs was 9 to 45
cycles, and none is left on the mended one except 4 and 5 cycles in seeds
265 and 572. Seed 580 keeps 257.29: its worst is a wait of 396 cycles
between units for a unit to complete, with no stall inside a unit on
either RTL.

Layout
------

fx-3 is the flow of the mended RTL from an empty build folder at eight
threads. Its ECO rounds ended with eight release-check endpoints
(``u_update.release_free``) short at the slow corner, all from
``u_update.release_check_slot``:

.. code-block:: none

   timing: setup at the slow corner, worst -0.317 ns, total -1.903 ns
   timing: hold at the slow corner, worst 0.104 ns, total 0.000 ns

The path had 0.46 ns of clock skew against it and ran through small
buffers and gates of earlier repairs, which ``repair_timing`` in the
rounds, judging the incremental global routes, had left. The ECO stage now
ends with a sizing step on the extracted wires (commit 6116601). Tried on
fx-3's database (run e-3) it took 39 and then 11 cells one size larger
and gave +0.132 ns, hold unchanged. e-3 started from an empty marker
file, so it did not see the router violations that fx-3's trunk mend had
left (below). fx-4 is the flow with that step.

fx-4 ran the flow of commit 6116601 from an empty build folder. Its repair
rounds went exactly as fx-3's and ran out at round 4 of 5 with 13 slew
violations, 3 detours and 7 slow data drivers left. The sizing step then
grew 27, 9 and 1 cells in three rounds:

.. code-block:: none

   eco: setup sizing, 27 cells larger, worst setup at the slow corner -0.163 ns before, 0.252 ns on the old wires
   eco: setup sizing, 9 cells larger, worst setup at the slow corner 0.011 ns before, 0.252 ns on the old wires
   eco: setup sizing, 1 cells larger, worst setup at the slow corner 0.014 ns before, 0.014 ns on the old wires
   eco: 7 nets over the antenna ratio after routing, round 0
   timing: setup at the slow corner, worst -0.045 ns, total -0.108 ns
   timing: hold at the slow corner, worst 0.104 ns, total 0.000 ns

Each round gained about 0.4 ns on the old wires and lost most of it once
routed: legalization moved grown cells by up to 191 um in the full
tracker fence, and the diodes and trunk mend after the step took another
59 ps. Sign-off's timing group on fx-4's final views (so-t4, ``signoff
run --only timing``):

.. code-block:: none

   PASS  slack        42 of 42 items passed
   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 66 pins over; worst u_assembly._3455_/B 2.119 ns (at most 0.8), load_slew336563/X 2.02 ns (at most 0.8)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew336563/X 320 fF (at most 300)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 174.19 ps (at most 150), u_tracker.g_entry[10].info_q[61]$_DFF_P_/CLK; 3 of 23516 pins over
   figures: setup_slack_ns=0.065013 hold_slack_ns=0.06562

The trunk mend at the end of the stage then failed: in five rounds over
36 to 77 narrow nets of the trunk and the tracker's clock gates, the
router's last pass stopped with 2,084 violations and 27 trunk nets left
narrow (fx-3: 1,727 and 15), and the trunk audit of the stage's DEF
stopped on 1,317 extraction faults (``make check-route``):

.. code-block:: none

   trunk mend: 27 trunk nets left narrow, 2084 router violations
   [ERROR RCX-0577] 1317 faults of the layout; no parasitics are kept.
   route check: FAIL: the trunk audit stopped (26 of the trunk nets have such segments)

fx-4's layout was therefore not signed off, and no record or release run
was made on it.

Where fx-4 did not route
~~~~~~~~~~~~~~~~~~~~~~~~

The trouble lay in one part of the tracker fence. Of the 2,069 markers in
the report of fx-4's trunk mend, 2,008 lay between x = 400 and 800 um and
y = 800 and 1,200 um. Its first detailed route (9_detail_route) kept the
trunk rule off 3,813 um of trunk wire, 1,190 um of it in the one square of
100 um from (500, 1,000) um, around the middle rib's fourth clock tap at
(523, 1,037) um; fx-2's first route kept it off 1,471 um, at most 44 um in
any such square. The figures below are cell area over each square of 100
um, read from the stage databases of fx-4 and fx-2 (the layout of release
1.4), fill cells left out:

- After global placement both fences stand at 67 to 74% in every square
  of that part.
- After detailed placement fx-4's four squares from (500, 900) to (700,
  1,100) um stand at 86 to 89% (fx-2: 71 to 85%). Its trees and repair
  put 820 buffers (``fanout_tree``, ``fanout``, ``load_slew``) into those
  squares, against 385 in fx-2's final layout.
- After the clock tree all three fences of this record (fx-4, fx-2 and sp-b
  below) read a mean of 84 to 85% over their 140 squares, with 47 to 50
  squares over 90%, so the density of squares of 100 um alone does not
  tell the layout that routes from the one that does not.

Spreading the fence again (sp-a, sp-b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed placement stage now places the fence's cells again once the
trees and the first repair are in, every cell outside the fence held, and
repairs on the new places (commit e4574b3). Two forms were run with the
flow of 632462f as far as the detailed route:

- sp-a placed again for density alone, after the repair. Its first route
  kept the rule off 1,975 um (99 um in the square at the tap), but the
  spread had moved the reset tree's repair buffers in the fence, and the
  reset reached three clock gates of the completion table 0.70 ns late at
  global route. Not taken.
- sp-b placed again with the placement's own aims (timing and routes) and
  repaired after it. Its densest square after detailed placement read 90%
  (fx-4: 92%) and the four squares above 77 to 83%. Its first global
  route had 223 gcell edges over their adjusted capacity (fx-4: 531), and
  the stage ended at worst setup -0.000 ns after repair (fx-4: +0.377
  ns). The detailed route reached no violation at its
  12th iteration (fx-4: 25th) and kept the rule off 1,773 um of trunk
  wire, 76 um at most in a square. Taken.

The main flow reproduced sp-b's detailed placement exactly (the same DEF
sha256, 1977269c9e079...), and a clean clone its routed netlist.

ECO stage on sp-b's routes (sp-b2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of commit e4574b3 on sp-b's routes stopped after its first
round: three shorts on TopMetal1 at the south edge of the SRAM
``u_assembly.g_bank[2].u_sram_hi``, at x = 1,254 to 1,307 um beside the
mouth of band B2, stood through both route passes, and a round with
markers ends the rounds. It ended with 19 slew violations, 56 antenna nets
and no trunk mend. Commit 3b221f6 routes the nets of such markers again,
first, before the next round; on sp-b's routes (run sp-b2) one pass
cleared them and the rounds went on:

.. code-block:: none

   marker mend: round 0, 0 router violations left
   eco: round 1, setup or hold failing 1, 24 slew violations, 2 clock drivers over the tree's limits, 30 detours, 27 data drivers over the slew target or slow on a failing path, 0 router violations
   eco: round 2, setup or hold failing 1, 4 slew violations, 0 clock drivers over the tree's limits, 4 detours, 11 data drivers over the slew target or slow on a failing path, 0 router violations
   eco: round 3, setup or hold failing 1, 2 slew violations, 0 clock drivers over the tree's limits, 1 detours, 2 data drivers over the slew target or slow on a failing path, 0 router violations
   eco: round 4, setup or hold failing 1, 0 slew violations, 0 clock drivers over the tree's limits, 0 detours, 2 data drivers over the slew target or slow on a failing path, 0 router violations
   eco: setup sizing, 36 cells larger, worst setup at the slow corner 0.095 ns before, 0.264 ns on the old wires
   eco: setup sizing, 36 cells larger, worst setup at the slow corner -0.333 ns before, -0.197 ns on the old wires
   eco: setup sizing round 1 route pass 0 left 393 router violations

The sizing step, made for fx-3's miss of 0.317 ns, then took setup from
+0.095 to -0.333 ns once routed, and its second round left 393 router
violations, after whose mend the third round read -0.930 ns; sp-b2 was
stopped there. Commit 7169624 takes the step to failing paths alone, so
that it does not run on a layout whose rounds end above 0 ns.

The new layout (rel-7, rel-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rel-7 is a clean clone beside the project's folder whose build folder
began empty at commit e4574b3 and was brought to each later commit of the
ECO stage with ``make final``, which runs again only the stages whose
inputs changed (here the ECO stage and the final views). With the ECO
stage of commit 7169624 its rounds went as sp-b2's up to round 4, the
sizing step found no failing path and grew no cell, no antenna net was
left, and the trunk mend ended with one net:

.. code-block:: none

   eco: round 4, setup or hold failing 1, 0 slew violations, 0 clock drivers over the tree's limits, 0 detours, 2 data drivers over the slew target or slow on a failing path, 0 router violations
   eco: setup sizing, 0 cells larger, worst setup at the slow corner 0.095 ns before, 0.095 ns on the old wires
   eco: 0 nets over the antenna ratio after routing, round 0
   trunk mend: 1 trunk nets left narrow, 0 router violations
   timing: setup at the slow corner, worst 0.083 ns, total 0.000 ns
   timing: hold at the fast corner, worst 0.054 ns, total 0.000 ns

``make check-route`` failed on that net, the one from the clock pin to
the root buffer:

.. code-block:: none

   trunk audit: clk runs on TopMetal1 at (583.01 903.86) to (586.30 905.50)
   route check: FAIL: trunk nets left narrow 1 (clk)

The net runs from the pin on the west edge at y = 1,037.8 um to the root
buffer at (640.6, 1,037.8) um, the height of the middle rib, and the
router took it 133 um south, on Metal5 at y = 904.7 um. The hop is the
router's cure of that long wire's antenna, a bridge up to TopMetal1 and
back. On rel-7's database, routing the net again first with the
neighbours within 3 um of the hop taken off moved the hop in each of
three passes (to x = 590, 586 and 556 um); routing it without the
antenna cure left no hop and one antenna violation on ``clk``; a diode
beside the root buffer and a new route of the net, first, left no hop,
no narrow trunk net, no router violation and no antenna violation.
Commit 594c7e5 adds that step after the trunk mend. rel-8 is a second
clean clone, whose build folder began empty at 7169624: its final DEF
equalled rel-7's (sha256 6248822c3ecfec5c...).

Sign-off of the new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 594c7e5, ``make check-route`` on rel-7 passed (trunk audit:
75,865 segments on 4,447 trunk nets, worst clock transition 0.317 ns at
``cts_root374076/A``), and ``make signoff SIGNOFF_ARGS=--record`` exited
0 after 106 minutes, with the trunk audit, the spare check, the scan
shift simulation (32 chains, 23,300 flops) and the four-state reset
simulation on the RTL and the layout netlist passing after the sign-off
run. Its summary:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  placement    3 of 3 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  frozen       3 of 3 items passed, 478 s
   PASS  crossings    7 of 7 items passed, 478 s
   PASS  bench        16 of 16 items passed, 790 s
   PASS  parasitics   3 of 3 items passed, 844 s
   PASS  electrical   19 of 19 items passed, 844 s
   PASS  corners      12 of 12 items passed, 859 s
   PASS  slack        42 of 42 items passed, 861 s
   PASS  coverage     3 of 3 items passed, 867 s
   PASS  macros       7 of 7 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 1192 s
   PASS  gatesim      24 of 24 items passed, 1756 s
   PASS  lvs          10 of 10 items passed, 1809 s
   PASS  routing      6 of 6 items passed, 1810 s
   PASS  power        4 of 4 items passed, 1836 s
   PASS  exceptions   3 of 3 items passed, 1897 s
   PASS  clocks       16 of 16 items passed, 1898 s
   PASS  constrained  19 of 19 items passed, 1898 s
   PASS  sdc          23 of 23 items passed, 1899 s
   PASS  mutants      2 of 2 items passed, 1935 s
   PASS  ir           2 of 2 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 6275 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrd: 30 passed; not applicable: rebuilt, levels, faults, record

Figures and items of its report (build/signoff/report.json), in short:

.. code-block:: none

   slack: setup +0.177 ns (function, slow corner, u_tracker.free_index[4]), hold +0.067 ns (fast corner)
   electrical: slew/func/slow_1p08V_125C 0 pins over; worst u_dma.g_queue[3].u_meta_gate.u_cell_copy3/GATE 0.7691 ns (at most 0.8)
   clocks: slew/func/typ_1p20V_25C 144.42 ps (at most 150), u_tracker.g_entry[21].info_q[61]$_DFF_P_/CLK; 0 of 23516 pins over
   routing: 0 of 119898 signal nets open, 0 violations, 0 shorts
   ir: drop/VDD 0.091417 % (at most 3); drop/VSS 0.088167 % (at most 3)
   drc: ran 862 KLayout rules, 0 violations
   power: 89.886 mW on the workload at the typical corner (clock 19.286, sequential 32.281)
   mutants: 28 of 30 mutants and 17 of 20 control mutants killed

The clock pin slew at the typical corner, 144 ps against 150 ps, has
less margin than fx-2's 118 ps; the leaf drivers are grown in the ECO
stage only above 0.185 ns at the slow corner. rel-8 built the same final
DEF (sha256 ffb0f633a4d81d54...), and ``make views`` on it passed (models
at most 43.2 ps below the flat block, pin order unchanged). On rel-8's
database the steps of ``make ci`` after the ECO stage passed: route
check, spare check, the spare ECO test, sign-off's frozen check, and the
routed proof, EQUIVALENT (exit 0). The layout picture runs/routed.png is
rel-8's final DEF.

rel-8's release run, ``make signoff SIGNOFF_ARGS=--release`` on commit
f6075c4, which adds rel-7's recorded figures, exited 0 after 32 minutes:

.. code-block:: none

   SIGNOFF PASS rrd: 31 passed; not applicable: rebuilt, levels, faults
