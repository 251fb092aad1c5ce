Release 1.3: held pins, fixed scan ports and spare cells
========================================================

Release 1.3 keeps release 1.2's RTL and makes the base layers ready for
metal-only fixes. The floorplan places every pin from an excerpt of
release 1.2's final DEF, the scan stitch puts each domain's chains on
fixed port pairs, and 108 groups of spare cells are placed and fixed
ahead of global placement (plan, *Spare cells and ECOs*). These are the
runs that decided it, in order. All ran at eight threads; sp-1 started
from an empty build folder, and the later runs at global placement in
the same folder.

=======  ===========  ===================  ==========================================================
run      commit       reached              what it showed
=======  ===========  ===================  ==========================================================
sp-1     d31a744      placement            spare flops with their clocks tied low: 216 unclocked
                                           register pins in ``check_setup``
sp-2     148ea8d      final, GDS           clocked spare structure; 66.02% utilization, over 66%
eco-1    sp-2         spare ECO, sign-off  trial patch routed clean; sign-off's netlist reader
                                           stopped on a tie net named like its tie cell
sp-3     631c0ed      final, GDS           every flow figure met; core at 66.16%, power 87.04 mW
sp-4     6476415      final, GDS           102 smaller groups: 65.6%, but 31 trunk nets left narrow
                                           and 25 data pins over 0.8 ns
eco-2    sp-3         spare ECO, sign-off  frozen, routing, antenna, lvs, equiv, rtl and slack pass;
                                           DRC not finished
sp-5     82e6821      detailed route       spare gates on free-running leaf nets only: farthest
                                           375.8 um, latest register clock 0.3 ns late; stopped
sp-6     82e6821 +G   detailed route       the same with 102 groups: farthest 720.8 um; stopped
sp-7     936effd      final, GDS           spare gates on any free-running tree net: 65.92%,
                                           86.08 mW, but setup +0.146 ns and 7 data slews over
sp-8     936effd +G   final, GDS           65.8%, setup +0.244 ns, 13 data slews over 0.8 ns
sp-9     bc93b88      final, GDS           tracker fence at 69%: setup +0.098 ns, one trunk
                                           patch left narrow
sp-10    bc93b88 +G   final, GDS           setup +0.077 ns
sp-11    71acb7b +G   final, GDS           trunk nets weighted: setup +0.076 ns, 65.98%
sp-12    sp-7 +E      ECO stage            setup margin 0.25 ns in the ECO stage: setup -2.237 ns
sp-13    sp-9 +E      ECO stage, sign-off  setup +0.347 ns, 65.88%, no data slew over 0.8 ns;
                                           the candidate layout (flow of 6229018)
sp-14    sp-10 +E     ECO stage            setup -0.709 ns
eco-3    sp-13        spare ECO            trial patch written again; 0 router violations
=======  ===========  ===================  ==========================================================

In the commit column, +G marks a run with sp-4's groups (102 groups of
fifteen cells on the 6 by 10 grid), and +E the ECO stage and the final
views run again on that run's routed database with b90aa12's setup
margin.

sp-1
----

Pins held and chains on fixed ports from the first run: the floorplan
placed 965 signal pins from the excerpt, and the stitch gave the APB
chain pair 13 and the 31 core chains their release 1.2 pairs, with
release 1.2's lengths (59, and 746 or 747). The spare groups took
36,644 um\ :sup:`2`, 35 of them inside the tracker fence, none more than
4.8 um from its grid point. But with their clocks tied low the spare
flops were unclocked registers:

.. code-block:: text

   # check_setup of constraints/func.sdc
   Warning: There are 216 unclocked register/latch pins.
     spare_g000_sdfrbp_0/CLK

The constraint check of CI and sign-off's ``constrained`` check refuse
that (design review, E1), so the run was stopped at placement. Placement
slack was -0.032 ns without the SRAM clock lead and +0.476 ns with its
preview.

sp-2
----

