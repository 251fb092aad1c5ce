Surviving mutants of the c115c1d draw
=====================================

The mutants check of the sign-off command (``signoff run signoff/rrd.toml
--only mutants``) met both bars on the testbench of commit 2bdf22a but left
six survivors, three of the 30 mutants drawn over all modules and three of
the 20 drawn in control logic. The draw is that of commit c115c1d, and it
did not move, because neither the RTL nor the seed changed. We took each
mutation from the check's report, worked out from the interface note what
it changes at the ports, and wrote a directed test for it. Two of the six
change nothing that any legal stimulus can show.

=============  ===================================================  ================================
survivor       mutation, as the report gives it                     answer
=============  ===================================================  ================================
6 (all)        ``rtl/rrd_lookup.sv:226``, the term                  equivalent at the ports
               ``stage5_hit[1] && (stage5_hit[2] ||
               stage5_hit[3])`` of ``multiple_hits`` stuck at 0
7 (all)        ``rtl/rrd_tracker.sv:209``, ``fresh_head_select``    equivalent at the ports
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

Equivalent mutants
------------------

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

The two-way check guards against SRAM faults that the code miscorrects,
which no port can produce. The sign-off proof cannot decide the mutant,
because the SRAM macros are cut out of it and their read data is free.

Survivor 7 removes the reset of ``fresh_head_select``. The flop loads the
one-hot of ``fresh_head_next`` at every clock edge and is read only by the
all-fresh read stage, which loads only while ``fresh_count`` is not 0. The
mutant therefore differs from the design only in reset and up to the first
clock edge after it, and ``fresh_count`` is 0 from the reset until the
first all-fresh decision, which cannot come before the 512-cycle index
clear has ended.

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
The check still reports 6 and 7 as survivors, because its proof did not
decide them. Their equivalence above is an argument from the RTL, not a
proof by a tool.
