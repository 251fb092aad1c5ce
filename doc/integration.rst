Ornans-RRD integration notes
============================

Ornans-RRD is delivered as one flat hard block on IHP SG13G2, with twelve
512x64 SRAMs inside. It uses Metal1 to TopMetal1 and draws nothing on
TopMetal2, which is left to the chip. The ports, their encodings and the
register map are in the interface note (Ornans-RRD interface). Figures
below come from run rel-3, the layout of release 1.2, unless a row
names another run. The section *Release 1.4's candidate layout* near the
end gives the figures of run fx-2, which carries the mends of release
1.4 and holds every pin in place, the section *Release 1.5's layout*
after it those of run rel-7, the layout of release 1.5, and the section
*Release 1.6's layout* at the end those of run rel-10, the layout of
release 1.6.

Outline and keep-outs
---------------------

The outline was fixed at RTL freeze. Positions below are for the block
in orientation R0, in um from the die's south-west corner.

==========================  ================================================
item                        size
==========================  ================================================
die                         2,880.48 x 2,075.22 um (5.978 mm\ :sup:`2`)
core                        35.04 um inside the die at the west and east
                            edges, 34.02 um at the south and north edges
                            (2,810.40 x 2,007.18 um)
SRAMs                       six rows of two at the east core edge, x =
                            1,228.48 to 2,845.44 um, the first and last
                            rows at the south and north core edges
==========================  ================================================

The chip must respect these keep-outs:

- No chip cell and no chip wire on Metal1 to TopMetal1, with their vias,
  inside the die outline. The block's abstract blocks every one of those
  layers over the whole die.
- Chip wires reach a pin only from outside the outline, on the pin's own
  layer and at its position (next section).
- TopMetal2 is free over the whole block, for the chip's own supply straps
  and signals. The chip's supply straps over the block must keep the pitch
  that the IR figures assume (section *Power*).
- Metal fill over the block is the chip's (section *Metal density and
  fill*).

The block's cell rows and SRAMs stay at least 34.02 um inside the die, and
only pin wires cross that margin.

Edges and pins
--------------

Every functional port name starts with the prefix of its interface, and
each prefix has one edge. The SRAM rows reach the north, south and east
core edges, so pins sit only on the parts of those edges that face logic.
The spans below are the pin centres in the final DEF of release 1.2.
From release 1.3 on the pins are held there: the floorplan places every
pin, ``clk`` and ``pclk`` too, with the layer, shape and position that an
excerpt of release 1.2's final DEF gives it, and fixes it, so the
placement no longer moves pins. Sign-off's frozen check compares the
pins, their order along each edge and the outline with release 1.2's
layout, in every sign-off run and in CI. (Release 1.2's placement had
moved 889 of the 965 pins along their edges against release 1.1.)

=====  =====================================  =====  =======  =========================================
edge   prefixes                               pins   layer    span
=====  =====================================  =====  =======  =========================================
west   ``rd_``, ``cpl_``, ``hs_``, ``clk``,   302    Metal3   y = 34.44 to 2,041.20 um
       ``rst_n``
north  ``bm_``, ``mt_``                       268    Metal2   x = 597.12 to 1,227.84 um
south  ``iu_``, ``apb_``, ``pclk``,           237    Metal2   x = 35.52 to 1,227.84 um
       ``presetn``, test ports
east   ``mr_``                                158    Metal3   y = 1,028.16 to 1,176.84 um and
                                                              1,568.28 to 1,802.64 um
=====  =====================================  =====  =======  =========================================

``clk`` is on Metal5 at y = 1,037.82 um on the west edge, and ``pclk`` on
Metal4 at x = 631.68 um on the south edge. ``rst_n`` is at y = 402.36 um on
the west edge and ``presetn`` at x = 510.72 um on the south edge. The east
pins are shared out over two windows, at the ends of the bands that hold
the assembly banks.