The group's gate now takes the core clock, its enable comes from the
first spare flop held in reset, and both spare flops are clocked from
the gate; the flops are ``sg13g2_sdfrbpq_1``, and each group gained a
delay cell (37,231 um\ :sup:`2`). ``check_setup`` was clean and the
floorplan check passed. At placement, with the lead preview, setup read
+0.549 ns (worst on ``rd_valid``, ``hs_tready`` at +0.843 ns). The first
clock tree stage stopped: the gate copy rule moves every gate to the
centre of its loads, and refused the fixed spare gates (ODB-0359). With
fixed gates left in place the flow ran to the GDS: after global route
+0.295 ns setup and +0.059 ns hold with 98 gcell edges over, after
detailed route 0 violations and 0 antenna nets, after the ECO stage
setup +0.104 ns slow and hold +0.046 ns fast.

The core was then at 66.02% of its area less the SRAMs (2,535,116 um\ :sup:`2`),
over the outline's 66%: 58,387 um\ :sup:`2` more than release 1.2, of which
37,231 are the spares and 2,547 the 108 buf_8 gate buffers that the tree
stage put behind the spare gates. Those buffers drive two flops each
and switch nothing, so the spare gates now drive their flops directly.

eco-1: trial patch on sp-2
--------------------------

``make trial-patch`` on sp-2's routed database chose spare groups 48
(west column, ``u_completion``), 33 (tracker fence, ``u_tracker``) and 72
(band B1 at the east edge, ``u_media``): the two buffers of groups 48 and
72 each in front of a register input, and the inverter pair of group 33.
The ECO stage moved 17 pins of six spare cells and routed 17 nets again:
the router's first pass left 38 violations, its second none, with no
antenna net, in 5 s of detailed routing. Sign-off of the variant against
sp-2's layout passed ``antenna`` and ``slack`` (42 of 42), and stopped in
``equiv``, ``rtl`` and ``frozen``: the tie nets had their tie cells'
names (``spare_g000_tie0``), which a Verilog netlist cannot hold. The tie
nets are now ``spare_gNNN_lowN``, which needs a new placement (sp-3).
Of that run's sign-off, ``routing`` (6 of 6) and ``lvs`` (10 of 10) also
passed; its DRC was stopped, since the layout was to be built again.

sp-3
----

The tie nets renamed, and the spare gates without a buffer or a tree.
The flow's figures, against release 1.2's (rel-4):

=====================================  ==================  ==================
figure                                 sp-3                release 1.2
=====================================  ==================  ==================
setup, global route, slow              +0.203 ns           n/a
gcell edges over, global route         114                 56
setup after the ECO stage, slow        +0.252 ns           +0.105 ns
hold after the ECO stage, fast         +0.050 ns           +0.050 ns
router violations, antenna nets        0, 0                0, 0
trunk nets left narrow after mend      0 (two rounds)      0
clock gates and copies                 2,844 (108 spare)   2,559
hold cells                             4,703               4,277
standard-cell area                     2,540,347 um2       2,476,729 um2
utilization, core less SRAMs           66.16%              64.50%
=====================================  ==================  ==================

Every figure of the flow is met but utilization. The 63,618 um\ :sup:`2`
of growth are the 37,231 of spares and about 26,000 of the design's own
cells: 156 more entry gate copies (the spare groups in the tracker fence
spread the registers of an entry gate over more taps), 426 more hold
cells and about 11,000 um\ :sup:`2` of repair buffers. The spare check
passed (23,212 registers, worst 135.5 um from a group).

Power of sp-3
-------------

Sign-off's power check of sp-3 (typical corner, the workload's activity)
came to 87.04 mW, against release 1.2's 84.38 mW and the 86.0 mW that
release 1.3 allows (release 1.2 plus 2%). The sum of sign-off's
``power/instances.tsv`` of each run by the instances' names and cells,
against release 1.2 (rel-4); fill and decap cells draw nothing and are
left out:

=================================================  =======  =======  =======  =======  =======
cells                                              rel-4    sp-3     rel-4    sp-3     change
                                                   count    count    mW       mW       mW
