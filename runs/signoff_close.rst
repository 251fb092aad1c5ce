Closing runs
============

The closing runs took the RTL with the oldest-first host stream, the new
reset and fault tests and the flow changes of the closure work to a
layout that the whole sign-off run judges, and recorded each step that
decided something. Every flow run from cand-1 on ran at the eight threads
of the settings, and two runs of the same commit gave the same final DEF
(cand-b and close-2 by checksum before the last ECO change, and cand-b's
ECO stage and close-3 after it).

Layouts of the new RTL
----------------------

lay-1 ran the RTL of the oldest-first host stream at four threads. The
flow's own checks passed (setup +0.152 ns, hold +0.012 ns, no router
violation), but sign-off's electrical check failed on seven reset pins of
flops without reset, up to 1.036 ns of slew:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 7 pins over; worst u_media.g_stage[0].spare[92]$_DFF_P_/RESET_B 1.036 ns (at most 0.8)

Those pins are tied high, and the detail placement stage had rebuilt the
tie cell's net as a balanced fanout tree. One leaf of that tree ran 1 mm
to its flops. The timer treats a net behind a tie as a constant, so no
repair saw its slew. The fanout trees now leave tie cells to repair,
which gives each group of loads a tie cell of its own (4,953 ties against
2,292).

lay-2, the same RTL with that change, ended its ECO stage with 18 router
violations and 20 antenna nets, because the router stopped at its
iteration limit, and the stage then left a 2 mm detour unbuffered (1.643
ns of slew in sign-off). An ECO route with violations left is now routed
once more from its wires before the next round judges timing.

The ECO stage stopped twice with RSZ-3017 (cand-1 in hold repair, cand-2
in the detour buffers): a buffer ahead of a clock gate's enable needs the
gate free, and the stage held every clock gate. Those steps now free the
gates and hold them again, with their clock nets and places still held.

Trunk rule and global routing
-----------------------------

cand-3 took the kit's trunk spacing and global routing on tracks (trunk
taper record). Its global route read -0.849 ns of setup and an overflow
that the ECO stage's route could not clear (22 router violations, 88 slew
violations, setup failing). cand-b, the same commit without the tracks,
routed clean, so the tracks were taken out and the kit's spacing stays.
cand-b's trunk audit read 167 segments under double width on 46 of 4,182
trunk nets (318 on 82 in clean-4), and its worst clock transition 0.263
ns, the same figure and pin as the flow's final report.

Sign-off on cand-b
------------------

The record run of cand-b (``signoff run --record --only ...``) failed in
shift mode:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -0.29801 ns (at least 0), rst_n to u_tracker.fresh_head_select[93]$_DFF_PP0_/RESET_B
   fail setup/shift/slow_1p08V_125C: -0.39841 ns (at least 0), rst_n to u_completion.g_entry[7].u_gate.u_cell_copy1/GATE