Every pin, with its edge, layer and position, is listed in the pin-order
document (doc/pin_order.rst), which is generated from the routed layout.

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, which run
north to south over the whole core height. There are 56 straps of each net,
4 um wide. ``VDD`` straps are centred at x = 47.04 um and every 50 um after
it, up to 2,797.04 um, and ``VSS`` straps 25 um east of them, from 72.04 to
2,822.04 um. The SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are
joined to ``VDD`` and ``VSS`` inside the block.

Inside the block, from release 1.1, the rails reach TopMetal1 through
Metal4 straps 2 um wide under each TopMetal1 strap and Metal5 straps 2 um
wide across the core, each net every 60 um (first ``VDD`` centred at
y = 51.02 um, ``VSS`` 30 um above it); over the SRAMs the Metal5 straps of
the SRAM grid, each net every 30 um, cross the macros' Metal4 supply pins.
None of these is a pin, and the chip sees only the TopMetal1 straps (Ornans-RRD
plan, section *Power grid*).

The chip feeds the straps from TopMetal2 straps that run east to west
across them, one of each net every 100 um. The ``VDD`` straps are centred
at y = 84.02 um and every 100 um after it, up to 1,984.02 um, and the
``VSS`` straps at 134.02 to 2,034.02 um. The chip places a via stack at
every crossing of a TopMetal2 strap with a TopMetal1 strap of the same
net, which gives 1,120 feed points on each net. The block's IR analysis
takes its sources at exactly those points (scripts/power_sources.tcl
writes them from the final DEF). A coarser pitch raises the block's drop,
and the chip must then analyse the block again with its own feed points.

The specification allows a static drop of 3% per rail, and the drops of
the chip and the block add, so the chip's own drop from its pads to the
feed points must stay within what the block leaves. The block's figures
come from sign-off's static analysis at 1.2 V, with the power of the
workload run at the typical corner.

=====  ===================  ==================  ==========================
rail   limit, 3% of 1.2 V   block, rel-3        left to the chip
=====  ===================  ==================  ==========================
VDD    36.0 mV              0.885 mV (0.074%)   35.1 mV (2.93%)
VSS    36.0 mV              0.885 mV (0.074%)   35.1 mV (2.93%)
=====  ===================  ==================  ==========================

Release 1.1 read 2.17 mV (0.181%) on each rail at 102.9 mW (rel-1), and
release 1.0 2.01 and 1.90 mV (close-3). The grid is the same in release
1.2, and the drop fell with the current.

Sign-off's power of the workload at the typical corner, by its groups:

=============  ==============  ==============
group          release 1.2     release 1.1
               (rel-3)         (rel-1)
=============  ==============  ==============
clock          17.790 mW       31.604 mW
sequential     31.321 mW       34.971 mW
macro          27.259 mW       27.259 mW
combinational  8.009 mW        9.111 mW
total          84.379 mW       102.945 mW
=============  ==============  ==============

The workload of sign-off's bench (792 us at 130 MHz) takes 66,847 nJ.
The chip's own power analysis should use its traffic, since the block's
power follows how often the tracker, landing and completion tables take
new entries: in release 1.2 each of the three has one clock gate above
its entry gates, which opens only in the cycles where an entry may load,
and the twelve SRAMs take a third of the total.

Clocks
------

=========  ===========  =========  ==============================================
port       SDC clock    function   source
=========  ===========  =========  ==============================================
``clk``    core_clk     130 MHz    the controller's core clock, the same clock
                                   as the command front end, write path, buffer
                                   manager, flash read path and host DMA
``pclk``   apb_clk      50 MHz     the controller's APB clock, asynchronous to
                                   ``clk``
both       both         25 MHz     the tester clock during scan shift, on both
                                   ports under their own clock names
=========  ===========  =========  ==============================================

The block synchronizes everything that crosses between ``clk`` and
``pclk`` itself. No chip-level timing relation between the two clocks is
needed.

The insertion delay is the mean arrival of the clock at the block's
register clock pins, from the clock port, as the timing models state it
(``make views``, ``rrd_top.insertion.txt``). The figures below are those
of run rel-3, in function mode. The spread is that of the 23,153 core
registers.

