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

![Routed design, run close-3](runs/routed.png)

**Status: not signed off.** The sign-off command passes: `make signoff
SIGNOFF_ARGS=--release` on a clean clone of commit faedd83 (run close-3,
runs/README.rst) ended its whole sign-off run with `SIGNOFF PASS rrd: 30
passed; not applicable: frozen, rebuilt, levels, faults`, with the
release bars and the locked limits, the outline goal included. The scan
shift simulation and the four-state reset simulation of the same run
pass. The project's own trunk audit fails on 167 tapered trunk segments,
which three well-founded attempts have not closed (open items), so `make
signoff` exits non-zero and the design is not signed off by the
specification's rule. signoff/pending lists that miss alone, as
`trunk_audit`.

**RTL freeze** is declared at commit 39f2af5, and the outline is fixed
with it (2,880.48 x 2,075.22 um, now a goal of the locked limits). One RTL
change followed, with its reason: a layout run found a ready unit that
waited about 75,000 cycles for the host stream, so ready units are now
served oldest first, with at most 8 other units beginning ahead of one
(interface note, host stream; design review row L1). The size target is
the specification's estimate of about 95,000 instances, which the plan
corrects to the measured 111,853 (plan, Size). The locked limit of
190,000 cells is a ceiling on synthesized cells, about twice the
estimate, that catches a runaway netlist; synthesis gives 76,284.

## Release 1.0

Release 1.0 is commit faedd83, the commit of run close-3, whose sign-off
run is the release run (`signoff run signoff/rrd.toml --release`, called
by `make signoff SIGNOFF_ARGS=--release`): SIGNOFF PASS, with
`"release": true` in its report. It goes out not signed off, with the
trunk audit's miss listed, as the specification allows once three
attempts have missed a target. The hand-off views below were built by
`make views` from the routed database of close-3 and passed their check.
CI passed on commit 31222ff (run ci-4) and on the release commit faedd83 (run ci-5). The commits after
faedd83 change documents and runs/ only. The release record is
runs/signoff_close.rst.

## Targets and results

