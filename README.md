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

![Routed design, run dirty-1](runs/routed.png)

**Status: not signed off.** The whole flow runs to a merged GDS and the
sign-off command has run on it, but the layout does not route: global
routing is over capacity at the band mouths and over the back-to-back SRAM
rows, and the detailed router leaves violations (runs/routing_congestion.rst).
Every miss stands in signoff/pending. The RTL is not frozen yet, because the
fix for the congestion may need the bank multiplexers of the assembly and
DMA units split by band.

## Targets and results

Figures of run dirty-1 come from the layout that commit 934321e built at 96
tracker entries, judged by the whole sign-off run of commit 715455e
(runs/signoff_dirty1.rst). "Sign-off of c2" is a second run of that
command on the same layout, `--only bench,gatesim,power,ir`, at commit
0ccf2a7, after the testbench stopped reading scan_out in function.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner | 130 MHz, WNS >= 0 | -2.975 ns slow (shift -2.932), +0.444 typical, +1.131 fast | dirty-1, sign-off |
| hold, fast and slow corners | >= 0 | -0.303 ns slow, -0.437 typical, -0.538 fast | dirty-1, sign-off |
| setup after the clock tree | >= 0 | -0.040 ns slow, +2.40 ns fast | cts-r1 |
| SRAM clock lead | 0.8 to 1.0 ns, slow corner | 0.946 to 1.027 ns after routing, 0.866 to 0.944 ns after the tree | dirty-1, cts-r1 |
| leaf clock slew, slow corner | at most 0.22 ns | 0.213 to 0.219 ns after the tree | cts-r1 to rt-3 |
| worst clock transition | at most 0.35 ns | 0.951 ns after routing (detoured clock nets) | dirty-1 |
| router violations | 0 | 106,447 after the ECO stage | dirty-1 |
| antenna | clean | 589 nets over the ratio | dirty-1, sign-off |
| DRC, LVS | clean | DRC 30,198 violations; LVS 9 opens and 192 shorts | dirty-1, sign-off |
| static IR drop | 3% per rail | 0.054% on VDD and on VSS, fed at the 100-um TopMetal2 crossings | dirty-1, sign-off of c2 |
| power, typical corner, workload | | 92.9 mW | dirty-1, sign-off of c2 |
| testbench on the layout netlist | all pass | 24 of 24 | dirty-1, sign-off of c2 |
| instances as placed | about 95,000 | 94,500 at 96 tracker entries; 111,274 after tree, repair and routing, without fill | dirty-1 |
| core utilization | 66% | 65.5% placed (column 73.5%, bands 49.4% to 53.5%); 76.2% after tree, repair and routing | dirty-1 |
| outline | about 1.4:1 | 2,762.4 x 1,973.2 um (1.40:1), not frozen | dirty-1 |
| unit_cycles | at most 258 | 256.0 | sign-off bench |
| lookup_latency | at most 8 cycles | 8 | sign-off bench |
| lookup_interval | at most 1.0 | 1.0 | sign-off bench |
| testbench runs on the RTL | all pass | 12 of 12 | sign-off bench |
| coverage, lines and branches | 90% | 99.65% lines, 99.55% branches | sign-off coverage |
| mutants | 85% of all, 70% of control | 28 of 30 (93%) and 20 of 20 (100%), draw of commit c115c1d, testbench of 2338610 | sign-off mutants |
| equivalence of the routed netlist | proved | proved (eqcheck, exit 0) | make equiv-routed on dirty-1 |
| SIGNOFF PASS | | SIGNOFF FAIL | dirty-1, sign-off |

The runs are listed in [runs/README.rst](runs/README.rst).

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
tree, global and detailed routing; the route check, which fails on an
unrouted net, a router violation, an antenna or a negative slack that
signoff/pending does not list; and the equivalence proof of the routed
netlist against the RTL. On a clean clone with an empty HOME this took
48 minutes without the mutants (run ci-1, commit c115c1d), and the mutants
add about 8, well over the 30 minutes aimed at. Most of it is detailed
routing, which runs to its 30-minute limit while the layout does not route.

`make signoff` rebuilds everything from a clean checkout to the GDS,
regenerates the IR feed points from the final DEF, and runs the sign-off
command, the trunk audit, the scan shift simulation (`make scan-sim`) and
the four-state reset simulation (`make xsim`). Other targets: `make synth`,
the stage targets from `make floorplan` to `make final` and `make gds`,
`make views` for the hand-off views, `make equiv` and `make equiv-routed`,
and `make model` for the protocol models (outside CI).

## Open items

- The layout does not route (see above). The listed rows in
  signoff/pending give the router, antenna and slack figures.
- Every check that fails in the whole sign-off run (runs/signoff_dirty1.rst) stands in signoff/pending with its figure: structure (the `[[allow]]` entries for the fixed AXI4 fields and the ignored input bits are still to write), routing, antenna, DRC, LVS, parasitics, slack, clocks, electrical and the record of figures.
- The trunk audit fails on the routed layout: the congested router
  dropped the double-width rule on some trunk nets and put some on Metal3.
- Tree and repair add about 10,000 cells against the plan's 5,500, since
  the design has about 23,000 flops against the plan's 15,000.
- The host stream serves ready assembly slots in no age order. The
  interface allows it, but under a slow host stream one unit waited about
  75,000 cycles while later units passed, and its queue's completions
  waited behind it.
- Two mutants of the draw survive, and neither changes anything at the
  ports (runs/mutant_survivors.rst): a two-way hit term of the lookup,
  since no sequence of updates puts one unit in two ways, and the
  tracker's fresh-queue head select without reset, which is reloaded at
  every edge and read only after the index clear. The other four are
  caught by directed tests written for them.
- RTL freeze and the fixed outline wait for a placement that routes.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, encodings and registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
