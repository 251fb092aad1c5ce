Surviving mutants of the c115c1d draw
=====================================

The mutants check of the sign-off command (``signoff run signoff/rrd.toml
--only mutants``) met both bars on the testbench of commit 2bdf22a but left
six survivors, three of the 30 mutants drawn over all modules and three of
the 20 drawn in control logic. The draw is that of commit c115c1d, and it
did not move, because neither the RTL nor the seed changed. We took each
mutation from the check's report, worked out from the interface note what
it changes at the ports, and wrote a directed test for it. Two of the six
change nothing that any legal stimulus can show, and are answered below by
a fault test and a proof.

=============  ===================================================  ================================
survivor       mutation, as the report gives it                     answer
=============  ===================================================  ================================
6 (all)        ``rtl/rrd_lookup.sv:226``, the term                  index fault run, outside
               ``stage5_hit[1] && (stage5_hit[2] ||                 sign-off's bench
               stage5_hit[3])`` of ``multiple_hits`` stuck at 0
7 (all)        ``rtl/rrd_tracker.sv:209``, ``fresh_head_select``    proved equivalent from reset
               never reset
24 (all)       ``rtl/rrd_tracker.sv:285``, ``!fresh_next_valid``    tags run, fresh unit at a free
               stuck at 1 in ``fresh_idle``                         slot
91 (control)   ``rtl/rrd_completion.sv:124``, ``queue_single[5]``   lookup run, completion join
               stuck at 0
93 (control)   ``rtl/rrd_update.sv:236``, ``stage4_valid``          updates run, INJECT race
               inverted as the enable of ``write_inject``
95 (control)   ``rtl/rrd_tracker.sv:189``, ``link_write`` stuck     tags run, entry in both queues
               at 1
=============  ===================================================  ================================

New tests
---------

- Completion join (91). The existing handover test held ``cpl_ready`` low,
  but a descriptor leaves its queue when its completion is loaded into the
  port, one cycle before ``cpl_valid`` rises, so the join never met the
  pop. The new test holds a completion of the next queue at the port while
  the leaving descriptor is delivered, and lets the joining descriptor
  arrive at every cycle from three before to three after the host takes
  the held one, in each of the eight queues. Each offset runs twice, once
  with a spare descriptor in between. Without it the joining descriptor
  always got the ID that the leaving one's stale link already named, and
  the mutant still passed.
- Fresh unit at a free slot (24). The mutant lets an all-fresh decision
  take a slot directly while an older all-fresh unit waits in the tracker's
  read stage. Both are granted in the cycle in which a slot frees, and the
  new unit is lost. The host model can now hold the last beat of a unit,
  so the slot frees after an edge that the test chooses, and a slow buffer
  keeps every other unit from being streamed, since a streamed unit keeps
  the other slot of its bank. The new unit decides at every cycle around
  the freeing.
- Entry in both queues (95). Writing the link at every cycle changes the
  next pointer of the all-fresh queue's stale tail. It matters only once
  that entry is in the middle of the map-table request queue. The test
  leaves entry 0 as the all-fresh tail, stalls ``mt_ready`` so that eight
  misses queue, and then gives entry 0 to the next miss, behind them. The
  mutant sends a request of an idle entry (an empty media mask) and loses
  the last miss.
- INJECT race (93). Taking ``INJECT`` a cycle early differs only when an
  APB write of the field takes effect at the edge between the LAND's third
  and fourth cycles, counted as in the plan's update timing. The
  test writes 2 over a pending 1 and offers the LAND at every core edge
  around the write, timed from the ``pclk`` edge that raises the
  register request. The LAND must apply the pending 1 and leave 2 in the
  field, or apply 2 and clear the field. The mutant applies 1 and clears
  the field, so the written 2 is lost.

We applied the six mutations to a copy of the RTL outside the repository,
each behind a plusarg so that one build serves all of them, and ran the
testbench in the simulator as sign-off builds it. Each new test failed on
its mutant with the first message below, and every run passed on the real
RTL. Survivors 6 and 7 passed every run.