=================================================  =======  =======  =======  =======  =======
flops of the units                                 23,212   23,212   31.321   31.311   -0.010
SRAMs                                              12       12       27.259   27.259   +0.000
clock tree: the tree builder's buffers             1,034    1,221    10.885   12.239   +1.354
repair buffers                                     27,738   28,096   5.377    5.810    +0.434
clock tree: gate, fanout and split buffers         4,578    4,626    3.449    3.607    +0.158
logic of the units                                 48,757   48,850   2.139    1.987    -0.152
clock tree: trunk from root to taps, SRAM drivers  75       75       1.861    1.942    +0.080
clock gates and copies                             2,559    2,736    1.196    1.258    +0.062
hold cells (and delay cells)                       4,277    4,595    0.493    0.888    +0.395
clock tree: pads                                   110      150      0.398    0.530    +0.132
spare cells and ties                               0        2,484    0.000    0.209    +0.209
total                                              112,352  116,057  84.379   87.039   +2.660
=================================================  =======  =======  =======  =======  =======

An earlier version of this table counted the tree builder's buffers as
logic. The clock trees took 1.72 mW of the 2.66 mW. Tracing the routed
netlist from the spare gates' clock pins up the tree: 65 clock buffers
drove spare gates and nothing else, 42 leaf buffers with their parents,
and drew 1.03 mW. The tree builder had taken each spare gate as a sink of
its nearest tap and gathered them, a grid pitch apart, on leaf nets of
their own, which reach no register and so were routed as trunk (4,526
trunk nets against release 1.2's 4,189); the latest tap arrived at
2.155 ns against 2.073 ns, and the other taps took 123 pads against 96.
The spares' own 0.21 mW is nearly all the internal power of the 108
spare gates' clock pins (their leakage is 0.47 uW). This figure was read
from a sign-off run that the machine stopped for memory (below), from
its finished power check.

eco-2: trial patch on sp-3
--------------------------

``make trial-patch`` on sp-3's routed database wrote the committed
flow/patches/trial.patch: the buffers of groups 48 (``u_completion``) and
72 (``u_media``) and the inverter pair of group 33 (``u_tracker``), six
spare cells in three units 0.8 to 2.6 mm apart, each in front of a
register input with at least 1 ns of setup slack. ``make spare-eco``
moved 17 pins and routed 17 nets again with no router violation and no
antenna net. ``make spare-eco-signoff`` (``--only
frozen,routing,antenna,drc,lvs,equiv,rtl,slack``, its own ``--out``,
frozen ``base_layers``, ``pins`` and ``outline`` against sp-3's final
DEF):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  slack        42 of 42 items passed, 456 s
   PASS  frozen       3 of 3 items passed, 889 s
   PASS  rtl          7 of 7 items passed, 1467 s
   PASS  routing      6 of 6 items passed, 1639 s
   PASS  lvs          10 of 10 items passed, 2189 s

The DRC check did not finish: the machine ran out of memory with two
sign-off runs and a views run side by side, and ended the run's main
process, so that run wrote no report and its figures (cells added,
nets rerouted) are not known. The trial patch is not released.

Checks of sp-3
--------------

On sp-3's final DEF and netlist, with the commands of ``make signoff``:

.. code-block:: text

   trunk audit: worst clock transition 0.259 ns at clkbuf_leaf_2_cts_tap347690/A, slow corner, ...
   trunk audit: PASS
   scan shift: 32 chains, 23212 flops, 3148 cycles
   SCAN SHIFT PASS
   XSIM PASS rtl
   XSIM PASS netlist
   spare check: PASS: 23212 registers, 108 groups, 1944 spare cells (...) of 33312.4 um2,
     worst register distance 135.5 um (u_tracker.g_entry[80].info_q[11]$_DFF_P_)

``make views`` on sp-3's database built every view; its pin-order step
found doc/pin_order.rst unchanged (965 signal pins), the spare list
holds 1,944 spare cells in 108 groups, the chain description gives the
APB chain on pair 13, and the views check passed at every corner (models
at most 43.2 ps below the flat block, slow corner at ``hs_tdata[32]``,
and 0.2 ps above). The ``clk`` insertion delay is 2.255 ns mean at the
slow corner (release 1.2: 2.129 ns). A first attempt at the views
stopped when a sub-make rebuilt placement stages in the copy of sp-3's
build folder (its ``-o`` options did not reach it); the pin order, spare
list, chain description and check steps were then run on their own.

Sign-off of sp-3
----------------

``signoff run signoff/rrd.toml -D flow=FLOW --record`` on a copy of sp-3's
build folder, at 12 cores beside CI, after a first run was ended by the
machine for memory (with a views run and the trial patch's sign-off side
by side). Every check that finished passed:

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, frozen (3 of 3),
         equiv (6 of 6), crossings, grid, parasitics, electrical (19 of 19),
         corners (12 of 12), slack (42 of 42), bench (16 of 16), macros,
         coverage, power (4 of 4), gatesim (24 of 24), rtl (7 of 7), ir,
         exceptions, constrained (19 of 19), clocks (16 of 16), sdc (23 of 23),
         lvs (10 of 10), routing (6 of 6), mutants

The DRC check, the goals and the record had not finished when this
record was written, so the run has no verdict here yet, and
runs/signoff.csv still holds release 1.2's figures.

sp-4
----

To take the core under 66%, each group lost its second NAND2 and NOR2,
its delay cell and a tie, and the column grid went to 6 by 10 (102
groups, 31,277 um\ :sup:`2`, no point over 141.3 um from a group). The core
came to 65.6% (2,518,440 um\ :sup:`2`), with setup +0.212 ns and hold
+0.050 ns after the ECO stage. But the trunk mend did not converge in the
tracker fence (65, 44, 23, 32 and 17 narrow trunk nets in its five
rounds, 31 left), and its routes pushed data nets aside:

.. code-block:: text

   trunk mend: 31 trunk nets left narrow, 0 router violations
   fanout_tree346814/A                     0.80    1.40   -0.60 (VIOLATED)

25 data pins were over the grade's 0.8 ns, which fails sign-off's
electrical check, and the trunk audit would fail on the narrow nets. We
took sp-3's groups back for the release: three well-founded attempts
(gate buffers behind the spares in sp-2, 66.02%; no buffers, sp-3,
66.16%; smaller and fewer groups, sp-4, 65.6% with the trunk audit and
data transition lost) leave utilization as the one missed item, at
66.16%.

sp-5 to sp-11: the spare gates off the tree builder, the tracker fence
----------------------------------------------------------------------

sp-3's power (above) showed 65 clock buffers that drove spare gates and
nothing else. From sp-5 on, the clock tree stage takes each spare gate's
clock pin off the core clock until the trees are built and then hangs it
from a net of the free-running trees beside it (plan, *Spare cells and
ECOs*). All these runs started from an empty build folder at eight
threads; sp-5 to sp-7 keep sp-3's placement up to detailed placement,
and sp-8 and sp-10 that of sp-4.

- sp-5 (leaf nets only): with the tracker's registers all behind clock
  gates, the fence holds few free-running leaves; the farthest spare gate
  stood 375.8 um from a load of its net, and the latest register clock
  came to 2.709 ns against a 99th percentile of 2.230 ns. sp-6, with
  sp-4's groups, had a spare gate 720.8 um away. Both were stopped in
  detailed routing.
- sp-7 (any net of the free-running trees below the taps): 36.0 um from
  a pin of the net on average, 137.3 um at most; taps from 1.483 to
  2.071 ns (90 pads), 8,437 clock tree cells (sp-3 8,597, release 1.2
  8,145), 4,368 trunk nets (sp-3 4,526). Final: 65.92% (2,531,235
  um\ :sup:`2`), hold +0.050 ns fast, no router violation or narrow trunk
  net. Sign-off's ``slack`` and ``power`` checks (``--only``, own
  ``--out``): 86.084 mW, setup +0.146 ns, hold +0.070 ns. Power came down
  0.96 mW from sp-3 but stayed 0.08 mW over 86.0 mW, and setup fell under
  release 1.0's floor of +0.233 ns, on paths inside the tracker; seven
  data pins ended over 0.8 ns (1.14 ns at most): in the full fence the ECO
  stage legalized the buffer that it gave a NAND4 184 um from it.
