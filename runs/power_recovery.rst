Power recovery: where release 1.1's power goes
==============================================

Release 1.1 (run rel-1, commit 68ba7a4) is signed off at 102.945 mW on
the bench's sustained workload at the typical corner. The next release
must recover at least 10% of that, 10.3 mW. This record ranks the causes
from rel-1's own sign-off output and the layout's netlist, so that the
next release's sign-off can be put through the same script for a
before-and-after comparison.

The tables below are written by ``scripts/power_record.py``, run as

.. code-block:: text

   scripts/power_record.py REL1/signoff REL1/flow/final.v --signoff-name build/signoff \
       --netlist-name build/flow/final.v --run rel-1 --commit 68ba7a4

where ``REL1`` is rel-1's build folder, wherever it is kept. The two
names are the paths that the record gives, as they lie in rel-1's
checkout. Its output stands unedited from *Power by sign-off group* on.
The tables were written again from a rebuild of rel-1's folder on a
clean clone of 68ba7a4 (``make final``, then sign-off's power check
alone), whose final DEF equals rel-1's by checksum, and every figure
came out the same. The script takes no figure from anywhere else. It
traces the clock network back from every clock pin in the netlist and
sums ``instances.tsv`` by the groups it finds. Those sums equal the
clock, sequential, macro and combinational figures of ``report.json`` to
the microwatt, so we read sign-off's groups as follows:

- clock (31.6 mW) is every buffer and clock gate on a clock path. It
  holds the switching of every clock net, since the timer charges a net's
  switching to its driver. Of the 26.3 mW of the tree buffers, 15.8 mW is
  switching, while a flop with Q static shows no switching at all.
- sequential (35.0 mW) is the 23,212 flops. It holds each flop's internal
  power at its clock pin, so an ungated flop costs 5.49 uW with nothing
  to store.
- macro (27.3 mW) is the twelve SRAMs. The timer lists them among the
  registers too, and sign-off reports them apart.

Findings
--------

- 5,315 flops (23%) have no clock gate above them, and they cost
  41.5 mW with their share of the tree, 40% of the block. D differs from
  Q in under 1% of cycles for 4,692 of them, and never in the workload
  for 3,967. The largest is ``u_tracker.g_entry[].next_q`` (672 flops,
  5.3 mW with its tree). It has an enable in the RTL, the link write of
  its entry, but it is written on ``clk``, so synthesis made the enable a
  feedback path and the flops are clocked every cycle.
- The 208 clock gates of the RTL are 2,562 cells in the layout. Each
  cell's clock pin is on the always-clocked tree, so they cost 14.6 mW
  with the buffers that drive them (2.06 uW in the cell and 3.62 uW of feed),
  while the tracker, landing and completion gates open in at most 0.0005
  of cycles. The copies are nearly one per gate and tap already (2,388
  gate and tap pairs), because an entry's registers lie under about 19
  taps. Fewer copies therefore means a gated tree across the column for
  each entry, which the plan (*Clock structure*) set aside for its
  0.5 ns spread of arrivals.
- The eight SRAMs of the assembly buffer take 26.5 mW at 3.3 mW each.
  Their memory enable is asserted in 0.398 of cycles, twice the write
  enable's 0.199, so each word is written once and read once. A unit
  moves every 256 cycles, so these accesses are the ones the data needs,
  and we cost no saving there.
- The hold cells (4,186 named ``hold`` and 115 delay cells named
  ``input``, ``output`` or ``load_slew``, 4,301 in all) take 0.83 mW.

Ranking
-------

==============================================  ========  ==============================================  =========
cause                                           costs mW  change                                          saving mW
==============================================  ========  ==============================================  =========
ungated flops clocked every cycle (5,315)         41.516  gate the 262 registers whose D differs from Q      31.188
                                                          in under 0.05 of cycles (4,541 flops)
SRAMs (12)                                        27.381  none found                                              0
gate cells on the always-clocked tree (2,562)     14.551  one cell per gate (208 cells)                      13.089
gate cells, second change                                 leaf buffers that drive only gate cells cut         3.960
                                                          to buf_2 (252)
gate cells, third change                                  one cell per gate and tap (2,388 cells)             0.772
gated flops (17,897), buffers behind gates        10.387  none: they follow their enables
repair buffers (28,077)                            6.028  not costed
logic                                              2.249  not costed
hold cells (4,301)                                 0.834  fewer hold cells, at most                           0.834
total                                            102.945
==============================================  ========  ==============================================  =========

The arithmetic of each row stands in the generated *Causes ranked*
table below. In short:

- Ungated registers: the flops and their tree share, 34.979 mW for the
  262 registers, times (1 - enable) per register is 34.880 mW. New gate
  cells are charged as the present ones come out, 4,541 flops / 6.99
  flops per gate cell x 5.68 uW = 3.69 mW, which leaves 31.19 mW.
