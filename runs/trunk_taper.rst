Trunk taper and the audit's clock transition
============================================

The trunk audit read the final DEF of clean-4 (flow of commit 2fe3e40) and
found 318 wire segments under the trunk width on 82 of the 4,158 trunk
nets, none off Metal4 and Metal5. The router itself writes 313 of them as
TAPER, most far from any pin, and five are slivers 0.02 to 0.10 um wide.
The audit also read a worst clock transition of 0.193 ns where the flow's
final report read 0.248 ns. This record covers both. The taper is
diagnosed but not yet cured, and the clock transition is one figure now.

Where the taper comes from
--------------------------

The router widens a trunk net to the double-width rule wherever the
rule's 0.42 um spacing can be kept, and writes the rest at the default
width as TAPER. Its log for clean-4 gives 959.6 um of such wire on 98
nets away from pins, beside the intended taper at the buffer pins.

Every piece far from a pin lies beside the core grid's via stacks. The
core grid joins each Metal1 rail to the TopMetal1 straps with a stack
through Metal2 to Metal5 (Ornans-RRD plan, section *Power grid*), so that
Metal5 carries a 3.98 by 0.62 um pad and Metal4 a 3.89 by 0.29 um pad at
every rail, in columns 4 um wide every 25 um over the whole core. Where a
trunk changes track or layer next to such a column, the step cannot keep
0.42 um from a pad and is tapered. For example
``clknet_leaf_8_cts_tap315622`` runs on Metal5 at y = 991.62 um and steps
down to 990.78 um between x = 896.88 and 901.45 um, 140 um from its
nearest pin. The steps are tapered, and the VSS column at x = 895.04 to
899.04 um has a pad at every rail beside them. Of the 207 far pieces on
Metal5, 182 lie within 3 um of a grid shape.

The guides were not the cause. Most guides of a trunk net that touch a
pin's gcell are marked as reaching the pin, some of them hundreds of
microns long on Metal5, but clearing that mark changed nothing. Routing
the trunk nets before all others changed nothing either.

Each row below is the detailed route alone on the global route of
clean-4, with the audit on its result. The router is deterministic here,
and the first row repeats clean-4 exactly.

=========================================================  ==========  =====  ====================
variant                                                    segments    nets   wire kept narrow
=========================================================  ==========  =====  ====================
as clean-4                                                 318         82     959.6 um, 98 nets
trunk nets routed first                                    318         82     959.6 um, 98 nets
wires allowed between tracks                               318         82     959.6 um, 98 nets
trunk nets alone, every other signal net emptied           91          41     251.5 um, 44 nets
trunk nets alone, no guide marked as reaching a pin        91          41     251.5 um, 44 nets
trunk nets alone, grid pads on Metal4 and Metal5 removed   2           1      233.7 um, 1 net
all nets, grid pads on Metal4 and Metal5 removed           16          7      269.8 um, 4 nets
global route again as in the flow                          391         91     1206.9 um, 108 nets
global route again, upper layers kept on tracks            186         56     654.6 um, 61 nets
the same, trunk nets alone                                 33          17     242.2 um, 17 nets
the same, Metal4 and Metal5 shares 0.3 at global route     100         37     392.5 um, 41 nets
obstructions 0.21 um around the grid pads                  505         141    1212.9 um, 141 nets
stacks of two cuts across                                  282         144    688.2 um, 144 nets
TopMetal1 straps 2 um wide                                 170         63     461.5 um, 65 nets
TopMetal1 straps every 100 um                              237         64     1199.0 um, 64 nets
straps only on the trunk layers (below)                    40          12     438.0 um, 12 nets
=========================================================  ==========  =====  ====================

Removing the pads clears 95% of the segments, and the trunk nets alone
keep 91 with the pads in place, so the pads are the cause and the other
nets' wires roughly triple their effect. The remaining few without pads
are on ``pclk``, which then runs along the south edge at y = 0.84 um, and
on three tracker gate copies. The last row replaces the stacks in the
core with Metal4 straps 2 um wide under the TopMetal1 straps, Metal5 straps
2 um wide every 30 um across the core and a connection from the rails to
Metal4 alone, so that the trunk layers hold straps and no loose pads. The
grid checked connected and the router ended with no violation. That grid
is the fix we propose. It changes the power grid stage and the plan's
grid table, which lie outside the routing stages, and it was not run
through the whole flow or the IR check.

