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

![Routed design, run sp-13, the release 1.3 candidate](runs/routed.png)

**Status: release 1.2 is the signed-off release; release 1.3 is not out,
and its candidate layout passed a whole sign-off run.** Release 1.3
holds every pin at release 1.2's place, puts the scan chains on release
1.2's port pairs (the APB chain on pair 13), and carries 108 groups of
spare cells for metal-only fixes, with a metal-only ECO stage tried on a
function-neutral patch; RTL, testbench and locked limits are unchanged
(runs/spare_cells.rst). The flow of this commit builds run sp-13's layout
(CI run ci-12 on commit 7957baa built the same ECO netlist, by checksum):
utilization 65.88% of the core less the SRAMs (at most 66%; release 1.2
64.50%), and in sp-13's whole sign-off run with `--record` power
85.74 mW on the workload at the typical corner (at most 86.0 mW; release
1.2 84.38 mW; clock 18.87 mW), setup +0.459 ns and hold +0.080 ns
(release 1.0's floors +0.233 and +0.047 ns; release 1.2 +0.249 and
+0.067 ns), IR drop 0.082%, DRC clean with the kit's extra decks, and
`SIGNOFF PASS rrd: 30 passed; not applicable: rebuilt, levels, faults,
record` without the release bars. The trunk audit, the spare check, the scan shift simulation and
both four-state reset simulations passed on the same layout in the first
release run, rel-5, which then stopped: sign-off refuses `--release`
together with `--record` ("CI and releases compare figures with the
record; write it in a run of your own"), so the record must come first
from a run of its own, as for release 1.2. sp-13's `--record` run wrote
runs/signoff.csv, now committed. The release run
itself, `make signoff SIGNOFF_ARGS=--release` on a clean clone, is the
one step left (open items).

**Status: signed off, release 1.2.** `make signoff SIGNOFF_ARGS=--release`
on a clean clone of commit 1a76d91 beside the project's folder, with an
empty build folder (run rel-4, runs/power_recovery.rst), exited 0 after
73 minutes: the sign-off run ended `SIGNOFF PASS rrd: 30 passed; not
applicable: frozen, rebuilt, levels, faults` with the release bars
(`"release": true`) and the locked limits, the outline goal included;
the trunk audit passed on all 4,189 trunk nets and reported a worst clock
transition of 0.306 ns; the scan shift simulation and the four-state
reset simulation passed. signoff/pending is empty. Release 1.2 draws
84.4 mW on the workload at the typical corner, 18.0% below release 1.1's
102.9 mW.

Which verdict line a checkout gives depends on the customer's locked
limits. The sign-off command's lock check compares the project's copy of
the limits, and of the testbench and reference model, with the locked
originals, which it looks for beside the checkout (`signoff help`,
*lock*). Where they are installed there, the line reads `30 passed; not
applicable: frozen, rebuilt, levels, faults`, as in rel-4. Where they are
not, as in a fresh checkout elsewhere, the lock check has nothing to
compare and the line reads `29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`, with every figure the same; `make signoff`
still exits 0 when all else passes.

**RTL freeze** is declared at commit 39f2af5, and the outline is fixed
with it (2,880.48 x 2,075.22 um, now a goal of the locked limits). Two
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

The size target is the specification's estimate of about 95,000
instances, which the plan corrects to the measured size (plan, Size). The
locked limit of 190,000 cells is a ceiling on synthesized cells, about
twice the estimate, that catches a runaway netlist; synthesis gives
76,462.

## Releases

Release 1.3 is not out (status above, open items). The commits after
1a76d91 hold its work: the held pins and fixed scan port pairs, the spare
cell groups with their check and list, the metal-only ECO stage with its
trial patch, the spare gates hung from the free-running clock trees
instead of the tree builder's own leaves, the tracker fence at 69%, the
ECO stage's setup margin, the trunk audit's reading of slot patches, the
design review of the spare plan (rows E1 to E10), of release 1.2 (N1 to
N3) and of the spare layouts (W1 to W4), and the power records written
again with paths inside the checkout. Commit 7957baa is the release
candidate: its flow builds sp-13's layout, and the commits after it
change documents, runs/ and the record only. The runs are recorded in
runs/spare_cells.rst.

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

Figures come from run rel-4, `make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit 1a76d91, unless the run column names another;
rel-3 on commit 0f53dbc gave the same figures.
Flow figures are the flow's own after the ECO stage of the same layout,
whose final DEF equals that of runs p-3 and rel-2 by checksum. The last
column gives release 1.1's figure (rel-1).

| target | specification | measured | run | release 1.1 |
|---|---|---|---|---|
| power, typical corner, workload | at most 92.6 mW for release 1.2, 10% below release 1.1 | 84.379 mW (-18.0%) | rel-4, sign-off | 102.945 mW |
| clock power (`clock_power_mw`) | | 17.790 mW | rel-4, sign-off | 31.604 mW |
| sequential power (`sequential_power_mw`) | | 31.321 mW | rel-4, sign-off | 34.971 mW |
| workload energy (`workload_energy_nj`) | | 66,847 nJ | rel-4, sign-off | 81,556 nJ |
| setup, every mode and corner | >= 0, and at least release 1.0's +0.233 ns | +0.249 ns worst (function, slow); shift +3.801 ns; 42 of 42 slack items pass | rel-4, sign-off | +0.384 ns |
| hold, every mode and corner | >= 0, and at least release 1.0's +0.047 ns | +0.067 ns worst (fast) | rel-4, sign-off | +0.059 ns |
| setup and hold after the ECO stage, flow's extraction | >= 0 | +0.105 ns slow, hold +0.191 ns slow and +0.050 ns fast | rel-4 | +0.291, +0.166, +0.051 ns |
| clock pin slew, typical corner | at most 0.15 ns | 128.5 ps worst of 23,212 pins | rel-4, sign-off | 126.6 ps |
| data transition | at most 0.8 ns | 0.756 ns worst, slow corner | rel-4, sign-off | 0.781 ns |
| worst clock transition, slow corner | at most 0.35 ns | 0.306 ns at `cts_gate353111/A` in the trunk audit | rel-4 | 0.254 ns |
| SRAM clock lead, slow corner | 0.7 to 1.2 ns, derived from the routed SRAM slacks (plan, SRAM timing) | 0.915 to 1.045 ns (flow) | rel-4 | 0.823 to 1.011 ns |
| router violations, opens, shorts, antenna | 0 | 0 violations, 0 opens of 115,084 nets, 0 shorts, 0 antenna violations | rel-4, sign-off | 0 |
| DRC, LVS | clean | DRC clean on 590 KLayout rules (the kit's extra rules and density not run, per its notes), LVS clean with the SRAMs as the kit's black boxes | rel-4, sign-off | clean |
| IR drop per rail | at most 3% | 0.885 mV (0.074%) worst rail, from the same 1,120 feed points a rail | rel-4, sign-off | 2.17 mV (0.181%) |
| testbench, coverage, mutants | not below release 1.1 | bench 16 of 16 and gatesim 24 of 24 pass; 100% of lines and 99.78% of branches; 28 of 30 mutants (93%) and 19 of 20 control mutants; control mutant 95 is killed by the directed bench of the tracker's links outside sign-off (open items) | rel-4, sign-off | 28 of 30, 20 of 20 |
| host stream wait of a ready unit | at most 8 other units begin first, and at most 2,049 N + 2,576 cycles (interface, host stream) | units checked in every run, cycles in every `slow_host` run; all pass (runs/host_wait_bound.rst) | rel-4, sign-off bench | the same |
| routed equivalence in CI | proved | EQUIVALENT, with 2,348 clock gate copies merged onto their gates in rounds | ci-8 | EQUIVALENT, 2,354 copies |
| instances | about 95,000, an estimate the plan corrects to the measured size | 112,352 without fill (23,212 registers, 5,797 clock tree cells, 2,559 clock gates and copies, 4,277 hold cells, 4,955 ties); 76,462 cells after synthesis against the locked ceiling of 190,000 | rel-4 | 112,830 |
| standard-cell area, utilization | 66% of the core less the SRAMs | 2.477 mm2, 64.5% | rel-4 | 2.491 mm2, 64.9% |
| die area | at most 5,977,700 um2 (outline fixed at RTL freeze) | 5,977,630 um2 (2,880.48 x 2,075.22 um) | rel-4, sign-off | the same |
| trunk audit | pass | PASS: 71,138 segments on 4,189 trunk nets, none under double width on Metal4 and Metal5 or off those layers beyond the 5 um pin-access reach | rel-4, make signoff | PASS, 4,158 nets |
| scan shift, four-state reset | pass | SCAN SHIFT PASS, XSIM PASS (RTL and layout netlist) | rel-4, make signoff | the same |
| hand-off views | built and checked | passed: models at most 39.6 ps below the flat block (slow corner, setup to `hs_tdata[4]`) and 0.2 ps above it, at 1,776 slacks a corner; `clk` insertion delay 2.129, 1.302 and 0.891 ns; pin order regenerated (889 pins moved along their edges) | rel-4, make views | 32.2 ps, <0.05 ps |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable | rel-4, sign-off | the same |

What the power recovery cost against release 1.1: setup fell from
+0.384 to +0.249 ns at sign-off, 16 ps over release 1.0's floor, on an
input path from `hs_tready` to a register on an early leaf, since the
mean clock arrival that the port budgets count from moved 25 ps later
(2.162 ns at the slow corner); the worst clock transition rose from 0.254
to 0.306 ns, at a gate's buffer, under the limit of 0.35 ns; the clock
pin slew rose by 1.9 ps; one control mutant more survives (open items);
the trunk nets rose by 31; and the flow placed 889 of the 965 pins
elsewhere on their edges, so the chip takes release 1.2's pin order, and
the APB scan chain moved from chain 15 to chain 13. Hold, the data transition, the IR drop, the
cell area (-0.6%), the wire length (-4.9%) and the hold cells (-24)
improved.

## Exit criteria

| exit criterion of the specification | result | run |
|---|---|---|
| The grade set-up rebuilds from the installed kit and only tightens its limits | passes its test (tests/grade_setup_test.sh, among the checks' tests of `make ci`), and built `build/grade` for rel-4 | ci-8, rel-4 |
| SIGNOFF PASS with the derate and transition limits applied | SIGNOFF PASS with `--release`, 42 of 42 slack items and 19 of 19 electrical items under the grade's derates and transition limits | rel-4 |
| The trunk audit passes and reports the worst clock transition | PASS, worst clock transition 0.306 ns | rel-4 |

## Building and testing

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, KLayout's
Python module for the GDS merge, Verilator, SymbiYosys with ABC for the
proof of one mutant, and IHP SG13G2 in `$PDK_ROOT`. `make model` also
needs the Debian package rumur.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs, in order: `signoff lock`; the sign-off function checks
(lock, design, bench, mutants); the index fault bench (`make
bench-index-fault`, a unit valid in two ways of its set); the directed
bench of the tracker's queue links (`make bench-tracker-links`, on the
RTL and on a copy with control mutant 95, which it must fail); the tests of the
project's own checks; synthesis; the flow to detailed placement; the
constraint check; `signoff run --early` on the placed DEF; the floorplan
check; the clock tree, global and detailed routing and the ECO stage; the
route check, which fails on an unrouted net, a router violation, an
antenna or a negative slack of the ECO stage, and on a trunk net left
narrow or a clock transition over the grade's limit that the trunk audit
finds in a DEF of that stage, where signoff/pending does not list it;
the spare check on that DEF (`make check-spares`, below); the spare ECO
stage's refusal of four bad patches on the routed database
(`make test-spare-eco`); sign-off's frozen check of pins, pin order and
outline against release 1.2's layout, on the ECO stage's DEF;
and the equivalence proof of the ECO netlist against the RTL, with each
clock gate copy merged onto its gate first
(scripts/merge_gate_copies.py). A proof that does not end passes only
where signoff/pending lists `route_equiv`, and a difference never does.
On a clean clone of commit 7957baa, whose flow builds sp-13's layout,
with an empty HOME, `.ci/run` passed in 60 minutes (run ci-12, beside a
sign-off run of sp-13 at a lower priority): its route check read setup
+0.347 ns slow, hold +0.133 and +0.055 ns, no router violation, unrouted
net or antenna, no narrow trunk net and a worst clock transition of
0.258 ns; the spare check passed (worst register 135.5 um from a group),
the spare ECO stage refused its four bad patches, sign-off's frozen check
passed 3 of 3, and the routed proof ended EQUIVALENT (exit 0) with 2,393
clock gate copies merged and the spare cells in the netlist. Its ECO
netlist equals sp-13's by checksum. ci-11, on commit 82e6821, passed in
73 minutes; ci-10, on commit 5f0486d, failed after 86 minutes in the
test of the spare ECO stage, which let a patch move a spare gate's clock
off a leaf net that drove only that gate, and ci-9, on commit 9b869ad,
failed after 31 minutes in the tests of the project's checks (the
floorplan check's test settings lacked the spare prefix, and the views
check's test cases a spare list); both were fixed (runs/README.rst). The
routed proof of commit 32ae081 had stopped on the spare buffers, whose
outputs are open, before the gate copy merge passed over them.
On a clean clone of the release commit 1a76d91 with an
empty HOME, `.ci/run` passed in 58 minutes (run ci-8), at a lower priority beside
the release run rel-4 on the same machine. On a clean clone of commit
a1f201b, whose flow and RTL are release 1.2's, it passed in 35 minutes
(ci-7), and on release 1.1's flow in 34 (ci-6). ci-8's route check read
the same ECO stage as the release runs (the ECO netlist equals rel-4's
by checksum): setup +0.105 ns, hold +0.191 and +0.050 ns, no router
violation, unrouted net or antenna, no trunk net left narrow and a worst
clock transition of 0.306 ns; the directed bench of the tracker's links
passed on the RTL and failed on control mutant 95 as it must; its routed
proof ended EQUIVALENT (exit 0) with 2,348 clock gate copies merged.

`make signoff` rebuilds everything from a clean checkout to the GDS,
regenerates the IR feed points from the final DEF, and runs the sign-off
command, the trunk audit, the spare check, the scan shift simulation
(`make scan-sim`) and the four-state reset simulation (`make xsim`).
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

- Release 1.3's release run. The candidate (commit 7957baa, layout of
  sp-13) has passed every check of sign-off that has run on it, in sp-13's
  `--record` run and in rel-5's project checks, but `make signoff
  SIGNOFF_ARGS=--release` on a clean clone has not been run to its end:
  rel-5 asked for `--record` in the same run, which the sign-off command
  refuses. sp-13's own `--record` run then ended SIGNOFF PASS (without
  the release bars) and its figures are committed in runs/signoff.csv;
  what is left is the release run on a clean clone of the commit that
  holds them, about two hours on this machine with the DRC's extra decks,
  and the README's release lines.
- The trial patch's sign-off (eco-4, on sp-13's layout) passed frozen
  (base layers, pins, outline), routing, antenna, LVS, equivalence, RTL
  and slack, and the trunk audit passed on its DEF; its DRC was stopped
  unfinished, so DRC of a patched layout has not been seen to pass
  (eco-2 on sp-3 did not finish its DRC either).
- Utilization stands at 65.88%, under the 66% bar by 0.12 points, with
  little room for a later fix that adds cells: the spare groups and the
  design's growth around them (more gate copies and hold cells) took the
  core from release 1.2's 64.50%. Release 1.3's own runs show how narrow
  the flow's margins are: every layout from sp-7 to sp-11 ended under
  release 1.0's setup floor on paths inside the tracker, and the ECO
  stage's setup margin of 0.25 ns reached the floor on one layout (sp-13)
  and made two others worse (sp-12 at -2.237 ns, sp-14 at -0.709 ns):
  later rounds give weak drivers buffers that legalization puts far from
  them in the full tracker fence (design review, W3). A layout from any
  other placement needs its figures read before a release.
- The trunk mend still counts a router's patch that fills the slot
  between two wide wires of a trunk net as narrow, and routes such a net
  again to the same patch (sp-13: one net, four rounds), so the flow's
  log names one narrow trunk net where the trunk audit passes (design
  review, W4).
- Power is 85.74 mW against the 86.0 mW allowed: 1.36 mW over release
  1.2, of which 0.21 mW are the spare gates' clock pins, 0.45 mW hold
  cells, 0.23 mW clock pads and 0.40 mW the tree builder's buffers
  (runs record *Release 1.3: held pins, fixed scan ports and spare cells*,
  sp-13).
- A spare group has no tie-high cell (a constant 1 takes a spare
  inverter) and the spare flops are in the core clock domain only, so a
  fix in the APB domain has spare logic but no spare register.
- Survivors 6 and 7 of the mutants check remain in its report. Survivor 6
  is killed by the index fault bench, which sign-off's bench cannot hold
  because it reaches inside the design, and survivor 7 is proved
  equivalent from reset by `tests/mutant7_proof/run.sh` (415 s on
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
- Control mutant 95 (`rtl/rrd_tracker.sv`: `link_write` stuck at 1)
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
- Release 1.2's setup is +0.249 ns at sign-off, 16 ps over release 1.0's
  floor of +0.233 ns and 0.135 ns under release 1.1's. A setup margin of
  0.2 ns in the ECO stage gained 0.065 ns in the flow but left a trunk net
  narrow after the mend (run p-4), and was taken out.
- The next power step is not in the release. Flops that no gate covers
  still take 36.1 mW with their share of the tree (4,643 flops, power
  record of rel-3). Nine RTL gates over 1,427 of them (run p-5) passed the
  bench and the synthesized proof, but the clock tree stage copied each
  new gate by tap and made 400 more trunk nets: the first global route
  had 616 gcell edges over (p-1: 56), and after global routing the worst
  clock transition reached 0.381 ns at a rib and setup -0.699 ns, so the
  run was stopped (runs/power_recovery.rst, *Release 1.2*). Such gates need
  a copy rule of their own, with their nets on the leaf rule. The gates
  are kept on the branch `register-gating`, outside the release.
- The trunk audit passes only with the trunk mend, which rerouted 5 to 16
  narrow trunk nets in one to three rounds in the runs so far (g-2, g-4,
  rel-1, rel-3); the router itself still leaves narrow segments in the
  tracker's fence, where every Metal5 track is in use. The route check
  after the ECO stage now fails on what the mend leaves (run p-4 would
  have failed it).
- Sign-off's bench starts every run from zeros. The reset runs start from
  a random state in `make bench` and in gatesim only.
- CI took 60 minutes on the current flow (ci-12, beside a sign-off run),
  against the 30 aimed at; 35 on release 1.2's flow alone (ci-7).
- The timing models carry no derate on clock to output, so the chip must
  derate the block with the grade (integration notes). The views check
  compares outputs at a 10 fF load and an ideal input slew only.
- The DRC run of the release left the kit's extra rules and metal density
  unchecked, per the sign-off command's notes; fill and density are the
  chip's (integration notes).
- The routed equivalence rule's passing case for a listed open proof
  (`route_equiv`) is exercised by no test: the small design gives no such
  proof, and the full design's proof passes.
- The power grid stage's check for loose pads on the trunk layers was
  seen to fail once on a changed copy of the stage (runs/trunk_taper.rst)
  and has no test in `make test-checks`, since it needs a built design.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the verification trace
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/pin_order.rst](doc/pin_order.rst): the pin order, generated from the final DEF
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
- [tools/README.rst](tools/README.rst): the tools, their versions and which runs each step
