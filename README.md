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

**Status: not signed off.** The layout routes: the flow of commit e114db8
builds it to a merged GDS with no router violation, open, short, antenna
or LVS fault (run clean-1, runs/signoff_clean1.rst). The whole sign-off
run on it ended SIGNOFF FAIL. Four checks failed only on pending rows from
the first layout that had nothing left under them, and those rows are
gone. The real misses are setup by 1.341 ns at the slow corner, hold by up
to 0.273 ns, data slew on 396 pins, clock pin slew on 55 pins and two DRC
markers, each in signoff/pending. Most of them follow from one fault of
the flow, found in this run: every stage used a tenth of the kit's via
resistance, so repair worked against wires that were too fast.

**RTL freeze** is declared at commit 39f2af5, the last commit that changed
rtl/. The outline is fixed with it (2,880.48 x 2,075.22 um) and stands in
the locked limits as goals on the die's width and height. An RTL change
now needs a reason from a report, a review or a failing test.

## Targets and results

Figures of run clean-1 come from the layout that the flow of commit
e114db8 built at eight threads, judged by the whole sign-off run of the
same commit (`make signoff`). Later commits change the testbench (four
more mutants caught), the documents, the record and the project's own
checks, not the flow.
Figures of the flow are its own after the ECO stage. The runs before it
are listed in [runs/README.rst](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 130 MHz, WNS >= 0 | -1.341 ns slow in function (shift +1.664), +1.358 typical, +1.976 fast | clean-1, sign-off |
| hold, every corner | >= 0 | -0.164 ns slow, -0.225 typical, -0.273 fast, in both modes | clean-1, sign-off |
| setup and hold after the ECO stage, flow's own extraction | >= 0 | -0.145 ns setup slow, +0.002 ns hold fast, with a tenth of the kit's via resistance | clean-1 |
| SRAM clock lead | 0.8 to 1.0 ns, slow corner | 0.920 to 1.121 ns after routing (flow's extraction) | clean-1 |
| clock pin slew, typical corner | at most 0.15 ns | 0.183 ns on 55 of 23,127 pins | clean-1, sign-off |
| worst clock transition | at most 0.35 ns | 0.512 ns (flow's extraction); clocks check fails only on pin slew | clean-1 |
| data transition | at most 0.8 ns | 396 pins over at the slow corner, worst 2.316 ns | clean-1, sign-off |
| router violations, opens, shorts | 0 | 0 | clean-1, sign-off |
| antenna | clean | clean | clean-1, sign-off |
| DRC | clean | 2 markers of NW.b1 beside rows R2 and R4 | clean-1, sign-off |
| LVS | clean | clean, SRAMs as the kit's black boxes | clean-1, sign-off |
| static IR drop | 3% per rail | 0.077% (0.93 mV) on VDD and on VSS, fed at the 100-um TopMetal2 crossings | clean-1, sign-off |
| power, typical corner, workload | | 90.9 mW | clean-1, sign-off |
| testbench on the layout netlist | all pass | 24 of 24 | clean-1, sign-off |
| instances | about 95,000 | 116,114 placed without fill: 76,058 from synthesis, 890 port buffers, 5,457 tree cells, 14,268 hold cells and repair | clean-1, sign-off |
| routed standard-cell area | | 2.550 mm2 | clean-1, sign-off |
| core utilization | 66% | 66.4% of the core less the macros after routing (column 80.6%, bands 32.7% to 53.7%) | clean-1 |
| outline | about 1.4:1, fixed at RTL freeze | 2,880.48 x 2,075.22 um die, 2,810.40 x 2,007.18 um core (1.39:1), fixed | clean-1 |
| unit_cycles | at most 258 | 256.0 | clean-1, sign-off bench |
| lookup_latency | at most 8 cycles | 8 | clean-1, sign-off bench |
| lookup_interval | at most 1.0 | 1.0 | clean-1, sign-off bench |
| testbench runs on the RTL | all pass | 12 of 12 | clean-1, sign-off bench |
| coverage, lines and branches | 90% | 99.65% lines, 99.55% branches | clean-1, sign-off coverage |
| mutants | 85% of all, 70% of control | 28 of 30 (93%) and 20 of 20 (100%) with the testbench of 2338610; 27 of 30 and 17 of 20 with that of e114db8 in clean-1 | sign-off mutants, runs/mutant_survivors.rst |
| equivalence of the routed netlist | proved | proved (eqcheck, exit 0) on the ECO netlist | clean-1, make equiv-routed |
| scan shift, four-state reset | pass | SCAN SHIFT PASS (32 chains), XSIM PASS on RTL and netlist | clean-1, make signoff |
| trunk audit | pass | FAIL, 18,740 segments of 932 trunk nets off Metal4 and Metal5 or under double width | clean-1, make signoff |
| SIGNOFF PASS | | SIGNOFF FAIL, four checks only on stale pending rows, since removed | clean-1, sign-off |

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

- Via resistance: the platform's RC script, which every stage sources,
  sets each via to 2 ohm against the technology LEF's 20, so placement,
  the clock tree, repair and the flow's extraction see wires that are too
  fast. Reports of the flow, the route check and the trunk audit's clock
  transition are optimistic for the same reason. ECO stages with the
  kit's values on the routed database did not close the gap
  (runs/signoff_clean1.rst). A full run with the kit's values in every
  stage (rt-17) read setup -0.783 ns and hold -0.013 ns in sign-off's
  timing checks, but its ECO stage left 45 router violations and 63
  antenna nets, so it was not taken; that change, with the ECO's hold
  repair moved ahead of detailed routing, is the next step.
- Setup misses by 1.341 ns at the slow corner on the enables of clock
  gates whose own registers sit behind them, whose gated trees are about
  1.7 ns deep. Hold misses by up to 0.273 ns, mostly scan data between
  tracker entries. 396 pins break the 0.8 ns data slew and 55 clock pins
  the typical clock pin slew.
- Two DRC markers of NW.b1 where the column's cell rows end beside the
  MX rows R2 and R4: the 2-um macro halo is too narrow there.
- The trunk audit fails: 16,106 segments of trunk nets run on Metal2 or
  Metal3 and 2,634 are narrower than double width, outside pin access, in
  932 of 1,912 trunk nets.
- Instances: 116,114 against about 95,000. The design has about 23,000
  flops against the plan's 15,000, and tree, hold and repair cells add
  about 20,000 against the plan's 5,500.
- The host stream serves ready assembly slots in no age order. The
  interface allows it, but under a slow host stream one unit waited about
  75,000 cycles while later units passed, and its queue's completions
  waited behind it.
- Two mutants of the draw survive, and neither changes anything at the
  ports (runs/mutant_survivors.rst): a two-way hit term of the lookup,
  since no sequence of updates puts one unit in two ways, and the
  tracker's fresh-queue head select without reset, which is reloaded at
  every edge and read only after the index clear. Both arguments are
  reasoned from the RTL, not proved.
- The locked limits plan 190,000 cells where the requirements give about
  95,000 instances. Nothing fails under that figure.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