- One cell per gate: sum over the gate arrays of (cells - gates) x
  (cell + feed) x (1 - enable). For the tracker entries that is
  (1,845 - 96) x 5.94 uW x 1.0000 = 10.39 mW of the 13.09 mW.
- Leaf buffers: the 252 leaf buffers of buf_4 and larger that drive only
  gate cells take 6.349 mW. At the 9.48 uW of a buf_2 leaf driving flops,
  252 x 9.48 uW = 2.39 mW, which saves 3.96 mW. This saving is part of
  the gate cells' feed, so it does not add to the row above.

Gating the registers that the workload leaves unchanged reaches the
target on its own. The two largest, ``next_q`` in the tracker and the
lookup's ``entry_wait_mask``, already load under a condition in the RTL,
which the clock gate wrapper can take as its enable. The SRAM capture
registers (``read_data`` in the SRAM wrapper) load every cycle on purpose,
since the macro's output leaves no room for logic. A gate on their clock
adds no logic to that path, and its enable is the read of the cycle
before. We propose the gating first and the leaf sizes second, because
neither touches the plan's clock structure.

Inputs that fail
----------------

We ran the script once on each broken input, in a scratch folder that
links to rel-1's other files. Each run exited 1 with one line and wrote
nothing (scratch path shortened):

.. code-block:: text

   power_record: .../power/instances.tsv:157236: last line has no end, so the file is cut short
   power_record: 112830 netlist instances have no power row, first _10016_
   power_record: .../activity/activity.tcl: ends before the block that applies the values
   power_record: .../report.json: figures missing: clock_power_mw
   power_record: /nonexistent/report.json: [Errno 2] No such file or directory: '/nonexistent/report.json'

The first is ``instances.tsv`` cut at 9,000,000 bytes, the second the
same file cut after a whole line (120,000 lines), the third
``activity.tcl`` cut at 200,000 lines, and the fourth ``report.json``
without one figure.

Doubts and what was not checked
-------------------------------

- Every figure is from the typical corner and the one workload, and the
  SRAM figures rest on the macro's typical-only Liberty view, so they
  are estimates.
- The timer works out the SRAMs' clock-pin energy from the probabilities
  of A_MEN, A_WEN and A_REN as if the three pins were independent. That
  gives 25.0 pJ a cycle from the view's tables, as in *SRAM accesses*
  (24.8 to 26.1 pJ with switching and leakage). A_REN is the inverse of
  A_WEN here (duties 0.801 and 0.199), and with writes and reads each in 0.199
  of cycles the view gives 29.8 pJ (3.9 mW a macro), or 28.5 pJ if a
  write is as likely with the enable low as high. The assembly buffer's
  26.5 mW may therefore be 14% to 19% low.
- The always-clocked tree is shared out over the clock pins below each
  buffer by pin count. A gate cell's clock pin is 5.0 fF against 2.9 fF for a flop
  (typical Liberty), so the gate cells' feed is probably understated and
  the flops' share overstated.
- The share of cycles with D different from Q is a lower bound for a
  register's enable, which may load the same value again, and we take the
  largest bit of each register as its enable. The gating saving is an
  upper bound.
- The leaf buffers next to gate cells were grown by the ECO stage for
  the 0.15 ns clock pin slew at the typical corner. Whether a buf_2 holds
  it across the copies' spread is not checked.
- No flow, timing or power run tested the savings. They are arithmetic
  on rel-1's per-instance figures.

Release 1.2
-----------

The ranking above puts the gate cells second, but we took them first
(plan, *Power*): one upper gate in each of the tracker, the landing
table and the completion table clocks the unit's entry gates, so the
2,182 entry gate copies see a clock only in the cycles where one of
their entries may load (commit e33843b). The tracker's 672 link flops
(``next_q``), the largest ungated register of the ranking, load from the
tracker's upper gate too. The clock tree stage copies the entry gates as
before and each upper gate once per tap, with at most 64 loads a copy
(ee7f95d, e77c797), and the routed proof merges the copies in rounds
(4dd9258). The ECO stage gained one step for a setup miss that p-1 left
(b81b1b2). No other RTL changed.

=============================  ===========  ===========  =========
sign-off figure                rel-1 (1.1)  rel-3 (1.2)  change
=============================  ===========  ===========  =========
power                          102.945 mW   84.379 mW    -18.0%
clock                          31.604 mW    17.790 mW    -13.814
sequential                     34.971 mW    31.321 mW    -3.651
combinational                  9.111 mW     8.009 mW     -1.102
macro                          27.259 mW    27.259 mW    0.000
leakage                        0.039 mW     0.038 mW     -0.000
workload energy                81,556 nJ    66,847 nJ    -18.0%
IR drop, worst rail            0.181%       0.074%
setup, worst                   +0.384 ns    +0.249 ns
hold, worst                    +0.059 ns    +0.067 ns
=============================  ===========  ===========  =========