==================  =====================  ==================  =====================
corner              ``clk`` insertion      ``clk`` spread      ``pclk`` insertion
==================  =====================  ==================  =====================
slow, 1.08 V, 125C  2.129 ns               1.727 to 2.428 ns   0.384 ns
typical, 1.20 V,    1.302 ns               1.061 to 1.477 ns   0.229 ns
25C
fast, 1.32 V, -40C  0.891 ns               0.730 to 1.005 ns   0.154 ns
==================  =====================  ==================  =====================

Port budgets count from that mean arrival. An input budget is the time
after the clock edge that the chip may take to bring the signal to the
pin. An output budget is the time before the next edge that the chip
needs from the pin to its own register.

=====================  =====  ===========  ============  =============
prefixes               edge   clock        input (ns)    output (ns)
=====================  =====  ===========  ============  =============
``rd_``, ``cpl_``,     west   core_clk     3.1           3.1
``hs_``
``bm_``, ``mt_``       north  core_clk     3.5           3.5
``iu_``                south  core_clk     3.5           3.5
``apb_``               south  apb_clk      10.0          10.0
``mr_``                east   core_clk     4.2           4.2
every port, shift      any    tester       10.0          10.0
=====================  =====  ===========  ============  =============

The chip must balance the clocks of the block's partners to the block's
mean arrival. In its clock tree the chip treats ``clk`` and ``pclk`` as
sinks with the insertion delay of the table at each corner, so that a
partner's registers are clocked when the block's registers are on
average. A partner register whose clock arrives *d* later than that mean
takes *d* from the input budget of a path into the block and needs *d* of
minimum delay on a path out of it. One whose clock arrives *d* earlier
needs *d* of minimum delay on a path into the block and takes *d* from the
output budget.

Minimum delays are 0 ns. The block is timed with an ``sg13g2_buf_4``
driving every input and 10 fF on every output, and the chip's drivers and
loads must be no weaker and no heavier. ``mr_`` has the largest budget
because the flash read path sits across the die, and the block registers
it at the east pins.

Resets
------

Both resets are active low, assert asynchronously and are released through
a two-flop synchronizer inside the block, so their release need not be
timed to a clock.

- ``rst_n`` is the reset of the whole core clock domain of the controller.
  The command front end, write path, buffer manager, flash read path and
  host DMA must be reset by the same reset, because no transfer, read ID
  or media tag of a core-domain link survives a reset of the block.
- ``presetn`` is the reset of the APB domain.

==============  ======================================================================
reset           effect
==============  ======================================================================
``rst_n``       Every core-domain flop clears at once. The core ports accept nothing
alone           and every core valid and ready output is low. APB keeps running.
                A core-domain register access that starts in the reset completes
                at once with ``apb_pslverr``. One open at the fall ends by the third
                ``pclk`` edge after it, with ``apb_pslverr`` or, where the core had
                already answered, with its data. ``ID`` answers normally. ``apb_irq``
                falls within three ``pclk`` cycles. After release the index is
                cleared, and ``rd_ready`` and ``iu_ready`` rise at the 515th
                ``clk`` edge, counting the first edge that samples ``rst_n`` high
                as the first. Core-domain registers can be read from the third
                ``pclk`` edge after release, during the clear.
``presetn``     The APB slave clears at once, and ``apb_pready``, ``apb_pslverr`` and
alone           ``apb_irq`` are low. The core half of the register crossing clears at
                the second ``clk`` edge that samples the reset. An access in progress
                is abandoned. A write whose request had already reached the core
                takes effect whole, any other has not. The core keeps working and
                its registers keep their values. Accesses are served from the
                second ``pclk`` edge after release.
both            Both domains clear. Either may be released first.
==============  ======================================================================

Each reset must stay low for at least 62 ns, with both clocks running.
That is three ``pclk`` cycles and eight ``clk`` cycles, and it lets the
other domain's side of the register crossing see the reset. No order of
release is needed: either reset may be released first, at any time after
the other, and no access is lost or repeated. The partners on core-domain
links need do nothing after a core reset but wait for ready.

With ``test_mode`` high the reset synchronizers are bypassed, and the
tester drives the resets directly. The core half of the register crossing
still samples ``presetn`` through its synchronizer on ``clk``.

Write path
----------

