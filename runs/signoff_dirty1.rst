Whole sign-off run on the first routed layout
=============================================

Run dirty-1 is the first layout of the full design taken to a merged GDS.
Commit 934321e built it at 96 tracker entries on the committed floorplan,
with global routing forced on past its overflow and a 30-minute limit on
the detailed router, and the whole sign-off run of commit 715455e judged it
in both modes at every corner (77 minutes). The verdict is SIGNOFF FAIL.
The layout does not route (routing_congestion.rst), and most failures
follow from that.

Results
-------

=============  ========  ===========================================================
check          result    figure
=============  ========  ===========================================================
design         pass      14 of 14
bench          pass      16 of 16, ``unit_cycles`` 256, latency 8, interval 1.0
coverage       pass      99.65% of lines, 99.55% of branches
mutants        fail      24 of 30 (80%) and 17 of 20 in control logic, see below
equiv          pass      routed netlist equal to the RTL, with ``scan_en`` at 0
crossings      pass      7 of 7, after the reset synchronizer fix
rtl, sdc       pass      7 of 7, 23 of 23
constrained    pass      19 of 19
exceptions     pass      3 of 3
size           pass      67,739 logic cells
placement      pass      3 of 3
grid, macros   pass      7 of 7 each
corners        pass      12 of 12
goals          pass      3 of 3
gatesim        fail      every run, at the testbench's scan_out check
power, ir      error     the activity run failed at the same check
structure      fail      24 constant outputs, 47 unread inputs not listed
routing        fail      16 open nets, about 32,000 violations
antenna        fail      589 nets, worst ratio 379 against 200
drc            fail      30,198 violations, nearly all metal spacing
lvs            fail      9 opens, 192 shorts
parasitics     fail      16 nets without full parasitics
slack          fail      setup -2.975 ns slow, hold -0.538 ns fast, see below
clocks         fail      port register skew 1.21 ns against 0.5
electrical     fail      1,336 pins over 0.8 ns at the slow corner
record         error     no row in runs/signoff.csv yet
=============  ========  ===========================================================

Slack by mode and corner, in ns:

=====  ==========  =========  =========
mode   corner      setup      hold
=====  ==========  =========  =========
func   slow        -2.975     -0.303
func   typical     +0.444     -0.437
func   fast        +1.131     -0.538
shift  slow        -2.932     -0.303
shift  typical     +1.132     -0.438
shift  fast        +3.123     -0.538
=====  ==========  =========  =========

Recovery at the slow corner is -1.948 ns in function and -2.932 ns in
shift. The SRAM clocks arrive 0.946 to 1.027 ns ahead of their flops at the
slow corner, by the flow's report of the final layout.

Diagnosis
---------

- Routing, DRC, LVS, antenna, parasitics, slack, clocks and electrical:
  the detailed router stopped with shorts and spacing faults where the
  global route was over capacity, at the band mouths and over the SRAM
  pairs, and the worst slews and slacks sit on the nets that it detoured.
- gatesim, power and ir: the testbench checked that ``scan_out`` is 0 in
  function, which holds for the RTL but not for the layout netlist, where
  each chain output is its last flop. The interface now leaves
  ``scan_out`` free in function. With the testbench of commit 0ccf2a7,
  ``signoff run --only bench,gatesim,power,ir`` on the same layout (16
  minutes) passed all four: gatesim 24 of 24 runs on the layout netlist,
  92.9 mW at the typical corner on the workload, and a static drop of
  0.054% on VDD and 0.054% on VSS from the feed points of the integration
  notes.
- mutants: this run used the testbench of 715455e. The testbench of
  dd344bb catches 27 of 30 and 17 of 20 and passes that check; three
  survivors in the tracker and the lookup remain.
- structure: the constant AXI4 burst fields and the ignored input bits are
  deliberate but not yet listed with their reasons.
- record: runs/signoff.csv is to be written by a run with ``--record`` on a
  layout that routes.

Every failing check stands in signoff/pending with its figure.