By the kinds of the generated tables, the gate cells on the
always-clocked tree fell from 14.551 to 2.446 mW, and the ungated flops
with their tree share from 41.516 to 36.117 mW (5,315 to 4,643 flops).
The full tables of rel-3 are in runs/power_release_1_2.rst, written by
the same script.

The runs:

======  ========  =============================================  =========  ==========  ==========
run     commit    change                                         power      setup       hold
======  ========  =============================================  =========  ==========  ==========
p-1     e77c797   upper gates, copy rule                         84.376 mW  -0.223 ns*  +0.050 ns*
p-2     93dc966   p-1 with a higher price on setup in the        not run    -0.223 ns*  +0.050 ns*
                  ECO stage's repair
p-3     b81b1b2   p-1 with the path mend in the ECO stage        84.379 mW  +0.249 ns   +0.067 ns
p-4     32f4bb0   p-3 with a setup margin of 0.2 ns in the ECO   not run    +0.171 ns*  +0.048 ns*
p-5     a1f201b+  p-3 with nine register gates                   not run    -0.699 ns*  +0.053 ns*
rel-2   a1f201b   release run of p-3's flow and RTL              84.379 mW  +0.249 ns   +0.067 ns
rel-3   0f53dbc   release run, with rel-2's recorded figures     84.379 mW  +0.249 ns   +0.067 ns
======  ========  =============================================  =========  ==========  ==========

Figures marked * are the flow's own after the ECO stage (p-5: after the
global route stage), the others sign-off's. p-1's ECO stage ended 0.22 ns
short on a path from the splice to the assembly that placement had
spread over five nets of 490 to 650 um, each driven by an ``inv_2`` or
``buf_2`` and slow at its loads (0.30 to 0.49 ns). Setup repair in the
ECO stage may only resize, and it changed one cell in five rounds, also
with a higher price on setup (p-2, taken out). The path mend grows such
drivers on the worst failing setup paths one size, or buffers them, as
the stage already did for drivers over its slew target, and p-3 met
setup in two rounds. A setup margin of 0.2 ns on top (p-4) gained
0.065 ns in the flow's final report, but ran all five rounds and left
one trunk net narrow after the trunk mend, so it was taken out. rel-2
signed every check but the record, whose committed figures were still
release 1.1's, with the same final DEF as p-3 by checksum.

p-5 tried the next row of the ranking: nine clock gates in the RTL for
1,427 flops that the workload leaves unchanged in most cycles (the
lookup's wait masks, the assembly's read register and sector flags, the
request queue, the splice's buffer CRCs, the fetch state, the index's
entry code, the intake's descriptor state and the register crossing's
counters), about 6.5 mW by the same arithmetic. Each was taken only where
its registers launch with 1.0 ns of slack or more in rel-1, and none sits
by an SRAM (design review, P2 and P3). The bench passed and synthesis
proved equivalent, but the layout did not close:

================================================  =======  =======
figure                                            p-1      p-5
================================================  =======  =======
gates at the clock port, copies                   51, 396  60, 491
trunk nets                                        4,189    4,586
setup after the clock tree stage                  +0.030   -0.379 ns
gcell edges over at the first global route        56       616
setup after the global route stage                +0.326   -0.699 ns
worst clock transition after global routing       0.269    0.381 ns
flop clock arrival, mean, after global routing    2.238    2.308 ns
================================================  =======  =======

Each new gate is copied by tap, and the nets from the copies to their
buffers are trunk at double width on Metal4 and Metal5. The 400 new
trunk nets crowded the routing layers, so that the global routes of the
clock nets grew: one rib buffer reached 0.381 ns, over the 0.35 ns limit,
and the mean arrival that the port budgets count from came 70 ps later.
We stopped p-5 in detailed routing. Gating these
registers needs a copy rule for gates whose registers lie close
together, with their nets on the leaf rule, which release 1.2 does not
have. The register gates were kept on a branch ``register-gating``,
fourteen commits on release 1.1's RTL, which this repository no longer
holds, and are not in the release. p-5
took nine of them and left out five: the SRAM output and input
registers (design review, P2), and the lookup's stage and decision
registers, the update's request register and the DMA's unit fields,
whose worst launch slack in rel-1 is under 1.0 ns (P3). On that branch
the bench passes in both simulators, synthesis proves equivalent, and
sign-off's coverage (100% of lines, 99.78% of branches) and mutants
(28 of 30, 20 of 20 control) equal release 1.1's.

The release run rel-3
~~~~~~~~~~~~~~~~~~~~~