The write path owns every buffer slot and drives the index updates on
``iu_``. The redirector's ordering rules rely on it for the following,
which the protocol models assume (Ornans-RRD protocol models):

- It reuses a slot only after that slot's release has transferred on
  ``iu_rel_``, and offers an OPEN of the slot no earlier than the cycle in
  which it takes the release. The redirector can judge an OPEN only when
  it takes it.
- It takes a release whatever the state of its own pending update. A
  write path that waits for its update to transfer before it raises
  ``iu_rel_ready`` deadlocks once the release table is full, because
  ``iu_ready`` then stays low.
- It lands two open writes of one unit with overlapping masks in the order
  in which it opened them, and a LAND for a unit already in the index
  carries the newest version of every fresh sector.
- It writes a unit's fresh sectors back to media before it sends the
  EVICT, so that a read deciding after the EVICT finds the same data on
  media.
- It gives every LAND and EVICT the slot that the named way holds before
  the update, with its valid bit. That slot is released as given, also
  when the index word behind it is uncorrectable.

Flash read path
---------------

The flash read path answers every map-table request with one return
tagged with the request's ``mt_req[52:45]``. A tag is live from its
request to the last beat of its return, and the block never sends a live
tag again, so the flash read path can key its own context by tag alone.
The block can reuse a tag as soon as that last beat has transferred.

Scan test
---------

==============  ======  ====================================================
port            width   use
==============  ======  ====================================================
``test_mode``   1       high for every scan test. It bypasses the reset
                        synchronizers and turns the SRAMs off.
``scan_en``     1       high to shift. It is also the test enable of every
                        clock gate.
``scan_in``     32      chain inputs
``scan_out``    32      chain outputs
==============  ======  ====================================================

In function the chip ties ``test_mode`` and ``scan_en`` low. Every flop
is on one of 32 chains, and each chain stays in one clock domain. Chain
*n* runs from ``scan_in[n]`` to ``scan_out[n]`` and is shifted by the
clock port of its domain. The chain list that the stitch stage writes
(``build/flow/scan_chains.txt``) gives the flops of every chain in order.
The lengths below are those of release 1.3 (run sp-3, whose layout the
release run built again), from the chain description of
``make views`` (``rrd_top.scan_chains.txt``). From release 1.3 on each
domain's chains are on fixed port pairs, those of release 1.2, whatever
the placement: the APB chain on pair 13, and the 31 core chains, west to
east, on the other pairs in the order of their ``scan_in`` pins (0, 10
to 12, 14 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9). The stitch still
orders the flops within a chain by placement. The spare flops are on no
chain (*Spare cells*). (The APB chain was on pair 15 in release 1.1.)

==========  ========  ==============================  ======  ===============
domain      clock     chains                          flops   flops a chain
==========  ========  ==============================  ======  ===============
core        ``clk``   0 to 12, 14 to 31 (31 chains)   23,153  746 or 747
APB         ``pclk``  13                              59      59
==========  ========  ==============================  ======  ===============

To shift, the tester holds ``test_mode``, ``scan_en``, ``rst_n`` and
``presetn`` high and drives both clock ports with the 25 MHz tester clock
in phase. Every chain takes exactly as many shift clocks as it has flops,
with no lock-up latch and no inversion, so a flop's value reaches
``scan_out`` as shifted in. All chains shift together, so the tester pads
the patterns of the APB chain to the 747 shift clocks of the longest
chain. Shift is timed with 10 ns on every constrained port, and sign-off
of rel-3 read +3.801 ns of setup at the slow corner and +0.067 ns of
hold at the fast corner in that mode. ``rst_n`` and ``presetn`` are bound
there by the 40 ns tester period, since ``test_mode`` takes them past
their synchronizers straight to the registers. The block is constrained in
function and shift only.

The SRAMs are not tested through the chains. Their BIST ports are tied
off inside the block.

Spare cells
-----------

