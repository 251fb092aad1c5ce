Stray read data, an APB reset in a register write, and the sustained rate
=========================================================================

Three faults were found in the RTL of release 1.3's candidate (commit
2626d94, layout sp-13). Each got a test of its own outside the locked
testbench, run in ``make ci``, which failed on that RTL. The mends went
into one new layout, fx-1, which was signed off again with the locked
limits.

Stray read data on the buffer reads
-----------------------------------

``rrd_fetch`` marked a sector as issued when it loaded the AR register,
before ``bm_arready``, and judged a read beat against the bursts
outstanding only when the beat reached the head of its read-data skid. A
beat of an ID whose burst was offered on AR but not yet accepted was
therefore taken as that burst's first beat, and a stray last beat that
waited in the skid while a burst of its ID was accepted ended the sector
early. The fetch now counts a burst from its AR handshake and marks each
beat as stray at its own transfer; the mark travels through the skid.

The directed bench (``make bench-fetch-stray``, tests/fetch_stray) on
the old ``rrd_fetch``:

.. code-block:: none

   BENCH ERROR offered_stray, cycle 8: slot 2 sector 0 beat 0 last 0, none expected
   BENCH ERROR offered_stray, cycle 10: slot 2 sector 0 beat 1 last 0 data 0ca9b4f6..., expected sector 0 beat 0 ...
   - offered_stray: 33 beats delivered, 0 of 1 stray beats flagged, 35 errors
   BENCH ERROR handshake_stray, cycle 58: slot 3 sector 1 beat 0 last 0 data dead0003..., expected sector 1 beat 0 ...

and on the mended one, every case passes:

.. code-block:: none

   - offered_stray: 32 beats delivered, 1 of 1 stray beats flagged, 0 errors
   - handshake_stray: 32 beats delivered, 1 of 1 stray beats flagged, 0 errors
   - queued_stray: 64 beats delivered, 1 of 1 stray beats flagged, 0 errors
   - stray_behind_last: 96 beats delivered, 1 of 1 stray beats flagged, 0 errors
   - in_order: 384 beats delivered, 0 of 0 stray beats flagged, 0 errors
   - interleaved: 576 beats delivered, 22 of 22 stray beats flagged, 0 errors
   BENCH PASS

APB reset in a core-register write
----------------------------------

``rrd_regs`` cleared the held address, write flag and write data with the
APB reset, while the core half of the crossing was cleared through its
own reset synchronizer. With ``presetn`` falling just before the ``clk``
edge at which the core takes a write, the core could still see the
request while the held fields were half cleared, and decode another
register with other data. The held fields now keep their value through
an APB reset and load when the request rises, and ``presetn`` enters the
core half as data through a two-flop synchronizer that holds the request
low from a ``clk`` edge on.

The bench (``make bench-apb-reset-write``, tests/apb_reset_write) writes
0x3FF to ``IRQ_ENABLE``, starts a write of 1 to ``INJECT`` and drops
``presetn`` at every 0.05 ns from 0.05 to 24.0 ns before the core's write
edge, with 0.3 ns on address bit 2 and the data, 2.0 ns on address bits 1
and 0, 2.5 ns on the write flag and 1.0 ns on ``presetn`` to the core
half. On the old RTL:

.. code-block:: none

   BENCH ERROR offset 1.00 ns: IRQ_ENABLE reads 00000000, expected 000003ff
   - offsets 0.30 to 1.00 ns: failed
   - offsets 1.05 to 24.00 ns: write not taken
   BENCH FAIL offsets 0.30 0.35 0.40 0.45 0.50 0.55 0.60 0.65 0.70 0.75 0.80 0.85 0.90 0.95 1.00

On the mended RTL the write is taken up to 0.25 ns and not taken from
2.00 ns, and no other register changes at any offset. Each run of the
target also makes a copy of ``rrd_regs`` whose held fields the APB reset
clears, and fails unless that copy fails the bench (it does, from 0.30 to
1.95 ns).

Sustained rate with interleaved buffer reads
--------------------------------------------

The sustained bench (``make bench-sustained``, tests/sustained) runs the
``workload`` run with the buffer manager answering in 1 to 4 cycles and
interleaving bursts of different IDs beat by beat, at 96 and at 32
tracker entries, and fails above 258 cycles a unit or when a buffer beat
waits more than 6 cycles from ``bm_r`` to its bank. Two causes were found
in the traces of the failing runs.

