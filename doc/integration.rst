Ornans-RRD integration notes
============================

Ornans-RRD is delivered as one flat hard block on IHP SG13G2. It uses
Metal1 to TopMetal1 and draws nothing on TopMetal2, which is left to the
chip. The die is currently 2,880.48 x 2,075.22 um, and the outline is
fixed at RTL freeze from the measured cell area (Ornans-RRD plan, section
*Floorplan*). The ports, their encodings and the register map are in the
interface note (Ornans-RRD interface).

Edges and pins
--------------

Every functional port name starts with the prefix of its interface, and
each prefix has one edge. The SRAM rows reach the north, south and east
core edges, so the pins are kept off the parts of those edges that lie
over the macros.

=====  =====================================  =====  =============================
edge   prefixes                               pins   where, from the die's south-west
                                                     corner
=====  =====================================  =====  =============================
west   ``rd_``, ``cpl_``, ``hs_``, ``clk``,   302    y = 34 to 2,041 um, ``clk``
       ``rst_n``                                     at mid-height on Metal5
north  ``bm_``, ``mt_``                       268    x = 35 to 1,228 um
south  ``iu_``, ``apb_``, ``pclk``,           225    x = 35 to 1,228 um, ``pclk``
       ``presetn``, test ports                       at x = 632 um on Metal4
east   ``mr_``                                157    y = 898 to 1,178 and 1,568 to
                                                     1,848 um
=====  =====================================  =====  =============================

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges. The east pins are shared out over the two windows,
at the ends of the bands that hold the assembly banks, in the order of
their names, north first.

Pin order
~~~~~~~~~

The pin-order table, with each pin's edge, layer and position, is
generated from the layout. It is added here from the first routed
database and is not yet available.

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

Port budgets count from the mean clock arrival at the block's registers.
The chip must balance its partners' clocks to that arrival, which the
timing model gives as the block's clock insertion delay. An input budget
is the time after the clock edge that the chip may take to bring the
signal to the pin. An output budget is the time before the next edge that
the chip needs from the pin to its own register.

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

Minimum delays are 0 ns. The block is timed with an ``sg13g2_buf_4``
driving every input and 10 fF on every output, and the chip's drivers and
loads must be no weaker and no heavier. ``mr_`` has the largest budget
because the flash read path sits across the die, and the block registers
it at the east pins.

Resets
------

Both resets are active low, assert asynchronously and are released through
a two-flop synchronizer inside the block.

- ``rst_n`` is the reset of the whole core clock domain of the controller.
  The command front end, write path, buffer manager, flash read path and
  host DMA must be reset by the same reset, because no transfer, read ID
  or media tag of a core-domain link survives a reset of the block.
- ``presetn`` is the reset of the APB domain.

A reset of one domain alone is therefore the core domain together with
those partners while APB runs, or the APB domain alone while the core
runs. Either reset may be asserted at any time, and either may be released
first when both are asserted.

Each reset must stay low for at least 62 ns with both clocks running. That
is three ``pclk`` cycles and eight ``clk`` cycles, and it lets the other
domain's side of the register crossing see the reset.

After ``rst_n`` is released the block clears its index. ``rd_ready`` and
``iu_ready`` rise at the 515th ``clk`` edge, counting the first edge that
samples ``rst_n`` high as the first, and the partners need do nothing but
wait for ready. Core-domain registers can be read over APB during the
clear.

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

Power
-----

The supply pins are the TopMetal1 straps of ``VDD`` and ``VSS``, which run
north to south over the whole core. They are 4 um wide and alternate, each
net repeating every 50 um, with the first ``VDD`` strap 12 um from the
core's west edge. The SRAM array supply is joined to ``VDD`` inside the
block.

The block assumes that the chip feeds these straps from TopMetal2 straps
that run east to west across them, one strap of each net every 100 um and
the two nets 50 um apart, the first ``VDD`` strap 50 um and the first
``VSS`` strap 100 um above the core's south edge (84 um and 134 um above
the die's). The chip places a via stack at every crossing of a TopMetal2
strap with a TopMetal1 strap of the same net. The IR analysis of the block
takes its sources at exactly those crossings. The block's static drop
limit is 3% per rail, measured from the crossings. The chip's own drop
from its pads to the crossings is outside that figure and must be
budgeted by the chip.

