Whole sign-off runs clean-3 and clean-4
=======================================

Run clean-3 is the layout that a clean clone of commit f6861bc built at
eight threads with ``make signoff``, from synthesis to a merged GDS, and
the whole sign-off run that the same target then made on it, in both
modes at every corner, followed by the project's own trunk audit, scan
shift simulation and four-state reset simulation. The flow of f6861bc is
that of commit 2fe3e40 (the commits between change documents and runs/
only), and its final DEF has the same checksum as that of the working
tree that gave rt-25 and the ``--record`` run. The flow took 11 minutes
from synthesis to GDS. The clone stood outside the project's folder,
where there is no lock folder beside it, so the lock check was not
applicable there; ``signoff run --only lock`` in the project's folder
passed on the same commit.

Run clean-4 repeated ``make signoff`` on another clean clone of f6861bc,
standing beside the project's folder. Its final DEF has the same
checksum, its sign-off figures are the same as clean-3's (the RTL
simulation time aside), its own checks ended the same (trunk audit FAIL
with 318 faults, SCAN SHIFT PASS, XSIM PASS on RTL and netlist), and its
sign-off run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 5014 s
    SIGNOFF PASS rrd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tables below are clean-3's, and hold for clean-4. The DRC deck's
note in both says that density was not checked.

From clean-3's report (its check lines, cut at 110 characters; one message left
out, as marked)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         [its message, which names the lock folder, left out: none stood beside the clone]
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  placement    3 of 3 items passed, 119 s
    PASS  antenna      1 of 1 items passed, 127 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  macros       7 of 7 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 443 s
    PASS  bench        16 of 16 items passed, 508 s
    PASS  crossings    7 of 7 items passed, 634 s
    PASS  parasitics   3 of 3 items passed, 634 s
    PASS  electrical   19 of 19 items passed, 642 s
    PASS  corners      12 of 12 items passed, 646 s
    PASS  slack        42 of 42 items passed, 656 s
    PASS  coverage     3 of 3 items passed, 691 s
    PASS  gatesim      24 of 24 items passed, 1048 s
    PASS  rtl          7 of 7 items passed, 1077 s
    PASS  power        4 of 4 items passed, 1122 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  exceptions   3 of 3 items passed, 1176 s
    PASS  clocks       16 of 16 items passed, 1177 s
    PASS  constrained  19 of 19 items passed, 1177 s
    PASS  sdc          23 of 23 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 1195 s
    PASS  lvs          10 of 10 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 5021 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rrd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Results
-------

=============  ========  ===========================================================
check          result    figure
=============  ========  ===========================================================
design         pass      14 of 14
bench          pass      16 of 16, ``unit_cycles`` 256, latency 8, interval 1.0
coverage       pass      3 of 3
mutants        pass      2 of 2; survivors 6 and 7 as in the mutant record
equiv          pass      6 of 6, with ``scan_en`` at 0
rtl            pass      7 of 7; 46 of 73,142 compare points rest on 20,000
                         random cycles, not on a proof (its note; see below)
gatesim        pass      24 of 24 on the layout netlist
crossings      pass      7 of 7
structure      pass      7 of 7
sdc            pass      23 of 23
constrained    pass      19 of 19
exceptions     pass      3 of 3
size           pass      67,739 logic cells
placement      pass      109,906 placed cells
grid, macros   pass      7 of 7 each
corners        pass      12 of 12
parasitics     pass      3 of 3
slack          pass      42 of 42, see below
clocks         pass      16 of 16, worst typical clock pin slew 124.7 ps
electrical     pass      19 of 19, worst data transition 0.766 ns at the slow corner
routing        pass      6 of 6, no router violation, open or short
antenna        pass      no net over the ratio
lvs            pass      10 of 10, SRAMs as the kit's black boxes
power          pass      100.9 mW at the typical corner on the workload
ir             pass      VDD 1.78 mV (0.15%), VSS 1.12 mV (0.09%)
drc            pass      3 of 3, 862 KLayout rules, 0 markers, 5,021 s
goals          pass      3 of 3
record         pass      18 of 18, figures within 2% of runs/signoff.csv
lock           n/a       no lock folder beside the clone; passes in the project's folder
=============  ========  ===========================================================

Slack by mode and corner, in ns:

=====  ==========  =========  =========
mode   corner      setup      hold
=====  ==========  =========  =========
func   slow        +0.488     +0.144
func   typical     +1.765     +0.114
func   fast        +2.283     +0.048
shift  slow        +0.204     +0.144
shift  typical     +3.284     +0.114
shift  fast        +4.788     +0.048
=====  ==========  =========  =========

The worst setup item is the shift-mode bound from ``rst_n`` to the enable
of a landing-table clock gate copy; in function mode it is an SRAM read.
The worst hold item is scan data between tracker entries at the fast
corner.