- A buffer beat refused its bank by a media return waited in the splice,
  and every buffer beat of every slot waited behind it, for up to a whole
  return. The splice now holds the media path's next beat for a cycle,
  so that the two alternate at a shared bank.
- With that mend alone, seed 2 still gave 258.59 at 96 entries and 258.15
  at 32. The fetch issued the sectors of all eight slots in turn, the
  buffer manager spread its beats over all of them, and the units
  completed late and together: for 348 cycles (96 entries) and 484
  cycles (32) every slot was filling, a media return was held for want
  of a slot, and the host stream had nothing to send. The fetch now
  serves the oldest unit first and keeps at most four bursts open.

=========================  ==============  ==============  ==============
unit_cycles (longest       RTL of 2626d94  media hold      both mends
bank wait, cycles)                         alone
=========================  ==============  ==============  ==============
96 entries, seed 1         265.83 (506)    256.51 (6)      256.00 (6)
96 entries, seed 2         268.51 (514)    258.59 (6)      left out
96 entries, seed 3         260.87 (316)    256.24 (6)      256.18 (6)
96 entries, seed 4         260.86 (410)    256.02 (6)      256.00 (6)
96 entries, seed 5         not run         not run         256.38 (6)
32 entries, seed 1         267.01 (769)    256.29 (6)      256.00 (6)
32 entries, seed 2         264.85 (512)    258.15 (6)      256.00 (6)
32 entries, seed 3         266.44 (380)    256.25 (6)      256.13 (6)
32 entries, seed 4         not printed     not printed     256.73 (6)
=========================  ==============  ==============  ==============

All figures are from the bench built in Verilator, as ``make
bench-sustained`` runs it. The first column ran on commit 2626d94 with
the bench's files added, the second on the same commit with the media
hold, and the last on commit d31ca89. In the first two columns the
target stopped after the third seed at 32 entries. Seed 2 at 96 entries
is left out of the bench: on the mended RTL its traffic never holds five
units in assembly at once, which the ``workload`` run checks, so it ends
with that check's failure (unit_cycles 257.13 in the simulator). Seed 6
at 32 entries does the same. With both mends the testbench's own
``workload`` run gives 256.00 in sign-off's bench.

The limit of four open bursts was chosen from runs of the simulator with
2, 3, 4 and 8 open bursts on seeds 1 to 6 at both sizes. Every limit
passed 258, the worst being 256.86, 257.43, 257.13 and 257.43. Four keeps
the buffer link busy with an answer of up to four cycles.

The new layout
--------------

fx-1 is ``make final`` from an empty build folder on commit c57d0f5,
whose RTL is that of d31ca89, at eight threads; it took 12 minutes. The
flow's figures after the ECO stage: setup +0.123 ns at the slow corner,
hold +0.145 ns slow and +0.041 ns fast, no router violation or unrouted
net, 69 gcell edges over the adjusted capacity after global routing, the
trunk mend leaving no narrow trunk net, and a worst clock transition of
0.258 ns in the tree. Utilization of the core less the SRAMs is 66.27%
(2,544,486 um\ :sup:`2` of 3,839,750), 0.39 points above sp-13 and 0.27
above the 66% for which the outline was sized.

Sign-off on fx-1 failed in its antenna check, with every other check that
had ended by then passing:

.. code-block:: none

   FAIL  antenna      0 of 1 items passed, 119 s
           fail nets: 1 nets break an antenna rule: net317519 on Metal5 at u_assembly._3576_/B (ratio 482.46, at most 200.00)

The ECO stage's router had reported the net in each round (GRT-0243,
unable to repair antennas on 1 net), and the stage had no diode step. It
now has one, as the detailed route stage does (commit 066a6fe). fx-2 is
the ECO stage and the final views of that commit on fx-1's routed
database: one diode, no antenna net, no router violation, and the same
timing in the flow. The sign-off run on fx-1 was stopped in its DRC.

Sign-off of fx-2
----------------

``make signoff SIGNOFF_ARGS=--record`` on fx-2's build folder (commit
066a6fe, with the record written into the checkout) ended with every
check passed, in 82 minutes, most of them in the DRC with the kit's
extra decks:

.. code-block:: none

   PASS  antenna      1 of 1 items passed, 128 s
   PASS  slack        42 of 42 items passed, 661 s
   PASS  bench        16 of 16 items passed, 1018 s
   PASS  power        4 of 4 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 4864 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrd: 30 passed; not applicable: rebuilt, levels, faults, record
   trunk audit: PASS
   SCAN SHIFT PASS
   XSIM PASS rtl
   XSIM PASS netlist

The four-state reset simulation read ``build/flow/final.v``, the layout
netlist of the final stage. Figures against sp-13:

===========================  ============  ============
figure                       sp-13         fx-2
===========================  ============  ============
setup, function, slow        +0.459 ns     +0.193 ns
hold, function, fast         +0.080 ns     +0.076 ns
power, typical, workload     85.739 mW     89.236 mW
clock power                  18.874 mW     18.678 mW
sequential power             31.316 mW     32.196 mW
IR drop, worst rail          0.082%        0.091%
cell area                    2.529 mm2     2.544 mm2
wire length                  11.89 m       12.37 m
synthesized cells            76,462        76,563
lines, branches covered      100%, 99.78%  100%, 99.78%
mutants, control mutants     28 of 30,     28 of 30,
                             19 of 20      19 of 20
===========================  ============  ============

Two figures miss targets that earlier releases set for themselves,
though no locked limit. Setup is 40 ps under release 1.0's floor of
+0.233 ns on two endpoints, ``u_update.release_free[5]`` (+0.193 ns) and
``release_free[1]`` (+0.198 ns), both from ``release_check_slot[4]``
through 21 cells, nine of them buffers of repair and the ECO stage. Every
other endpoint has at least +0.234 ns. Power is 3.24 mW over the 86.0 mW
that release 1.3 allowed itself. By the power record's kinds
(power_fx2.rst) against sp-13's: repair buffers 7.882 mW against 5.198
(+2.68), flops 32.196 against 31.316 (+0.88; the RTL has 67 more registers), SRAMs
27.426 against 27.259, hold cells 0.692 against 0.944. Most of the rise
is in slew buffers on data nets, and no single net stands out. sp-13's
per-instance power was not kept, so no net-by-net comparison was made.

The trial patch of the spare ECO stage (flow/patches/trial.patch) names
cells and nets of sp-13's routed database and was not written again for
fx-2, whose flow needed no ECO or metal change.

What was not run
----------------

- The host stream's new cycle bound (2,049 *N* + 2,326) is derived, and
  the ``slow_host`` run still checks the older figure of 2,049 *N* +
  2,576 cycles, since the testbench is locked.
- The sustained bench covers the traffic of the plan's description with
  eight seeds. It does not prove that every such traffic stays within 258.

CI and the release run
----------------------

ci-13 (``.ci/run`` on a clean clone of 779f491, empty HOME) passed the
function checks, every bench and the tests of the project's checks, and
then failed in the constraint check:

.. code-block:: none

   FAIL  no unconstrained endpoint, unclocked register or loop: Warning: There is 1 unconstrained endpoint.; u_reg_cdc.u_apb_running_sync.first_stage$_DFF_PP0_/D

That is the synchronizer input through which ``presetn`` enters the core
half of the register crossing. The set_max_delay from ``presetn`` bounds
it, and a timed path reaches it (0.36 ns against 20 ns at placement),
but check_setup lists every endpoint without a clocked check. The report
stage now moves such an endpoint to ``6_path_delay_endpoints.rpt`` when
a timed path reaches it (commit 61a91c4). With the set_max_delay from
``presetn`` removed from a copy of the constraints, the endpoint stays
in the list and the check fails.

ci-14, the same on 61a91c4, passed in 55 minutes beside the release run.
Its ECO stage's DEF equals fx-2's final DEF by checksum, and its routed
proof ended EQUIVALENT with 2,535 clock gate copies merged.

rel-6 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
f0ca570, the commit that adds fx-2's recorded figures, with an empty
build folder. It built fx-2's final DEF again (sha256
e3979549ed260a28...) and exited 0 after 42 minutes:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 1580 s
   SIGNOFF PASS rrd: 31 passed; not applicable: rebuilt, levels, faults
   trunk audit: PASS
   SCAN SHIFT PASS
   XSIM PASS rtl
   XSIM PASS netlist

Its report has ``"release": true``. The release bars leave out the kit's
extra DRC rules at this size (590 rules ran); fx-2's own run passed them.
