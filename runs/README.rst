Runs
====

Each row is one run of the flow on the full design, at the slow corner with
the grade's derates and the 0.23 ns setup uncertainty. Placement rows use
ideal clocks. Overflow is the global router's share of the die over
capacity, and DRC the detailed router's violations.

===============  ===========  =============  =========  =========  ==============  ========  =====  ======================
run              RTL          stage reached  WNS (ns)   TNS (ns)   hold WNS (ns)   overflow  DRC    cell area (mm2), note
===============  ===========  =============  =========  =========  ==============  ========  =====  ======================
synth-1          d92d215+     synthesis      n/a        n/a        n/a             n/a       n/a    2.31, 99,018 cells
place-1          d92d215+     placement      -1.432     -1,107     -0.716          n/a       n/a    2.49, 125,690 inst.
size-96..112     8c061a2      placement      see table  n/a        n/a             n/a       n/a    tracker sizing
place-102        39bc4ea      placement      -0.030     -21.1      -0.711          n/a       n/a    2.20, 95,002 inst.
cts-try14        8c061a2      clock tree     +0.435     0          +0.102          n/a       n/a    96 entries, see below
place-ci1        ba37e0b      placement      -0.030     -20.4      -0.720          n/a       n/a    2.22, 95,156 inst.
cts-r1           ada76a3      clock tree     -0.040     -0.062     +0.093          n/a       n/a    102 entries, 103,617 inst.
rt-1             ada76a3      detail route   -2.42      n/a        -0.10           22%       374k   not routable
lead-2..5        39f2af5+     global route   -13.4      -12,270    -0.357          34%       n/a    band fences, see record
rt-3             8cf475f      global route   +0.254     0          +0.054          13.0k     n/a    two-pass band placement
dirty-1          934321e      final, GDS     -1.516     -38.5      +0.026          18%       106k   111,274 inst., 96 entries
ci-1             c115c1d      detail route   -2.09      n/a        -0.12           n/a       647k   make ci of a clean clone
rt-5..7          2bdf22a+     global route   -1.69      n/a        -0.41           22-26%    n/a    outline, rows, street apart
rt-8             9ff0954      detail route   +0.037     0          -0.053          9%        2,347  114,297 inst., stopped at limit
rt-9,10,12,13    9ff0954+     global route   -0.775     n/a        -0.191          11-19%    n/a    placement ideas, taken back
rt-11            84d7272      detail route   -0.002     -0.002     -0.075          8%        0      109,595 inst. at global route
clean-1          e114db8      final, GDS     -0.145     -0.381     +0.002          11%       0      116,126 inst., 2.55 mm2
ci-2             74f30ca      ECO stage      -0.145     -0.381     +0.002          11%       0      make ci of a clean clone, 29 min
rt-17            aa6f168+     final, GDS     -0.489     -2.703     -0.061          9%        45     kit's via resistance, taken back
rt-18            33b15f8+     detail route   -1.057     -12.5      -0.213          12%       1      corner RC, 498 antenna nets
rt-19            33b15f8+     final, GDS     -0.210     -0.210     +0.011          n/a       0      clock gate copies, 108,985 inst.
rt-20            f636999+     final, GDS     +0.446     0          +0.014          n/a       0      slew margin 25% at global route
clean-2          703b37e      final, GDS     +0.301     0          +0.020          n/a       0      sign-off: all slack passes
rt-21            6ebca3b+     final, GDS     +0.103     0          +0.014          n/a       0      ECO slew margin, not taken
rt-22b           5378ea2+     final, GDS     +0.306     0          +0.020          n/a       0      ECO clock drivers, 3 rounds
rt-22            5378ea2+     final, GDS     +0.399     0          +0.021          n/a       0      gate buffers of buf_8
rt-23            5378ea2+     final, GDS     +0.398     0          +0.021          n/a       0      detours; shift -0.671 (sign-off)
rt-24            5378ea2+     final, GDS     +0.398     0          +0.021          n/a       0      repair in first round only
rt-25            5378ea2+     final, GDS     +0.398     0          +0.021          n/a       0      slack, clocks, slew pass
ci-3             6cc1ed5      ECO stage      +0.398     0          +0.021          n/a       0      make ci of a clean clone, 20 min
clean-3          f6861bc      final, GDS     +0.398     0          +0.021          n/a       0      SIGNOFF PASS, 109,906 inst.
clean-4          f6861bc      final, GDS     +0.398     0          +0.021          n/a       0      SIGNOFF PASS, lock checked
lay-1            84beb7f      final, GDS     +0.152     0          +0.012          n/a       0      4 threads, slew fails
lay-2            84beb7f+     final, GDS     +0.132     0          +0.011          n/a       18     ties repaired, slew fails
taper-s24        ee9a7e3+     detail route   n/a        n/a        n/a             n/a       0      kit's trunk spacing, see record
cand-1           96c89cf      ECO stage      n/a        n/a        n/a             n/a       n/a    stopped, RSZ-3017 at a gate
cand-2           13012b0      ECO stage      n/a        n/a        n/a             n/a       n/a    stopped, RSZ-3017 at a gate
cand-3           c9108d8      final, GDS     -0.267     n/a        +0.010          n/a       22     tracks at global route, not taken
cand-b           930578e      final, GDS     +0.127     0          +0.012          n/a       0      111,849 inst., 2.47 mm2
ci-4             31222ff      ECO stage      +0.127     0          +0.012          n/a       0      make ci of a clean clone, 35 min
close-3          faedd83      final, GDS     +0.176     0          +0.012          n/a       0      SIGNOFF PASS, release bars
ci-5             faedd83      ECO stage      +0.176     0          +0.012          n/a       0      make ci of a clean clone, 39 min
dr-1             83f028e+     detail route   n/a        n/a        n/a             n/a       0      strap grid on close-3's routes
g-1              c6a2162      final, GDS     +0.383     0          +0.018          110 edg.  0      strap grid; slew fails, 10 tapers
g-2              801019e-     final, GDS     +0.370     0          +0.051          110 edg.  0      trunk mend, one slew miss
g-3              g-2+         final, GDS     +0.177     0          +0.050          n/a       0      detours of 0.7 ns, not taken
g-4              801019e      final, GDS     +0.291     0          +0.051          n/a       0      trunk audit passes
rel-1            68ba7a4      final, GDS     +0.291     0          +0.051          110 edg.  0      SIGNOFF PASS, exit 0, release 1.1
ci-6             e37fffd      ECO stage      +0.291     0          +0.051          n/a       0      make ci of a clean clone, 34 min
p-1              e77c797      final, GDS     -0.223     -1.802     +0.050          56 edg.   0      upper gates; 84.4 mW sign-off
p-2              93dc966      final, GDS     -0.223     -1.802     +0.050          56 edg.   0      repair pricing, not taken
p-3              b81b1b2      final, GDS     +0.105     0          +0.050          56 edg.   0      path mend; sign-off +0.249 ns
p-4              32f4bb0      final, GDS     +0.171     0          +0.048          56 edg.   0      setup margin 0.2 ns, not taken
p-5              a1f201b+     global route   -0.699     -3.028     +0.053          616 edg.  n/a    nine register gates, stopped
rel-2            a1f201b      final, GDS     +0.105     0          +0.050          56 edg.   0      29 passed, record failed
rel-3            0f53dbc      final, GDS     +0.105     0          +0.050          56 edg.   0      SIGNOFF PASS, exit 0, design of 1.2
ci-7             a1f201b      ECO stage      +0.105     0          +0.050          n/a       0      make ci of a clean clone, 35 min
rel-4            1a76d91      final, GDS     +0.105     0          +0.050          56 edg.   0      SIGNOFF PASS, exit 0, release 1.2
ci-8             1a76d91      ECO stage      +0.105     0          +0.050          n/a       0      make ci of a clean clone, 58 min
sp-1             d31a744      placement      -0.032     -21.4      -0.712          n/a       n/a    spare flops unclocked, stopped
sp-2             148ea8d      final, GDS     +0.104     0          +0.046          98 edg.   0      66.02% utilization
eco-1            sp-2         spare ECO      n/a        n/a        n/a             n/a       0      trial patch; tie net names
sp-3             631c0ed      final, GDS     +0.252     0          +0.050          114 edg.  0      66.16%, 87.04 mW sign-off
sp-4             6476415      final, GDS     +0.212     0          +0.050          75 edg.   0      65.6%; 31 trunk nets narrow
eco-2            sp-3         spare ECO      n/a        n/a        n/a             n/a       0      trial patch, sign-off but DRC
ci-9             9b869ad      checks' tests  n/a        n/a        n/a             n/a       n/a    failed: floorplan, views tests
ci-10            5f0486d      ECO stage      +0.252     0          +0.050          n/a       0      failed: spare ECO test, 86 min
ci-11            82e6821      ECO stage      n/a        n/a        n/a             n/a       0      make ci passed, 73 min
sp-5             82e6821      detail route   +0.454 gr  0          +0.061 gr       94 edg.   n/a    spare gates on leaves; stopped
sp-6             82e6821 +G   detail route   +0.441 gr  0          +0.050 gr       66 edg.   n/a    the same, 102 groups; stopped
sp-7             936effd      final, GDS     +0.141     0          +0.050          85 edg.   0      65.92%; 86.08 mW, +0.146 sign-off
sp-8             936effd +G   final, GDS     +0.244     0          +0.050          63 edg.   0      65.8%; 13 data slews over
sp-9             bc93b88      final, GDS     +0.098     0          +0.055          211 edg.  0      fence 69%; 65.9%
sp-10            bc93b88 +G   final, GDS     +0.077     0          +0.050          541 edg.  0      setup under the floor
sp-11            71acb7b +G   final, GDS     +0.076     0          +0.051          483 edg.  0      65.98%
sp-12            sp-7 +E      ECO stage      -2.237     n/a        n/a             n/a       0      ECO setup margin; not taken
sp-13            sp-9 +E      ECO stage      +0.347     0          +0.055          211 edg.  0      65.88%; 85.74 mW sign-off
sp-14            sp-10 +E     ECO stage      -0.709     n/a        n/a             n/a       0      ECO setup margin; not taken
eco-3            sp-13        spare ECO      n/a        n/a        n/a             n/a       0      trial patch again
ci-12            7957baa      ECO stage      +0.347     0          +0.055          n/a       0      make ci passed, 60 min
rel-5            7957baa      final, GDS     +0.347     0          +0.055          211 edg.  0      sign-off refused --release --record
eco-4            sp-13        spare ECO      n/a        n/a        n/a             n/a       0      trial patch sign-off
fx-1             c57d0f5      final, GDS     +0.123     0          +0.041          69 edg.   0      66.27%; antenna fail at sign-off
fx-2             fx-1 +E      final, GDS     +0.123     0          +0.041          69 edg.   0      66.27%; 89.24 mW, +0.193 sign-off
ci-13            779f491      detail place   n/a        n/a        n/a             n/a       n/a    make ci failed, constraint check
ci-14            61a91c4      ECO stage      +0.123     0          +0.041          n/a       0      make ci passed, 55 min
rel-6            f0ca570      final, GDS     +0.123     0          +0.041          69 edg.   0      release 1.4, SIGNOFF PASS
fx-3             b078929+     final, GDS     -0.317     -1.903     +0.104          n/a       1,727  fetch mend; trunk mend fails
e-3              fx-3         ECO sizing     +0.132     0          +0.104          n/a       n/a    sizing step tried on fx-3's DB
fx-4             6116601      final, GDS     -0.045     -0.108     +0.104          n/a       2,084  so-t4: slack pass, slew fails
ci-15            6937f76      benches        n/a        n/a        n/a             n/a       n/a    failed: fetch stray bench port
ci-16            1e4d08f      flow           n/a        n/a        n/a             n/a       n/a    benches pass; stopped in flow
sp-a             632462f+     detail route   -0.697     -8.912     +0.031          n/a       0      fence spread after repair
sp-b             632462f+     detail route   -0.000     -0.000     +0.064          n/a       0      fence spread, taken (e4574b3)
sp-b2            sp-b +E      ECO stage      -0.930     n/a        n/a             n/a       393    marker mend; sizing, stopped
rel-7            7169624      final, GDS     +0.083     0          +0.054          n/a       0      trunk audit fails: clk hop
rel-7            594c7e5      final, GDS     +0.083     0          +0.054          n/a       0      SIGNOFF PASS, record written
rel-8            f6075c4      final, GDS     +0.083     0          +0.054          n/a       0      release 1.5, SIGNOFF PASS
bf-1             934b1c5      ECO stage      -0.410     -0.724     +0.051          n/a       12     bank mend; ECO ends on shorts
rel-9            0a5c046      final, GDS     -0.410     -0.724     +0.051          n/a       12     clean clone, same as bf-1
rel-9            4a428f0      final, GDS     -0.410     -0.724     +0.051          n/a       12     ECO layer adjustments: same
bf-2             4a428f0+     ECO stage      -0.417     -0.740     +0.051          n/a       2      two global mend passes
rel-9            73e317f      final, GDS     -0.436     -0.770     +0.051          n/a       4      four global mend passes
bf-3             73e317f+     ECO stage      n/a        n/a        n/a             n/a       12     round 0 clean at 7th pass
pe-1             73e317f+     ECO stage      n/a        n/a        n/a             n/a       43     pin edges cut 0.6, stopped
pe-2             73e317f+     ECO stage      n/a        n/a        n/a             n/a       30     pin edges cut 0.9, stopped
pe-3             73e317f+     ECO stage      n/a        n/a        n/a             n/a       31     cut at global route too
mo-1             73e317f+     ECO stage      n/a        n/a        n/a             n/a       60     band mouths cut, stopped
hx-1             73e317f+     ECO stage      +0.042     0          +0.050          n/a       0      rows 12.5 um from the SRAMs
hx-2             73e317f+     ECO stage      +0.346     0          +0.051          n/a       0      rows 22.5 um, taken (0ecfe9b)
rel-10           0ecfe9b      final, GDS     +0.346     0          +0.051          n/a       0      SIGNOFF PASS, record written
ci-17            0ecfe9b      ECO stage      +0.346     0          +0.051          n/a       0      failed: gate copy merge
ci-18            53f74be      ECO stage      +0.346     0          +0.051          n/a       0      make ci passed
rel-11           c2a7532      final, GDS     +0.346     0          +0.051          n/a       0      release 1.6, SIGNOFF PASS
ci-19            42fedf3      ECO stage      +0.346     0          +0.051          n/a       0      .ci/run passed, 50 min
===============  ===========  =============  =========  =========  ==============  ========  =====  ======================