rel-3 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit 0f53dbc beside the locked limits, with an empty build folder. It
exited 0 after 68 minutes, and its final DEF equals rel-2's and p-3's
by checksum (sha256 2563efe481c5fbd3...). Excerpts of its log:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1074 s
   PASS  power        4 of 4 items passed, 2068 s
   PASS  mutants      2 of 2 items passed, 2312 s
   PASS  ir           2 of 2 items passed, 2342 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rrd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   trunk audit: checked the wires of 4189 trunk nets in the routed DEF build/flow/final.def
   trunk audit: 71138 wire segments
   trunk audit: worst clock transition 0.306 ns at cts_gate353111/A, slow corner, extracted with rcx_patterns.rules, capacitance times 1.12 (limit 0.35 ns)
   trunk audit: PASS
   SCAN SHIFT PASS
   XSIM PASS rtl
   XSIM PASS netlist

Sign-off's figures: ``power_mw`` 84.379, ``clock_power_mw`` 17.790,
``sequential_power_mw`` 31.321, ``combinational_power_mw`` 8.009,
``macro_power_mw`` 27.259, ``workload_energy_nj`` 66,847, ``ir_drop_mv``
0.885 (0.074%), ``clock_slew_ps`` 128.5, setup +0.249 ns and hold
+0.207 ns (function, slow), hold +0.067 ns (function, fast), setup
+3.801 ns (shift, slow), 112,340 placed cells, 11.77 m of wire, no
router or DRC violation. The full tables of its power are in
runs/power_release_1_2.rst.

``make views`` on rel-3's build folder first failed its pin-order check,
since the placement of release 1.2 put 889 of the 965 pins elsewhere on
their edges (up to 693 um; none changed edge or layer). With the
pin-order document regenerated it passed in 108 s: the models read at
most 39.6 ps below the flat block (slow corner, setup to
``hs_tdata[4]``) and 0.2 ps above it (fast corner, ``mt_req[48]``), at
1,776 slacks a corner, and the mean ``clk`` insertion delay is 2.129,
1.302 and 0.891 ns at the slow, typical and fast corners. The stitch put
the APB domain's 59 flops on chain 13 (15 in release 1.1).

rel-4 is the same command on a clean clone of the release commit
1a76d91, which adds to 0f53dbc the regenerated pin-order document, the
directed bench of the tracker's queue links and documents. It exited 0
after 73 minutes with the same verdict lines as rel-3 above, the same
final DEF by checksum, and the same value of each of sign-off's 93
figures but ``rtl_simulation_s``. ``make views`` on its build folder
passed in 112 s with the committed pin-order document and the same
model comparisons and insertion delays as on rel-3's.

.. Generated by scripts/power_record.py from the sign-off output of rel-1 (commit 68ba7a4). Run it again rather than editing.

