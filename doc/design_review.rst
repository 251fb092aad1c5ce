Ornans-RRD design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets, and every
fault found is listed here with its fix and the test or run that covers
it. Rows M1 to M9 are the findings of the protocol models, which check the
ordering rules at the smallest size at which requests collide. Rows S1 to
S3 are cases from a second review of the plan, each run on the design as
it then stood before the fix. Rows F1 to F6 come from a review of the
floorplan change that put the assembly banks in B1 and B2, opened a street
between the SRAMs of each row and set the outline from the routed area.
Row L1 is a fault that a testbench run on a layout found after RTL
freeze. Rows G1 to G6 come from a review of the power grid with straps on
the trunk layers (plan, *Power grid*) against the routing, IR and timing
budgets, on the grid as the power grid stage built it, before any
placement or routing on it. Rows V1 to V4 are findings of a review of
release 1.0 and 1.1, each run on the released design. Rows P1 to P8 come
from a review of the power plan (plan, *Power*) against function, timing
and routing, on the upper gates' RTL and the clock tree stage's copy rule
as written, before any layout run of them. Rows E1 to E10 come from a
review of the plan's *Spare cells and ECOs* section against function,
scan, timing, routing and power, read beside the first placement run of
the spare cells (sp-1). Rows N1 to N3 are findings of a review of release
1.2. Rows W1 to W4 are faults that the layout runs of the spare cells
(sp-3 to sp-14) showed, read from their reports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Unit U is in way 1 with slot X. OPEN E (U, new slot, mask 0xF0),
       EVICT (set of U, way 1), LAND E. A read of U after OPEN E meets E
       and replays. An EVICT held until no lookup reads X blocks LAND E,
       and the read waits for LAND E, so the block deadlocks. The same
       hold stopped the update link for a media latency behind any
       partially fresh unit.
     - high
     - EVICT and LAND are accepted at once and replay lookups of their
       set. Slots leaving the index go to a release table and return on
       ``iu_rel_`` once no reader remains. ``iu_ready`` falls for lack of
       room only with the table full.
     - landing run with this sequence and a read in flight; protocol
       models
   * - R2
     - A partially fresh unit took its assembly slot at its buffer read
       in cycle 6 and held it for the media latency (about 22,000
       cycles), so four such units cut the rate to one unit per 5,600
       cycles.
     - high
     - A unit that needs media takes its slot at its first media beat and
       sends its buffer reads then.
     - workload run, at least one read in ten partially fresh,
       ``unit_cycles`` at most 258
   * - R3
     - OPEN into slot A while a read in flight still fetched A returned
       old and new beats of one sector, and the guard failed on good data.
     - medium
     - OPEN may name only a released slot. Any other OPEN is dropped and
       flagged.
     - errors run: OPEN into a held slot is flagged and dropped, and the
       read returns the old data
   * - R4
     - A tracker entry lived from lookup to the last host-stream beat, so
       (*L* + 512) / 96 cycles per unit exceeded 256 near the stated media
       latency bound.
     - medium
     - The tracker entry is freed when its unit takes an assembly slot.
       The workload runs at 95% of the bound.
     - workload run at *L* = 0.95 x ``TRACKER_ENTRIES`` x 256
   * - R5
     - ``lookup_interval`` over a 1,000-unit descriptor is 232 cycles,
       because the tracker fills after 96 units.
     - medium
     - The figure is taken over ``TRACKER_ENTRIES`` less 8 units from an
       empty tracker.
     - lookup run, ``lookup_interval`` at most 1.0
   * - R6
     - ``rst_n`` cleared flops only. After a reset the write path reused
       slot 7 for unit W while way 2 still held unit V in slot 7, so a
       read of V streamed W's data with a good guard. At power-on about
       half the words decode as double errors.
     - high
     - After each core reset release the index clears every set of the
       four ways (512 cycles), with ``rd_ready`` and ``iu_ready`` low.
     - core_reset run: read and update offered in the first cycle after
       the clear, and a read of a unit indexed before the reset misses
   * - R7
     - A core reset alone in mid-stream dropped ``hs_tvalid`` without
       ``hs_tlast``, left old R beats and media beats on the links for new
       IDs and tags, and cleared landing entries that the write path
       still held open.
     - high
     - ``rst_n`` resets the whole core clock domain, partners included. A
       reset of one domain alone is the core domain with its partners, or
       the APB domain alone. The integration notes state it.
     - core_reset, apb_reset and both_resets runs, in mid-traffic, at the
       minimum length, from a random start and in each cycle of a
       register crossing
   * - R8
     - Two units in one bank, one streamed and one filled, need the
       single-port bank in the same cycle, and one access is lost.
     - medium
     - Each bank is arbitrated every cycle, and allocation and streaming
       prefer different banks. A DMA read waiting in its skid buffer goes
       before a media return into the other slot of its bank and takes
       turns with buffer beats into it, so a fill never holds a unit that
       the DMA has taken for more than two cycles in a row.
     - workload and stress runs with bank clashes, and an assertion that
       no bank sees two accesses in one cycle; ``make bench-bank-share``
       and the mixed sustained bench's check that no read is refused its
       bank more than twice in a row (runs record *Bank fills beside a
       stream*)
   * - R9
     - The column west of the SRAMs had to hold 76k of 92k instances,
       1.36 mm\ :sup:`2` in 1.51 mm\ :sup:`2`, which is 90% before the
       tree and repair, with the bands at 31%.
     - high
     - The column is about 900 um wide, the bands carry about a third of
       the logic, only a strip along each SRAM pin edge is kept, and the
       tracker is fenced.
     - floorplan check: utilization of the column, each band and the core
       at every placement
   * - R10
     - At a fanout of 8, 15,000 flops need five levels above the leaves.
       The tree builder made everything below the rib taps without the
       trunk rule, so either the fanout limit or the trunk audit failed,
       and the SRAM clock lead fell under 0.1 ns.
     - high
     - Every net above the leaves is trunk, on Metal4 and Metal5 at double
       width, applied by script after the tree is built. SRAM clocks hang
       from a high level.
     - trunk audit on the routed design; fanout in sign-off's electrical
       check
   * - R11
     - SRAM hold is 1.03 ns on data and mask at the slow corner. With a
       lead of 0.3 to 0.5 ns and 0.33 ns clock to Q, every input failed
       hold by 0.31 to 0.50 ns, which needs about 1,600 delay cells beyond
       the 3k allowed for repair.
     - medium
     - The SRAM clock lead is 0.8 to 1.0 ns at the slow corner, and the
       allowance for scan, tree, hold repair and port buffers is 5.5k
       instances.
     - sign-off's slack check at the SRAM pins at both corners after the
       tree; cell count after repair
   * - R12
     - A leaf slew of 0.35 ns at the slow corner is about 0.23 ns at the
       typical corner, over sign-off's 0.15 ns on clock pins. A clock gate
       driving eight flops reached 0.167 ns at typical.
     - medium
     - Leaf slew is held to 0.22 ns at the slow corner, and a clock gate
       drives at most four flops or one buffer.
     - sign-off's clocks and electrical checks; worst clock transition in
       the trunk audit
   * - R13
     - A block drop of 2.8% passes the 3% limit, and with 1% in the chip's
       grid the cells see 3.8%.
     - medium
     - None. The requirement gives 3% per rail to this block, and the
       block is flat, so no share goes to a lower level. The chip's drop
       to the TopMetal2 crossings is the chip's, and the integration notes
       state the feed points and pitch assumed.
     - sign-off's ir check with sources at the stated crossings
   * - M1
     - Slot X waits on ``iu_rel_`` with the release table full, so
       ``iu_ready`` is low. The write path offers OPEN of X, then takes the
       release of X, and the OPEN transfers afterwards. The redirector sees
       a free slot and accepts the OPEN, although the write path offered
       it before the release.
     - low
     - None in the redirector, which can judge an OPEN only when it takes
       it. The write path offers an OPEN of a slot no earlier than the
       cycle in which it takes that slot's release. The integration notes
       state it.
     - landing run, sequences T4 and T5
   * - M2
     - The R1 sequence under the original rule: the EVICT of way 1 is held
       while a read of U still hits X, LAND E waits behind the EVICT, and
       the read waits for LAND E, so the block deadlocks.
     - high
     - Rule 4 of the plan, as for R1.
     - landing run, R1 case; model variant ``HOLD_EVICT_FOR_READERS``
   * - M3
     - A write path that takes a release only after its own pending update
       has transferred. With the release table full ``iu_ready`` stays
       low, the update never transfers and the release is never taken.
     - high
     - The write path holds ``iu_rel_ready`` independent of ``iu_valid``
       and ``iu_ready``. The integration notes state it.
     - landing run, release-table case (T6); model variant
       ``RELEASE_WAITS_FOR_UPDATE``
   * - M4
     - Replay taken at the update's index read (edge *a* + 2) instead of
       its write (edge *a* + 6). A unit that reads at *a* + 4 merges after
       the write with the old miss and no landing entry, so it sees
       neither.
     - high
     - A write at SRAM edge *r* + 1 or *r* + 2 replays a unit that read at
       *r*.
     - landing run, sequence T1; model variant ``REPLAY_AT_UPDATE_READ``
   * - M5
     - The release table counts only the tracker as a reader. A unit that
       reads at *w* - 3 decides with the evicted slot at the EVICT's write
       edge *w*, the slot is offered at *w* + 2 and taken at *w* + 3, and
       the tracker entry then reads a released slot.
     - high
     - The decision register counts as a reader in the cycle after the
       decision is registered.
     - landing run, sequence T2; model variant
       ``RELEASE_IGNORES_DECISION``
   * - M6
     - A LAND clears its landing entry at the merge edge of a unit that
       overlaps it. The unit parks, the wake-up reaches only units parked
       before that edge, and with no later LAND the unit waits for ever.
     - high
     - A unit is replayed at once if a landing entry clears in the cycle
       of its merge.
     - landing run, sequence T3; model variant
       ``WAKE_MISSES_MERGE_CYCLE``
   * - M7
     - A parked unit that waits for any LAND and then compares with the
       landing table again. A write path that reopens the sector after
       every LAND parks the read again each time, for ever.
     - high
     - Rule 3 of the plan, as for S3.
     - updates run, rewritten sector; model variant ``WAIT_FOR_ANY_LAND``
   * - M8
     - The media tag as the tracker entry alone. With one entry, unit B
       takes the entry freed by A's first beat and sends A's tag while A's
       return is still in progress.
     - high
     - Rule 6 of the plan, as for S1.
     - tags run; model variant ``TAG_IS_ENTRY``
   * - M9
     - A generation that flips at every allocation. An all-fresh unit takes
       and frees the entry during A's return, and the next unit that needs
       media gets A's tag back.
     - high
     - The generation flips only for a unit that needs media.
     - tags run; model variant ``GENERATION_ON_EVERY_UNIT``
   * - S1
     - The tracker is full and unit A holds entry 5, so its media tag is 5.
       A's first media beat frees entry 5, unit B takes it and sends its
       map-table request with tag 5 while up to 255 beats of A are still
       to come. The flash read path then holds two live requests with one
       tag.
     - high
     - The tag is the entry number and a generation bit, which changes
       whenever the entry is given to a unit that needs media. Returns
       never interleave, so only the return in progress can have a freed
       entry, and its next holder differs in generation. A tag stays live
       until the last beat of its return.
     - tags run, and the live-tag check of the media model in every run;
       model variants ``TAG_IS_ENTRY`` and ``GENERATION_ON_EVERY_UNIT``
   * - S2
     - EVICT of way 0 in set s and LAND of V into the same way one cycle
       later. If LAND reads the old word before EVICT's write, it finds U
       and is dropped. Also, an EVICT or LAND over an uncorrectable word
       cannot tell which slot to release, and that slot is lost until a
       core reset.
     - high
     - Updates were already taken one at a time, each a read-modify-write
       with ``iu_ready`` low until its write, so the first part could not
       occur. LAND and EVICT now carry the outgoing slot and its valid bit,
       and the release no longer depends on the old word.
     - updates run, EVICT then LAND into one way (passed before the
       fix) and EVICT of an uncorrectable word (failed before it)
   * - S3
     - The host keeps rewriting sector 0 of unit U. Each LAND clears the
       overlap of a waiting read of that sector, but the next OPEN is in
       the landing table before the read's next merge, so the read waits
       for ever and holds every later completion of its queue.
     - high
     - A lookup notes the overlapping landing entries at its first merge
       and waits only for their LANDs. Entries opened later are ignored,
       and the replay on index writes is kept.
     - updates run, rewritten sector; model variant
       ``WAIT_FOR_ANY_LAND``
   * - F1
     - The 158 media pins were shared over the three band ends, so about
       53 of them entered at B3. The splice and all four banks are in B1
       and B2, so those bits crossed the pair R4 and R5 and, for banks 0
       and 1, the pair R2 and R3 as well.
     - medium
     - The media pins are shared over the ends of B1 and B2 only (3.5 um a
       pin), and the floorplan check holds them there.
     - floorplan check (its test puts a pin at the end of B3); runs rt-8
       and rt-11 in the congestion record
   * - F2
     - The clock root near the centre of the column and the taps of the
       column ribs fall inside the exclusive tracker fence, and tree and
       hold cells for the tracker's flops would be legalized outside it,
       so that leaf nets run 480 to 540 um.
     - medium
     - No change. Tree, repair and hold cells that are placed inside the
       fence join its group before each legalization, so they are not
       pushed out of it.
     - leaf slew and worst clock transition in the tree report of each
       routing run
   * - F3
     - The lookup decision is registered in B3 and must reach the ``mt_``
       port flops on the north edge and tracker entries up to 2.4 mm away
       in one cycle. An extra register stage there would break the
       lookup latency of 8 or open a hole in the release table.
     - medium
     - No stage is added. The paths are timed at every stage of the flow
       and by sign-off. The worst such path (``u_lookup.decision`` to
       ``u_request``) had +0.14 ns at the slow corner after global routing
       in run rt-8.
     - setup at the slow corner in every run; lookup latency goal in the
       bench
   * - F4
     - The outline's area basis did not add up: 2.50 mm\ :sup:`2` from
       synthesis plus nine points of tree and repair is 74% of the core
       less the macros, and the street and back-to-back gaps hold no cells.
     - medium
     - The plan now states the outline and utilization of run dirty-1,
       from which the routed area of 2.53 mm\ :sup:`2` comes, and that the
       street and gaps make 66% of the core less the macros 67.1% of the
       area where cells can be placed.
     - utilization report of each routing run
   * - F5
     - The plan claimed five tree levels for all flops, but a clock gate
       drives at most four flops or one buffer, so the gated branches need
       more levels.
     - low
     - The plan now says that the gated branches have more levels and that
       the SRAM lead is set against the tree as built.
     - SRAM clock lead in the tree report of each run
   * - F6
     - Stale figures: the core inset stated as 35 um where the height gives
       34.02 um, a row count taken from the die, and the band cap of 60%
       against the check's 63%.
     - low
     - Corrected in the plan. The band middles are placed at a density of
       at most 60%, and the check allows 63% for the repair cells added
       after placement.
     - floorplan check on every placement
   * - L1
     - Under a slow host, a ready unit waited about 75,000 cycles for the
       host stream in the testbench run on a layout, and every later
       completion of its queue waited behind it. The DMA chose among
       complete slots by bank preference and then in turn after the slot
       streamed last, so ready slots were served in no age order and a
       slot could be passed over without bound.
     - high
     - Complete units are served oldest first. The oldest may be passed
       while the other slot of its bank is filling, but only by one
       younger unit, so at most 8 other units begin on the host stream
       between a unit's last sector and its first beat. No new unit is
       placed beside the two oldest complete units, so that a unit that
       must go next seldom meets a fill in its bank. The plan derives the
       bound in units and cycles.
     - slow_host run (``+test=slow_host``), which also holds every unit
       to the bound in cycles, and the workload run with
       ``unit_cycles`` unchanged at 256.00
   * - G1
     - The grid removes every loose pad on Metal4 and Metal5, but the
       trunk taper record's runs without pads still kept 16 segments on 7
       nets, on ``pclk`` along the die's south edge at y = 0.84 um and on
       three tracker gate copies, and its run of a strap grid kept 40 on
       12 nets. The plan called the pads the whole cause.
     - high
     - The plan gives the pads' share and treats ``pclk`` apart: its root
       buffer stands straight north of the pin, so the trunk from the pin
       is one Metal4 wire. The detailed route alone was run on close-3's
       global route with the new grid before the full run, and each
       segment left is traced in the release 1.1 trunk record.
     - runs dr-1 and g-1 with the trunk audit (runs/trunk_taper.rst)
   * - G2
     - With the first ``VDD`` Metal5 strap 15 um above the core's edge, a
       ``VSS`` strap lies at y = 1,038.02 to 1,040.02 um, beside the
       ``clk`` pin (1,037.72 to 1,037.92 um), the root and ribs B2 and C3
       at 1,037.61 um; a double-width wire there must step off its track
       about 70 um from the pin, and 18 trunk cells have pins under the
       strap.
     - medium
     - ``PDN_M5_OFFSET`` of 17 um, which keeps every rib and the pin over
       3 um from a strap centre.
     - run g-1, trunk audit and clock report
   * - G3
     - The Metal4 straps were offset by half the width difference, but
       the generator's offset gives a strap's centre, so they stood
       1 um east of the TopMetal1 centres, flush with their east edge.
     - low
     - The Metal4 straps take the TopMetal1 offset.
     - power grid stage output, checked by the loose-pad check
   * - G4
     - Budget check: the straps take 10.8% of Metal4 and 9.0% of Metal5
       tracks in the column (the plan's 8.5% counted a narrower wire),
       and 11.6% and 9.8% for a trunk wire. The spine lies in a 22 um
       corridor between straps; cut arrays, the two-cut rule and strap-end
       enclosures meet the technology LEF. The empty rows in the street
       keep 266 stacks a net under its two straps.
     - note
     - None needed; the global route's overflow and congestion maps judge
       the capacity. The street rows are left as they are.
     - run g-1, global route
   * - G5
     - IR check: 85.6 mA a net, about 46 uA through each Via4 and TopVia1
       array (under 1% of the LEF's current limits) and about 0.13 mV
       added, so about 0.18% expected. A 50 um rail span drops only about
       6 uV at the average density, so release 1.0's 2 mV does not come
       from the rails as the plan had said.
     - low
     - The plan no longer names the rails as the source of the drop.
     - sign-off IR of the release run
   * - G6
     - With G2 left as it was, ribs B2 and C3 would run 0.42 um from a
       ``VSS`` strap for 1,180 and 1,620 um, adding about 0.04 to
       0.065 fF/um and up to 30 ps at their far taps, most of the hold
       margin of +0.047 ns on paths they capture.
     - medium
     - The G2 offset.
     - sign-off hold of the release run
   * - V1
     - A simulator run of the core_reset test mode phase with traffic still
       in flight reported a wrong sector, whose cause was not found, on a
       mutated copy. Run on the released RTL it fails with two seeds of
       six: a beat carries the word of the beat before it.
     - medium
     - No RTL change: with ``test_mode`` high every SRAM is disabled and
       keeps its last read word, which a pin trace showed. The interface
       note (section *Test mode*) states what the host stream carries
       then, and the bench expects exactly that.
     - ``core_reset_traffic``, as first written and held 3,000 cycles, in
       ``make bench`` (runs/test_mode_traffic.rst)
   * - V2
     - The host stream's bound in cycles, 2,049 *N* + 2,576 for a host
       ready once in *N* cycles, was derived by hand and checked by no
       test.
     - low
     - ``slow_host`` measures each unit's wait in cycles, takes *N* from
       ``hs_tready`` and fails on a wait over the bound; it failed once with
       the constant set to -1,440 cycles, a bound of 609 cycles at *N* = 1
       against waits of 610.
     - every ``slow_host`` run (runs/host_wait_bound.rst)
   * - V3
     - A clean checkout run as a new user would, with no locked limits
       beside it, gave ``29 passed; not applicable: lock, ...`` where the
       README quoted 30 passed.
     - low
     - The README states which line a checkout gives with and without the
       locked limits installed where the sign-off command looks for them.
     - run rel-1 (with them: 30 passed)
   * - V4
     - The trunk audit passed only with the trunk mend, and the ECO stage
       printed what the mend left without failing, so CI would pass a
       layout with a narrow trunk that only ``make signoff`` would see.
     - medium
     - The route check after the ECO stage runs the trunk audit, with the
       same definition, on a DEF of the ECO stage and fails on a trunk net
       left narrow unless signoff/pending lists it. Its test tapers one
       Metal5 segment and sees the check fail; the check as it was passed
       that case.
     - ``tests/route_check.sh`` in ``make ci``; rel-1's ECO layout passes,
       a copy with one rib segment tapered fails naming the net
       (runs/trunk_taper.rst)
   * - P1
     - An entry register behind two gates and two trees was estimated to
       arrive 0.45 to 0.9 ns later at the slow corner than before, with
       300 to 2,000 more hold cells in the tracker fence, since the tree
       builder does not balance gated branches.
     - medium
     - An upper gate copy drives at most 64 loads, so its gated tree has
       two levels. Bars before routing: flop arrival spread and hold cells
       near release 1.1's.
     - run p-1: the tree builder put the upper copies on the tap nets;
       flop clock arrival 1.750 to 2.258 ns at the slow corner after the
       clock tree stage (rel-1 1.733 to 2.219 ns), 4,279 hold and delay
       cells after the ECO stage (rel-1 4,301)
   * - P2
     - Gating the SRAM output registers on a read would move the mean
       arrival of the flops that set each SRAM's clock lead, drop the lead
       of bank 0 and bank 1 low halves under 0.7 ns, and change what the
       ports show in test mode, where these registers reload the held word
       in every cycle. Reads are 32% of cycles in the assembly SRAMs, so
       the saving is small (about 1.9 mW).
     - medium
     - The SRAM output registers stay ungated.
     - the SRAM lead and test mode runs of the release run
   * - P3
     - A register behind a new gate launches later, and some registers in
       the plan's change 2 launch the worst paths (``u_lookup.decision``,
       +0.384 ns in rel-1).
     - medium
     - A register set gets a gate of its own only where its worst launch
       slack in rel-1 is 1.0 ns or more.
     - sign-off setup of the release run
   * - P4
     - The upper gates' enables must arrive earlier than the entry gates'.
     - low
     - None needed: the enables come from flops, and the tightest, the
       reset term into the landing table, keeps about 0.6 ns.
     - sign-off setup of the release run
   * - P5
     - Function of the upper gates in reset, test mode, scan shift and a
       simulation that starts in reset.
     - low
     - None needed: every entry enable implies its upper gate's enable,
       reset opens both levels, and ``scan_en`` opens both in shift.
     - ``make bench`` (14 of 14), the routed equivalence proof and the
       scan shift simulation
   * - P6
     - Nets from an upper copy to entry gates reach no register, so they
       are trunk at double width on Metal4 and Metal5, and they are held
       to the trunk slew limit rather than the leaf limit.
     - low
     - None: sign-off's clock pin slew counts register clock pins, and the
       gates' clock pins were on trunk nets in release 1.1 too.
     - run p-1: 4,189 trunk nets after the clock tree stage (rel-1
       4,158), worst clock transition 0.258 ns
   * - P7
     - Merging copies in rounds could merge a copy onto the wrong gate.
     - low
     - None found: a copy merges only onto its own gate's output once
       every input traces to its gate's nets.
     - ``tests/merge_gate_copies.sh`` (nested case merges, an entry copy
       on another gate's clock fails)
   * - P8
     - The plan's saving of change 1 was read from rel-1's figures: about
       14.5 mW, to about 88 mW.
     - low
     - None.
     - run p-1, sign-off power: 84.4 mW (clock 17.8 mW, sequential
       31.3 mW), 18.6 mW below rel-1
   * - E1
     - A spare flop with its clock tied low is an unclocked register:
       run p-1's placement listed 216 unclocked register pins in
       ``check_setup``, which the constraint check of CI and sign-off's
       ``constrained`` check refuse. Case analysis on the pin, or a tied
       gate in front of the flops, leaves them unclocked.
     - high
     - The group's clock gate takes the core clock, its enable comes from
       the first spare flop held in reset, and it clocks both spare
       flops (plan, *Spare cells and ECOs*). The flops are timed and
       switch no clock; the 108 gate clock pins cost clock power.
     - run sp-2: ``check_setup`` clean and the constraint check passes;
       sign-off ``constrained`` of sp-3 (runs/spare_cells.rst);
       ``tests/spare_check.sh`` fails a spare flop clocked from a tie net
   * - E2
     - The scan shift simulation counts every cell of a scan flop master
       as a scan flop that some chain must hold, so the 216 spare flops
       stop ``make scan-sim``.
     - high
     - The simulation leaves cells with the spare prefix out, and fails
       if one is on a chain.
     - ``tests/scan_shift.sh`` (a chain list that names a flop with the
       prefix fails); SCAN SHIFT PASS on sp-3's layout netlist
   * - E3
     - The plan's spare flop, ``sg13g2_sdfrbp_1``, is not the design's
       register (23,116 ``sg13g2_sdfrbpq_1`` and 96 of its second
       size in release 1.2), and costs 10.9 um\ :sup:`2` a group more.
     - low
     - The spare flops are ``sg13g2_sdfrbpq_1``.
     - the spare list of the release views
   * - E4
     - A functional fix judged by the released configuration compares
       the patched layout with the unpatched RTL and synthesis, so
       ``equiv`` and ``rtl`` fail.
     - medium
     - The plan states that a functional fix is judged against its own
       RTL and synthesis in a configuration of its own; the trial patch
       is function-neutral and is judged against the released RTL.
     - the trial patch's sign-off (eco-2: ``equiv`` and ``rtl`` pass);
       no functional fix has been run
   * - E5
     - A rerouted net can break the antenna rule, and a diode is a new
       cell, which a metal-only change cannot add.
     - medium
     - The ECO stage fails on any router or antenna violation that it
       leaves; the plan names a nearer group or a higher bottom layer as
       the way out.
     - the trial patch's ECO stage (eco-2: no antenna net) and sign-off
       ``antenna`` (pass)
   * - E6
     - A fix that hangs a spare flop on a clock leaf of the design can
       break the fanout limit (994 of release 1.2's 4,605 clock nets to
       register pins carry eight loads) or reroute a trunk net, which
       the ECO stage does not give its trunk rules again.
     - medium
     - A spare flop is clocked only from its own group's gate, and the
       ECO stage refuses any change to a clock net of the design.
     - ``tests/routed/spare_eco.sh`` (a clock net of the design is
       refused), in ``make ci``; the trunk audit of the trial patch's
       layout was not run
   * - E7
     - How sign-off's ``structure``, ``equiv`` and ``rtl`` and the
       routed equivalence proof of CI treat 324 spare registers and gates
       without an RTL partner and 1,836 spare cells with open outputs was
       never run.
     - medium
     - None before a run; listed entries are added only if a check
       fails on them.
     - sign-off of sp-3: ``structure`` (7 of 7), ``equiv`` (6 of 6) and
       ``rtl`` pass with the spares in the netlist; CI's routed proof of
       run ci-9
   * - E8
     - ``free_clock_gates`` frees every held clock gate during hold
       repair and the ECO rounds, the spare gates among them.
     - low
     - None needed: the spare gate and flops are left free from the
       start, since the tree builder stops on a held register, and only
       the spare logic, ties and tie nets are held.
     - the spare check of sp-3 (every spare input tied or traced)
   * - E9
     - A group has no delay cell, so a fix whose new path is short has
       nothing that a metal change can lengthen for hold.
     - low
     - Each group holds a ``sg13g2_dlygate4sd3_1``.
     - the spare list of the release views
   * - E10
     - The plan cites a spare area range of 1% to 2.5% that it states
       nowhere else, and the port order that it gives is that of the
       ``scan_in`` pins only.
     - low
     - The plan states the range with its reason once, and the order as
       that of the ``scan_in`` pins.
     - text
   * - N1
     - The pins followed the placement: release 1.2 moved 889 of its 965
       pins against release 1.1, by up to 693 um, and the APB chain went
       from port pair 15 to 13, so the chip would route its side and the
       tester map a chain again at every release.
     - high
     - Every pin is placed and fixed from an excerpt of release 1.2's
       final DEF, and each domain's chains take fixed port pairs.
     - sign-off ``frozen`` (pins, pin order, outline against release
       1.2) on sp-3 and in CI (ci-9); ``make views`` on sp-3's layout
       with the pin order document unchanged; sp-3's chain list (APB
       chain on pair 13)
   * - N2
     - The two power records name the machine's own folders that they
       were read from, which no other checkout has.
     - low
     - The record's generator names the run and a path inside the
       checkout's build folder, and both records are generated again.
     - the records as generated again, with equal figures
   * - N3
     - Release 1.2's setup is 16 ps over release 1.0's floor, on the path
       from ``hs_tready`` to a register on an early leaf, and fixed pins
       and spare groups move the placement.
     - medium
     - The worst paths are read at placement before routing.
     - placement of sp-2: +0.549 ns with the SRAM lead preview
       (``hs_tready`` +0.843 ns); sign-off setup of sp-3
   * - W1
     - The clock tree stage took each spare gate's clock pin as a sink of
       its tap, and the tree builder gathered the spare gates, a grid pitch
       apart, on 42 leaf buffers of their own that reached no register and
       were routed as trunk: with their parents 65 clock buffers drove only
       spare gates and drew 1.03 mW (sp-3, sign-off power 87.04 mW against
       86.0 mW allowed).
     - high
     - The stage takes the spare gates' clock pins off the core clock
       until the trees are built, then hangs each from the nearest net of
       the free-running trees below the taps that has room under the
       fanout limit (plan, *Spare cells and ECOs*). On leaf nets only, the
       farthest stood 375.8 um away (sp-5).
     - sp-7: 86.08 mW, 8,437 clock tree cells against sp-3's 8,597;
       sp-13's sign-off power
   * - W2
     - The tracker fence is sized from the tracker's own cells; the 35
       spare groups inside it (12,065 um\ :sup:`2`) came on top, and the
       ECO stage found no free place near a NAND4 and legalized its new
       buffer 184 um away, leaving a data transition of 1.14 ns (sp-7).
     - medium
     - The fence is sized at 69% of the tracker's area instead of 70%.
     - sp-9 and sp-13: no data pin over 0.8 ns; sign-off
       ``electrical`` of sp-13
   * - W3
     - Every layout from sp-7 to sp-11 ended under release 1.0's setup
       floor (+0.233 ns), at +0.076 to +0.146 ns, on paths inside the
       tracker, since the ECO stage repaired failing paths only. With a
       setup margin of 0.25 ns its rounds reached +0.347 ns on sp-9's
       layout (sp-13) but made sp-7's and sp-10's worse (-2.237 and
       -0.709 ns): later rounds gave weak drivers buffers that were
       legalized far from them.
     - high
     - The margin stays, since it made the layout that holds the floor;
       the flow does not converge on setup in general, and a layout from
       another placement needs its figures read before release. The ECO
       stage's setup sizing step takes failing paths only: on sp-b's
       routes two steps toward the margin took setup from +0.095 to
       -0.333 ns once routed (sp-b2), and release 1.5's layout (rel-7)
       ends under the floor (README, open items).
     - sp-12 to sp-14 (runs record *Release 1.3: held pins, fixed scan
       ports and spare cells*); sp-b2 and rel-7 (runs record *Early media
       returns and bank fills*)
   * - W4
     - The trunk audit read a router's patch 0.02 um high that fills the
       slot between two wide Metal5 wires of one trunk net as a narrow
       segment (sp-13), though the metal there is 0.82 um across. The
       trunk mend reads it the same way and routes the net again to the
       same patch.
     - low
     - The audit passes a narrow piece that the net's wide wires cover or
       whose long sides both lie along them. The mend is unchanged, so
       the flow's log names one narrow net where the audit passes.
     - ``tests/trunk_audit.sh``: the slot patch passes, the same patch
       run past a wire's end fails (as both did before)