``d92d215+`` is that commit with the data path's working tree of the time.
With the SRAM clock lead of 0.9 ns applied as a preview, place-102 reads
+0.870 ns setup and +0.189 ns hold, and place-ci1 +0.870 ns and +0.180 ns.
place-ci1 is the ``make ci`` run of a clean clone, on the outline sized
for 66% at 102 entries (2,762.4 by 1,973.2 um): utilization 73.5% in the
column, 55.7%, 54.5% and 54.7% in bands B1 to B3, and 66.6% in the core. cts-try14 is the clock tree stage on the
placement of 8c061a2 at 96 entries, after repair at both corners: setup
+0.435 ns slow and +2.419 ns fast, hold +0.102 ns slow and +0.023 ns fast,
with the SRAM clocks 0.88 to 0.96 ns ahead of their flops at the slow
corner.

rt-5 to rt-13 are the floorplan and placement runs of the routing
congestion record; ``2bdf22a+`` and ``9ff0954+`` are those commits with
the change under test in the working tree. Their overflow is the global
router's share of the die over capacity after repair. clean-1 is the
layout that the flow of commit e114db8 built at eight threads, taken
through the ECO stage, the final views and the GDS; its figures here are
the flow's own after the ECO stage, with the sign-off figures in its
record. Its instance count leaves out the 120,805 fill cells. rt-17 is the same
flow with the kit's via resistance in every stage; its figures are the
flow's own after the ECO stage, and sign-off's timing checks on it are in
the clean-1 record. ci-2 is the ``make ci`` run of a clean clone with an
empty HOME, mutants included, which passed in 1,750 s; its route check
figures equal clean-1's.

