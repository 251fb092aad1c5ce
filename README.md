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

![Routed design, run clean-1](runs/routed.png)

**Status: not signed off.** The whole sign-off run of commit 703b37e
(run clean-2, runs/README.rst) ended SIGNOFF FAIL. Every slack item passes
in both modes at every corner, and DRC, LVS, antenna, routing, IR, power,
equivalence, the testbench on the layout netlist and coverage pass. Open
are five data pins over the 0.8 ns transition, one clock pin at 150.26 ps
against 150, and the record check, because runs/signoff.csv still holds
the figures of clean-1 and no `--record` run was made on clean-2. The
routed equivalence proof of CI ends inconclusive on the clock gate copies
and is a listed miss. The flow now uses the kit's cut resistance and the
sign-off corner capacitance in every stage, copies each clock gate for
every tap near its registers, and holds every trunk net to Metal4 and
Metal5.

**RTL freeze** is declared at commit 39f2af5, the last commit that changed
rtl/. The outline is fixed with it (2,880.48 x 2,075.22 um), and the
floorplan check holds the die to it. An RTL change
now needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run clean-2, the layout that the flow of commit 703b37e
built at eight threads, judged by the whole sign-off run of the same
commit (`make signoff`). Flow figures are its own after the ECO stage.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode and corner | >= 0 | +0.375 ns worst, 42 of 42 slack items pass | clean-2, sign-off |
| hold, every mode and corner | >= 0 | +0.033 ns worst | clean-2, sign-off |
| setup and hold after the ECO stage, flow's extraction | >= 0 | +0.301 ns slow, +0.020 ns hold fast | clean-2 |
| clock pin slew, typical corner | at most 0.15 ns | 0.150 ns on 1 of 23,127 pins (listed) | clean-2, sign-off |
| data transition | at most 0.8 ns | 5 pins over at the slow corner, worst 1.832 ns (listed) | clean-2, sign-off |
| router violations, opens, shorts, antenna | 0 | 0 | clean-2, sign-off |
| DRC, LVS | clean | clean, SRAMs as the kit's black boxes | clean-2, sign-off |
| IR, power, testbench on layout, coverage, mutants | | all pass | clean-2, sign-off |
| instances | about 95,000 | 110,403 without fill, 3,063 of them hold cells | clean-2 |
| trunk audit | pass | FAIL, 460 segments under double width, none off Metal4 and Metal5 | clean-2, make signoff |
| scan shift, four-state reset | pass | SCAN SHIFT PASS, XSIM PASS | clean-2, make signoff |
| routed equivalence in CI | proved | INCONCLUSIVE on the clock gate copies (listed) | rt-20 |
| SIGNOFF PASS | | SIGNOFF FAIL, record check only; clocks and electrical open | clean-2, sign-off |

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
the equivalence proof of the ECO netlist against the RTL. On a clean
clone of commit 74f30ca with an empty HOME this passed in 29 minutes,
mutants included (run ci-2), within the 30 minutes aimed at. Its route
check read the same ECO stage as clean-1: no router violation or antenna,
setup -0.145 ns slow (listed), hold +0.031 and +0.002 ns.

`make signoff` rebuilds everything from a clean checkout to the GDS,
regenerates the IR feed points from the final DEF, and runs the sign-off
command, the trunk audit, the scan shift simulation (`make scan-sim`) and
the four-state reset simulation (`make xsim`). Other targets: `make synth`,
the stage targets from `make floorplan` to `make final` and `make gds`,
`make views` for the hand-off views, `make equiv` and `make equiv-routed`,
and `make model` for the protocol models (outside CI).

## Open items

- Five data pins over 0.8 ns, behind a buffer that the ECO stage adds
  across the SRAM rows R2 and R3, and one clock pin at 150.26 ps. A run
  with a 25% slew margin in the ECO stage and a 0.19 ns leaf slew (rt-21)
  left other pins at up to 1.08 ns and was not taken.
- runs/signoff.csv holds the figures of clean-1, so the record check
  fails until a `--record` run on clean-2 is made.
- The routed equivalence proof in CI is inconclusive on the 2,422 clock
  gate copies. Sign-off's own equiv check passes on the same netlist.
- The trunk audit fails on 460 short segments under double width, most
  of them via patches under 1 um.
- Instances: 110,403 against about 95,000.
- The host stream serves ready assembly slots in no age order, two
  mutants of the draw survive (runs/mutant_survivors.rst), and the locked
  limits plan 190,000 cells against the requirements' 95,000.
- CI was not run on a clean clone of the last commits.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