- sp-8 (sp-7's flow, sp-4's groups): 65.8%, setup +0.244 ns, but 13 data
  pins over 0.8 ns (1.10 ns at most); the trunk mend converged (59, 32,
  23, 7, then 0 narrow nets), where sp-4's had left 31.
- sp-9 and sp-10: the tracker fence sized at 69% of the tracker's area
  instead of 70%, for the 35 (or 30) spare groups inside it. sp-9: 1,982
  entry gate copies (sp-7 2,108), 65.9%, no data slew over 0.8 ns, but
  setup +0.098 ns and one trunk net with a 0.02 um patch left by the
  mend. sp-10: setup +0.077 ns.
- sp-11 (sp-10's groups, trunk nets weighted twice against leaf nets
  when a spare gate picks its net): 66 of 102 spare gates on leaf nets,
  65.98%, setup +0.076 ns, no slew or trunk fault.

sp-12 to sp-14: a setup margin in the ECO stage
-----------------------------------------------

The ECO stage repaired only failing paths, and every one of sp-7 to
sp-11 ended under the floor on paths inside the tracker. With b90aa12 its
rounds also start under +0.25 ns and mend the drivers of the paths under
that margin. The ECO stage and the final views were run again on the
routed databases of sp-7, sp-9 and sp-10 (the stages before it do not
read the margin):