From release 1.3 on, the block carries 108 groups of spare cells for
metal-only fixes, so that a late functional fix changes metal and via
layers only. The figures of this section are those of release 1.3's
candidate layout (run sp-13); release 1.3 was not released, and its
groups stand at the same places in release 1.4's candidate (fx-2). Each group holds two scan flops with reset
(``sg13g2_sdfrbpq_1``), a clock gate with test enable (``sg13g2_slgcp_1``),
two each of ``nand2`` and ``nor2``, one each of ``and2``, ``or2``, ``a21o``
(AND-OR), ``o21ai`` (OR-AND, inverting), ``mux2`` and ``xor2``, two
inverters, a ``buf_1``, a ``buf_4`` and a delay cell
(``dlygate4sd3_1``), with five tie-low cells. Sixty-six groups stand on a
grid of 6 by 11 over the west column and seven in each of two rows in
each band, so that every register lies within 150 um of a group's
centre (135.5 um at most in run sp-3, the same placement of groups in
sp-13). They were placed and fixed
before the design's cells, and no stage moves them. Names start with
``spare_gNNN_``.

- Every input of the logic cells, and the flops' reset, data, scan data
  and scan enable, is tied low through the group's tie cells; the logic
  outputs are open.
- The gate takes ``clk`` from the nearest net of the free-running clock
  trees (36.9 um from a pin of that net on average, 125.7 um at most),
  its enable from the first spare flop, which is held in reset, and
  clocks both spare flops. The spare flops are timed registers of the
  core domain that never switch, and sit on no scan chain; the spare
  gates are no sinks of the tree builder and get no buffers of their
  own.
- A fix is a patch of new nets and moved pins on the routed database.
  The flow's spare ECO stage applies it, routes the touched nets again,
  and keeps every cell, the fill, the pins and the outline. A spare flop
  is clocked only from its own group's gate, and no clock net of the
  design is changed.
- The spare cells take 37,231 um\ :sup:`2` with their ties (1.5% of the
  standard-cell area). At the typical corner on the workload they draw
  0.47 uW of leakage, and the 108 spare gates' clock pins 0.21 mW (sign-off
  power of sp-13).

The hand-off views list every spare cell with its kind, position, region
and nearest unit (``rrd_top.spares.csv``).

Metal density and fill
----------------------

The block was not checked for metal density. The DRC deck of the sign-off
run (rel-3, 590 rules with the release bars, the kit's extra rules left
out, no marker) notes that density was not checked,
and the block holds filler cells in its rows but no metal fill. The SRAM
outlines hold the kit's own layout and were checked as black boxes.

The chip must therefore fill the block's area at chip level, on the merged
layout, and check density over the whole chip with the block in it. The
die is larger than an 800 x 800 um window in both directions, so the
windows that lie inside the block must pass on the block's metal and the
chip's fill alone. These rules of the kit's density deck apply:

===================  ===================================  =====================
layers               rule                                 limit
===================  ===================================  =====================
Metal1 to Metal5     global density (M1.j to M5.j, M1.k   35% to 60%
                     to M5.k)
Metal1 to Metal5     with fill, any 800 x 800 um window   25% to 75%
                     (M1Fil.h to M5Fil.h, M1Fil.k to
                     M5Fil.k)
TopMetal1            global density (TM1.c, TM1.d)        25% to 70%
TopMetal2            global density (TM2.c, TM2.d)        25% to 70%
Activ                global density (AFil.g, AFil.g1)     35% to 55%
Activ                any 800 x 800 um window              25% to 65%
                     (AFil.g2, AFil.g3)
GatPoly              global density (GFil.g)              at least 15%
===================  ===================================  =====================

The block was extracted and timed without metal fill. Fill adds
capacitance that this timing did not see, and the worst slacks of rel-3
are +0.249 ns of setup (function, slow corner) and +0.067 ns of hold
(fast corner), so the chip must time the block with its fill in the
extraction.

Grade set-up
------------

