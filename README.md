# Ornans-RRD

Ornans-RRD is the read redirector of an automotive SSD controller. It splits
host reads into 4-KB map units, looks each unit up in a four-way index of the
open-write buffer and a 32-entry table of writes still landing, reads fresh
sectors from the buffer manager and stale ones from flash, checks every
sector's CRC-16 guard, assembles the units in eight SRAMs and streams them to
host DMA, with completions in submission order per queue. It is one flat
block on IHP SG13G2 with twelve 512x64 SRAMs, closed at 130 MHz at the slow
corner with a long-life grade (6% end-of-life late derate, 0.8 ns data and
0.35 ns clock transition, double-width clock trunks).

![Routed design, run clean-4](runs/routed.png)

**Status: signed off (SIGNOFF PASS).** `make signoff` on a clean clone of
commit f6861bc (run clean-4, runs/README.rst), which rebuilt the layout
from synthesis to GDS at eight threads, ended its whole sign-off run with
`SIGNOFF PASS rrd: 30 passed; not applicable: frozen, rebuilt, levels,
faults`. An earlier clean clone of the same commit (run clean-3) built
the same final DEF, by checksum, and its sign-off run read the same
figures and ended `SIGNOFF PASS rrd: 29 passed`, with the lock check not
applicable there because that clone stood elsewhere. The flow of that
layout is that of commit 2fe3e40; the commits after it change documents
and runs/ only. signoff/pending is empty. The project's own trunk audit
fails (see the open items), so `make signoff` as a whole exits non-zero,
while its scan shift and four-state reset simulations pass.

**RTL freeze** is declared at commit 39f2af5, the last commit that changed
rtl/. The outline is fixed with it (2,880.48 x 2,075.22 um), and the
floorplan check holds the die to it. An RTL change
now needs a reason from a report, a review or a failing test. At the
routed standard-cell area of clean-4 (2,449,721 um2, fill left out), 66%
of the core less the SRAMs at 1.4:1 gives a core of 2,778.1 x 1,984.4 um
and, with the same margins, a die of 2,848.2 x 2,052.4 um; the fixed
outline holds the cells at 63.8%.

## Targets and results

Figures come from run clean-4, judged by the whole sign-off run
(`make signoff`) of a clean clone of commit f6861bc; clean-3 read the same.
Flow figures are the flow's own after the ECO stage of the same run.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode and corner | >= 0 | +0.204 ns worst (shift, slow), +0.488 ns in function mode; 42 of 42 slack items pass | clean-4, sign-off |
| hold, every mode and corner | >= 0 | +0.048 ns worst (fast) | clean-4, sign-off |
| setup and hold after the ECO stage, flow's extraction | >= 0 | +0.398 ns slow, +0.021 ns hold fast | clean-4 |
| clock pin slew, typical corner | at most 0.15 ns | 0.125 ns worst of 23,127 pins | clean-4, sign-off |
| data transition | at most 0.8 ns | 0.766 ns worst, slow corner | clean-4, sign-off |
| worst clock transition, slow corner | at most 0.35 ns | 0.248 ns (flow), 0.193 ns (trunk audit) | clean-4 |
| SRAM clock lead, slow corner | 0.8 to 1.0 ns | 0.838 to 1.052 ns (flow) | clean-4 |
| router violations, opens, shorts, antenna | 0 | 0 violations, 0 opens, 0 shorts, 0 antenna nets | clean-4, sign-off |
| DRC, LVS | clean | DRC clean (862 rules; density not checked, per its note), LVS clean with the SRAMs as the kit's black boxes | clean-4, sign-off |
| IR drop per rail | at most 3% | VDD 1.78 mV (0.15%), VSS 1.12 mV (0.09%) | clean-4, sign-off |
| power, typical corner, workload | | 100.9 mW | clean-4, sign-off |
| testbench on layout, coverage, mutants | | bench 16 of 16 and gatesim 24 of 24 pass; 99.65% of lines and 99.55% of branches; 28 of 30 mutants (93%) and 20 of 20 control mutants | clean-4, sign-off |
| routed equivalence in CI | proved | EQUIVALENT, with the 2,422 clock gate copies merged onto their gates | rt-22, ci-3 |
| instances | about 95,000 | 109,906 without fill, 2,595 of them hold cells | clean-4 |
| standard-cell area, utilization | 66% of the core less the SRAMs | 2.450 mm2, 63.8% | clean-4 |
| trunk audit | pass | FAIL, 318 segments under double width on 82 of 4,158 trunk nets, none off Metal4 and Metal5 | clean-4, make signoff |
| scan shift, four-state reset | pass | SCAN SHIFT PASS, XSIM PASS (RTL and layout netlist) | clean-4, make signoff |
| SIGNOFF PASS | | SIGNOFF PASS, 30 checks passed, 4 not applicable | clean-4, sign-off |

