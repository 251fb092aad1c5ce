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

``make views`` writes the views from the routed database into
``build/vsim/views`` and then checks them (``make views-check``). Every
view must exist and be non-empty, and the abstract and each timing model
must have exactly the ports of the netlist. The GDS and the chain list come
from the flow itself.

====================  ====================================  ================================================
view                  file                                  how it is made
====================  ====================================  ================================================
GDS                   ``build/flow/final.gds``              the routed DEF merged with the cell and SRAM
                                                            layouts of the PDK (``make gds``)
netlist               ``rrd_top.v``                         written from the routed database without fill
                                                            cells. It is also the scan netlist.
chain list            ``build/flow/scan_chains.txt``        written by the scan stitch stage, every chain's
                                                            flops from ``scan_in`` to ``scan_out``
LEF                   ``rrd_top.lef``                       abstract of the routed database, with pins,
                                                            supply pins on TopMetal1 and every layer in use
                                                            blocked over the die
SDC                   ``rrd_top.func.sdc``,                 the constraints of each mode as the flow reads
                      ``rrd_top.shift.sdc``                 them, written flat at the slow corner
SPEF                  ``rrd_top.slow.spef``,                extracted from the routing with the platform's
                      ``rrd_top.typ.spef``,                 extraction rules
                      ``rrd_top.fast.spef``
Liberty timing model  ``rrd_top.slow.lib``,                 one cell with the port timing and clock
                      ``rrd_top.typ.lib``,                  insertion of one corner, written in a session
                      ``rrd_top.fast.lib``                  that loads only that corner, from the functional
                                                            constraints with the grade and without driving
                                                            cells
grade set-up script   ``scripts/grade_setup.tcl``           rebuilds the long-life grade (end-of-life
                                                            derate, transition limits, trunk rule) from the
                                                            installed kit, so that the chip is timed to the
                                                            same grade
====================  ====================================  ================================================

The timing models leave out the driving cells of the constraints because
the model would otherwise count the driver of the clock port into every
arc. The chip's own drivers are timed at the chip level. The platform
gives one set of extraction rules, so the three SPEF files hold the same
parasitics and differ only in the corner that reads them.

Until the routing stages write their database, the views have been made
from the placed database (``VIEWS_DB``), with parasitics estimated from
the placement in place of the SPEF.