rt-18 to rt-21 and clean-2 run the flow with the kit's cut resistance and
the sign-off extraction's corner capacitance in every stage. rt-18 added
the fanout tree change for the reset and margins at global route, and its
detailed route stopped at the time limit with 498 antenna nets. rt-19
added the clock gate copies and the trunk layers, and its ECO stage lost
0.66 ns on a buffer across the SRAM rows; sign-off read -0.222 ns on it,
against the flow's -0.210. rt-20 repaired slew at global route with a 25%
margin, and sign-off read every slack item passing. clean-2 also frees the
test and scan enables from case analysis during repair. Its whole sign-off
run ended SIGNOFF FAIL on the record check alone, with five data pins and
one clock pin open and listed.

rt-22b to rt-25 start from the placement of clean-2 and change the clock
tree and ECO stages only. rt-22b judges clock nets on the extracted wires
in the ECO stage and grows each clock driver over the tree stage's limits
by a size, in up to three rounds: 126 drivers grew, most of them the
buffers after the clock gates. rt-22 gives those buffers a buf_8 from the
start, and 7 drivers grew. Its routed netlist, with the clock gate copies
merged onto their gates, is the first that the equivalence checker proved
equal to the RTL. Both still left two data pins over 0.8 ns, on nets that
run 2.3 and 2.6 mm around an SRAM row between pins 0.45 mm apart. rt-23
buffers such nets at the point of their route farthest from both pins;
its sign-off slack check then failed in shift mode by 0.671 ns on a reset
path on which repair had strung buffers in every round. rt-24 runs repair
in the first round only; sign-off read five pins at up to 0.806 ns, on
nets of the test enable, which the flow's function-mode timing did not
see. rt-25 judges data nets with the enables free and grows or buffers
their drivers above 0.75 ns: sign-off's slack (42 of 42, setup +0.204 ns,
hold +0.048 ns), clocks (worst typical clock pin 124.7 ps) and electrical
(worst 0.766 ns) checks all pass. rt-25 ran the working tree that became
commit 2fe3e40; WNS and hold in the table are the flow's own after the ECO
stage.