## Building and testing

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, KLayout's
Python module for the GDS merge, Verilator, and IHP SG13G2 in `$PDK_ROOT`.
`make model` also needs the Debian package rumur.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs, in order: `signoff lock`; the sign-off function checks
(lock, design, bench, mutants); the tests of the project's own checks;
synthesis; the flow to detailed placement; the constraint check;
`signoff run --early` on the placed DEF; the floorplan check; the clock
tree, global and detailed routing and the ECO stage; the route check,
which fails on an unrouted net, a router violation, an antenna or a
negative slack of the ECO stage that signoff/pending does not list; and
the equivalence proof of the ECO netlist against the RTL, with each clock
gate copy merged onto its gate first (scripts/merge_gate_copies.py). A
proof that does not end passes only where signoff/pending lists
`route_equiv`, and a difference never does. On a clean
clone of commit 6cc1ed5 with an empty HOME this passed in 20 minutes,
mutants included (run ci-3), within the 30 minutes aimed at, while other
runs shared the machine. Its route check read the same figures as the ECO stage of clean-4: no
router violation or antenna, setup +0.398 ns slow, hold +0.139 and
+0.021 ns, and its routed proof ended EQUIVALENT (exit 0).

`make signoff` rebuilds everything from a clean checkout to the GDS,
regenerates the IR feed points from the final DEF, and runs the sign-off
command, the trunk audit, the scan shift simulation (`make scan-sim`) and
the four-state reset simulation (`make xsim`). Other targets: `make synth`,
the stage targets from `make floorplan` to `make final` and `make gds`,
`make views` for the hand-off views, `make equiv` and `make equiv-routed`,
and `make model` for the protocol models (outside CI).

## Open items

- The trunk audit fails: 318 wire segments of 82 of the 4,158 trunk nets
  are at single width on Metal4 or Metal5, most of them under 5 um long
  and more than 20 um from any pin of their net, already in the detailed
  route before the ECO stage (run rt-22). None is off Metal4 and Metal5.
  313 of them lie on segments that the router itself writes as TAPER in
  the routed DEF of clean-4, the pin access taper of the double-width
  rule, which it carries up to Metal5 and along it; the other five are
  slivers 0.02 to 0.10 um wide. The audit counts pin access only within
  5 um of a pin and is left so.
- The SRAM clock lead reaches 1.052 ns at the slow corner on the flow's
  extraction, over the plan's 0.8 to 1.0 ns; every slack item passes.
- Instances: 109,906 against about 95,000, 2,595 of them hold cells.
- The host stream serves ready assembly slots in no age order, two
  mutants of the draw survive (runs/mutant_survivors.rst), and the locked
  limits plan 190,000 cells against the requirements' 95,000.
- The routed equivalence rule's one passing case for a listed miss (a
  proof that does not end, listed as `route_equiv`) is exercised by no
  test: the small design gives no such proof, and the full design's proof
  now passes. Its test covers the failing cases and the stale row.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
