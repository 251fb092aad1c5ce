Bank fills beside a stream
==========================

Release 1.5 (commit 3791b54, layout rel-7) could lose the stream for most
of a media return at 32 tracker entries, against the rate of one unit per
256 cycles. The cause is in the assembly's bank arbitration: the
splice's writes went ahead of every host DMA read, so a fill of one
slot at one beat per cycle held off every read of the other slot of its
bank for as long as it lasted. Release 1.5's fetch rule stopped new
bursts into a slot beside a claimed unit, but a media return that began
beside a unit still filling went on after that unit was complete and
taken by the DMA, and bursts already open finished beat by beat.

The fault
---------

A partly fresh unit takes its slot at its first media beat, and its
bursts go out in the fetch's order; a buffer manager that interleaves
bursts beat by beat can bring its last buffer beat late. An all-media unit
then takes the other slot of the same bank at its first beat, since the
allocation allows a bank whose other slot is not complete. When the
partly fresh unit becomes complete with no other unit complete, the DMA
takes it, and the media return beside it writes the bank in every cycle,
so that every read of the taken unit is refused until the return ends.
The stream is idle for that time. In the mixed sustained bench on release
1.5's RTL, seed 964 at a media latency of 7,782 cycles shows it: the
longest gap between units is 237 cycles, in which 202 reads of the next
unit (slot 0, partly fresh) were refused while slot 1's media return
wrote 225 beats; the run gives 257.14 cycles a unit.

The mend
--------

The mend is in commits bfd3192 and 934b1c5, with its tests and documents
in 7668441 to 0a5c046. Commit 3ab3534 took it back while no layout of
it routed clean, and commit 17bd515 puts it back with the floorplan
change of section *The channel*. Commit bfd3192 made every DMA read that waits for its bank keep
both kinds of fill out of it: the media path held the next beat of a
return into that bank, and the splice held a buffer beat for it, with
``bm_rready`` low, until no read waited there. Holding buffer beats
stopped the whole read-data channel for up to a unit's 256 reads, and
every unit behind the held beat completed late. Commit 934b1c5 kept the
media hold and replaced the buffer hold with turns: a buffer beat whose
bank has a read waiting lets one read go and writes at the next edge. A
read is then refused at most twice in a row, for a media beat already in the splice's
write register and then for a buffer beat that has let a read go, and a
unit that the DMA has taken streams at one beat per cycle beside a media
return and loses one cycle to each beat of a burst already open beside
it (the plan's *Guard and read errors* and *Performance* and the
interface's *Media return* and *Host stream* as commit 0a5c046 states
them).

Tests that fail on release 1.5's RTL
------------------------------------

The bank share bench (``make bench-bank-share``, tests/bank_share,
commits 7668441 and f7626a4) drives the whole top. Its media case puts a
partly fresh unit P in slot 0, three all-fresh units with unanswered
bursts in slots 2, 4 and 6, and an all-media unit M beside P; P's last
burst goes once 40 of M's beats are in. Its buffer case makes the DMA
move on to P while an all-fresh unit's burst already open beside P
delivers a beat per cycle. Results, each from ``make bench-bank-share``
with ``BANK_SHARE_RTL`` pointed at a copy of the RTL named:

================================  ===============================  ==================================
RTL                               media case: last buffer beat to  buffer case: idle cycles on hs_,
                                  first host beat (limit 9 + 16)   longest run (limit 1)
================================  ===============================  ==================================
release 1.5 (3791b54)             179 cycles, FAIL                 25, 25 in a row, FAIL
media hold only (1)               18 cycles                        25, FAIL
bfd3192 (buffer beats held) (1)   18 cycles                        0, PASS
934b1c5 (buffer beats take turns) 18 cycles                        25, none two in a row, PASS
================================  ===============================  ==================================

(1) With the bench's first form (commit 7668441), which allowed no idle
cycle in the buffer case and did not count runs; the buffer path of the
media-hold-only copy is release 1.5's.

With commit a8b2709 the mixed sustained bench (``make
bench-sustained-mix``) fails a run in which a host read is refused its
bank more than twice in a row, and runs seeds 964 at a media latency of
7,782 cycles and 152 at 7,992: traffics of the sweep below on release
1.5's RTL in which a partly fresh unit became complete beside an
all-media return with no other unit complete. On release 1.5's RTL six
of its ten runs fail that check (202 and 162 refusals in a row for seeds
964 and 152, 246 for seed 580 at 7,992 cycles, and 18, 5 and 4); on
934b1c5 all ten pass with at most one refusal in a row, at 256.26 to
256.94 cycles a unit.

Sweeps
------