==========  ===========  ===========================================================
survivor    run          first failure on the mutant
==========  ===========  ===========================================================
24          tags         fresh unit at a free slot, offset -3, new unit: descriptor
                         0073 not complete after 2000 cycles (0 of 1 units)
91          lookup       completion 000501d2 for a command tag that is not
                         outstanding
93          updates      unit 0000001219 (tag 000a index 0, requested 11111111) took
                         buffer 11111111 slot 23 gen 1 and media 00000000; no state
                         between versions 53 and 53 explains it
95          tags         map-table request for unit 0000001001 with an empty media
                         mask
==========  ===========  ===========================================================

Survivors 6 and 7
-----------------

Survivor 6 drops the two-way hit of ways 1 and 2, and of ways 1 and 3. The
lookup ORs ``multiple_hits`` with the uncorrectable flag of the set, so the
mutant differs only where two ways of a set decode without error to valid
words of one tag. No sequence of updates builds such a set:

- The clear after reset and every EVICT write invalid words, and the
  held-bit writes of OPEN and of a release mask off the entry bits.
- A LAND writes a valid word only if no other way of its set decodes to a
  valid word of its tag. It reads the set after the previous update's
  write, because updates are taken one at a time.
- ``INJECT`` flips word bit 1, which the decoder corrects back to the same
  tag, or bits 1 and 2, which leaves an uncorrectable word that makes the
  lookup an index error through the other term.

Such a set is therefore a fault of the write path or of an index SRAM. The
interface note now gives its outcome (Ornans-RRD interface, Lookup): the
lookup is an index error, every requested sector comes from media, the
completion carries the index-error flag and ``ERROR`` bit 5 is set, until
the write path evicts one of the two ways. The sign-off proof cannot decide
the mutant, because the SRAM macros are cut out of it and their read data
is free.

The new ``index_fault`` run builds the fault for each of the six pairs of
ways. It lands a unit in the first way through the write path, saves that
word, clears the way, lands the unit again in the second way with another
slot and puts the saved word back, so both words are the design's own
encodings. The read of the unit must be an index error that takes nothing
from the buffer, and after an EVICT of the first way the unit must hit its
second slot. The words are written into the kit's SRAM model by a bench
that stands above ``rrd_tb`` (``tb/rrd_index_fault_tb.sv``). Sign-off's
bench may not reach inside the design, so the run is not in design.json's
list. It runs in the simulator and in Verilator:

.. code-block:: none

   make -f tools/tools.mk -f tb/bench.mk bench-index-fault

Run as ``+test=index_fault`` in the plain bench, it fails at once, because
no bench serves its SRAM writes. We replaced the term by ``1'b0`` in a copy
of the RTL outside the repository and ran the same target there. The run
passed on the RTL as written and failed on the mutant in both simulators,
at the pairs 1-2 and 1-3 only, with the first line

.. code-block:: none

   BENCH ERROR 1 at cycle 5578 (42910000): unit 000000112f (tag 0006 index 0, requested 11111111) took buffer 11111111 slot 7 gen 1 and media 00000000; no state between versions 22 and 22 explains it: [v22 waits 0 error 1 fresh 00000000 slot 0 gen 0]

The mutant took the unit as a hit and read every sector from the buffer at
slot 7, the OR of the slots of the two ways (6 and 7).

Survivor 7 removes the reset of ``fresh_head_select``, so the register loads
the one-hot of ``fresh_head_next`` at every clock edge, in reset too, and
powers up at any value. The flop is read only by the all-fresh read stage,
which loads only while ``fresh_count`` is not 0, and ``fresh_count`` is
cleared by the reset. We proved the mutant equivalent from reset with
``tests/mutant7_proof/run.sh``. It writes two copies of ``rrd_tracker`` into
a miter on shared inputs, the module as written and one with the register
moved out of the reset block, holds ``rst_n`` low in the first cycle only
and asserts that every output is equal in every cycle. Resets later in a
run are left free, so they are covered too. A bounded check with sby (ABC's
bmc3, 8 cycles) builds the AIGER model of the miter, and ABC's ``dprove``
then proves it:

.. code-block:: none

   K-step (K= 1,I= 46):  Latches =     0. Nodes =      0. Time =   304.22 sec
   Networks are equivalent.  Time =   330.08 sec
   mutant7 proof (mutant7): bounded check to 8 cycles pass, proof equivalent

The runner passes only on that line of ``dprove``. A time-out after an hour
or any other end fails. On a copy that loads ``fresh_head_select`` from the
present head instead of the next one (``run.sh OUT changed``), the bounded
check fails at step 5, ``dprove`` prints ``Networks are not equivalent.``
at frame 5, and the runner exits 1.

The proof rests on these choices, which both copies share:

- The registers behind the entry and fill clock gates load on the gates'
  enables at every ``clk`` edge, because the proof steps every register on
  one clock. The gates themselves are not part of it.
- Registers that no reset sets power up at 0 in both copies. Only the
  mutated register powers up free.
- The allocation assertion in the tracker is removed, since the miter does
  not model the lookup's credit.
- The mutation is written in the RTL by hand, as the check's report
  describes it. It is not the check's own netlist.

Results
-------

The check ran before the new tests on commit 2bdf22a and after them on
commit 2338610, each as ``signoff run signoff/rrd.toml --only mutants`` on
the same draw, the second together with bench and coverage. The bench
figures before are those of the mutants check's own unmutated runs, and
the coverage before is the figure in the README, since coverage was not
run again on 2bdf22a.

============================  ======================  ======================
figure                        before (2bdf22a)        after (2338610)
============================  ======================  ======================
mutants, all modules          27 of 30 (90%)          28 of 30 (93%)
mutants, control logic        17 of 20 (85%)          20 of 20 (100%)
survivors                     6, 7, 24, 91, 93, 95    6, 7
testbench runs                12 of 12 pass           12 of 12 pass
simulated time of the runs    4.28 ms                 4.67 ms
``unit_cycles``               256.0                   256.0
``lookup_latency``            8                       8
``lookup_interval``           1.0                     1.0
coverage, lines               99.65%                  99.65% (1,143 of 1,147)
coverage, branches            99.55%                  99.55% (445 of 447)
============================  ======================  ======================

Most of the added time is in the lookup run (0.45 to 0.71 ms). The twelve
runs took 12.5 s of CPU time in the sign-off bench, well under its 40 s.
The check still reports 6 and 7 as survivors. The index fault run that
catches 6 is not among sign-off's runs, and for 7 the check's own proof
ends undecided within its time limit, where ours took 330 s.

==========================  =====================================  =============================
survivor                    run                                    result
==========================  =====================================  =============================
6, RTL as written           bench-index-fault, simulator and       BENCH PASS in both
                            Verilator
6, mutant                   the same, on a mutated copy            BENCH FAIL in both, pairs 1-2
                                                                   and 1-3
7, mutant                   ``tests/mutant7_proof/run.sh``         equivalent (rc 0)
7, changed copy             ``tests/mutant7_proof/run.sh OUT       not equivalent at frame 5
                            changed``                              (rc 1)
==========================  =====================================  =============================

The mutants check was not run again for these changes. It needs every run
of the bench to pass, and the slow_host run fails on the present RTL (see
Host stream wait bound).

Survivor 18
-----------

The mutants check on the RTL of commit 13012b0 reports survivor 18 (all
modules): ``rtl/rrd_reset_sync.sv:26``, ``rst_n`` stuck at 0 in
``test_mode && rst_n`` of ``u_regs.u_core_reset_sync``. That instance is
the APB side's view of the core reset, so the mutant keeps the two-flop
delay in test mode and refuses core-domain registers for two more ``pclk``
edges after ``rst_n`` rises. The core_reset run's test mode phase had
caught it only when the random delay of its first register write happened
to fall in those two edges.

The phase now releases ``rst_n`` at the minimum length, half a ``clk``
period after a ``clk`` edge and 3 to 11 ns after a ``pclk`` edge, so the
first edge of each clock that samples it high is fixed whatever the phase
between the clocks. Following the interface note (Ornans-RRD interface,
Resets), it checks that:

