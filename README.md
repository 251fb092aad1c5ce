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

![Placed design, run place-ci1](runs/placed.png)

**Status: not signed off.** The design is placed and its clock tree stage
runs; routing, GDS and the whole sign-off run are still open. The RTL is not
frozen yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 130 MHz, WNS >= 0 | -0.030 ns at placement, ideal clocks; +0.870 ns with the 0.9 ns SRAM clock lead | place-ci1 |
| setup after the clock tree | >= 0 | +0.435 ns slow, +2.419 ns fast (96 entries) | cts-try14 |
| hold after the clock tree | >= 0 | +0.102 ns slow, +0.023 ns fast (96 entries) | cts-try14 |
| SRAM clock lead | 0.8 to 1.0 ns, slow corner | 0.88 to 0.96 ns | cts-try14 |
| instances as placed | about 95,000 | 95,156 at 102 tracker entries | place-ci1 |
| core utilization | 66% | 66.6% (column 73.5%, bands 54.5% to 55.7%) | place-ci1 |
| outline | about 1.4:1 | 2,762.4 x 1,973.2 um (1.40:1), until RTL freeze | place-ci1 |
| unit_cycles | at most 258 | 256.04 | testbench, workload |
| lookup_latency | at most 8 cycles | 8 | testbench, lookup |
| lookup_interval | at most 1.0 | 1.0 | testbench, lookup |
| testbench runs | all pass | 11 of 12 (core_reset fails) | place-ci1's CI run |
| equivalence, synthesized netlist to RTL | proved | proved | place-ci1's CI run |
| static IR drop | 3% per rail | not yet run | |
| DRC, LVS, antenna | clean | not yet run | |
| SIGNOFF PASS | | not yet run | |

The runs are described in [runs/README.rst](runs/README.rst). place-ci1 is the `make ci` run of a clean clone of commit ba37e0b. Its `signoff run --early` on the placed DEF gives SIGNOFF PARTIAL with nothing failing once the scan ports have the function-mode budget of the next commit.

## Building and testing

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for pictures, Verilator, and
IHP SG13G2 in `$PDK_ROOT`. `make model` also needs the Debian package rumur.

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs, in order: `signoff lock`; the sign-off function checks
(lock, design, bench); the tests of the project's own checks; synthesis; the
flow to detailed placement; the constraint check of the flow's timing
report; `signoff run --early` on the placed DEF; the floorplan check; and the
equivalence check of the synthesized netlist against the RTL.

Other targets: `make synth`, `make floorplan` to `make detail_place`,
`make report`, `make image`, `make cts`, `make equiv`, and `make model` for
the protocol models (outside CI).

## Open items

- Testbench run core_reset fails (listed in tb/pending): an APB read in
  flight at a core reset ends later than the interface note allows, by the
  testbench's count of pclk edges.
- Mutants and coverage are not yet run.
- The crossing check fails on the reset synchronizer's output gate in
  function mode (seen in a sign-off crossing run, not yet fixed).
- The clock tree stage was measured on the placement at 96 entries and the
  earlier outline; it has not been run on place-ci1.
- Clock tree (measured at 96 entries), routing, GDS, IR drop, DRC, LVS and
  the whole sign-off run are still to do.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