The block is timed to a long-life grade on top of the kit's limits. The
script ``scripts/grade_setup.tcl`` builds the grade from the installed kit
(IHP SG13G2 under ``$PDK_ROOT``). It reads the standard-cell Liberty and
the SRAM Liberty at the three corners and the technology LEF, and writes
``build/grade``: ``grade.tcl``, which the constraints read through
``constraints/grade.sdc``, ``trunk_ndr.tcl`` with the double-width rule
for the clock trunks, and ``grade.txt`` with the table below. ``make``
builds it ahead of every stage that reads the constraints, and again
whenever the script changes. To time the block
against another installation of the kit, the chip runs ``tclsh
scripts/grade_setup.tcl`` with ``-lib``, ``-macro_lib``, ``-lef`` and
``-out`` pointing at its own files.

The script only tightens. It prints each value beside the kit's, and it
fails if any value is looser than the kit's, or if the kit's Liberty
holds OCV tables, which it does not read. From ``grade.txt`` of rel-3:

===========================================  ==========  ==========
item                                         kit         grade
===========================================  ==========  ==========
late cell derate, slow corner                1           1.113
late cell derate, typical and fast           1           1.05
late net derate                              1           1.05
early cell and net derate                    1           0.95
maximum transition, data nets (ns)           2.507       0.8
maximum transition, clock nets (ns)          2.507       0.35
trunk width on Metal4 and Metal5 (um)        0.2         0.4
trunk spacing on Metal4 and Metal5 (um)      0.24        0.24
===========================================  ==========  ==========

The slow-corner late derate is 1.06 for end of life on top of 5% OCV. The
early derate stays at the OCV value, so hold takes no credit for aging.
The trunk spacing is the kit's own for a 0.4 um wire. Twice the least
spacing (0.42 um) could not be held beside the grid's via stacks, and the
router then wrote those pieces of trunk at single width.
The SRAMs keep their own, tighter pin transition limits (0.595 ns at the
slow corner).

Hand-off views
--------------

``make views`` writes the views from the routed database (``10_eco.odb``
of the flow, with the final DEF and GDS of the same run) into
``build/vsim/views`` and then checks them (``make views-check``). On the
database of run rel-3 it took 108 s. Only the
pin-order document is committed.

=====================  ====================================  ================================================
view                   file                                  how it is made
=====================  ====================================  ================================================
GDS                    ``rrd_top.gds``                       the flow's merged GDS (``make gds``). The check
                                                             finds shapes on Metal1 to TopMetal1 in the top
                                                             cell and the cells under it, and none on
                                                             TopMetal2.
scan netlist           ``rrd_top.v``                         written from the routed database without fill
                                                             cells, with every scan flop, clock gate and
                                                             clock gate copy
chain description      ``rrd_top.scan_chains.txt``           the shift-mode settings from the shift
                                                             constraints, each chain's ports, clock, clock
                                                             port and length, the fixed port pairs of each
                                                             domain, the spare flops left off the chains,
                                                             and each chain's flops from ``scan_in`` to
                                                             ``scan_out``. Every flop is found in the
                                                             database as a scan flop.
spare list             ``rrd_top.spares.csv``                every spare cell with its master, group,
                                                             position, orientation, region and the unit of
                                                             the registers nearest its group, generated
                                                             from the final DEF by ``scripts/spare_list.py``
LEF                    ``rrd_top.lef``                       abstract with the die size, the pins with their
                                                             layers and shapes, the supply pins on
                                                             TopMetal1, every layer in use blocked over the
                                                             die, and antenna figures on every signal pin
SDC                    ``rrd_top.func.sdc``,                 each mode's constraints as the flow reads them
                       ``rrd_top.shift.sdc``                 at the slow corner on the routed parasitics,
                                                             written out as resolved commands
SPEF                   ``rrd_top.slow.spef``,                one extraction of the routing, as the final
                       ``rrd_top.typ.spef``,                 stage makes it with the kit's cut resistance,
                       ``rrd_top.fast.spef``                 with the capacitance scaled by 1.12, 1.0 and
                                                             0.88
Liberty timing model   ``rrd_top.slow.lib``,                 one cell of the function mode for each corner,
                       ``rrd_top.typ.lib``,                  written with only that corner's libraries
                       ``rrd_top.fast.lib``                  loaded, from the functional constraints with
                                                             the grade and without driving cells
insertion delay        ``rrd_top.insertion.txt``             clock arrival at the registers of each clock
                                                             at each corner