The five slivers are metal patches that the router adds where a tapered
piece meets a full-width one, to fill the notch between their edges. On
``cts_root315712`` a 0.415 by 0.02 um patch sits at (1078.86, 1029.20) um
at the corner of a tapered step, and on ``clknet_leaf_13_cts_tap315614`` a
0.1 by 0.03 um patch at (219.43, 790.64) um. They go with the steps.

Global routing kept on tracks (rt-26)
-------------------------------------

Keeping the upper layers on the design's tracks at global routing cut
the count by about half on the routed trunks, so we took it through the
whole flow from the clock tree stage on (rt-26, six threads, 10 minutes). It is not
taken, because sign-off's slack check failed in shift mode:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -0.08062 ns (at least 0), rst_n to u_update.error_event[1]$_DFF_PP0_/RESET_B
   fail setup/shift/slow_1p08V_125C: -0.061496 ns (at least 0), rst_n to u_landing.g_entry[30].u_gate.u_cell_copy5/GATE

The flow's own figures after the ECO stage were +0.433 ns setup and
+0.142 and +0.016 ns hold, no router violation, no antenna, and 194
segments on 51 trunk nets in the audit.

The kit's spacing for the trunk rule
------------------------------------

The router keeps the double width only where it can also keep the rule's
spacing. The requirement is double width on Metal4 and Metal5, and the
kit asks 0.24 um beside a 0.4 um wire, while the grade had taken twice the
least spacing (0.42 um). We routed clean-4's placement again with the
trunk rule at 0.24 um on Metal4 and Metal5, with the same experiments as
above:

=========================================================  ==========  =====  =========
variant, on clean-4's placement                            segments    nets   router
=========================================================  ==========  =====  =========
trunk nets alone, 0.42 um (as above)                       91          41     0
trunk nets alone, 0.24 um                                  19          10     0
all nets, clean-4's global route, 0.24 um                  130         n/a    0
all nets, global route redone, 0.24 um                     184         41     0
all nets, global route redone on tracks, 0.24 um           52          20     0
=========================================================  ==========  =====  =========

We took the kit's spacing into the grade, since it cut the segments by
three fifths on the same routes with no router violation. The tracks at
global routing went into the flow as well, for run cand-3, whose global
route read -0.849 ns of setup and an overflow that the ECO stage's route
could not clear: it ended with 22 router violations, 88 slew violations
and failing timing. The same commit without the tracks (run cand-b) routed
with no violation, so the tracks were taken out again. The straps in place
of the stacks were not taken, because they change the power grid, its IR
figures and the placement under them, and no run took them through the
whole flow.

The clock transition
--------------------

The place-and-route tool hands an extraction to the timer only through a
SPEF file. The audit extracted the routed DEF but never read the result
back, so it timed the clock nets on their pin loads alone and found its
worst at an output pin with no wire. It also left the wire capacitance at
the extraction's own value, while sign-off scales it by 1.12 at the slow
corner and the flow does the same. Both counted every pin of every clock
net, and the grade's derates do not change a transition.

The audit now sets the kit's cut resistance, extracts with the same rules
as sign-off, writes the SPEF, scales its capacitance unit by the slow
corner's factor and reads it back, as sign-off's extraction and the
flow's final stage do. The clock ports count among the pins, in the audit
and in the flow's tree reports.

===============================================  =======  ======================================
figure, slow corner                              ns       worst pin
===============================================  =======  ======================================
clean-4, audit as it was                         0.193    ``clkbuf_2_1__f_cts_tap315634/X``
clean-4, extracted wires, capacitance as is      0.236    ``u_tracker.g_entry[50]...copy10/CLK``
clean-4, extracted wires, capacitance x 1.12     0.248    the same
clean-4, flow's final report                     0.248    the same
rt-26, audit                                     0.259    the same
rt-26, flow's final report                       0.259    the same
===============================================  =======  ======================================

The audit's test has a new case, a trunk of 4.2 mm at double width to its
tap. It reads 0.436 ns at the tap and fails, where the audit as it was
read 0.052 ns and passed. With the audit as it was, the test failed on
that case and on the check that the good case's wires were scaled.