=======  ========  ========================  ===========  ==================================
run      from      ECO rounds                setup, slow  result
=======  ========  ========================  ===========  ==================================
sp-12    sp-7      5, failing to the last    -2.237 ns    buffers given to weak drivers were
                                                          legalized far from them
sp-13    sp-9      1 (round 1 found none)    +0.347 ns    the candidate layout
sp-14    sp-10     5, failing to the last    -0.709 ns    as sp-12 (a NAND4 driving a buffer
                                                          at 0.815 ns)
=======  ========  ========================  ===========  ==================================

The margin helped where one round of repair reached it and did harm
where later rounds kept adding buffers beside weak drivers in the full
fence. This is a weakness of the flow: the margin is kept because it made
the one layout that holds the floor, not because it converges in
general.

sp-13, the candidate
--------------------

The flow of commit 6229018 (tracker fence at 69%, spare gates on the
nearest net of the free-running trees, the ECO setup margin) on sp-9's
routed database. Flow figures: setup +0.347 ns slow, hold +0.055 ns
fast, no router violation, no antenna net, no data pin over 0.8 ns,
utilization 65.88% (2,529,495 um\ :sup:`2` of the core's 3,839,750 less
the SRAMs). Clock tree: 1,982 entry gate copies, 8,295 clock tree cells,
taps from 1.467 to 2.213 ns with 147 pads, spare gates 36.9 um from a pin
of their net on average (125.7 um at most). The trunk mend left one net,
``u_landing.g_entry[6].u_gate.u_cell_copy2_clock``, with a Metal5 patch
0.02 um high that fills the slot between two of its wide wires at a jog
(1080.51 136.70 to 1080.92 136.72 um), and routed it again in four
rounds to the same patch. The trunk audit read that patch as narrow
(FAIL, 1 fault); the metal there is 0.82 um across, and the audit now
passes a narrow piece that the net's wide wires cover or whose two long
sides lie along them (e64f344, with a test case of each kind), and
passes sp-13. The mend still counts such a piece, so the flow's log
says one trunk net left narrow where the audit passes.

eco-3: trial patch on sp-13
---------------------------

``make trial-patch`` on sp-13's routed database wrote the committed
flow/patches/trial.patch again (groups 48 in ``u_completion``, 33 in
``u_tracker`` and 72 in ``u_media``, as before), and ``make spare-eco``
moved 17 pins of six spare cells and routed 17 nets again: the router's
first pass left 26 violations, its second none, with no antenna net.

Views of sp-13
--------------

``make views`` on sp-13's database: the pin-order step found
doc/pin_order.rst unchanged (965 signal pins), the spare list holds 1,944
spare cells in 108 groups, 32 chains of 23,212 flops are described, and
the check passed at every corner: 1,776 slacks a corner, models at most
38.6 ps below the flat block (slow corner, ``hs_tdata[46]``) and 0.2 ps
above; nothing on TopMetal2. The ``clk`` insertion delay is 2.249 ns
mean at the slow corner.