The tables come from the sign-off folder ``build/signoff`` of run rel-1 (commit 68ba7a4): ``report.json``, ``power/instances.tsv`` (typical corner, extracted parasitics, the workload's activity) and ``activity/activity.tcl``, and from the layout's netlist ``build/flow/final.v`` of the same run. Power is in mW unless a column says uW.

Power by sign-off group
-----------------------

Sign-off figures from ``report.json`` against the sums of ``instances.tsv`` by the groups as traced here: clock is every buffer and gate on a path from a clock port to a clock pin, sequential the flops, macro the SRAMs.

========================  =========  ===========  =======  ==========  ==========
group                     instances  report.json   traced  difference  % of total
========================  =========  ===========  =======  ==========  ==========
clock                         8,432       31.604   31.604      +0.000        30.7
sequential                   23,212       34.971   34.971      +0.000        34.0
macro                            12       27.259   27.259      +0.000        26.5
combinational                81,174        9.111    9.111      +0.000         8.9
cells only in the layout    125,495                 0.000
total                       238,325      102.945  102.945      +0.000       100.0
========================  =========  ===========  =======  ==========  ==========

=========  ===========  =============
part       report.json  instances.tsv
=========  ===========  =============
internal        79.904         79.904
switching       23.002         23.002
leakage          0.039          0.039
=========  ===========  =============

The workload ran 792.2 us for 81.6 uJ, that is 102.94 mW on average.

Power by kind
-------------

Clock tree cells are named by level (the trunk placed by the flow, the tree builder's buffers by depth below their trunk cell) and marked when a clock gate lies above them. Hold cells are the cells named ``hold`` and every delay cell. Repair buffers are the other buffers outside the units.

==================================================  =======  =======  ====
kind                                                  cells       mW     %
==================================================  =======  =======  ====
flops                                                23,212   34.971  34.0
SRAMs in u_assembly                                       8   26.466  25.7
clock tree: tree builder under cts_fanout, level 1      433    8.596   8.3
clock tree: tree builder under cts_fanout, level 2      491    6.079   5.9
repair buffers                                       28,077    6.028   5.9
clock gate copies                                     2,354    4.841   4.7
logic                                                46,097    2.180   2.1
clock tree: cts_fanout                                   77    1.929   1.9
clock tree: cts_fanout below a gate                   1,805    1.883   1.8
clock tree: tree builder under cts_tap, level 2         118    1.671   1.6
clock tree: tree builder under cts_tap, level 1          63    1.459   1.4
clock tree: cts_tap                                      42    1.083   1.1
clock tree: cts_gate below a gate                     2,562    0.948   0.9
hold cells                                            4,301    0.834   0.8
SRAMs in u_index                                          4    0.792   0.8
clock tree: tree builder under cts_fanout, level 3       62    0.633   0.6
clock tree: cts_rib                                      16    0.629   0.6
clock tree: tree builder under cts_tap, level 3          42    0.621   0.6
clock tree: cts_pad                                     134    0.482   0.5
clock gates (as in the RTL)                             208    0.440   0.4
clock tree: cts_spine                                     3    0.130   0.1
clock tree: cts_sram                                     12    0.074   0.1
logic outside the units                               2,699    0.069   0.1
clock tree: tree builder under cts_apb, level 1           8    0.047   0.0
clock tree: cts_root                                      1    0.045   0.0
clock tree: cts_apb                                       1    0.014   0.0
total                                               112,830  102.945
==================================================  =======  =======  ====

Power by unit
-------------

The cells of each unit by kind, then the clock tree buffers shared out: a buffer below a gate goes to the gate's unit, and an always-clocked buffer is split over the clock pins below it by count (flops, gate copies, SRAMs). The trunk part that feeds the other clock port's tree or no unit stays in its own row. Hold cells, repair buffers and logic outside the units are rows of their own.

=========================  ======  =====  =====  ======  =====  ======  ==========  =========
unit                        cells  flops  gates   SRAMs  logic     own  clock tree  with tree
=========================  ======  =====  =====  ======  =====  ======  ==========  =========
u_assembly                  6,052  5.353  0.218  26.466  0.302  32.339       3.115     35.454
u_tracker                  31,496  7.708  3.578   0.000  0.007  11.293      12.527     23.820
u_dma                       4,181  3.619  0.456   0.000  0.182   4.258       1.852      6.110
u_index                     1,622  2.935  0.000   0.792  0.003   3.731       1.258      4.988
u_lookup                    4,768  3.288  0.081   0.000  0.005   3.374       1.523      4.897
u_media                     2,446  2.356  0.188   0.000  0.180   2.724       1.051      3.774
u_splice                    2,254  2.126  0.085   0.000  0.366   2.577       1.045      3.622
u_update                    4,523  1.664  0.000   0.000  0.632   2.297       0.752      3.049
u_fetch                     1,900  1.787  0.048   0.000  0.498   2.333       0.580      2.913
u_completion                7,172  0.964  0.213   0.000  0.001   1.178       0.850      2.028
u_request                     967  1.174  0.000   0.000  0.000   1.175       0.423      1.598
u_intake                    1,001  0.973  0.000   0.000  0.001   0.974       0.455      1.429
u_reg_cdc                     809  0.835  0.000   0.000  0.000   0.835       0.276      1.111
u_landing                   2,510  0.056  0.413   0.000  0.000   0.469       0.548      1.017
u_regs                        178  0.117  0.000   0.000  0.001   0.118       0.058      0.176
u_core_reset_sync               2  0.011  0.000   0.000  0.000   0.011       0.008      0.019
u_apb_reset_sync                2  0.004  0.000   0.000  0.000   0.004       0.002      0.006
clock tree not shared out                                                    0.000      0.000
repair buffers             28,077                        6.028   6.028                  6.028
hold cells                  4,301                        0.834   0.834                  0.834
logic outside the units     2,699                        0.069   0.069                  0.069
=========================  ======  =====  =====  ======  =====  ======  ==========  =========

Clock gates
-----------

Enable ratio is GCLK transitions over CLK transitions of each gate as written in the RTL (a copy shares its enable). Flops are those below the array's gates, with the clock buffers behind the gates.

================================  =====  ===========  ==========  =====  ========  =========
gate array                        gates  enable mean  enable max  flops  flops mW  behind mW
================================  =====  ===========  ==========  =====  ========  =========
u_tracker.g_entry[].u_clock_gate     96       0.0000      0.0001  9,888     0.072      0.004
u_landing.g_entry[].u_gate           32       0.0003      0.0004  1,824     0.023      0.003
u_completion.g_entry[].u_gate        32       0.0003      0.0005  1,248     0.003      0.001
u_dma.g_queue[].u_data_gate           8       0.0994      0.0994  1,024     1.484      0.393
u_assembly.g_slot[].u_info_gate       8       0.0004      0.0004    528     0.005      0.001
u_dma.g_queue[].u_meta_gate           8       0.0994      0.0994    384     0.203      0.150
u_lookup.g_entry[].u_gate             8       0.0004      0.0021    664     0.003      0.001
u_assembly.g_bank[].u_data_gate       4       0.1988      0.2013    512     0.809      0.332
u_media.g_stage[].u_main_gate         2       0.4990      0.4990    312     1.208      0.521
u_media.g_stage[].u_spare_gate        2       0.0008      0.0008    312     0.317      0.001
u_dma.u_out_gate                      1       0.7954      0.7954    175     0.864      0.518
u_tracker.u_fill_gate                 1       0.0031      0.0031     69     0.002      0.001
u_splice.u_media_gate                 1       0.4990      0.4990    179     0.687      0.315
u_media.u_west_spare_gate             1       0.0008      0.0008    156     0.115      0.000
u_media.u_west_main_gate              1       0.4990      0.4990    156     0.580      0.273
u_fetch.u_head_gate                   1       0.2964      0.2964    150     0.521      0.152
u_splice.u_buffer_gate                1       0.2964      0.2964    166     0.379      0.165
u_fetch.u_spare_gate                  1       0.0008      0.0008    150     0.281      0.000
================================  =====  ===========  ==========  =====  ========  =========

Gate copies
-----------

Every gate cell, the gate and its copies, has its CLK pin on the always-clocked tree. "Feed" is the share of that tree (by pin count) that drives the gate cells' CLK pins.

================================  =====  =====  ========  =======  =======  ========  =======  ======
gate array                        gates  cells  per gate  cell uW  feed uW  cells mW  feed mW      mW
================================  =====  =====  ========  =======  =======  ========  =======  ======
u_tracker.g_entry[].u_clock_gate     96  1,845     15-26     1.92     4.02     3.547    7.415  10.962
u_landing.g_entry[].u_gate           32    212       5-8     1.95     2.52     0.413    0.535   0.948
u_completion.g_entry[].u_gate        32    109       3-5     1.95     3.81     0.213    0.415   0.628
u_dma.g_queue[].u_data_gate           8     69       8-9     3.22     2.31     0.222    0.159   0.382
u_assembly.g_slot[].u_info_gate       8     67       7-9     1.95     2.48     0.130    0.166   0.297
u_dma.g_queue[].u_meta_gate           8     45       5-6     3.23     1.67     0.146    0.075   0.221
u_lookup.g_entry[].u_gate             8     42       5-6     1.93     1.91     0.081    0.080   0.161
u_assembly.g_bank[].u_data_gate       4     32       8-8     2.73     1.71     0.087    0.055   0.142
u_media.g_stage[].u_main_gate         2     21      9-12     3.81     2.51     0.080    0.053   0.133
u_media.g_stage[].u_spare_gate        2     19      9-10     1.96     3.48     0.037    0.066   0.103
u_dma.u_out_gate                      1     18     18-18     4.92     1.75     0.089    0.031   0.120
u_tracker.u_fill_gate                 1     16     16-16     1.96     3.87     0.031    0.062   0.093
u_splice.u_media_gate                 1     14     14-14     3.78     2.03     0.053    0.028   0.081
u_media.u_west_spare_gate             1     13     13-13     1.95     2.13     0.025    0.028   0.053
u_media.u_west_main_gate              1     12     12-12     3.79     2.74     0.045    0.033   0.078
u_fetch.u_head_gate                   1     10     10-10     3.19     1.86     0.032    0.019   0.051
u_splice.u_buffer_gate                1     10     10-10     3.24     1.83     0.032    0.018   0.051
u_fetch.u_spare_gate                  1      8       8-8     1.96     3.80     0.016    0.030   0.046
total                               208  2,562               2.06     3.62     5.281    9.270  14.551
================================  =====  =====  ========  =======  =======  ========  =======  ======

Flops that no gate covers
-------------------------

5,315 of 23,212 flops have no gate above them (17,897 have). For an ungated flop, Q transitions per clock cycle is the share of cycles in which D differs from Q. The tree column is the flops' share of the always-clocked buffers. A flop with Q static costs 5.49 uW (median of 3,947).

=================  =====  ========  =======  =========  ==========  ======
unit               flops  flops mW  tree mW  D!=Q mean  under 0.01  static
=================  =====  ========  =======  =========  ==========  ======
u_tracker          1,442     7.634    5.045     0.0001       1,442   1,423
u_assembly           867     4.538    2.471     0.0582         533     414
u_lookup             619     3.285    1.442     0.0006         619     486
u_index              565     2.935    1.226     0.0020         532     358
u_update             329     1.664    0.752     0.0155         313     190
u_request            228     1.174    0.423     0.0002         228     219
u_dma                203     1.068    0.526     0.0369         179     159
u_splice             214     1.060    0.519     0.0532          29      13
u_fetch              212     0.985    0.379     0.0032         191     154
u_intake             193     0.973    0.455     0.0003         193     180
u_completion         192     0.962    0.433     0.0000         192     192
u_reg_cdc            157     0.835    0.276     0.0002         157     148
u_media               27     0.136    0.076     0.0380          22       5
u_regs                57     0.117    0.058     0.0032          52      18
u_landing              6     0.032    0.010     0.0011           6       4
u_core_reset_sync      2     0.011    0.008     0.0000           2       2
u_apb_reset_sync       2     0.004    0.002     0.0000           2       2
total              5,315    27.416   14.100
=================  =====  ========  =======  =========  ==========  ======

The 20 largest of 278 ungated registers (bit and entry indices folded):

=============================================  =====  ========  =======  =========  ========
register                                       flops  flops mW  tree mW  D!=Q mean  D!=Q max
=============================================  =====  ========  =======  =========  ========
``u_tracker.g_entry[].next_q[]``                 672     3.696    1.603     0.0000    0.0000
``u_lookup.entry_wait_mask[][]``                 256     1.412    0.525     0.0000    0.0000
``u_assembly.g_bank[].u_sram_lo.read_data[]``    256     1.328    0.854     0.0760    0.1028
``u_assembly.g_bank[].u_sram_hi.read_data[]``    256     1.226    0.715     0.0065    0.1307
``u_index.g_way[].u_sram.read_data[]``           224     1.208    0.486     0.0004    0.0041
``u_index.g_way[].word_q[]``                     224     1.136    0.493     0.0016    0.0115
``u_assembly.read_data[]``                       128     0.783    0.408     0.1650    0.5030
``u_request.queued[][]``                         106     0.584    0.200     0.0000    0.0000
``u_splice.buffer_crc[][]``                      128     0.576    0.290     0.0185    0.0217
``u_tracker.bind_read_select[]``                  96     0.527    0.445     0.0001    0.0001
``u_tracker.request_head_select[]``               96     0.527    0.352     0.0000    0.0000
``u_tracker.fresh_head_select[]``                 96     0.524    0.734     0.0000    0.0005
``u_lookup.decision[]``                          103     0.512    0.281     0.0012    0.0048
``u_request.port_request[][]``                   106     0.511    0.193     0.0002    0.0011
``u_tracker.entry_valid[]``                       96     0.468    0.269     0.0001    0.0001
``u_tracker.entry_sent[]``                        96     0.468    0.260     0.0001    0.0001
``u_update.release_slot[][]``                     88     0.428    0.147     0.0001    0.0004
``u_tracker.generation[]``                        96     0.417    0.299     0.0000    0.0000
``u_update.request[]``                            75     0.371    0.193     0.0019    0.0047
``u_assembly.g_slot[].bad_q[]``                   64     0.355    0.142     0.0000    0.0000
=============================================  =====  ========  =======  =========  ========

Clock tree buffers
------------------

Trunk cells by the name the flow gives them, tree builder buffers by depth below their trunk or gate buffer. Each buffer's figure holds the switching of the net it drives.

======================================  ======  =====  ======  =======
level                                     cell  count      mW  uW each
======================================  ======  =====  ======  =======
cts_root                                buf_16      1   0.045    45.43
cts_spine                               buf_16      3   0.130    43.47
cts_rib                                 buf_16     16   0.629    39.28
cts_pad                                  buf_2    134   0.482     3.60
cts_tap                                  buf_8     42   1.083    25.79
cts_sram                                 buf_4     12   0.074     6.20
cts_apb                                  buf_8      1   0.014    13.57
cts_fanout                               buf_8     77   1.929    25.05
cts_fanout below a gate                  buf_8  1,805   1.883     1.04
cts_gate below a gate                    buf_8  2,562   0.948     0.37
tree builder under cts_apb, level 1      buf_8      8   0.047     5.82
tree builder under cts_fanout, level 1  buf_16     22   0.714    32.46
tree builder under cts_fanout, level 1   buf_2    105   1.026     9.78
tree builder under cts_fanout, level 1   buf_4     54   0.788    14.59
tree builder under cts_fanout, level 1   buf_8    252   6.068    24.08
tree builder under cts_fanout, level 2  buf_16      1   0.040    39.71
tree builder under cts_fanout, level 2   buf_2    346   3.139     9.07
tree builder under cts_fanout, level 2   buf_4    113   1.936    17.13
tree builder under cts_fanout, level 2   buf_8     31   0.964    31.11
tree builder under cts_fanout, level 3   buf_2     52   0.483     9.28
tree builder under cts_fanout, level 3   buf_4     10   0.151    15.06
tree builder under cts_tap, level 1     buf_16     23   0.726    31.55
tree builder under cts_tap, level 1      buf_2      5   0.042     8.40
tree builder under cts_tap, level 1      buf_4      6   0.076    12.70
tree builder under cts_tap, level 1      buf_8     29   0.615    21.21
tree builder under cts_tap, level 2     buf_16      6   0.256    42.71
tree builder under cts_tap, level 2      buf_2     84   0.791     9.41
tree builder under cts_tap, level 2      buf_4     13   0.191    14.68
tree builder under cts_tap, level 2      buf_8     15   0.433    28.86
tree builder under cts_tap, level 3     buf_16      1   0.048    48.30
tree builder under cts_tap, level 3      buf_2     32   0.311     9.72
tree builder under cts_tap, level 3      buf_4      1   0.015    15.33
tree builder under cts_tap, level 3      buf_8      8   0.247    30.84
total                                           5,870  26.323
======================================  ======  =====  ======  =======

SRAM accesses
-------------

Duty of the memory enable (A_MEN) and of the write enable (A_WEN), power, and energy per clock cycle.

==========================================  ==========  ==========  ====  ============
SRAM                                        A_MEN duty  A_WEN duty    mW  pJ per cycle
==========================================  ==========  ==========  ====  ============
``u_assembly.g_bank[0].u_sram_hi.u_macro``      0.3977      0.1988  3.26          25.1
``u_assembly.g_bank[0].u_sram_lo.u_macro``      0.3977      0.1988  3.36          25.8
``u_assembly.g_bank[1].u_sram_hi.u_macro``      0.4027      0.2013  3.30          25.4
``u_assembly.g_bank[1].u_sram_lo.u_macro``      0.4027      0.2013  3.39          26.1
``u_assembly.g_bank[2].u_sram_hi.u_macro``      0.3927      0.1964  3.22          24.8
``u_assembly.g_bank[2].u_sram_lo.u_macro``      0.3927      0.1964  3.32          25.5
``u_assembly.g_bank[3].u_sram_hi.u_macro``      0.3977      0.1988  3.26          25.1
``u_assembly.g_bank[3].u_sram_lo.u_macro``      0.3977      0.1988  3.36          25.8
``u_index.g_way[0].u_sram.u_macro``             0.0216      0.0128  0.25           1.9
``u_index.g_way[1].u_sram.u_macro``             0.0139      0.0050  0.18           1.4
``u_index.g_way[2].u_sram.u_macro``             0.0139      0.0050  0.18           1.4
``u_index.g_way[3].u_sram.u_macro``             0.0139      0.0050  0.18           1.4
==========================================  ==========  ==========  ====  ============

Causes ranked
-------------

The causes share out the total: each always-clocked tree buffer is split over the clock pins below it by count. The target is 10% of 102.945 mW, that is 10.294 mW. The changes for the gate cells overlap and do not add.

=======================================================  ========  ===================================================================================  =============================================================================================================  =========
cause                                                    costs mW  change                                                                               saving, arithmetic                                                                                             saving mW
=======================================================  ========  ===================================================================================  =============================================================================================================  =========
ungated flops, clocked every cycle (5,315)                 41.516  gate the 262 registers whose D differs from Q in under 0.05 of cycles (4,541 flops)  (flop + tree) x (1 - enable) = 34.880 of 34.979, less 4,541 / 6.99 flops per gate cell x 5.68 uW                  31.188
SRAMs (12), busy ones (8) for the duties                   27.381  not costed                                                                           mean duty of A_MEN 0.3977, of A_WEN 0.1988
gate cells on the always-clocked tree (2,562)              14.551  one cell per gate and tap (2,388 cells)                                              (cells - gate and tap pairs) x (cell + feed) x (1 - enable), largest array (1,845 - 1,823) x 5.94 uW x 1.0000      0.772
gate cells, second change                                          one cell per gate (208 cells)                                                        (cells - gates) x (cell + feed) x (1 - enable), largest array (1,845 - 96) x 5.94 uW x 1.0000                     13.089
gate cells, third change                                           leaf buffers of buf_4 and above that drive only gate cells (252) cut to buf_2        6.349 - 252 x 9.48 uW (mean buf_2 leaf of 518 driving flops)                                                       3.960
gated flops (17,897) and the buffers behind their gates    10.387  none: they follow their enables
repair buffers (28,077)                                     6.028  not costed
logic                                                       2.249  not costed
hold cells (4,301)                                          0.834  fewer hold cells                                                                     at most all of them                                                                                                0.834
total                                                     102.945
=======================================================  ========  ===================================================================================  =============================================================================================================  =========
