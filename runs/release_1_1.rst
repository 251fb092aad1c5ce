Release 1.1 runs
================

Release 1.1 changes the physical design only: the power grid carries
straps on the trunk layers (plan, *Power grid*), the APB root buffer
stands north of its pin, and the ECO stage repairs hold to a margin and
ends with the trunk mend (trunk taper record, *Release 1.1*). The RTL is
that of release 1.0. Every flow run here is at the settings' eight
threads, except dr-1 and the variants of the trunk record at four.

=======  ==========================  ========================================================
run      what ran                    result
=======  ==========================  ========================================================
dr-1     detailed route alone on     18 trunk segments on 6 nets (close-3: 167 on 46), no
         close-3's global route      router violation
         with the strap grid
g-1      whole flow and whole        trunk audit FAIL, 10 segments on 5 nets; sign-off FAIL:
         sign-off run (release       electrical (3 data pins over 0.8 ns, worst 0.98 ns at
         bars), commit c6a2162       ``remap348176/B1``) and record (new figures); setup
         (see below)                 +0.473 ns, hold +0.038 ns, IR 0.181% and 0.180%,
                                     102.86 mW, DRC and LVS clean, 28 of 30 mutants
g-2      whole flow from an empty    trunk audit PASS after two mend rounds; flow's final
         build: ECO hold margin      report 1 data pin at 1.07 ns (``remap348166/A2``, a net
         0.05 ns, four rounds,       of three pins whose far load lay behind the SRAM rows);
         trunk mend                  flow setup +0.370 ns, hold +0.051 ns
g-3      ECO stage again on g-2's    not taken: 153 detours buffered in the first round, 3
         routes, every net with      data pins over 0.8 ns left (1.09 ns), flow setup
         several loads buffered at   +0.177 ns
         0.7 ns
g-4      ECO stage again on g-2's    no slew miss after the fourth round, trunk audit PASS
         routes, nets with several   (one mend round), worst clock transition 0.254 ns; flow
         loads only over 0.8 ns,     setup +0.291 ns, hold +0.166 and +0.051 ns
         five rounds (commit
         801019e)
g-4      signoff --record, the       setup +0.384 ns, hold +0.059 ns, 2.491 mm2 of cells,
record   slack, bench, size,         102.94 mW, written to runs/signoff.csv
         placement, routing, power,
         constrained and exceptions
         checks
=======  ==========================  ========================================================

g-1's clone took the bench commits 241e244 and e39ed33 about eleven
minutes into its sign-off run, after the bench check had finished and
before gatesim, which therefore ran the new bench files; its layout is
that of c6a2162.

g-1's hold of +0.038 ns lay on a scan path in the tracker, which the
flow's extraction read at +0.018 ns; 15 endpoints lay under 0.047 ns
there, so the ECO stage now repairs to 0.05 ns. g-1's three slew misses
were left by the third ECO round's buffers, which no later round judged.

The release run rel-1
---------------------

rel-1 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit 68ba7a4 beside the project's folder, so that the lock check finds
the locked limits, with an empty build folder. It exited 0 after 2,446 s.
Its final DEF equals g-4's by checksum (``c005b5e3...``), so its flow
figures are g-4's. From its log and ``build/signoff/report.json``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 639 s
   PASS  slack        42 of 42 items passed, 642 s
   PASS  ir           2 of 2 items passed, 1482 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rrd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   trunk audit: checked the wires of 4158 trunk nets in the routed DEF build/flow/final.def
   trunk audit: 71272 wire segments
   trunk audit: worst clock transition 0.254 ns at clkbuf_1_0__f_cts_tap338358/A, slow corner, extracted with rcx_patterns.rules, capacitance times 1.12 (limit 0.35 ns)
   trunk audit: PASS
   SCAN SHIFT PASS
   XSIM PASS rtl
   XSIM PASS netlist

   setup/func/slow_1p08V_125C   0.38393 ns, u_lookup.decision[59]$_DFF_P_/Q to u_tracker.g_entry[25].u_clock_gate.u_cell_copy3/GATE
   hold/func/fast_1p32V_m40C    0.059456 ns, scan_in[13] to u_regs.apb_prdata[13]$_DFFE_PP0P_/SCD
   setup/shift/slow_1p08V_125C  3.9275 ns
   slew/func/slow_1p08V_125C    0 pins over; worst u_tracker.g_entry[25].u_clock_gate.u_cell_copy4/GATE 0.7814 ns (at most 0.8)
   slew/func/typ_1p20V_25C      126.62 ps (at most 150), 0 of 23212 clock pins over
   drop/VDD                     0.18058 % (at most 3), 2.17 mV at clkbuf_leaf_29_cts_tap338370 (727.157, 1716.57)
   drop/VSS                     0.18075 % (at most 3), 2.17 mV at clkbuf_leaf_33_cts_tap338372 (602.284, 1711.96)
   power total                  102.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants all                  93.333 % (at least 85), 28 of 30 caught
   drc deck                     ran 590 KLayout rules
   lvs top/rrd_top              compared 238325 instances, 114156 nets and 967 ports

The ECO stage of rel-1 ran four rounds (225, 10, 1 and 0 slew
violations) and one round of the trunk mend, on six nets with eleven
narrow pieces, which left none. The flow's final report reads setup
+0.291 ns, hold +0.166 ns slow and +0.051 ns fast, the SRAM clock lead
0.823 to 1.011 ns and the worst register clock pin slew 0.185 ns at the
slow corner. The rtl check again left 40 of 73,397 compare points to
random cycles, of the kinds named in the closing record.

The hand-off views of rel-1
---------------------------

``make views`` on rel-1's build folder passed in 65 s: every view
present, the abstract and the fast model matching the 965 ports, nothing
on TopMetal2, and the pin-order document equal to the one committed (no
pin moved). The models read at most 32.2 ps below the flat block (slow
corner, setup to ``hs_tdata[30]``) and under 0.05 ps above it, at 1,776
slacks a corner. The clock insertion delay of ``clk`` is 2.115, 1.305 and
0.902 ns at the slow, typical and fast corners, and that of ``pclk``
0.378, 0.229 and 0.155 ns.

Not run, or not checked
-----------------------

- The DRC of the release run left out the kit's extra rules and metal
  density, per the sign-off command's notes.
- The trunk mend was run on three layouts only (g-2, g-4 and rel-1, the
  last two the same). How many rounds it needs on another placement is
  not known; it allows five.
- g-3's variant and the variants of the trunk record were judged on the
  flow's own reports and the audit, not by sign-off.

CI on the flow of the release
-----------------------------

ci-6 is ``.ci/run`` on a clean clone of commit e37fffd with an empty
HOME, at a lower priority beside the record run of g-4 and the release
run rel-1. It passed in 2,043 s (34 minutes). Its route check read g-4's
ECO stage exactly (setup +0.291 ns, hold +0.166 and +0.051 ns, no router
violation, unrouted net or antenna), and the routed proof ended
EQUIVALENT (exit 0) with 2,354 clock gate copies merged onto their 208
gates. Commits after e37fffd change runs/, documents and the pending list
only.
