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

![Routed design, run rel-1](runs/routed.png)

**Status: signed off, release 1.1.** `make signoff SIGNOFF_ARGS=--release`
on a clean clone of commit 68ba7a4 beside the project's folder, with an
empty build folder (run rel-1, runs/release_1_1.rst), exited 0 after 41
minutes: the sign-off run ended `SIGNOFF PASS rrd: 30 passed; not
applicable: frozen, rebuilt, levels, faults` with the release bars
(`"release": true`) and the locked limits, the outline goal included;
the trunk audit passed on all 4,158 trunk nets and reported a worst clock
transition of 0.254 ns; the scan shift simulation and the four-state
reset simulation passed. signoff/pending is empty.

Which verdict line a checkout gives depends on the customer's locked
limits. The sign-off command's lock check compares the project's copy of
the limits with the locked originals, which it looks for beside the
checkout (`signoff help`, *lock*). Where they are installed there, the
line reads `30 passed; not applicable: frozen, rebuilt, levels, faults`,
as in rel-1. Where they are not, as in a fresh checkout elsewhere, the
lock check has nothing to compare and the line reads `29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`, with every figure the
same; `make signoff` still exits 0 when all else passes.

**RTL freeze** is declared at commit 39f2af5, and the outline is fixed
with it (2,880.48 x 2,075.22 um, now a goal of the locked limits). One RTL
change followed, with its reason: a layout run found a ready unit that
waited about 75,000 cycles for the host stream, so ready units are now
served oldest first, with at most 8 other units beginning ahead of one
(interface note, host stream; design review row L1). Release 1.1 changes
no RTL. The size target is the specification's estimate of about 95,000
instances, which the plan corrects to the measured size (plan, Size). The
locked limit of 190,000 cells is a ceiling on synthesized cells, about
twice the estimate, that catches a runaway netlist; synthesis gives
76,284.

## Releases

Release 1.1 is commit 68ba7a4, the commit of run rel-1, whose sign-off
run is the release run (`signoff run signoff/rrd.toml --release`, called
by `make signoff SIGNOFF_ARGS=--release`). It changes the physical design
only: the power grid carries straps on Metal4 and Metal5 in place of
loose via pads there (plan, *Power grid*), the APB clock's root buffer
stands straight north of its pin, the ECO stage repairs hold to a margin
of 0.05 ns and buffers detours with several loads, and it ends with the
trunk mend, which routes each trunk net that the router left narrow again
ahead of the others (runs/trunk_taper.rst, *Release 1.1*). The hand-off
views were built by `make views` from the routed database of rel-1 and
passed their check. CI passed on commit e37fffd, whose flow is the
release's (run ci-6, 34 minutes). The commits after 68ba7a4 change
documents and runs/ only.

Release 1.0 was commit faedd83 (run close-3): SIGNOFF PASS with the
release bars, but its one miss was the trunk audit, which failed on 167
tapered segments on 46 trunk nets, so it went out not signed off
(runs/signoff_close.rst).

## Targets and results

