# Ornans-RRD

Ornans-RRD is the read redirector of an automotive SSD controller. It splits
host reads into 4-KB map units, looks each unit up in a four-way index of the
open-write buffer and a 32-entry table of writes still landing, reads fresh
sectors from the buffer manager and stale ones from flash, checks every
sector's CRC-16 guard, assembles the units in eight SRAMs and streams them to
host DMA, oldest ready unit first, with completions in submission order per
queue. It is one flat block on IHP SG13G2 with twelve 512x64 SRAMs, closed
at 130 MHz at the slow corner with a long-life grade (6% end-of-life late
derate, 0.8 ns data and 0.35 ns clock transition, double-width clock
trunks).

![Routed design, run rel-10 (release 1.6)](runs/routed.png)

**Status: release 1.6 is signed off.** It mends one more RTL fault, in
the assembly's bank arbitration: writes to a bank went ahead of every
host DMA read, so a media return into the other slot of a bank held
every read of a unit that the DMA had taken for as long as the return
ran, and a burst already open there did the same beat by beat (run
record *Bank fills beside a stream*, runs/bank_fills.rst). Commits
bfd3192 and 934b1c5 mend it: a DMA read that waits for its bank holds a
media return into the other slot and takes turns with buffer beats into
it, so a read is refused at most twice in a row (plan, *Performance*;
interface, *Media return* and *Host stream*). Two tests fail on release
1.5's RTL and pass on the mend, both in `make ci`:

- the bank share bench (`make bench-bank-share`, tests/bank_share): a
  partly fresh unit that the DMA takes while an all-media return fills
  the other slot of its bank left on `hs_` 179 cycles after its last
  buffer beat (limit 25; 18 with the mend), and a burst already open
  beside a taken unit cost it 25 idle cycles in a row (limit 1; never
  two in a row with the mend);
- the mixed sustained bench (`make bench-sustained-mix`), which now also
  fails a run in which a host read is refused its bank more than twice
  in a row, and runs seeds 964 and 152, traffics of that case at 32
  tracker entries: six of its ten runs fail on release 1.5's RTL, and
  all ten pass on the mend, at 256.26 to 256.94 cycles a unit. Sweeps of
  the mend gave 257.30 at worst over 2,000 traffics at 32 entries and
  257.15 over 1,000 at 96.

The mended RTL got a new layout. With the cell rows 2.5 um from the
SRAMs it did not route: the ECO stage's first round left shorts on
Metal5 and TopMetal1 at the south-west corner of the SRAM row above
band B2 that no router pass cleared (runs bf-1, rel-9, bf-3). Commit
0ecfe9b stops the rows 22.5 um east and west of each SRAM, which leaves
a channel without cells along the column's edge beside the SRAM rows,
where the column's wires turn into the band mouths (plan, *SRAM rows*).
The layout then routes clean through every ECO round, and the rounds end
at +0.346 ns of setup on the flow's extraction, against release 1.5's
+0.083 ns (run hx-2). Four trials that cut global routing capacity at
that corner instead did not route (runs pe-1 to pe-3 and mo-1). The ECO
stage's marker mend with new global routes (commit 73e317f), made for
the earlier layout, stays in the flow; on this layout no route pass
leaves a marker, so it does not run. No ECO patch or metal change was
needed.

Release 1.6 also carries release 1.5's mends of two earlier RTL faults,
found by tests of the project's own that fail on release 1.4's RTL and
pass on release 1.5's (run record *Early media returns and bank fills*,
runs/media_bank_faults.rst):

- a media return that starts before its tag is live: the media path
  judges a return once, at its first beat, by the tag's state at that
  beat's transfer, and drops a dropped return whole (commit 6b020b0;
  `make bench-media-early`);
- a fill beside a unit that is being streamed: the fetch sends no burst
  for a slot whose bank partner the host DMA has claimed (commit d8de0eb;
  `make bench-sustained-mix`, seed 1088 at a media latency of 7,992
  cycles 258.36 before and 256.52 after).

Release 1.5's RTL got a new layout, not an ECO of release 1.4's. Its first
run (fx-4) did not route clean, and four changes of the flow, in the
detailed placement and ECO stages, made it route (same record); they
stay in release 1.6's flow:

- detailed placement places the tracker fence's cells again once the
  fanout trees and the first repair are in, every cell outside the fence
  held (commit e4574b3): fx-4's trees and repair had crowded one part of
  the fence, where its trunk mend ended with 2,084 router violations;
- the ECO stage routes the nets of markers that its route passes leave
  again, first, before the next round (commit 3b221f6);
- its setup sizing step takes failing paths only, not those under the
  rounds' margin (commit 7169624), since legalizing grown cells in the
  full fence lost 0.43 ns once routed;
- it gives a trunk net that the router bridges off Metal4 and Metal5 (the
  cure of an antenna) a diode beside its loads and routes it again
  (commit 594c7e5): the net from the clock pin to the root buffer kept
  such a hop through every round of the trunk mend.