ci-3 is ``make ci`` on a clean clone of commit 6cc1ed5 with an empty
HOME: it passed in 20 minutes, mutants included, and its routed proof
ended EQUIVALENT. clean-3 is ``make signoff`` on a clean clone of commit
f6861bc, whose flow is that of 2fe3e40: its final DEF has the checksum of
rt-25's, and the whole sign-off run ended SIGNOFF PASS, with the lock
check not applicable in the clone's folder (it passes in the project's).
clean-4 repeated it on a clean clone beside the project's folder: the
same final DEF by checksum, the same sign-off figures (the RTL simulation
time aside), and SIGNOFF PASS with the lock check passing (30 passed;
not applicable: frozen, rebuilt, levels, faults).

The release 1.1 rows: dr-1 is commit 83f028e with the strap grid of the
power grid stage applied to close-3's global route, and only the
detailed route run. g-1 to g-4 ran the strap grid. Their overflow column
gives the global router's gcell edges over the adjusted capacity at the
first global route (close-3: 3,097). rel-1 is the release run of release
1.1 and ci-6 the CI run on its flow (release record). g-2 ran the flow of commit 801019e less its last ECO settings
(``801019e-``: multi-load detours and five rounds not yet in), from an
empty build folder; g-3 and g-4 ran the ECO stage again on g-2's detailed
route, g-3 with a variant that was taken out (``g-2+``) and g-4 with the
flow of 801019e. WNS and hold are the flow's own after the ECO stage, hold
at the fast corner.