Sign-off of sp-13
-----------------

``signoff run signoff/rrd.toml --record -j 8`` on sp-13's build folder
(its own ``--out``), beside CI and the first release run. Power came to
85.739 mW on the workload at the typical corner, under the 86.0 mW
allowed. The sum of ``power/instances.tsv`` by the instances' names and
cells, against release 1.2 (rel-4), as for sp-3 above:

=================================================  =======  =======  =======  =======  =======
cells                                              rel-4    sp-13    rel-4    sp-13    change
                                                   count    count    mW       mW       mW
=================================================  =======  =======  =======  =======  =======
flops of the units                                 23,212   23,212   31.321   31.316   -0.005
SRAMs                                              12       12       27.259   27.259   +0.000
clock tree: the tree builder's buffers             1,034    1,077    10.885   11.280   +0.395
repair buffers                                     27,738   27,697   5.377    5.198    -0.178
clock tree: gate, fanout and split buffers         4,578    4,570    3.449    3.570    +0.121
logic of the units                                 48,757   48,771   2.139    2.148    +0.008
clock tree: trunk from root to taps, SRAM drivers  75       75       1.861    1.933    +0.071
clock gates and copies                             2,559    2,604    1.196    1.253    +0.057
hold cells (and delay cells)                       4,277    5,107    0.493    0.944    +0.450
clock tree: pads                                   110      180      0.398    0.629    +0.232
spare cells and ties                               0        2,484    0.000    0.208    +0.208
total                                              112,352  115,789  84.379   85.739   +1.360
=================================================  =======  =======  =======  =======  =======

The later tap (2.213 ns against 2.071 ns in sp-7) cost 57 more pads, and
the hold cells grew by 830 against release 1.2; the spare groups' own
share stays 0.21 mW. The run ended after 11,681 s of DRC (its extra
decks included) with every check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11681 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrd: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.459 ns (function, slow), hold +0.080 ns, power
85.739 mW (clock 18.874 mW, sequential 31.316 mW, combinational
8.290 mW), IR drop 0.981 mV (0.082%), clock pin slew 113.8 ps, 0 DRC
violations, 2.529 mm\ :sup:`2` of cells, 11.89 m of wire. The 16 record
figures are committed in runs/signoff.csv. This run is not the release
run: it ran without the release bars.

rel-5: the first release run
----------------------------

``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone of
7957baa, with an empty build folder beside the project's folder, so that
runs/signoff.csv would come from the release run itself. The flow built
sp-13's layout again (the final DEF equals sp-13's by checksum,
b370da5685ff34be...), and the project's checks passed on it: the trunk
audit (4,326 trunk nets, 72,753 segments, worst clock transition
0.258 ns at ``u_tracker.u_entries_gate.u_cell_copy17/CLK``), the spare
check (23,212 registers, worst 135.5 um from a group), SCAN SHIFT PASS
and XSIM PASS on the RTL and the layout netlist. The sign-off command
refused the pair of options and judged nothing:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``make signoff`` exited 2 after 1,529 s. The record has to come from
a run of its own before the release run, as it did for release 1.2.

eco-4: sign-off of the trial patch on sp-13
-------------------------------------------

``signoff run signoff/rrd_eco.toml -D flow=build/flow -D variant=trial
--only frozen,routing,antenna,drc,lvs,equiv,rtl,slack -j 4`` (the checks
of ``make spare-eco-signoff``, its own ``--out``), with ``[frozen]``
keeping ``base_layers``, ``pins`` and ``outline`` against sp-13's final
DEF:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  slack        42 of 42 items passed, 723 s
   PASS  frozen       3 of 3 items passed, 814 s
   PASS  lvs          10 of 10 items passed, 2178 s
   PASS  routing      6 of 6 items passed, 4192 s
   PASS  rtl          7 of 7 items passed, 4461 s

The trunk audit passed on the patched DEF (72,754 segments). The DRC was
still running its extra decks when the run was stopped at the end of
work, so the run has no verdict, and DRC of a patched layout has not yet
been seen to pass.