``make sustained-mix-sweep`` over seeds 1 to 1,000 at 32 entries, each
latency. About one run in ten fails the locked workload's own conditions
on its traffic (never five units in assembly, or fewer than one unit in
ten partly fresh), on every RTL alike; such a run still prints its
figure, and the figure is counted.

==========================  ===========  ===========  ===========  ===========
RTL                         7,782 worst  7,782 median 7,992 worst  7,992 median
==========================  ===========  ===========  ===========  ===========
release 1.5 (3791b54)       257.33       256.07       256.97 (a)   256.09 (a)
media hold only             257.01       256.04       256.74 (b)   256.07 (b)
bfd3192                     257.48       256.01       257.76 (c)   256.05 (c)
934b1c5                     257.01       256.04       257.30       256.05
==========================  ===========  ===========  ===========  ===========

(a) 231 seeds, (b) 251 seeds, (c) about 400 seeds: those sweeps were
stopped once the choice was made. No seed of these sweeps reached 258.01
on release 1.5's RTL.
The worst run on 934b1c5, seed 329 at 7,992 cycles (257.30), gives the
same figure on release 1.5's RTL, so the mend does not touch it. bfd3192's
worst seeds were worse than release 1.5's (seed 185 at 7,992 cycles: 256.44
on release 1.5, 257.47 with a gap of 213 cycles after a stopped read-data
channel), which is why its buffer rule was replaced.

At 96 entries, seeds 1 to 500 at each latency on 934b1c5
(``MIX_SIZES=96``): worst 257.05 at 23,347 cycles and 257.15 at 24,376,
medians 256.06 and 256.07. Release 1.5's RTL was not swept at 96 entries
here.

Layout
------

The flow of commit 934b1c5 ran from an empty build folder beside the
project's folder (bf-1), and again in rel-9, a clean clone whose build
folder began empty at 0a5c046 (the same RTL and flow), with the same
result: the global route stage read +0.257 ns of setup and the detailed
route stage left no violation, but the ECO stage's first round, after
its repairs (241 slew violations, 147 detours, 151 data drivers), left 47
and then 45 router violations, and the marker mend's passes 45, 28 and
34, and twelve at the end: shorts on Metal5 and TopMetal1 at x = 1,231 to
1,440 um, y = 1,183 to 1,197 um, the south edge of the SRAM row above
band B2 at the band's mouth, between nets from the column's east edge to
B2's top rows and to band B1, many of them the round's new slew buffers.
The router held them through every iteration, and the repair rounds stop
on router violations, so the stage ended with setup at -0.410 ns on the
flow's extraction, hold +0.051 ns at the fast corner, and 65 nets over
the antenna ratio unrepaired. ``make ci``'s route check fails on such a
layout.

Trials on rel-9's database of the ECO stage: the router's own finishing
step left 11 of the twelve; routing the marked nets again with wires off
the tracks left 7 after 949 s; ripping up every net that any pass had
named was still at 29 when stopped; new global routes for the marked
nets, in a session without the global route stage's layer adjustments,
left 25 and then 16. In the ECO stage with the adjustments set (commit
4a428f0, reverted in 98519a6 since alone it changed no count), two such
global passes took the twelve to six and two (bf-2), and four (commit
73e317f, rel-9 again) to six, two, two and four, all at the row's
south-west corner (x = 1,229 to 1,232 um, y = 1,180 to 1,184 um, Metal5).
bf-3, with up to eight such passes on bf-1's database, cleared them at
its seventh global pass (6, 2, 2, 4, 3, 3, then none), and the second
round began; its route passes left 45 and then 12 router violations at
the same corner, and its marker mend had 16 left when the run was
stopped, unfinished. Each global pass's detailed route
ran for 5 to 25 minutes.

Commit 3ab3534 took the mend, the mixed bench's new check and seeds, the
ECO stage's changes and the documents of the mend back, so that the head
was release 1.5's design, which routes and signs off (rel-7, rel-8), and
commit 17bd515 puts them back.

The channel
-----------

The nets that the markers named show the cause. The drivers of band B2's
strip registers (the inverters ahead of ``g_bank[2].data_q``) and the
slew buffers of nets between the two bank bands stood in the column at
x = 1,209 to 1,232 um, y = 1,196 to 1,240 um: beside the SRAM row above
the band, north of its pin edge, 2.5 um from the macro. Their wires
reached the strip either round the row's corner, through the band's
mouth, where the global route stage already left overflow (34 of 31
horizontal and 20 of 17 vertical tracks in the gcells at x = 1,224 to
1,231 um, y = 1,166 to 1,181 um), or over the row's pin edge on Metal5 and
TopMetal1, stepping down to Metal4 outside the macro beside its own Metal5
supply strap. The router's note on the stalled passes named the wires
over ``g_bank[2].u_sram_hi`` as the cause.