The release 1.2 rows: p-1 to p-4 ran the upper gates of the tracker,
landing and completion tables (commit e33843b) with the clock tree
stage's copy rule for them. p-1 ran from an empty build folder; p-2 to p-4
took p-1's placement and clock tree, and ran global routing again (each
with the same result, 56 gcell edges over the adjusted capacity at the
first global route) with the ECO stage's changes of their commits: p-2
with a higher price on setup in the ECO stage's repair, which changed
nothing; p-3 with the path mend, which grows the drivers of slow nets on
failing setup paths; p-4 with a setup margin of 0.2 ns on top, which left
one trunk net narrow after the mend and was taken out. p-5 ran
``a1f201b+``, that commit with nine register clock gates of the branch
``register-gating``, from an empty build folder, and was stopped in
detailed routing; its WNS and hold are those after the global route
stage.
rel-2 and rel-3 are release runs of clean clones; rel-3's commit adds
the figures recorded from rel-2's layout, and both built p-3's final DEF.
The power and sign-off figures of each are in the power record's section
*Release 1.2*. rel-3 took 68 minutes, and ``make views`` on its build
folder passed once the pin-order document was regenerated (889 pins
moved along their edges). rel-4 is the release run of the release commit
1a76d91, which adds the regenerated pin-order document, the directed
bench of the tracker's links and documents to 0f53dbc; it built the same
final DEF in 73 minutes, and ``make views`` on it passed unchanged. ci-8
is ``.ci/run`` on a clean clone of 1a76d91 with an empty HOME, beside
rel-4 at a lower priority.
sp-1 to sp-4 are the runs with spare cells. sp-1 started from an empty
build folder; sp-2 to sp-4 started at global placement (sp-2's clock tree
stage after its first stop) in the same folder, whose earlier stages had
unchanged inputs. sp-1's row gives placement figures without the SRAM
lead preview (+0.476 ns with it); the others give the flow's figures
after the ECO stage, and their overflow is the gcell edges over after
global route. eco-1 and eco-2 are the spare ECO stage with the trial
patch on the routed database of sp-2 and sp-3. ci-9 is ``.ci/run`` on a
clean clone of 9b869ad with an empty HOME; it failed after 1,843 s in the
tests of the project's checks, whose cases lacked the spare prefix and
the spare list. ci-10 is the same on 5f0486d, which fixes them; it
failed after 86 minutes in the spare ECO stage's test, whose rule was
then fixed. ci-11 is the same on 82e6821 and passed in 73 minutes, and
ci-12 on 7957baa, whose ECO netlist equals sp-13's, in 60 minutes. rel-5
is ``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone of
7957baa: the flow and the project's checks passed on sp-13's layout, and
the sign-off command refused the pair of options.
fx-1 is the flow of the mends of three RTL faults from an empty build
folder at eight threads, and fx-2 the ECO stage and final views of
commit 066a6fe on fx-1's routed database. ci-13 is ``.ci/run`` on a
clean clone of 779f491 with an empty HOME; it failed after the benches
and the tests of the project's checks, in the constraint check, on the
synchronizer input that the mended register crossing adds
(runs/rtl_faults.rst).
ci-14 is the same on 61a91c4, which sets such an endpoint apart in the
report stage; it passed in 55 minutes beside rel-6. rel-6 is ``make
signoff SIGNOFF_ARGS=--release`` on a clean clone of f0ca570, whose
commit adds fx-2's recorded figures; it built fx-2's final DEF again
(sha256 e3979549ed260a28...) and passed in 42 minutes.
fx-3 is the flow of the two mends of release 1.4's RTL faults (commit
b078929 with the fetch mend of d8de0eb, uncommitted at the time) from an
empty build folder at eight threads; e-3 is the ECO stage's new sizing
step tried on fx-3's routed database; fx-4 is the flow of 6116601 from
an empty build folder, and so-t4 sign-off's timing group on its final
views. ci-15 is ``.ci/run`` on a clean clone of 6937f76; it failed in
the stray read data bench, which left the fetch's new input unconnected
(mended in 1e4d08f). ci-16 is the same on 1e4d08f: the function checks,
every bench of ``make ci`` and the checks' tests passed, and it was
stopped in the flow. The CI run on 632462f then failed in the route check
on fx-4's trunk audit, as the README of that commit said it would.
sp-a and sp-b ran the flow of 632462f as far as
the detailed route, each with a form of the fence's new placement at
detailed placement in its working tree (632462f+; sp-b's is commit
e4574b3); their figures are the global route stage's. sp-b2 ran the ECO stage with the marker
mend of commit 3b221f6 on sp-b's routes and was stopped in its setup
sizing step. rel-7 is a clean clone beside the project's folder whose
build folder began empty at e4574b3 and was brought to 7169624 and then
594c7e5 with ``make final``, which ran the ECO stage and the final views
again; at 594c7e5 its ``make signoff SIGNOFF_ARGS=--record`` wrote the
figures of runs/signoff.csv. rel-8 is a second clean clone whose build
folder began empty at 7169624 (same final DEF as rel-7's there), brought
to 594c7e5 in the same way and then to the release commit; the release
commit changes no input of the flow. routed.png is the picture that
flow/image.tcl draws of rel-8's final DEF (``IMAGE_DEF`` set to
``build/flow/final.def``). Record: *Early media returns and bank fills*.
bf-1 ran the flow of commit 934b1c5, the mended bank arbitration, at
eight threads from an empty build folder beside the project's folder.
Its global route stage read +0.257 ns of setup; its ECO stage's first
round left twelve router violations that the marker mend could not clear,
so the repair rounds stopped with setup at -0.410 ns and 65 nets over the
antenna ratio (the figures are the stage's own). rel-9 is a clean clone
whose build folder began empty at 0a5c046 (the same RTL and flow) and
built the same result; at 4a428f0 it ran the ECO stage again with the
global route stage's layer adjustments set, with the same counts. bf-2
ran the ECO stage on bf-1's routed database with those adjustments and
two passes that give the marked nets new global routes (4a428f0 with
that change in the working tree): twelve markers became six and then two,
and the rounds stopped again. Commit 73e317f is that change with four
such passes; rel-9 ran its ECO stage again at that commit, and the passes
left six, two, two and four markers, all at the south-west corner of the
SRAM row above band B2, so the rounds stopped there as well. Commit
3ab3534 took the mend and these ECO changes back, and 17bd515 puts them
back. bf-3 ran that ECO stage with up to eight global
passes on bf-1's routed database (73e317f with that count in the working
tree); its seventh pass cleared the first round's markers, and its
second round's route passes left twelve markers at the same corner, and
the run was stopped in its marker mend, so it gives no timing figure. pe-1 and pe-2 ran the ECO stage on
bf-1's routed database with Metal5 and TopMetal1 capacity cut over 20 um
of each SRAM's pin edge, by 0.6 and 0.9, pe-3 the same cut (0.6) from
the global route stage on, and mo-1 the ECO stage with every layer cut
by 0.5 at each band's west mouth; each was stopped in its first round,
and the DRC column gives the last count it reported. hx-1 and hx-2 ran
bf-1's flow from synthesis (the same netlist) with the cell rows 12.5 and 22.5 um
east and west of the SRAMs (73e317f with that setting in the working
tree); hx-2's setting is commit 0ecfe9b. All of these ran at eight
threads beside each other. rel-10 is the project's folder at 0ecfe9b: its
build folder, bf-3's, was rebuilt from the floorplan stage by ``make signoff
SIGNOFF_ARGS=--record``, and its ECO database equals hx-2's. ci-17 is
``make ci`` with an empty HOME on a clean clone of 0ecfe9b whose build
folder began empty, and ci-18 ``make ci`` again on that clone at 53f74be.
rel-11 is the release run on a clean clone of the release commit whose
build folder is a copy of ci-17's; its flow ran again from synthesis and
built rel-10's final DEF. ci-19 is ``.ci/run`` with an empty HOME on a
clean clone of 42fedf3 whose build folder began empty; its log ends after
the routed proof with no failing step, and its exit status was not kept. Record: *Bank fills beside a stream*.
sp-5 to sp-14 started from an empty build folder at eight threads, or
(+E) ran the ECO stage and the final views again on the routed database
of the run named, with the ECO setup margin of b90aa12; +G marks sp-4's
groups (102 groups of fifteen cells). sp-5 and sp-6 give global route
figures (gr); they were stopped in detailed routing.