Release 1.6 is commit c2a7532, which adds the figures of rel-10's
sign-off run to runs/signoff.csv. rel-10 is the project's folder at
commit 0ecfe9b, its build folder rebuilt from the floorplan stage; its
`make signoff SIGNOFF_ARGS=--record` exited 0 after 77 minutes: the
sign-off run ended `SIGNOFF PASS rrd: 30 passed; not applicable: rebuilt,
levels, faults, record` with the locked limits, and the trunk audit, the
spare check, the scan shift simulation and the four-state reset
simulation on the RTL and on the layout netlist `build/flow/final.v`
passed. signoff/pending is empty. The release run, `make signoff
SIGNOFF_ARGS=--release` on rel-11 (a clean clone of c2a7532 whose build
folder is a copy of ci-17's; the flow ran again there from synthesis to
the same final DEF), exited 0 after 31 minutes: the sign-off run ended
`SIGNOFF PASS rrd: 31 passed; not applicable: rebuilt, levels, faults`
with the release bars (`"release": true`), the locked limits and the
record compared, and the trunk audit, the spare check, the scan shift
simulation and the four-state reset simulation passed. Commit 53f74be, between
the layout and the record, changes only how `make ci` prepares the routed
equivalence proof: timing repair had cloned the AND gate that drives one
clock gate's enable, and the merge of the gate's copies, which wants each
copy's enable on its gate's net, wrote nothing, so `make ci` failed in
its last step on a clean clone (ci-17). The merge now takes two instances
of one logic cell with the same inputs as one net, and the proof ended
EQUIVALENT (exit 0). Two figures miss targets that earlier releases set
for themselves, though no locked limit: hold +0.027 ns against release
1.0's +0.047 ns, and power 88.09 mW against release 1.3's own 86.0 mW
(open items). Setup, +0.272 ns, is above release 1.0's floor of +0.233
ns again, and utilization is 66.22%.

The flow of commit 0ecfe9b builds run rel-10's layout: ci-17, a clean
clone whose build folder began empty, built the same ECO database
(sha256 1e55406a53989e50...), and rel-11 the same final DEF as rel-10 (sha256
d0d96ff8eda895ff...). Its figures at sign-off:
setup +0.272 ns, hold +0.027 ns, power 88.09 mW, IR drop 0.124%, DRC
clean with the kit's extra decks, 2.543 mm2 of cells (targets below).

Release 1.6 also carries release 1.4's mends of three RTL faults, each
found by a test of the project's own that failed on release 1.3's
candidate (commit 2626d94) and passes now (runs/rtl_faults.rst):

- stray read data on the buffer reads: a burst now counts from its AR
  handshake, and a beat is judged at its own transfer (commit 2ba486c;
  `make bench-fetch-stray`);
- an APB reset in a core-register write: the held address, write flag
  and data keep their value through an APB reset, and the reset reaches
  the core half of the crossing at a `clk` edge (commit b8c5ccb;
  `make bench-apb-reset-write`);
- the sustained rate with the buffer manager interleaving bursts: the
  media path yields a shared bank to a held buffer beat, and the fetch
  serves the oldest unit first with at most four bursts open (commit
  d31ca89; `make bench-sustained`, unit_cycles 256.00 to 256.73 against
  260.86 to 267.01 before).

**RTL freeze** is declared at commit 39f2af5, and the outline is fixed
with it (2,880.48 x 2,075.22 um, now a goal of the locked limits). Eight
RTL changes followed, each with its reason:

- A layout run found a ready unit that waited about 75,000 cycles for the
  host stream, so ready units are now served oldest first, with at most 8
  other units beginning ahead of one (interface note, host stream; design
  review row L1). In release 1.0.
- Release 1.1's power record showed the entry gates of the tracker, the
  landing table and the completion table open in at most 0.0005 of the
  workload's cycles, while their 2,182 copies in the layout were clocked
  in every cycle (14.6 mW with their leaf buffers), and the tracker's
  entry links clocked in every cycle with no new data (672 flops). Each
  of the three units now has an upper clock gate from which its entry
  gates are clocked, and the tracker's links load from it (commit
  e33843b; plan, *Power*; design review rows P1 to P8). In release 1.2.
- The directed bench of the buffer reads failed: a read beat of an ID
  whose burst was offered on AR but not yet accepted became that burst's
  first beat, and a stray last beat waiting in the skid ended a sector
  early (interface, *Buffer reads*). Commit 2ba486c.
- The bench of an APB reset in a core-register write failed: with routed
  delays within the constraints, the core decoded a half-cleared access
  and wrote 0 into `IRQ_ENABLE` (interface, *Resets*). Commit b8c5ccb.
- The sustained bench failed at 258 cycles a unit on both tracker sizes
  (requirements' rate; plan, *Measured figures*). Commit d31ca89.
- The early media return bench failed: a return that started before its
  tag's request transferred bound in its middle once the tag was live,
  and the unit was delivered with another return's data (interface,
  *Media return*). Commit 6b020b0.
