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

The layout is therefore not signed off, and no record or release run was
made on it. The ECO stage needs its slew, detour and clock-driver mends
after the sizing step, and a sizing that keeps grown cells near their
places, before the next layout run.