Records of the runs that decided something:

- Bank fills beside a stream (bank_fills.rst): bf-1, rel-9, bf-2, bf-3,
  pe-1 to pe-3, mo-1, hx-1, hx-2, rel-10, ci-17 and rel-11, with the
  sweeps and benches of the bank mend.
- First synthesis and trial placement (first_synthesis.rst): synth-1 and
  place-1.
- Tracker sizing (tracker_sizing.rst): size-96 to size-112 and place-102.
- Routing congestion (routing_congestion.rst): rt-1, lead-2 to lead-5,
  rt-3, dirty-1 and rt-5 to rt-13.
- Whole sign-off run on the first routed layout (signoff_dirty1.rst):
  dirty-1.
- Whole sign-off run on the first routable layout (signoff_clean1.rst):
  clean-1, the ECO stages rt-15 and rt-16 tried on it, and rt-17.
- Whole sign-off runs on the signed-off layout (signoff_clean3.rst):
  clean-3 and clean-4, with the project's own checks of ``make signoff``.
- Surviving mutants of the c115c1d draw (mutant_survivors.rst): the
  mutants check before and after the tests written for them.
- SRAM clock lead range (sram_lead_range.rst): the range derived again
  from the SRAM slacks of clean-4, and the clock tree stage's check of it.