- The mixed sustained bench failed at 258 cycles a unit at 32 tracker
  entries: a unit filled beside one being streamed and held its reads
  off the bank (requirements' rate; plan, *Measured figures*). Commit
  d8de0eb.
- The bank share bench failed: a unit that the host DMA took while a
  media return filled the other slot of its bank waited for the whole
  return, and a burst already open beside it held its reads beat by beat
  (requirements' rate; plan, *Performance*). Commits bfd3192 and 934b1c5,
  in release 1.6.

The size target is the specification's estimate of about 95,000
instances, which the plan corrects to the measured size (plan, Size). The
locked limit of 190,000 cells is a ceiling on synthesized cells, about
twice the estimate, that catches a runaway netlist; synthesis gives
76,563.

## Releases

Release 1.6 is commit c2a7532, whose sign-off figures come from rel-10
and whose release run is rel-11 (status above). It mends the bank
arbitration fault (a fill of one slot holding off the reads of a unit
being streamed from the other), adds the bank share bench and the mixed
bench's new check and seeds to `make ci`, and lays the design out anew
with the cell rows 22.5 um from the SRAMs. It also carries the
interface's two sentences of commit 1497d71 (*Buffer reads*: units pass
one that the bank rule holds; *Media return*: a return of the same tag
next on `mr_` after a dropped one is dropped with it, however late). The
hand-off views were built by `make views` from rel-10's routed database
and passed their check: the models lie at most 41.9 ps below the flat
block and 0.2 ps above it, and the pin-order document is unchanged. The
`clk` insertion delay is 2.122 ns at the slow corner, 0.19 ns less than
release 1.5's (integration notes).

Release 1.5 is commit f6075c4, the commit of run rel-8, whose sign-off
run is the release run; its figures come from rel-7's sign-off run
(status above). It mends two RTL faults (an early media return and a
fill beside a unit being streamed), adds their benches to `make ci`,
states in the interface how a dropped return ends and when a descriptor
is uncontended (other units' bursts on `bm_ar` and complete units waiting
for the host stream are contention), and lays the design out anew with
the flow changes listed under the status above. The hand-off views were
built by `make views` from rel-8's routed database, whose final DEF is
rel-7's, and passed their check: the models lie at most 43.2 ps below
the flat block and 0.1 ps above it, and the pin-order document is
unchanged. The `clk` insertion delay is 2.309 ns at the slow corner,
0.19 ns more than release 1.4's (integration notes).

Release 1.4 is commit f0ca570, the commit of run rel-6, whose sign-off
run is the release run. It mends three RTL faults (stray read data on
the buffer reads, an APB reset in a core-register write, and the
sustained rate with interleaved buffer reads), adds a diode step to the
ECO stage and lets the report stage set apart an endpoint that only a
path delay exception times, and runs coverage and the three new benches
in `make ci`. The four-state reset simulation runs on the layout netlist
of the final stage. The hand-off views were built by `make views` from
fx-2's routed database and passed their check. Records:
runs/rtl_faults.rst and runs/power_fx2.rst.

Release 1.3 was never released. Its work (held pins and fixed scan port
pairs, 108 spare cell groups with their check and list, the metal-only
ECO stage, the tracker fence at 69%, the ECO stage's setup margin) is in
the commits after 1a76d91 and stays in the design. Its candidate, commit
7957baa with sp-13's layout, passed a whole sign-off run without the
release bars (85.74 mW, setup +0.459 ns), and was superseded by the
mends above before its release run (runs/spare_cells.rst). The trial
patch flow/patches/trial.patch names cells and nets of sp-13's routed
database, so it applies only to the layout that commit 7957baa builds
(`make spare-eco` there), and no target of this commit's CI or build uses
it. The new layout needed no ECO or metal change.

Release 1.2 is commit 1a76d91, the commit of run rel-4, whose sign-off
run is the release run. It recovers power in the design: the upper gates
above (RTL), a clock tree stage that copies the entry gates under each
upper gate's copies, one for each tap (plan, *Clock structure*), a routed
equivalence proof that merges gate copies in rounds, and an ECO step
that grows the drivers of slow nets on failing setup paths. The route
check after the ECO stage now runs the trunk audit and fails on a trunk
net left narrow (design review, V4). The hand-off views were built by
`make views` from the routed database of rel-4 and passed their check.
On rel-3's database they had first failed it until the pin-order
document was regenerated: release 1.2's placement
moved 889 of the 965 pins along their edges, by up to 693 um, none to
another edge or layer, and the APB scan chain is now chain 13 (integration
notes, *Edges and pins* and *Scan test*).
CI passed on the release commit (run ci-8, 58 minutes beside rel-4 at a
lower priority; ci-7 on commit a1f201b, whose flow and RTL are the
release's, took 35). The design and flow of release 1.2 are those of
commit 0f53dbc: rel-2, the first release run of a1f201b, signed every
check but the record, since runs/signoff.csv still held release 1.1's
figures; 0f53dbc adds the figures recorded from rel-2's layout, and its
release run rel-3 passed with the same final DEF. The commits from
0f53dbc to 1a76d91 regenerate the pin-order document, add the directed
bench of the tracker's queue links to `make ci`, and update documents
and runs/. rel-4 built the same final DEF again (sha256
2563efe481c5fbd3...), and all 93 of its sign-off figures equal rel-3's
but the simulation's run time. The commits after 1a76d91 change the
README and runs/ only.

Release 1.1 was commit 68ba7a4 (run rel-1), signed off: SIGNOFF PASS
with the release bars, trunk audit PASS, 102.9 mW (runs/release_1_1.rst).
It changed the physical design only: the power grid's straps on Metal4
and Metal5, the APB clock root north of its pin, the ECO stage's hold
margin and detour buffers, and the trunk mend.

Release 1.0 was commit faedd83 (run close-3): SIGNOFF PASS with the
release bars, but its one miss was the trunk audit, which failed on 167
tapered segments on 46 trunk nets, so it went out not signed off
(runs/signoff_close.rst).

## Targets and results

The table is release 1.6's. Figures come from run rel-10's whole sign-off
run with `--record` (`make signoff` on its build folder, commit 0ecfe9b)
unless the run column names another. Flow figures are the flow's own
after the ECO stage. The last column gives rel-7, release 1.5's layout.

| target | specification | measured | run | rel-7 |
|---|---|---|---|---|
| data path rate, sustained workload | one unit per 256 cycles, `unit_cycles` at most 258 | 256 in sign-off's `workload` run; 256.00 to 256.38 in the sustained bench and 256.26 to 256.94 in the mixed sustained bench, none refused its bank more than twice in a row (ci-17) | rel-10, sign-off; `make bench-sustained`, `make bench-sustained-mix` | 256; 256.26 to 257.29 |
| bank share | a unit taken beside a fill of its bank's other slot streams without waiting for the fill | media case 18 cycles from the last buffer beat to the first host beat (limit 25); buffer case never two idle cycles in a row (ci-17) | `make bench-bank-share` | 179 cycles; 25 in a row (fails) |
| lookup latency, interval | at most 8 cycles, 1.0 a request | 8, 1.0 | rel-10, sign-off | 8, 1.0 |
| power, typical corner, workload | not a locked limit; release 1.3 allowed itself 86.0 mW | 88.092 mW | rel-10, sign-off | 89.886 mW |
| clock, sequential power |  | 19.013 mW, 32.303 mW | rel-10, sign-off | 19.286, 32.281 mW |
| setup, every mode and corner | >= 0, and at least release 1.0's +0.233 ns | +0.272 ns worst (function, slow); shift +3.657 ns; 42 of 42 slack items pass | rel-10, sign-off | +0.177 ns |
| hold, every mode and corner | >= 0, and at least release 1.0's +0.047 ns | +0.027 ns worst (fast, `u_tracker.fresh_next_info[57]`), under release 1.0's figure (open items) | rel-10, sign-off | +0.067 ns |
| setup and hold after the ECO stage, flow's extraction | >= 0 | +0.346 ns slow, hold +0.178 ns slow and +0.051 ns fast | rel-10 | +0.083, +0.054 ns fast |
| clock pin slew, typical corner | at most 0.15 ns | 120.9 ps worst | rel-10, sign-off | 144.4 ps |
| data transition | at most 0.8 ns | 0.791 ns worst, slow corner (`remap392128/A2`) | rel-10, sign-off | 0.769 ns |
| worst clock transition, slow corner | at most 0.35 ns | 0.256 ns at `clkbuf_leaf_3_cts_tap382403/A` in the trunk audit | rel-10, make signoff | 0.317 ns |
| SRAM clock lead, slow corner | 0.7 to 1.2 ns, derived from the routed SRAM slacks (plan, SRAM timing) | 0.916 to 1.053 ns (flow, final stage) | rel-10 | 0.909 to 1.060 ns |
| router violations, opens, shorts, antenna | 0 | 0 violations, 0 opens of 118,324 signal nets, 0 shorts, 0 antenna violations | rel-10, sign-off | 0 |
| DRC, LVS | clean | DRC PASS, 0 violations, with the kit's extra decks (862 rules; density not checked); LVS PASS with the SRAMs as the kit's black boxes | rel-10, sign-off | clean |
| IR drop per rail | at most 3% | 1.482 mV (0.124%) worst rail | rel-10, sign-off | 1.097 mV (0.091%) |
| testbench, coverage, mutants | not below release 1.1 | bench 16 of 16 and gatesim 24 of 24; 100% of lines and 100% of branches; 28 of 30 mutants and 17 of 20 control mutants (open items) | rel-10, sign-off | bench 16 of 16, gatesim 24 of 24; 100%, 99.79%; 28 of 30, 17 of 20 |
| project's own benches | pass | index fault, tracker links, stray read data, APB reset in a register write, sustained, mixed sustained, early media return and bank share benches pass, and the two benches with a bad copy see it fail | `make ci` (ci-17) | pass, without the bank share bench |
| host stream wait of a ready unit | at most 8 other units begin first, and at most 2,049 N + 2,329 cycles (plan, host stream order) | units checked in every run; cycles checked in every `slow_host` run against the older 2,049 N + 2,576 (open items); all pass | rel-10, sign-off bench | the same |
| instances | about 95,000, an estimate the plan corrects to the measured size | 117,304 cells without fill (23,517 registers with the spare flops, 5,816 clock tree cells, 2,817 clock gates and copies, 4,620 hold cells, 5,494 ties); 77,025 cells after synthesis against the locked ceiling of 190,000 | rel-10 | 118,886 |
| standard-cell area, utilization | 66% of the core less the SRAMs, for which the outline was sized | 2.543 mm2, 66.22% | rel-10 | 2.566 mm2, 66.82% |
| die area | at most 5,977,700 um2 (outline fixed at RTL freeze) | 5,977,630 um2 (2,880.48 x 2,075.22 um) | rel-10, sign-off | the same |
| trunk audit | pass | PASS: 72,104 segments on 4,282 trunk nets | rel-10, make signoff | PASS, 75,865 segments on 4,447 nets |
| scan shift, four-state reset | pass | SCAN SHIFT PASS, 32 chains; XSIM PASS on the RTL and on the layout netlist `build/flow/final.v` | rel-10, make signoff | the same |
| hand-off views | built and checked | passed: models at most 41.9 ps below the flat block (slow corner, setup to `hs_tdata[39]`) and 0.2 ps above it, at 1,776 slacks a corner; `clk` insertion delay 2.122, 1.296 and 0.885 ns; pin-order document unchanged | rel-10, make views | passed |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 not applicable (record written); with the release bars and the record compared, 31 passed (rel-11) | rel-10, sign-off | SIGNOFF PASS |

## Exit criteria

| exit criterion of the specification | result | run |
|---|---|---|
| The grade set-up rebuilds from the installed kit and only tightens its limits | passes its test (tests/grade_setup_test.sh, among the checks' tests of `make ci`), and built `build/grade` for ci-17 from an empty build folder | ci-17 |
| SIGNOFF PASS with the derate and transition limits applied | SIGNOFF PASS, 42 of 42 slack items and 19 of 19 electrical items under the grade's derates and transition limits | rel-10 (rel-7 for release 1.5) |
| The trunk audit passes and reports the worst clock transition | PASS, worst clock transition 0.256 ns (rel-7: 0.317 ns) | rel-10 |

## Building and testing

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, KLayout's
Python module for the GDS merge, Verilator, SymbiYosys with ABC for the
proof of one mutant, and IHP SG13G2 in `$PDK_ROOT`. `make model` also
needs the Debian package rumur.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs, in order: `signoff lock`; the sign-off function checks
(lock, design, bench, coverage, mutants); the index fault bench (`make
bench-index-fault`, a unit valid in two ways of its set); the directed
bench of the tracker's queue links (`make bench-tracker-links`, on the
RTL and on a copy with control mutant 95, which it must fail); the
directed bench of the buffer reads (`make bench-fetch-stray`); the bench
of an APB reset in a core-register write (`make bench-apb-reset-write`,
on the RTL and on a copy whose held fields the APB reset clears, which
it must fail); the sustained bench (`make bench-sustained`, eight runs
at 96 and 32 tracker entries); the sustained bench of mixed units (`make
bench-sustained-mix`, ten runs at 32 entries, each failing over 258
cycles a unit or on a host read refused its bank more than twice in a
row); the early media return bench (`make bench-media-early`, 18 cases
on the whole top); the bank share bench (`make bench-bank-share`, two
cases on the whole top); the tests of the project's own checks;
synthesis; the flow to detailed placement; the constraint check;
`signoff run --early` on the placed DEF; the floorplan check; the clock
tree, global and detailed routing and the ECO stage; the route check,
which fails on an unrouted net, a router violation, an antenna or a
negative slack of the ECO stage, and on a trunk net left narrow or a
clock transition over the grade's limit that the trunk audit finds in a
DEF of that stage, where signoff/pending does not list it; the spare
check on that DEF (`make check-spares`, below); the spare ECO stage's
refusal of four bad patches on the routed database (`make
test-spare-eco`); sign-off's frozen check of pins, pin order and outline
against release 1.2's layout, on the ECO stage's DEF; and the
equivalence proof of the ECO netlist against the RTL, with each clock
gate copy merged onto its gate first (scripts/merge_gate_copies.py). A
proof that does not end passes only where signoff/pending lists
`route_equiv`, and a difference never does. On a clean clone of commit
0ecfe9b with an empty HOME and an empty build folder, `make ci` (the
command that `.ci/run` calls after installing its packages) ran every
step but the last in 55 minutes (run ci-17): the function checks passed
(bench 16 of 16, coverage 3 of 3, mutants 2 of 2), every bench above
passed and the two bad copies failed their benches, and the constraint,
floorplan and route checks, the spare check, the spare ECO test and the
frozen check passed; the routed proof's preparation then failed on a
clock gate copy whose enable came from a clone of its gate's enable
driver. Commit 53f74be mends that merge (status above); `make ci` on
the same clone at that commit (ci-18, with another empty HOME) passed,
with the benches and the flow up to date from ci-17 and not run again,
and the routed proof ended EQUIVALENT (exit 0) with 2,498 clock gate
copies merged. `.ci/run` itself, with its package installation, ran on
a clean clone of commit 42fedf3 (the release's flow with the documents
of release 1.6) with an empty HOME and an empty build folder (run ci-19):
every step ran, the route check passed, the ECO database equalled
rel-10's, and the log ends after the routed proof's EQUIVALENT (exit 0)
with no failing step, in 50 minutes; its own exit status was not kept.

`make signoff` rebuilds everything from a clean checkout to the GDS,
regenerates the IR feed points from the final DEF, and runs the sign-off
command, the trunk audit, the spare check, the scan shift simulation
(`make scan-sim`) and the four-state reset simulation (`make xsim`),
which runs on the RTL and on the layout netlist of the final stage
(`build/flow/final.v`) and prints the netlist it read.
`make check-spares` fails on a register over 150 um from every spare
group's centre, or on a spare input that is neither tied nor part of its
group's clocked structure. A metal-only fix is a patch file and one
target: `make spare-eco SPARE_ECO_VARIANT=NAME` applies
flow/patches/NAME.patch to the routed database and writes the variant's
final views and GDS under `build/flow/NAME`, and `make spare-eco-signoff`
runs sign-off on it against the released layout (base layers, pins and
outline held) with its own output folder. `make trial-patch` writes the
function-neutral trial patch from the routed database. `SIGNOFF_ARGS=--release`
runs the sign-off command's release bars. `make views` builds the hand-off
views from the routed database and checks them (below). Other targets:
`make synth`, the stage targets from `make floorplan` to `make final` and
`make gds`, `make bench` and `make bench-verilator` (the twelve testbench
runs of sign-off's list and the two test mode runs over traffic),
`make equiv` and `make equiv-routed`, `make model` for the protocol
models, and `tests/mutant7_proof/run.sh` for the proof from reset of
mutant 7 (about six minutes, outside CI).

## Hand-off views

`make views` writes into `build/vsim/views`, from the routed database of
the ECO stage, and fails when a view is missing or wrong:

| view | file |
|---|---|
| merged GDS, Metal1 to TopMetal1, nothing on TopMetal2 | `rrd_top.gds` |
| abstract LEF with each pin's antenna figures | `rrd_top.lef` |
| timing model at the slow (end-of-life derate), typical and fast corners, function mode, with the clock insertion delay | `rrd_top.{slow,typ,fast}.lib`, `rrd_top.insertion.txt` |
| scan netlist (fill left out) and chain description | `rrd_top.v`, `rrd_top.scan_chains.txt` |
| SPEF at each corner | `rrd_top.{slow,typ,fast}.spef` |
| SDC of each mode, resolved, with no sourced file | `rrd_top.func.sdc`, `rrd_top.shift.sdc` |
| pin order, checked against the committed document | `pin_order.rst` against [doc/pin_order.rst](doc/pin_order.rst) |
| spare cells: master, group, position, region and nearest unit | `rrd_top.spares.csv` |

The grade set-up script is scripts/grade_setup.tcl, which writes the grade
into `build/grade` from the installed kit. The views check compares each
corner's model with the flat block's timing at 1,776 port slacks and fails
beyond 5 ps above or 50 ps below the flat figure (integration notes,
*Hand-off views*).

## Open items

- The traffic of the rate figure itself (258.11 and 258.02 cycles a unit,
  at a media latency of 7,782 cycles) is not among the mixed bench's
  seeds: no seed of 1 to 1,000 at 7,782 cycles, or 1 to 231 at 7,992,
  went over 258 on release 1.5's RTL (257.33 at worst). The bench finds
  the bank fault through its check that a host read is refused its bank
  at most twice in a row, which seeds 964 and 152 break on release 1.5's
  RTL (202 and 162 refusals in a row), and the bank share bench through
  its directed cases; the rate of 258 is shown on the swept traffics and
  proved for no other.
- The channel beside the SRAM rows (rows 22.5 um from the SRAMs) was
  judged on this RTL alone, at two widths (hx-1 at 12.5 um, hx-2 at
  22.5 um). The marker mend's global passes (commit 73e317f) stay in the
  ECO stage but do not run on this layout, and were seen to clear a
  round's markers only once, at their seventh pass (bf-3).
- With the mend, a media return beside a unit that the DMA has taken
  pauses on `mr_` for up to that unit's 256 reads, which later returns
  pay; the sweeps include it, and no bench bounds it. At 96 tracker
  entries only the mended RTL was swept (seeds 1 to 500 at each latency,
  257.15 at worst).
- Hold at sign-off is +0.027 ns at the fast corner (rel-10), 20 ps under
  release 1.0's +0.047 ns, on `u_tracker.fresh_next_info[57]` from
  `u_tracker.g_entry[37].info_q[51]`; the next endpoint reads +0.039 ns.
  The flow's extraction read +0.051 ns at the fast corner after the ECO
  stage, whose hold margin is 0.05 ns, so sign-off reads this layout's
  hold 24 ps below the flow (release 1.5: +0.054 and +0.067 ns). It is not
  a locked limit. Setup at sign-off is +0.272 ns, above release 1.0's
  floor of +0.233 ns. The net from the clock pin to the root buffer runs
  on the middle rib's height, and the worst clock transition of the trunk
  audit is 0.256 ns (release 1.5: 0.317 ns at the root buffer).
- `.ci/run` ran whole once on a commit of release 1.6's design (ci-19,
  on 42fedf3), and its exit status was not kept; its log shows every step
  and no failure.
- The mixed sustained bench finds the bank fault through many short
  stalls (seed 1088 at 7,992 cycles, 566 stall cycles in its window, the
  longest 29), not through the single stall of 228 cycles inside one unit
  that the mechanism can give: in 4,500 swept traffics on the old RTL
  the longest stall inside a unit was 151 cycles, and one traffic went
  over 258. The mended fetch's rule is shown on these eight traffics and
  the locked testbench's runs, and proved for no other.
- Sign-off's mutants check (locked testbench only) passes with 28 of 30
  mutants and 17 of 20 control mutants killed (rel-10, as rel-7; release
  1.4: 19 of 20). It leaves two new control mutants of the media path alive: 92 (`u_media.west_early_now` stuck at
  0) and 107 (the entry compare of the west spare register's mark stuck
  at 1), beside survivors 7, 8 and 96 of before. Hand-made copies of the
  RTL with either fault, and with the same faults on the other five
  registers of the path and each term of the dropped return's end rule,
  fail `make bench-media-early`; these copies are not the sign-off
  command's own mutant files.
- The bound of `ERROR` bit 8 (9 cycles from the first beat of a dropped
  return) rests on the proof about the media path before its mend, which
  was not made again; the mended path sets the bit from the same first
  beat at the same stage, and `make bench-media-early` checks only that
  the bit is set 20 cycles after each return.
- The metal-only ECO stage has been tried only on sp-13's layout: the
  trial patch's sign-off there (eco-4) passed frozen, routing, antenna,
  LVS, equivalence, RTL and slack, and its DRC was stopped unfinished, so
  DRC of a patched layout has not been seen to pass. No trial patch has
  been written for the layouts of fx-2, rel-7 or rel-10.
- Utilization is 66.22% (rel-10) of the core less the SRAMs, over the
  66% for which the outline was sized at RTL freeze (rel-7: 66.82%). The
  outline and die area are unchanged, and the locked goal is the die
  area. The flow's margins stay narrow: on release 1.3's
  layouts the ECO stage's setup margin of 0.25 ns reached the floor on
  one (sp-13) and made two others worse (sp-12 at -2.237 ns, sp-14 at
  -0.709 ns), since later rounds give weak drivers buffers that
  legalization puts far from them in the full tracker fence (design
  review, W3). fx-2's ECO stage ended at +0.123 ns in the flow, rel-7's at
  +0.083 ns and rel-10's at +0.346 ns. A layout from any other placement
  needs its figures read before a release.
- The trunk mend still counts a router's patch that fills the slot
  between two wide wires of a trunk net as narrow, and routes such a net
  again to the same patch (sp-13: one net, four rounds), so the flow's
  log can name a narrow trunk net where the trunk audit passes (design
  review, W4). fx-2's mend left none; rel-7's left `clk`, which the
  router had bridged to TopMetal1 for its antenna, until the diode step
  after the mend; rel-10's rerouted four nets in one round and left none.
- Power is 88.09 mW on the workload at the typical corner (rel-10), 2.09
  mW over the 86.0 mW that release 1.3 allowed itself and 1.79 mW under
  rel-7 (89.89 mW); the clock takes 19.01 mW (rel-7: 19.29). rel-7 was
  0.65 mW over fx-2 (89.24 mW), and fx-2 3.50 mW over sp-13. Repair buffers take 2.68 mW more, mostly slew buffers on data
  nets, and the flops 0.88 mW more (runs/rtl_faults.rst, power_fx2.rst).
  sp-13's power per instance was not kept, so the rise has not been
  traced net by net.
- A spare group has no tie-high cell (a constant 1 takes a spare
  inverter) and the spare flops are in the core clock domain only, so a
  fix in the APB domain has spare logic but no spare register.
- Survivors 7 and 8 of the mutants check remain in its report (6 and 7
  before the media path's mend of release 1.5 shifted the numbering).
  Survivor 7 is killed by the index fault bench, which sign-off's bench
  cannot hold because it reaches inside the design, and survivor 8 is
  proved equivalent from reset by `tests/mutant7_proof/run.sh`, named by
  the old numbering (415 s on
  release 1.2's tracker, run again for it), a proof that rests on choices
  both copies share (runs/mutant_survivors.rst).
- The two runs of test mode over traffic in flight (`core_reset_traffic`,
  once as first written and once held 3,000 cycles) are in `make bench`
  and `make bench-verilator` only, because sign-off's list is full at
  twelve runs. Gatesim, coverage and mutants do not run them
  (runs/test_mode_traffic.rst). The bench does not check the bad flag of
  a held sector, and the interface's statement on the index in test mode
  rests on a pin trace and the SRAM data sheet.
- The host stream's cycle bound is checked against waits far below it
  (the worst at 45% of its bound), so the check catches a wait without
  bound rather than a small overrun, and only in `slow_host`.
- Control mutant 95 (96 in release 1.5's numbering; `rtl/rrd_tracker.sv`:
  `link_write` stuck at 1)
  survives sign-off's mutants check in release 1.2, where release 1.1's
  bench killed it: 19 of 20 control mutants against 20 of 20. The
  tracker's links now load only in cycles with a decision, so the stuck
  write lands only then. It harms the result only where the stale tail
  of the empty all-fresh queue names an entry inside the request queue
  when an all-fresh unit is decided, and no run of the locked bench makes
  that case. The project's directed bench of the tracker's queue links
  (`make bench-tracker-links`, in `make ci`) makes it and kills the mutant
  with a wrong map-table request, but sign-off's check runs only its own
  bench list, so its figure stays at 19 of 20
  (runs/mutant_survivors.rst, *Control mutant 95 in release 1.2*).
- The next power step is not in the release. Flops that no gate covers
  still take 36.1 mW with their share of the tree (4,643 flops, power
  record of rel-3). Nine RTL gates over 1,427 of them (run p-5) passed the
  bench and the synthesized proof, but the clock tree stage copied each
  new gate by tap and made 400 more trunk nets: the first global route
  had 616 gcell edges over (p-1: 56), and after global routing the worst
  clock transition reached 0.381 ns at a rib and setup -0.699 ns, so the
  run was stopped (runs/power_recovery.rst, *Release 1.2*). Such gates need
  a copy rule of their own, with their nets on the leaf rule. The gates
  were kept on a branch `register-gating`, which this repository no
  longer holds, so run p-5 cannot be built again from it.
- The trunk audit passes only with the trunk mend, which rerouted 5 to 16
  narrow trunk nets in one to three rounds in the runs so far (g-2, g-4,
  rel-1, rel-3); the router itself still leaves narrow segments in the
  tracker's fence, where every Metal5 track is in use. The route check
  after the ECO stage now fails on what the mend leaves (run p-4 would
  have failed it).
- Sign-off's bench starts every run from zeros. The reset runs start from
  a random state in `make bench` and in gatesim only.
- CI took 50 minutes on release 1.6's flow (ci-19, alone on the machine),
  against the 30 aimed at; 55 on release 1.4's (ci-14).
- The timing models carry no derate on clock to output, so the chip must
  derate the block with the grade (integration notes). The views check
  compares outputs at a 10 fF load and an ideal input slew only.
- Metal density was not checked by any DRC run, per the sign-off
  command's notes; rel-10's sign-off run ran the kit's extra rules (862
  rules, clean). Fill and density are the chip's (integration notes).
- The routed equivalence rule's passing case for a listed open proof
  (`route_equiv`) is exercised by no test: the small design gives no such
  proof, and the full design's proof passes.
- The power grid stage's check for loose pads on the trunk layers was
  seen to fail once on a changed copy of the stage (runs/trunk_taper.rst)
  and has no test in `make test-checks`, since it needs a built design.

- The sustained bench runs seeds 1, 3, 4 and 5 at 96 tracker entries and
  1 to 4 at 32. Seed 2 at 96 and seed 6 at 32 end with the `workload`
  run's own failure that five units were never in assembly at once,
  since the mended fetch completes units sooner. The bench shows the
  rate on the traffic of eight seeds, and proves it for no other. In
  sign-off's `workload` run, five or more units were in assembly for 53
  cycles, so that run's check of a shared bank has little margin left.
- The host stream's cycle bound is now 2,049 N + 2,326 cycles by
  derivation (plan, *Host stream order*), while the `slow_host` run of
  the locked testbench still checks the older 2,049 N + 2,576.
- The worst cases of the interface's bounds on `ERROR` bit 6 from a
  buffer sector (8 cycles), bit 8 (9) and bit 9 (4) were reached only in
  simulations of the fetch, media path and splice alone; runs of the
  whole design reached 7, 4 and 2. The bounds of bit 6 from media and of
  bit 8 rest on a proof about a copy of the media path with observation
  outputs added, under partner rules looser than the ports'. None of
  these probes is in the repository.
- The interface's definition of an uncontended descriptor now excludes
  updates in the four cycles before acceptance, a case found by reading
  the RTL and not run in simulation.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the verification trace
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/pin_order.rst](doc/pin_order.rst): the pin order, generated from the final DEF
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
- [tools/README.rst](tools/README.rst): the tools, their versions and which runs each step