Figures come from run rel-1, `make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit 68ba7a4, unless the run column names another.
Flow figures are the flow's own after the ECO stage of the same layout,
whose final DEF equals that of run g-4 by checksum. The last column gives
release 1.0's figure (close-3).

| target | specification | measured | run | release 1.0 |
|---|---|---|---|---|
| setup, every mode and corner | >= 0 | +0.384 ns worst (function, slow); shift +3.927 ns; 42 of 42 slack items pass | rel-1, sign-off | +0.233 ns |
| hold, every mode and corner | >= 0 | +0.059 ns worst (fast) | rel-1, sign-off | +0.047 ns |
| setup and hold after the ECO stage, flow's extraction | >= 0 | +0.291 ns slow, hold +0.166 ns slow and +0.051 ns fast | rel-1 | +0.176, +0.130, +0.012 ns |
| clock pin slew, typical corner | at most 0.15 ns | 126.6 ps worst of 23,212 pins | rel-1, sign-off | 128.6 ps |
| data transition | at most 0.8 ns | 0.781 ns worst, slow corner | rel-1, sign-off | 0.770 ns |
| worst clock transition, slow corner | at most 0.35 ns | 0.254 ns at `clkbuf_1_0__f_cts_tap338358/A`, the same in the trunk audit and the flow | rel-1 | 0.263 ns |
| SRAM clock lead, slow corner | 0.7 to 1.2 ns, derived from the routed SRAM slacks (plan, SRAM timing) | 0.823 to 1.011 ns (flow) | rel-1 | 0.831 to 1.030 ns |
| router violations, opens, shorts, antenna | 0 | 0 violations, 0 opens of 115,411 nets, 0 shorts, 0 antenna violations | rel-1, sign-off | 0 |
| DRC, LVS | clean | DRC clean on 590 KLayout rules (the kit's extra rules and density not run, per its notes), LVS clean with the SRAMs as the kit's black boxes | rel-1, sign-off | clean |
| IR drop per rail | at most 3% | VDD 2.17 mV (0.181%), VSS 2.17 mV (0.181%) | rel-1, sign-off | 0.17%, 0.16% |
| power, typical corner, workload | | 102.9 mW (clock 31.6 mW, SRAMs 27.3 mW) | rel-1, sign-off | 102.7 mW |
| testbench, coverage, mutants | | bench 16 of 16 and gatesim 24 of 24 pass; 100% of lines and 99.78% of branches; 28 of 30 mutants (93%) and 20 of 20 control mutants | rel-1, sign-off | the same |
| host stream wait of a ready unit | at most 8 other units begin first, and at most 2,049 N + 2,576 cycles (interface, host stream) | units checked in every run, cycles in every `slow_host` run; all pass (runs/host_wait_bound.rst) | rel-1, sign-off bench | units only |
| routed equivalence in CI | proved | EQUIVALENT, with 2,354 clock gate copies merged onto their gates | ci-6 | EQUIVALENT |
| instances | about 95,000, an estimate the plan corrects to the measured size | 112,830 without fill (23,212 registers, 5,870 clock tree cells, 2,562 clock gates, 4,301 hold cells, 4,954 ties); 76,284 cells after synthesis against the locked ceiling of 190,000 | rel-1 | 111,853 |
| standard-cell area, utilization | 66% of the core less the SRAMs | 2.491 mm2, 64.9% | rel-1 | 2.475 mm2, 64.5% |
| die area | at most 5,977,700 um2 (outline fixed at RTL freeze) | 5,977,630 um2 (2,880.48 x 2,075.22 um) | rel-1, sign-off | the same |
| trunk audit | pass | PASS: 71,272 segments on 4,158 trunk nets, none under double width on Metal4 and Metal5 or off those layers beyond the 5 um pin-access reach | rel-1, make signoff | FAIL, 167 segments on 46 nets |
| scan shift, four-state reset | pass | SCAN SHIFT PASS, XSIM PASS (RTL and layout netlist) | rel-1, make signoff | the same |
| hand-off views | built and checked | every view present, models within 32.2 ps below and under 0.05 ps above the flat block at 1,776 port slacks a corner, nothing on TopMetal2, pin order unchanged | rel-1, make views | 35.5 ps, 0.2 ps |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable | rel-1, sign-off | the same |

What the strap grid and the closure work cost against release 1.0: the IR
drop rose by 0.16 mV on VDD and 0.27 mV on VSS (0.181% against 0.17% and
0.16%), as the plan's estimate of about 0.13 mV for the longer path
through the straps had it; the ECO stage's hold margin and detour buffers
added 832 hold cells and 977 instances in all, 0.016 mm2 of cells
(+0.6%) and 0.2 mW of power; the worst data transition rose from 0.770
to 0.781 ns, under the limit of 0.8 ns. Setup, hold, the clock pin slew
and the worst clock transition all improved.

## Exit criteria

| exit criterion of the specification | result | run |
|---|---|---|
| The grade set-up rebuilds from the installed kit and only tightens its limits | passes its test (tests/grade_setup_test.sh, among the checks' tests of `make ci`), and built `build/grade` for rel-1 | ci-6, rel-1 |
| SIGNOFF PASS with the derate and transition limits applied | SIGNOFF PASS with `--release`, 42 of 42 slack items and 19 of 19 electrical items under the grade's derates and transition limits | rel-1 |
| The trunk audit passes and reports the worst clock transition | PASS, worst clock transition 0.254 ns, as the flow reads it | rel-1 |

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
bench-index-fault`, a unit valid in two ways of its set); the tests of the
project's own checks; synthesis; the flow to detailed placement; the
constraint check; `signoff run --early` on the placed DEF; the floorplan
check; the clock tree, global and detailed routing and the ECO stage; the
route check, which fails on an unrouted net, a router violation, an
antenna or a negative slack of the ECO stage, and on a trunk net left
narrow or a clock transition over the grade's limit that the trunk audit
finds in a DEF of that stage, where signoff/pending does not list it;
and the equivalence proof of the ECO netlist against the RTL, with each
clock gate copy merged onto its gate first
(scripts/merge_gate_copies.py). A proof that does not end passes only
where signoff/pending lists `route_equiv`, and a difference never does.
On a clean clone of commit e37fffd, whose flow is release 1.1's, with an
empty HOME, `.ci/run` passed in 34 minutes (run ci-6), beside the release
run and the record run on the same machine; on the release 1.0 commit
faedd83 it took 39 (ci-5). Both are over the 30 minutes aimed at. ci-6's
route check read the ECO stage of rel-1 exactly (setup +0.291 ns, hold
+0.166 and +0.051 ns, no router violation or antenna), and its routed
proof ended EQUIVALENT (exit 0).

`make signoff` rebuilds everything from a clean checkout to the GDS,
regenerates the IR feed points from the final DEF, and runs the sign-off
command, the trunk audit, the scan shift simulation (`make scan-sim`) and
the four-state reset simulation (`make xsim`). `SIGNOFF_ARGS=--release`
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

The grade set-up script is scripts/grade_setup.tcl, which writes the grade
into `build/grade` from the installed kit. The views check compares each
corner's model with the flat block's timing at 1,776 port slacks and fails
beyond 5 ps above or 50 ps below the flat figure (integration notes,
*Hand-off views*).

## Open items

- Survivors 6 and 7 of the mutants check remain in its report. Survivor 6
  is killed by the index fault bench, which sign-off's bench cannot hold
  because it reaches inside the design, and survivor 7 is proved
  equivalent from reset by `tests/mutant7_proof/run.sh` (330 s), a proof
  that rests on choices both copies share (runs/mutant_survivors.rst).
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
- The trunk audit passes only with the trunk mend, which rerouted 5 or 6
  narrow trunk nets in one to three rounds in the runs so far (g-2, g-4,
  rel-1); the router itself still leaves about ten narrow segments in the
  tracker's fence, where every Metal5 track is in use.
- Sign-off's bench starts every run from zeros. The reset runs start from
  a random state in `make bench` and in gatesim only.
- CI took 34 minutes (ci-6) on a shared machine, over the 30 aimed at.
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
