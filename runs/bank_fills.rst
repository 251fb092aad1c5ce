Bank fills beside a stream
==========================

Release 1.5 (commit 3791b54, layout rel-7) still missed the rate of one
unit per 256 cycles at 32 tracker entries in about one traffic of 1,000 of
the plan's workload. The cause is in the assembly's bank arbitration:
the splice's writes went ahead of every host DMA read, so a fill of one
slot at one beat per cycle held off every read of the other slot of its
bank for as long as it lasted. Release 1.5's fetch rule stopped new
bursts into a slot beside a claimed unit, but a media return that began
beside a unit still filling went on after that unit was complete and
taken by the DMA, and bursts already open finished beat by beat.

The fault
---------

The traffic that showed it: a partly fresh unit U3 (buffer sectors 0, 1,
3, 5 and 7, media 2, 4 and 6) takes slot 0 at its first media beat, and
the buffer manager interleaves its bursts with a younger unit's, so that
its last buffer beat arrives late. An all-media unit U5 takes slot 1,
beside U3, which is still filling, since the allocation allows a bank
whose other slot is not complete. The unit before U3 ends on ``hs_`` with
no other unit complete. U3 becomes complete and the DMA takes it, while
slot 1's media beats write bank 0 in every cycle, and 136 of U3's reads
are refused: U3's first beat leaves 144 cycles after the DMA took it, and
the stream is idle for 283 cycles. That run gave 258.11 cycles a unit.

The mend
--------

Commit bfd3192 made every DMA read that waits for its bank keep both
kinds of fill out of it: the media path holds the next beat of a return
into that bank, and the splice held a buffer beat for it, with
``bm_rready`` low, until no read waited there. The media hold stays.
Holding buffer beats stopped the whole read-data channel for up to a
unit's 256 reads, and every unit behind the held beat completed late.
Commit 934b1c5 replaces that with turns: a buffer beat whose bank has a
read waiting lets one read go and writes at the next edge. A read is now
refused at most twice in a row, for a media beat already in the splice's
write register and then for a buffer beat that has let a read go, and a
unit that the DMA has taken streams at one beat per cycle beside a media
return and loses one cycle to each beat of a burst already open beside
it (plan, *Guard and read errors* and *Performance*; interface, *Media
return* and *Host stream*).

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
media hold only                   18 cycles                        25, 25 in a row, FAIL
bfd3192 (buffer beats held)       18 cycles                        0, PASS
934b1c5 (buffer beats take turns) 18 cycles                        25, none two in a row, PASS
================================  ===============================  ==================================

The mixed sustained bench (``make bench-sustained-mix``) now fails a run
in which a host read is refused its bank more than twice in a row
(commit a8b2709), and runs seeds 964 at a media latency of 7,782 cycles
and 152 at 7,992: traffics of a sweep of seeds 1 to 1,000 at each latency
on release 1.5's RTL in which a partly fresh unit became complete beside
an all-media return with no other unit complete. On release 1.5's RTL six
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
release 1.5 (3791b54)       257.33       256.07       256.97 (1)   256.09 (1)
media hold only             257.01       256.04       256.74 (2)   256.07 (2)
bfd3192                     257.48       256.01       257.76 (3)   256.05 (3)
934b1c5                     257.01       256.04       257.30       256.05
==========================  ===========  ===========  ===========  ===========

(1) 231 seeds, (2) 251 seeds, (3) about 400 seeds: those sweeps were
stopped once the choice was made. No seed of these sweeps reached 258.01
on release 1.5's RTL; the traffic that found the fault is not among them.
The worst run on 934b1c5, seed 329 at 7,992 cycles (257.30), gives the
same figure on release 1.5's RTL, so the mend does not touch it. bfd3192's
worst seeds were worse than release 1.5's (seed 185 at 7,992 cycles: 256.44
on release 1.5, 257.47 with a gap of 213 cycles after a stopped read-data
channel), which is why its buffer rule was replaced.