- Host stream wait bound (host_wait_bound.rst): the slow_host run on the
  RTL before the oldest-first order, and the check of the bound in cycles.
- Test mode over traffic in flight (test_mode_traffic.rst): the first form
  of the core_reset test mode phase on the released RTL, and the runs that
  keep it.
- Trunk taper and the audit's clock transition (trunk_taper.rst): taper-1
  to taper-16, rt-26, taper-s24 and cand-3.
- Closing runs (signoff_close.rst): lay-1, lay-2, cand-1 to cand-3,
  cand-b, ci-4, close-3 and ci-5.
- Release 1.1 runs (release_1_1.rst): dr-1, g-1 to g-4, the record run of
  g-4, rel-1 and ci-6, and the views of rel-1; the trunk record's section
  *Release 1.1* holds the variants tried on g-1's routes.
- Power recovery (power_recovery.rst): where rel-1's power went, p-1 to
  p-4 and their sign-off runs, and the release run of release 1.2.
- Stray read data, an APB reset in a register write, and the sustained
  rate (rtl_faults.rst): the three benches before and after their mends,
  fx-1, fx-2 and their sign-off runs, ci-13, ci-14 and the release run rel-6.
- Early media returns and bank fills (media_bank_faults.rst): the two
  benches before and after their mends, fx-3, e-3, fx-4 and so-t4.
- Held pins, fixed scan ports and spare cells (spare_cells.rst): sp-1 to
  sp-14, the trial patches eco-1 to eco-3, the sign-off runs of sp-3,
  sp-7 and sp-13, the views of sp-13, and the release run of release
  1.3.

Overflow of rt-3 is in units of the congestion report (13.0k against rt-1's
56.6k), since that run stopped at global routing. lead-2 to lead-5 ran the
working tree of the time on commit 39f2af5. dirty-1 ran with global routing
forced on past its overflow and a 30-minute limit on the detailed router;
its WNS and hold figures are the flow's own after the ECO stage, and the
sign-off figures are in its record. ci-1 is the ``make ci`` run of a clean
clone with an empty HOME (48 minutes without the mutants), on the two-pass
band placement, and its figures are the route check's at detailed routing.