Four trials cut global routing capacity there instead, so that the
ECO stage's new wires would go round. None routed, and each was stopped
in the first round:

======  ==========================================================  ==================================
run     change to the flow of 73e317f                               first ECO round
======  ==========================================================  ==================================
pe-1    ECO stage: Metal5 and TopMetal1 cut by 0.6 over 20 um of    route passes 75 and 43
        each SRAM's pin edge
pe-2    the same, cut by 0.9                                        43 and 43; marker mend 43, 43, 30
pe-3    pe-1's cut at the global route stage as well                20 and 20; marker mend 20, 31
mo-1    ECO stage: Metal2 to TopMetal1 cut by 0.5 at each band's    70 and 60
        west mouth, 45 um into the column and 60 um into the band
======  ==========================================================  ==================================

pe-3's global route stage read -0.122 ns of setup, with 623 congestion
report entries against bf-1's 56.

Commit 0ecfe9b stops the cell rows 22.5 um east and west of each SRAM in
place of 2.5 um (``MACRO_HALO_X``), which leaves a channel without cells
along the column's edge beside the SRAM rows; to the east of the SRAMs
lie only the street and the core edge, where no rows were. A strip's
drivers then stand beside their band, and the turns into the band mouths
have room on every layer. hx-1 and hx-2 ran bf-1's flow from
synthesis with the rows 12.5 and 22.5 um off (73e317f with that
setting in the working tree), at eight threads, on the same synthesized
netlist. Both routed clean through every ECO round; hx-2 is commit
0ecfe9b's setting. Figures are the flow's own:

==============================  ===========  ===========  ===========
figure                          bf-1 (2.5)   hx-1 (12.5)  hx-2 (22.5)
==============================  ===========  ===========  ===========
column utilization, placement   71.2%        71.2%        70.7%
global route setup (ns)         +0.257       +0.018       +0.384
congestion report entries       56           126          81
detailed route violations       0            0            0
ECO stage, setup before (ns)    -0.994       -0.551       +0.353
first round's route passes      47, 45       0            0
ECO rounds, router violations   stopped, 12  5, 0         4, 0
ECO end setup (ns)              -0.410       +0.042       +0.346
ECO end hold, fast corner (ns)  +0.051       +0.050       +0.051
==============================  ===========  ===========  ===========

The marker mend's global passes of commit 73e317f stay in the ECO stage;
on this layout no route pass leaves a marker, so they do not run.

Sign-off
--------

rel-10 is ``make signoff SIGNOFF_ARGS=--record`` in the project's folder
at commit 0ecfe9b; its build folder was rebuilt from the floorplan stage
and its ECO database equals hx-2's. It exited 0 after 77 minutes with
``SIGNOFF PASS rrd: 30 passed; not applicable: rebuilt, levels, faults,
record``, and the trunk audit, spare check, scan shift and four-state
reset simulations passed. Its figures against release 1.5's (rel-7):

==========================  ===========  ===========
figure                      rel-7        rel-10
==========================  ===========  ===========
setup, worst (ns)           +0.177       +0.272
hold, worst (ns)            +0.067       +0.027
power, workload (mW)        89.886       88.092
cell area (mm2)             2.566        2.543
IR drop, worst rail         0.091%       0.124%
worst clock transition      0.317 ns     0.256 ns
wire length (m)             12.78        11.95
==========================  ===========  ===========

The worst hold endpoint is ``u_tracker.fresh_next_info[57]`` at the fast
corner, which the flow's extraction read at +0.051 ns after the ECO
stage. ci-17, ``make ci`` on a clean clone of 0ecfe9b whose build folder
began empty, built the same ECO database and passed every step up to the
routed proof, whose preparation stopped: timing repair had cloned the
AND gate that drives the enable of ``u_media.g_stage[0].u_main_gate``,
and copy 12 of that gate took its enable from the clone, so the merge of
clock gate copies found the copy's enable on another net and wrote
nothing. Commit 53f74be lets the merge take two instances of one logic
cell with the same inputs as one net; on ci-17's netlist it then merged
2,498 copies, and the proof ended EQUIVALENT (exit 0). ci-18 is ``make
ci`` on the same clone at 53f74be, and passed. rel-11, the release run (``make signoff
SIGNOFF_ARGS=--release``) on a clean clone of the release commit c2a7532
whose build folder is a copy of ci-17's, built the same final DEF as
rel-10 (sha256 d0d96ff8eda895ff...) and exited 0 after 31 minutes with
``SIGNOFF PASS rrd: 31 passed; not applicable: rebuilt, levels, faults``,
the release bars and the record compared; its DRC ran 590 of the deck's
rules, where rel-10's ran 862 with the kit's extra rules.