Test ports
----------

==============  ======  ====================================================
port            width   use
==============  ======  ====================================================
``test_mode``   1       high for every scan test. It bypasses the reset
                        synchronizers, so the tester drives ``rst_n`` and
                        ``presetn`` directly, and turns the SRAMs off.
``scan_en``     1       high to shift. It is also the test enable of every
                        clock gate.
``scan_in``     32      chain inputs
``scan_out``    32      chain outputs
==============  ======  ====================================================

In function the chip ties ``test_mode`` and ``scan_en`` low. Every flop is
on a chain. A chain holds at most 1,000 flops and stays in one clock
domain, so each chain is shifted by the clock port of its own domain. The
scan netlist and its chain report give the flops of each chain in order.
The SRAMs are not tested through the chains, and their BIST ports are tied
off inside the block.

Scan
----

The chains are stitched by location after global placement, each within
one clock domain, and are listed in order from ``scan_in`` to ``scan_out``
in the chain list that the stitch stage writes. The lengths below were
measured by the scan shift simulation (``make scan-sim``) on the netlist of
the placed and stitched database. It agrees with the chain list on every
chain, in length and in the order of the flops.

==========  ========  ==============================  ======  ===============
domain      clock     chains                          flops   flops a chain
==========  ========  ==============================  ======  ===============
core        ``clk``   0 to 11, 13 to 31 (31 chains)   23,389  754 or 755
APB         ``pclk``  12                              59      59
==========  ========  ==============================  ======  ===============

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. Every chain takes
exactly as many shift clocks as it has flops, with no lock-up latch and no
inversion, so a flop's value reaches ``scan_out`` as shifted in. To shift,
the tester holds ``test_mode``, ``scan_en``, ``rst_n`` and ``presetn`` high
and drives both clock ports with the 25 MHz tester clock in phase. All
chains shift together, so the tester pads the patterns of the APB chain to
the 755 shift clocks of the longest chain.

Hand-off views
--------------

``make views`` writes the views from the routed database (``10_eco.odb``
of the flow, with the final DEF and GDS of the same run) into
``build/vsim/views`` and then checks them (``make views-check``). On the
database of run clean-4 it takes 70 to 80 s at four threads. Only the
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
                                                             port and length, and its flops from
                                                             ``scan_in`` to ``scan_out``. Every flop is
                                                             found in the database as a scan flop.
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
The flow, which drives ``clk`` through the ``sg13g2_buf_4`` of the
constraints, reads a mean of 2.333 ns at the slow corner.

======  ==============================  ==============================
corner  ``clk`` (core_clk), ns          ``pclk`` (apb_clk), ns
        mean (least to most)            mean (least to most)
======  ==============================  ==============================
slow    2.086 (1.734 to 2.434)          0.332 (0.329 to 0.334)
typ     1.287 (1.079 to 1.524)          0.201 (0.199 to 0.203)
fast    0.889 (0.751 to 1.068)          0.137 (0.135 to 0.139)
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
  put it there, and we measured at most 0.1 ps.
- Below, the model is pessimistic. At the slow corner the chip derates a
  whole clock to output arc by the cell derate of 1.113, while the flat
  block derates the wire part by the net derate of 1.05, so the model
  reads later. The limit of 50 ps covers the longest output wires. At
  the typical and fast corners both derates are 1.05.

=======  =========================  =========================  ==============  ========
corner   setup, most below          hold, most below           most above      slacks
=======  =========================  =========================  ==============  ========
slow     35.8 ps, ``hs_tdata[57]``  3.7 ps, ``hs_tdata[119]``  0.0 ps          1,776
typ      3.5 ps, ``mt_req[52]``     2.6 ps, ``hs_tdata[126]``  0.0 ps          1,776
fast     1.7 ps, ``bm_araddr[0]``   1.6 ps, ``hs_tdata[125]``  0.1 ps          1,776
=======  =========================  =========================  ==============  ========

The figures are those of run clean-4. Ports without a timed path in the
function mode (the inputs that reach no cell and the outputs driven by tie
cells, such as ``bm_arlen``) must have none in the model either. The
clock, reset and mode ports have no port delay and are not compared.