grade set-up script    ``scripts/grade_setup.tcl``           rebuilds the long-life grade (end-of-life
                                                             derate, transition limits, trunk rule) from the
                                                             installed kit, so that the chip is timed to the
                                                             same grade
pin order              Ornans-RRD pin order                  generated from the final DEF by
                                                             ``scripts/pin_order.py``. ``make views``
                                                             generates it again and fails when the committed
                                                             document differs.
=====================  ====================================  ================================================

The check also fails when a view is missing or empty, when the abstract or
a timing model lacks a port of the netlist or has one more, when a signal
pin of the abstract has no antenna figures (gate area on an input,
diffusion area on an output), and when a constraints file sources a file
or names a path into the sign-off installation or the build folder.

The abstract leaves out the antenna figures of the 47 inputs that reach no
cell (unused bits of ``rd_desc``, ``apb_paddr``, ``apb_pwdata`` and
``iu_data``, and ``apb_penable``). They are added from the database, with
a gate and diffusion area of 0 and the pin's own metal.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Each model states the mean clock arrival at the registers in its
``comment`` attribute. The arrivals count from an ideal edge at the clock
pin, like the model's arcs, so the chip's own clock driver comes on top.
Sign-off, which drives ``clk`` through the ``sg13g2_buf_4`` of the
constraints, reports a mean clock arrival of 2.162 ns at the slow corner
in rel-3. The figures below are those of ``make views`` on rel-3's
layout.

======  ==============================  ==============================
corner  ``clk`` (core_clk), ns          ``pclk`` (apb_clk), ns
        mean (least to most)            mean (least to most)
======  ==============================  ==============================
slow    2.129 (1.727 to 2.428)          0.384 (0.376 to 0.388)
typ     1.302 (1.061 to 1.477)          0.229 (0.222 to 0.231)
fast    0.891 (0.730 to 1.005)          0.154 (0.147 to 0.156)
======  ==============================  ==============================

Timing model and derates
~~~~~~~~~~~~~~~~~~~~~~~~

The setup and hold checks of a model hold the grade's derates. Its clock
to output arcs hold none, like the delay arcs of any cell, so the chip
must derate the block's instance with the grade (late cell delay 1.113 at
the slow corner and 1.05 at the others, early 0.95), which the grade
set-up script gives. The path exceptions between ``core_clk`` and
``apb_clk`` do not reach the model, which can only make it tighter.

Each model is compared with the flat block at its corner. Both are timed
under the model's constraints with every port delay set to 0 against the
port's clock, the flat block with its netlist and the corner's SPEF, and
the model in a wrapper with the same clocks, uncertainty, case analysis,
loads and derates. For every input the setup and hold slack from the
port are compared, and for every output the setup and hold slack to the
port, which give the clock to output time, late and early. A model slack
may lie at most 5 ps above the flat block's and at most 50 ps below it.

- Above, the model would be optimistic. Only rounding in the tables can
  put it there: at most 0.2 ps in close-3, under 0.05 ps in
  rel-1 and at most 0.2 ps in rel-3.
- Below, the model is pessimistic. At the slow corner the chip derates a
  whole clock to output arc by the cell derate of 1.113, while the flat
  block derates the wire part by the net derate of 1.05, so the model
  reads later. The limit of 50 ps covers the longest output wires. At
  the typical and fast corners both derates are 1.05.

=======  =========================  =========================  ==============  ========
corner   setup, most below          hold, most below           most above      slacks
=======  =========================  =========================  ==============  ========
slow     39.6 ps, ``hs_tdata[4]``   3.4 ps, ``hs_tdata[4]``    0.1 ps          1,776
typ      4.0 ps, ``scan_out[26]``   2.3 ps, ``hs_tuser[2]``    0.0 ps          1,776
fast     3.3 ps, ``mt_req[35]``     1.6 ps, ``hs_tdata[57]``   0.2 ps          1,776
=======  =========================  =========================  ==============  ========

The figures are those of run rel-3. Ports without a timed path in the
function mode (the inputs that reach no cell and the outputs driven by tie
cells, such as ``bm_arlen``) must have none in the model either. The
clock, reset and mode ports have no port delay and are not compared.