- a ``STATUS`` read whose setup phase ends at the first ``pclk`` edge that
  samples ``rst_n`` high completes with ``apb_pslverr`` and no wait state,
- a ``STATUS`` read started at that edge is served and reads exactly
  ``00000001`` (index clear running, nothing in use),
- ``rd_ready`` rises two ``clk`` edges earlier than after the same release
  in function mode (513 against 515 edges),
- after a function-mode reset a landed unit hits again.

The phase adds about 20 us of simulated time to the run. We applied the
mutation to a copy of the RTL outside the repository, in a copy of the
module that only ``rrd_regs`` instantiates, and ran core_reset in the
simulator and in Verilator. The run passed on the RTL as written and
failed on the mutant in both, with the same first line. The cycle differs
because the two start from different random states.

.. code-block:: none

   simulator: BENCH ERROR 1 at cycle 53554 (412111000): test mode: STATUS read starting at the first pclk edge after the release gives error 1 data 00000000, expected data 00000001
   Verilator: BENCH ERROR 1 at cycle 57951 (445931000): test mode: STATUS read starting at the first pclk edge after the release gives error 1 data 00000000, expected data 00000001

All twelve runs pass on the RTL as written in Verilator, and sign-off's
bench (``signoff run signoff/rrd.toml --only bench``) reads
``PASS  bench        16 of 16 items passed``. The mutants check itself was
not run again for this test, so the survivor's verdict under the check is
still to be confirmed.

Control mutant 95 in release 1.2
--------------------------------

The mutants check of the release runs of release 1.2 (rel-2, rel-3)
reports control mutant 95 alive again: ``link_write`` stuck at 1 in
``rtl/rrd_tracker.sv``, which the tags run had killed since commit
2338610 (*New tests*, entry in both queues). Release 1.2 clocks the
tracker's links from the tracker's upper gate (commit e33843b), so they
load only in cycles with a decision, and the stuck write lands only
then. It writes the next pointer of ``link_index``, which is the request
queue's tail when the decision enters the request queue and the
all-fresh queue's tail otherwise, so it cuts the request queue only when
an all-fresh unit is decided, or a media unit goes straight to the link,
while the all-fresh queue is empty and its stale tail names an entry in
the middle of the request queue. The tags run decides only misses while
the request queue is full, and no run of the locked bench makes that
case, so the bench was not changed and cannot be.

The directed bench of the tracker's queue links
(``tests/tracker_links/rrd_tracker_links_tb.sv``, ``make
bench-tracker-links``, in ``make ci``) drives the tracker alone. It
sends media unit M0 straight to the link, holds the link's room low,
queues M1, gives all-fresh unit A entry 2 and lets it fill a slot, so that
the empty all-fresh queue's tail names entry 2, then gives entry 2 to
media unit M2 at the head of the request queue, queues M3 behind it and
decides all-fresh unit F with no slot free. It checks that the
map-table requests come out as M0, M1, M2, M3 with full masks, and that
A and F fill in that order. The target runs it on the RTL and on a copy
of the tracker whose ``link_write`` is ``1'b1``, and fails unless the RTL
passes and the copy fails with a wrong map-table request. On commit
06eb3a2:

.. code-block:: none

   tracker links rtl: PASS
   tracker links link_write_1: PASS (the bad copy fails the bench)
   BENCH ERROR map-table request 4: unit 0000000201 mask 00, expected unit 0000000103 mask ff

The target was also seen to fail on bad inputs, each on a copy of the
repository outside it: with a bad copy that differs only by a comment
(``tracker links link_write_1: FAIL (the bad copy passes the bench)``),
and with the RTL's ``push_unit`` taken from the request read stage even
on the bypass (``tracker links rtl: FAIL (the RTL fails the bench)``).
Two other changes of the tracker that were tried as bad inputs pass the
bench: ``link_index`` always the all-fresh tail (in this bench that tail
equals the request queue's tail when M3 links) and a dequeue that waits
for the read stage to empty (slower, not wrong). The bench is aimed at
mutant 95 alone.

Sign-off's mutants check runs only sign-off's bench list, so it still
reports 19 of 20 control mutants for release 1.2.