Other figures: cell area 2,449,721 um2 (63.8% of the core less the SRAMs)
in a core of 2,810.40 x 2,007.18 um (die 2,880.48 x 2,075.22 um), 11.27 m
of signal wire and 1,095,774 vias, port register skew 0.294 ns at the
slow corner, clock latency 2.11 ns at the slow corner. The flow's own figures after the ECO stage: setup +0.398 ns
slow, hold +0.139 ns slow and +0.021 ns fast, 109,906 instances without
fill (2,595 hold cells, 2,630 clock gates, 5,781 clock tree cells), SRAM
clock lead 0.838 to 1.052 ns at the slow corner, worst clock transition
0.248 ns, worst register clock pin slew 0.193 ns.

Project's own checks
--------------------

``make trunk-audit`` on the routed DEF: FAIL, 318 of 74,232 wire
segments under double width on 82 of the 4,158 trunk nets, none off
Metal4 and Metal5; worst clock transition 0.193 ns at the slow corner on
extracted wires, against 0.35 ns. 313 of the 318 lie on segments that the
router writes as TAPER in the DEF (its pin access taper of the
double-width rule, carried up to Metal5), at up to about 80 um from a pin
of the net; the other five are slivers 0.02 to 0.10 um wide.

``make scan-sim``: SCAN SHIFT PASS, every one of the 23,127 scan flops on
a chain. ``make xsim``: XSIM PASS on the RTL and on the layout netlist, no
control output unknown after reset.

As the trunk audit failed, ``make signoff`` exited with status 2.

Compare points left to random cycles
------------------------------------

Sign-off's rtl check compares the final netlist with the RTL at 73,142
points: 365 outputs, the next state, clock and reset of 23,123 registers,
and 3,408 SRAM inputs, with ``scan_en`` at 0. In clean-4 it proved all
but 46 register next states, which its note leaves on 64 random runs of
20,000 cycles (0 differences). points.txt in the check's folder lists
the 46 as undecided registers:

==============================================  ======  ==========================================
registers                                       points  logic in front of them
==============================================  ======  ==========================================
``u_splice.media_term[15:0]``                   16      CRC-16 data term of a 128-bit media beat,
                                                        each bit an XOR of fixed bits of the beat
``u_splice.buffer_term[15:0]``                  16      the same for a buffer beat
``u_index.encoded[50]``, ``[52]``, ``[53]``,    4       check bits 2, 4, 5 and 6 of the Hsiao code
``[54]``                                                of an index entry, XORs of 24 or 25 data
                                                        bits
``u_lookup.stage5_slot[3][2]``, ``[3]``,        5       slot bits of way 3 after the SEC-DED
``[7]``, ``[8]``, ``[9]``                               syndrome and correction
``u_landing.open_count[4:0]``                   5       count of open landing entries, a sum of 32
                                                        bits
==============================================  ======  ==========================================

The check's last proof step, as its log gives the command line, sweeps
the remaining comparison for equal internal nodes and then calls the SAT
solver on each open point, both with a conflict limit of 3,000 (``&fraig
-x -C 3000; &sat -a -z -C 3000``). Its case file holds no
counterexample, so the 46 points were neither proved nor disproved:
the solver stopped at its limit. Every one of them sits behind a wide
XOR tree or a sum, which synthesis is free to build in another shape
than the RTL's. We read this as the usual reason that a sweep finds few
equal nodes inside such logic and leaves the whole cone to the solver.
Nothing in the report or the log names a difference.

The points are closed by proof through the synthesized netlist:

===========================  ================  ===================================  ==============
comparison                   check             points                               result
===========================  ================  ===================================  ==============
final netlist, RTL           sign-off ``rtl``  73,142                               73,096 proved,
                                                                                    46 on random
                                                                                    cycles
final netlist, synthesized   sign-off          365 outputs, 23,127 registers,       all proved
netlist                      ``equiv``         3,408 SRAM inputs
synthesized netlist, RTL     ``make equiv``    every output, register input and     proved, exit 0
                                               SRAM pin, registers free
===========================  ================  ===================================  ==============

``make equiv`` was run for this record at four threads on the
synthesized netlist and synthesis stages of clean-4, copied into a build
folder of commit 5eaa1b9, whose RTL is that of f6861bc. The equivalence
checker proved the netlist equal to the RTL in about 20 s. The two proofs
together take the final netlist to the RTL without random cycles, in
function mode only, as both sign-off checks hold ``scan_en`` at 0. The
rtl check's own figure stays at 46 points on random cycles, because its
solver limit is not set by the project.

What changed from clean-2
-------------------------

- The buffer after each clock gate is a buf_8 (46 of those nets were
  over 0.26 ns once routed at buf_4).
- The ECO stage judges clock and data nets on the extracted wires, with
  the test and scan enables free for data nets, in up to three rounds:
  clock drivers over the tree stage's limits grow a size, two-pin data
  nets that detour around an SRAM row get a buffer on their route, and
  drivers of data nets over 0.75 ns grow a size or get a buffer.
  repair_design runs in the first round only. In clean-3 the first round
  grew 7 clock drivers, buffered 26 detours and mended 40 data drivers;
  the second buffered 2 more detours; the third found nothing.
- The routed equivalence proof merges each clock gate copy onto its gate
  first, and passes.