In shift mode ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` drives the reset tree directly. The constraints bound the reset
ports by one period of their own domain, as their comment says, but wrote
the function periods as constants, so shift mode held ``rst_n`` to 7.692
ns against a 25 MHz tester clock. Each mode file now gives its own
periods to the crossing constraints (7.692 and 20 ns in function, 40 ns
in shift). With that, slack passed 42 of 42 on the same layout, and the
clock check failed instead:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 151.87 ps (at most 150), u_tracker.fresh_head_select[89]$_DFF_PP0_/CLK; 6 of 23212 pins over

That leaf net runs 553 um from its buf_8 driver to eight flops. It read
0.197 ns at the slow corner, under the ECO stage's 0.20 ns leaf limit,
but a wire-dominated slew falls less at the typical corner (0.77 of the
slow figure here). The ECO stage now grows leaf drivers above 0.185 ns at
the slow corner (51 drivers in the first round). On cand-b's placement
that passed clocks (16 of 16), slack (42 of 42, setup +0.233 ns, hold
+0.047 ns), electrical (19 of 19) and routing (6 of 6).

Closing run close-3
-------------------

close-3 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit faedd83 beside the project's folder, with its build folder empty
at the start. The flow from synthesis to GDS ran on the clone at commit
f5c9b68, whose flow is that of faedd83, and the clone was then brought to
faedd83, which changes only documents, ``runs/`` and ``signoff/pending``;
``make signoff`` then found every stage up to date and ran the sign-off
command with its release bars, the trunk audit, the scan shift simulation
and the four-state reset simulation. The final DEF has the same checksum
as that of cand-b after its last ECO change, on which the ``--record`` run
wrote ``runs/signoff.csv``. The sign-off run took 27 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 684 s
   PASS  clocks       16 of 16 items passed, 1185 s
   PASS  electrical   19 of 19 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  lvs          10 of 10 items passed, 1448 s
   PASS  ir           2 of 2 items passed, 1576 s
   PASS  drc          3 of 3 items passed, 1592 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rrd: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``. The
project's own checks of the same target:

.. code-block:: text

   trunk audit: 167 segments under the trunk width
   trunk audit: 46 of the trunk nets have such segments
   trunk audit: worst clock transition 0.263 ns at cts_root362077/A, slow corner, extracted with rcx_patterns.rules, capacitance times 1.12 (limit 0.35 ns)
   trunk audit: FAIL: 167 faults
   SCAN SHIFT PASS
   XSIM PASS rtl
   XSIM PASS netlist

``make signoff`` therefore exited 2, on the trunk audit alone, which
``signoff/pending`` lists as ``trunk_audit``.

=================================  ==============  ==============  ==============
figure                             clean-4         cand-b          close-3
=================================  ==============  ==============  ==============
setup, worst (sign-off)            +0.204 shift    -0.398 shift    +0.233 func
hold, worst (sign-off)             +0.048          +0.047          +0.047
clock pin slew, typical            124.7 ps        151.9 ps        128.6 ps
data transition, worst             0.766 ns        under 0.8 ns    0.770 ns
IR drop, VDD / VSS                 0.15% / 0.09%   passed          0.17% / 0.16%
power, workload                    100.9 mW        102.6 mW        102.7 mW
instances without fill             109,906         111,849         111,853
cell area                          2.450 mm2       2.475 mm2       2.475 mm2
trunk segments under width         318             167             167
worst clock transition, slow       0.248 ns        0.263 ns        0.263 ns
=================================  ==============  ==============  ==============

Hand-off views of close-3
-------------------------

``make views`` on the routed database of close-3 took 60 s at four
threads and passed. Its check lines:

.. code-block:: text

   gds layers: Metal1 to TopMetal1 drawn, nothing on TopMetal2
   views: antenna figures added to 47 pins that the abstract left without them
   views: 32 chains of 23212 flops described
   views: 1776 slacks compared at the slow corner, 0 beyond 0.005 ns above or 0.050 ns below
   views: 1776 slacks compared at the typ corner, 0 beyond 0.005 ns above or 0.050 ns below
   views: 1776 slacks compared at the fast corner, 0 beyond 0.005 ns above or 0.050 ns below
   views: every view is present, and the abstract and the fast model match the 965 ports

The committed pin-order document equalled the one made from the final DEF.
The clock insertion delays of the models are 2.159, 1.350 and 0.944 ns on
``clk`` and 0.320, 0.193 and 0.132 ns on ``pclk`` at the slow, typical and
fast corners.

Not run, or not checked
-----------------------

- The sign-off command ran 590 KLayout rules with ``--release`` and left
  the kit's extra rules out, as its note says; clean-4 ran 862 without
  ``--release``. Density was not checked (integration notes, *Metal
  density and fill*).
- The ``rtl`` check leaves 40 of 73,397 compare points on 20,000 random
  cycles, per its note. Its ``points.txt`` names them as undecided
  registers: ``u_splice.media_term[15:0]`` and ``buffer_term[15:0]``,
  ``u_index.encoded[49,51,53]`` and ``u_landing.open_count[4:0]``, the
  same kinds of point as the 46 of clean-4 (Whole sign-off runs clean-3
  and clean-4). The check's own equivalence proof of the layout netlist
  against the synthesized one passed (``equiv`` 6 of 6).
- The mutants check still reports survivors 6 and 7, which the index
  fault bench and the proof from reset answer outside it (Surviving
  mutants of the c115c1d draw).
- CI ran on commit 31222ff (ci-4, 35 minutes), whose flow lacks the last
  two changes, and on the release commit (ci-5, 39 minutes, route check
  PASS on the same ECO netlist as close-3, routed proof EQUIVALENT). Both
  took longer than the 30 minutes aimed at, on a shared machine.