Figures come from run close-3, `make signoff SIGNOFF_ARGS=--release` on a
clean clone of commit faedd83 beside the project's folder, unless the
run column names another. Flow figures are the flow's own after the ECO
stage of the same layout.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode and corner | >= 0 | +0.233 ns worst (function, slow); shift +3.750 ns; 42 of 42 slack items pass | close-3, sign-off |
| hold, every mode and corner | >= 0 | +0.047 ns worst (fast) | close-3, sign-off |
| setup and hold after the ECO stage, flow's extraction | >= 0 | +0.176 ns slow, hold +0.130 ns slow and +0.012 ns fast | close-3 |
| clock pin slew, typical corner | at most 0.15 ns | 128.6 ps worst of 23,212 pins | close-3, sign-off |
| data transition | at most 0.8 ns | 0.770 ns worst, slow corner | close-3, sign-off |
| worst clock transition, slow corner | at most 0.35 ns | 0.263 ns at `cts_root362077/A`, the same in the trunk audit and the flow | close-3 |
| SRAM clock lead, slow corner | 0.7 to 1.2 ns, derived again from the routed SRAM slacks (plan, SRAM timing) | 0.831 to 1.030 ns (flow) | close-3 |
| router violations, opens, shorts, antenna | 0 | 0 violations, 0 opens of 114,434 nets, 0 shorts, 0 antenna violations | close-3, sign-off |
| DRC, LVS | clean | DRC clean on 590 KLayout rules (the kit's extra rules and density not run, per its notes), LVS clean with the SRAMs as the kit's black boxes | close-3, sign-off |
| IR drop per rail | at most 3% | VDD 2.01 mV (0.17%), VSS 1.90 mV (0.16%) | close-3, sign-off |
| power, typical corner, workload | | 102.7 mW (clock 32.1 mW, SRAMs 27.3 mW) | close-3, sign-off |
| testbench, coverage, mutants | | bench 16 of 16 and gatesim 24 of 24 pass; 100% of lines and 99.78% of branches; 28 of 30 mutants (93%) and 20 of 20 control mutants | close-3, sign-off |
| host stream wait of a ready unit | at most 8 other units begin first (interface, host stream) | bound checked in every run, which all pass; 7 at most in `slow_host` (runs/host_wait_bound.rst) | close-3, sign-off bench |
| host stream wait in cycles | at most 2,049 N + 2,576 for a host ready once in N cycles (interface, host stream) | checked for every unit of `slow_host`, which all pass; seed 1 in the simulator gives 6,633 cycles at worst, at N = 8 against 18,968, and a least margin of 4,015 cycles, at N = 1 (runs/host_wait_bound.rst) | `make bench` |
| routed equivalence in CI | proved | EQUIVALENT, with the clock gate copies merged onto their gates | ci-5 |
| instances | about 95,000, an estimate the plan corrects to the measured size | 111,853 without fill (23,212 registers, 5,910 clock tree cells, 2,555 clock gates, 3,469 hold cells, 4,953 ties); 76,284 cells after synthesis against the locked ceiling of 190,000 | close-3 |
| standard-cell area, utilization | 66% of the core less the SRAMs | 2.475 mm2, 64.5% | close-3 |
| die area | at most 5,977,700 um2 (outline fixed at RTL freeze) | 5,977,630 um2 (2,880.48 x 2,075.22 um) | close-3, sign-off |
| trunk audit | pass | FAIL, 167 of 75,610 segments under double width on 46 of 4,182 trunk nets, none off Metal4 and Metal5 | close-3, make signoff |
| scan shift, four-state reset | pass | SCAN SHIFT PASS, XSIM PASS (RTL and layout netlist) | close-3, make signoff |
| hand-off views | built and checked | every view present, models within 35.5 ps below and 0.2 ps above the flat block at 1,776 port slacks a corner, nothing on TopMetal2 | close-3, make views |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks passed, 4 not applicable | close-3, sign-off |

## Exit criteria

| exit criterion of the specification | result | run |
|---|---|---|
| The grade set-up rebuilds from the installed kit and only tightens its limits | passes its test (tests/grade_setup_test.sh, among the checks' tests of `make ci`), and built `build/grade` for close-3 | ci-5, close-3 |
| SIGNOFF PASS with the derate and transition limits applied | SIGNOFF PASS with `--release`, 42 of 42 slack items and 19 of 19 electrical items under the grade's derates and transition limits | close-3 |
| The trunk audit passes and reports the worst clock transition | FAIL on 167 segments (open items); it reports 0.263 ns, as the flow does | close-3 |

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
antenna or a negative slack of the ECO stage that signoff/pending does not
list; and the equivalence proof of the ECO netlist against the RTL, with
each clock gate copy merged onto its gate first
(scripts/merge_gate_copies.py). A proof that does not end passes only
where signoff/pending lists `route_equiv`, and a difference never does.
On a clean clone of the release commit faedd83 with an empty HOME,
`.ci/run` passed in 39 minutes (run ci-5), and on commit 31222ff in 35
(run ci-4). Both are over the 30 minutes aimed at, on a machine that other
layout and sign-off runs shared (ci-5 ran at a lower priority beside the
sign-off run of close-3). ci-5's route check read the ECO stage of close-3
exactly (the same ECO netlist by checksum: setup +0.176 ns, hold +0.130
and +0.012 ns, no router violation or antenna), and its routed proof ended
EQUIVALENT (exit 0).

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

- **Trunk audit: FAIL.** 167 of 75,610 trunk wire segments on 46 of the
  4,182 trunk nets are at single width on Metal4 or Metal5 (close-3);
  none is off those layers. The router writes them as TAPER where it
  cannot hold the trunk rule's spacing beside the core grid's via stacks,
  which leave a pad on Metal4 and Metal5 at every rail. Three attempts:
  the kit's spacing for the trunk width (taken, 318 to 167), global
  routing on tracks (52 on clean-4's placement, but 22 router violations
  on the full flow, run cand-3, taken out), and straps on the trunk layers
  in place of the stacks (40 on clean-4's routes, not run through the
  flow or the IR check). The audit's pin-access reach of 5 um is left as
  it is (runs/trunk_taper.rst).
- Survivors 6 and 7 of the mutants check remain in its report. Survivor 6
  is killed by the index fault bench, which sign-off's bench cannot hold
  because it reaches inside the design, and survivor 7 is proved
  equivalent from reset by `tests/mutant7_proof/run.sh` (330 s), a proof
  that rests on choices both copies share (runs/mutant_survivors.rst).
- The two runs of test mode over traffic in flight (`core_reset_traffic`,
  once as first written and once held 3,000 cycles) are in `make bench`
  and `make bench-verilator` only, because sign-off's list is full at
  twelve runs. Gatesim, coverage and mutants do not run them
  (runs/test_mode_traffic.rst).
- Sign-off's bench starts every run from zeros. The reset runs start from
  a random state in `make bench` and in gatesim only.
- CI took 39 minutes on a shared machine (ci-5), over the 30 aimed at.
- The timing models carry no derate on clock to output, so the chip must
  derate the block with the grade (integration notes). The views check
  compares outputs at a 10 fF load and an ideal input slew only.
- The DRC run of the release left the kit's extra rules and metal density
  unchecked, per the sign-off command's notes; fill and density are the
  chip's (integration notes).
- The routed equivalence rule's passing case for a listed open proof
  (`route_equiv`) is exercised by no test: the small design gives no such
  proof, and the full design's proof passes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and the verification trace
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/pin_order.rst](doc/pin_order.rst): the pin order, generated from the final DEF
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