Not checked
-----------

Sign-off was run on rt-26 only for slack and the electrical checks. The
electrical check passed at 0.779 ns worst, and hold read +0.036 ns. The
proposed grid was not built by the power grid stage, not placed around and
not checked for IR drop in release 1.0; release 1.1 did that (below).

Release 1.1: the strap grid and the trunk mend
==============================================

Release 1.1 takes the grid with straps on the trunk layers through the
whole flow (plan, *Power grid*) and mends the few tapers that it leaves
on the routed database. Every run below is at eight threads unless it
says four, and the router repeats exactly at a fixed thread count.

The grid
--------

The power grid stage builds Metal4 straps under the TopMetal1 straps,
Metal5 straps across the core every 60 um, and joins the rails to Metal4
alone. Between the two SRAMs of a row the generator cuts the Metal5
straps out and leaves their stacks to TopMetal1 standing alone, 39 pads
of 4 by 2 um on Metal5; the stage removes them with their 78 cuts. The
stage then fails if any pad on Metal4 or Metal5 lies outside a strap of
its net or an SRAM. It was seen to fail once, on a copy of the stage with
the removal taken out, where the stage stopped with its error after::

   power: VDD: 63 pads on Metal4 or Metal5 outside a strap

The review of the grid before the first run (design review, rows G1 to
G6) moved the Metal5 straps 2 um north, clear of the clock pin, the root
and the middle ribs, centred the Metal4 straps under TopMetal1, and
asked for the detailed route alone on close-3's global route first.

==============================================================  ========  =====  ========
run                                                             segments  nets   router
==============================================================  ========  =====  ========
close-3, release 1.0 grid (audit of its final DEF)              167       46     0
dr-1: close-3's global route, strap grid, detailed route alone  18        6      0
  (four threads)
g-1: whole flow on the strap grid and the APB root beside its   10        5      0
  pin (commit 70d32ef and its documents)
==============================================================  ========  =====  ========

dr-1 kept no taper on ``pclk``, whose old route ran along the die edge
only when the pads were gone, and 16 of its 18 segments lay in the
tracker's fence. In g-1, ``pclk`` runs from its pin straight north on
Metal4 to its root buffer and has no narrow piece. Its first global
route had 110 gcell edges over the adjusted capacity where close-3 had
3,097, none of them short of free tracks, so no overflow; the router's
warning that a tenth of the die asked for more than detailed routing can
fill, which close-3 carried, was gone. The congestion report had 98
entries where close-3 had 2,416: 29 in the west column against 2,073,
12 in the street against 134, and 57 in the bands and the channels beside
the SRAM rows against 209, most near the west ends of bands B2 and B3. The
placement does not see the straps: of the cell area in the column, 7.96%
lies under a Metal4 strap and 6.59% under a Metal5 strap, the straps'
shares of its width and height (8.00% and 6.67%). Setup after global route repair read
+0.477 ns (close-3: +0.526 ns), and after the ECO stage +0.383 ns
(close-3: +0.176 ns).

What g-1 left
-------------

All ten segments lay within 30 um of one point of the tracker fence, at
x = 513 to 534 um and y = 582 to 611 um, around the crossing of a ``VSS``
Metal4 strap and a ``VDD`` Metal5 strap, on four nets from gate buffers
and tap leaves to their loads, plus one 0.02 um notch patch on a rib
(``cts_rib338428``). A picture of the routes there shows every Metal5
track in use by signal wires: a double-width trunk also needs the track
on each side of its own free, and the router kept the default width
where it could not clear them. The gates there are not packed more than
elsewhere (at most 14 in any 30 um square of the fence, 10 there), and
the same experiments on other placements left their few segments at
other places of the fence. Each row below starts from g-1's clock tree
stage; the first four route it again, the last three start from its
routed database after the ECO stage.

==============================================================  ========  =====  ===========
variant on g-1                                                  segments  nets   note
==============================================================  ========  =====  ===========
detailed route alone, as g-1 (audit of its detailed route)      10        5      0 router
every trunk net routed first, router without timing (4 thr.)    52        12     2 off layer
router without timing alone (4 threads)                         52        12     2 off layer
Metal4 and Metal5 capacity cut by a quarter in the fence at     9         5      global route:
  global route, then detailed route                                              1,779 edges
                                                                                 over, setup
                                                                                 +0.255 ns