Release 1.4's candidate layout
------------------------------

Run fx-2 is the layout of the RTL with the mends of release 1.4 (buffer
reads, register crossing and the sustained rate; README). Its pins,
outline, scan port pairs and spare groups are those of release 1.3, and
``make views`` on its routed database regenerated the pin-order document
without a change. Its figures, where they differ from the ones above:

======================================  ==================================
figure                                  fx-2
======================================  ==================================
static drop, VDD / VSS                  1.09 mV (0.091%) / 0.797 mV (0.066%)
power, workload, typical corner         89.24 mW (clock 18.68, sequential
                                        32.20, macro 27.43, combinational
                                        10.94)
workload energy                         70,696 nJ over 792 us
``clk`` insertion, slow / typ / fast    2.118 / 1.297 / 0.889 ns
``pclk`` insertion, slow / typ / fast   0.551 / 0.330 / 0.223 ns
shift mode, setup slow / hold fast      +3.526 ns / +0.076 ns
timing models against the flat block    at most 38.9 ps below and 0.2 ps
                                        above, 1,776 slacks a corner
======================================  ==================================

The APB reset also reaches the core half of the register crossing as
the data input of a two-flop synchronizer on ``clk`` (section *Resets*
above), and the constraints bound that input to one ``pclk`` period, like
the port's other paths.

Release 1.5's layout
--------------------

Run rel-7 is the layout of release 1.5, with the mends of the early media
return and the fill beside a unit being streamed (README), laid out anew.
Its pins, outline, scan port pairs and spare groups are those of release
1.4, and ``make views`` on its routed database (the same final DEF built
by rel-8) regenerated the pin-order document without a change. Its
figures, where they differ from those of fx-2 above:

======================================  ==================================
figure                                  rel-7
======================================  ==================================
static drop, VDD / VSS                  1.10 mV (0.091%) / 1.06 mV (0.088%)
power, workload, typical corner         89.89 mW (clock 19.29, sequential
                                        32.28, macro 27.43, combinational
                                        10.89)
``clk`` insertion, slow / typ / fast    2.309 / 1.423 / 0.982 ns (mean
                                        at the registers)
``pclk`` insertion, slow / typ / fast   0.382 / 0.233 / 0.160 ns
function setup slow / hold fast         +0.177 ns / +0.067 ns
shift setup slow / hold fast            +3.606 ns / +0.067 ns
timing models against the flat block    at most 43.2 ps below and 0.1 ps
                                        above, 1,776 slacks a corner
======================================  ==================================

The ``clk`` insertion delay is 0.19 ns longer at the slow corner than
fx-2's, so a chip that balanced its own tree to release 1.4's views needs
the new ones.

Release 1.6's layout
--------------------

Run rel-10 is the layout of release 1.6, with the mend of the bank
arbitration (README), laid out anew with the cell rows 22.5 um from the
SRAMs east and west. The SRAMs, pins, outline, scan port pairs and spare
groups are those of release 1.5, and ``make views`` on its routed
database regenerated the pin-order document without a change. Its
figures, where they differ from those of rel-7 above:

======================================  ==================================
figure                                  rel-10
======================================  ==================================
static drop, worst rail                 1.48 mV (0.124%)
power, workload, typical corner         88.09 mW (clock 19.01, sequential
                                        32.30, macro 27.43, combinational
                                        9.34)
``clk`` insertion, slow / typ / fast    2.122 / 1.296 / 0.885 ns (mean
                                        at the registers)
``pclk`` insertion, slow / typ / fast   0.394 / 0.237 / 0.158 ns
function setup slow / hold fast         +0.272 ns / +0.027 ns
shift setup slow / hold fast            +3.657 ns / +0.027 ns
timing models against the flat block    at most 41.9 ps below and 0.2 ps
                                        above, 1,776 slacks a corner
======================================  ==================================

The ``clk`` insertion delay is 0.19 ns shorter at the slow corner than
rel-7's, so a chip that balanced its own tree to release 1.5's views
needs the new ones.