narrow nets and every net within 1 um of their pieces routed    12        5      0 router
  again, the narrow nets first (4 threads)
the same within 5 um, four rounds (4 threads)                   10, 30,   5 to   diverges
                                                                13 ...    43
                                                                244
the narrow nets alone routed again, first, with the others      0         0      0 router
  left in place (4 threads)
==============================================================  ========  =====  ===========

Ripping up the neighbours only moves the conflict: they come back on the
same tracks, and the wider the rip-up the more trunks meet them. Routing
the narrow trunk nets alone again, ahead of all others, lets the router
push the neighbours' sound wires aside, and cleared all ten at once. The
ECO stage now ends with that step, the trunk mend: it finds each trunk
net with wire under the trunk width or off the trunk layers further than
the pin-access reach from its pins, by the audit's definition, destroys
its wires and routes it again first, for up to three rounds. The audit is
unchanged.

Route check after the ECO stage
-------------------------------

The trunk mend printed what it left but did not fail on it, so a change
that brought a narrow trunk back would pass CI and show only in the
audit of ``make signoff``. The route check that CI runs after the ECO
stage now runs the trunk audit itself:

- ``make check-route`` writes a DEF of the ECO stage's database
  (``10_eco.def``) and runs the unchanged audit on it, with the settings
  that ``make signoff`` gives it. The DEF is the one the final stage
  writes, since that stage only reads the same database.
- The route check reads the audit's log. A trunk net with wire under the
  trunk width, or off Metal4 and Metal5, beyond the pin-access reach
  fails unless signoff/pending lists ``route_trunk``, and a clock
  transition over the grade's limit fails unless it lists
  ``route_clock_slew``. A listed row under which nothing fails is stale
  and fails, as for the other items. Any other fault of the audit, or a
  log without its verdict, fails always.

The route check's test runs ``make check-route`` on the audit's good
case and on a copy in which one Metal5 segment of the trunk net is
marked as taper, which gives it the default width. The copy fails::

   FAIL    route_trunk        1 (trunk)
   route check: FAIL: trunk nets left narrow 1 (trunk)

With ``check-route`` as it was, without the audit, the same test failed
on six of its seven new cases: the tapered copy passed the check.

We ran the new check (commit 8dd8302) on a copy of rel-1's build
folder, in which make took every stage up to the ECO stage as done and
wrote only the DEF (31 s in all). The DEF equals rel-1's ``final.def``
but for its first line. For the failing run we marked one 116.6 um
Metal5 segment of the rib net ``cts_rib338428``, far from its pins, as
taper in a copy of the DEF and gave it to the check
(``ROUTE_CHECK_DEF``).

=========================================  ============  ===============  =======
DEF checked                                narrow trunk  worst clock      route
                                           nets          transition (ns)  check
=========================================  ============  ===============  =======
rel-1's ECO stage                          0             0.254            PASS
the same, one segment of a rib tapered     1             0.254            FAIL
=========================================  ============  ===============  =======

From the first run, the audit's log and then the check::

   trunk audit: checked the wires of 4158 trunk nets in the routed DEF build/flow/10_eco.def
   trunk audit: 71272 wire segments
   trunk audit: PASS
   ok      route_trunk        0
   ok      route_clock_slew   0.254 ns at clkbuf_1_0__f_cts_tap338358/A, limit 0.35 ns
   route check: PASS (10_eco)

From the second::

   trunk audit: cts_rib338428 is 0.20 um wide on Metal5 at (389.24 643.34) to (506.05 643.54)
   trunk audit: 1 segments under the trunk width
   trunk audit: 1 of the trunk nets have such segments
   FAIL    route_trunk        1 (cts_rib338428)
   route check: FAIL: trunk nets left narrow 1 (cts_rib338428)

Neither the ECO stage nor ``make ci`` was run again, so CI's time with
the audit is estimated from these runs at about half a minute more. In
that copied build, make asked for the floorplan again when the DEF
depended on the database's content hash, so the DEF follows the
database by its date instead.
