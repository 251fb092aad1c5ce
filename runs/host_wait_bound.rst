Host stream wait bound
======================

A layout run showed a ready unit that waited about 75,000 cycles for the
host stream while the host was slow. The host stream takes complete units
out of the eight assembly slots, and the pick in the DMA prefers a unit
whose bank partner is also complete, then goes round from the slot streamed
last. Nothing in it follows the age of a unit, so while new units keep
completing in other slots, one complete unit can be passed without limit.

The bound that the testbench now holds every run to is that between the
cycle in which the last sector of a unit is accepted at the media or buffer
read port and the first beat of that unit on the host stream, at most 8
other units begin on the host stream (8 is the number of assembly slots).
The scoreboard takes both cycles from the ports. The last sector is the
later of the last beat of the unit's media return and the last beat of its
last buffer read. It counts the units whose first beat lies strictly
between the two cycles, and fails the run with ``$error`` naming the unit and
the count once the count exceeds 8. The check runs when the unit's last beat
is taken, so a unit that is passed for a long time is still judged when it
finally leaves.

The case
--------

The new run ``+test=slow_host`` lands 16 units in the index and then lets
the read generator keep 32 descriptors outstanding, each of one unit with
one to a few sectors, 70% of them inside the write pool and the rest misses
with media latencies of 20 to 300 cycles, returned in any order. The host
takes one beat in eight cycles for 25,000 cycles, then bursts of 24 beats
every 224 cycles for another 25,000, and then drains at full rate. Data,
completions, registers and the end-of-run state are checked as in every
other run. The run also asks that the ports show at least seven units in
assembly at once, so that the slots are seen to fill.

To stay within the twelve runs that sign-off allows, ``+test=slow_host``
takes the place of ``+test=stress +seed=2`` in the bench list. The report
of the last mutants check names no mutant as caught by that run.

Present RTL
-----------

We built the bench in Verilator as sign-off does and ran it on the RTL of
commit 5eaa1b9:

.. code-block:: none

   make -f tools/tools.mk -f tb/bench.mk build/tb/verilator/rrd_tb
   build/tb/verilator/rrd_tb +test=slow_host +period_ns=7.692

The run stops at the first unit over the bound:

.. code-block:: none

   BENCH ERROR 1 at cycle 34022 (261701000): unit 0000001000 (tag 000f index 0) waited for 56 other units on the host stream, bound 8; last sector at cycle 1008, first beat at 33791
   [261701000] %Error: rrd_tb_pkg.sv:699: Assertion failed in rrd_tb_pkg.rrd_scoreboard.host_wait.unnamedblk20: unit 0000001000 (tag 000f index 0) waited for 56 other units on the host stream, bound 8; last sector at cycle 1008, first beat at 33791

The same line and exit status came with sign-off's options
(``+verilator+seed+1 +verilator+rand+reset+1``). In the simulator the run
goes on to its end and fails with seven errors, the worst a unit that
waited from cycle 1,045 to 52,295 while 101 others began. Because the bound is
checked in every run, the other runs show the same fault on this RTL. In
the simulator (both_reset from a reset start), seven of the eleven other
runs fail on it, most with units that were ready within the first few
thousand cycles and left only when the traffic stopped:

=====================  ===============================================  ========
run                    first unit over the bound                        result
=====================  ===============================================  ========
slow_host              unit 1000, 56 others, ready at 1,008, out at      FAIL
                       33,791 (Verilator)
workload               unit 100f, 294 others, ready at 26,244, out at    FAIL
                       101,730
errors                 unit 1025, 91 others                             FAIL
errors, seed 2         unit 1010, 101 others                            FAIL
stress                 unit 1204, 122 others                            FAIL
apb_reset              unit 1007, 113 others                            FAIL
both_reset             unit 1004, 84 others                             FAIL
tags                   unit 1003, 35 others                             FAIL
lookup, landing,       none                                             pass
core_reset, updates
=====================  ===============================================  ========

The workload's unit waited 75,486 cycles, which is the wait that the layout
run showed.

Sign-off's bench on the same RTL (``signoff run signoff/rrd.toml --only
design,bench``) passes the design rules, with twelve runs and no reach into
the design, and fails the same eight runs, each at its first unit over the
bound:

.. code-block:: none

   FAIL  bench        8 of 16 items passed, 478 s
           fail run/test=slow_host: %Error: rrd_tb_pkg.sv:699: Assertion failed in rrd_tb_pkg.rrd_scoreboard.host_wait.unnamedblk20: unit 0000001000 (tag 000f index 0) waited for 56 other units on the host stream, bound 8; last sector at cycle 1008, first beat at 33791; see ...

After the change
----------------

With ready units served oldest first, the twelve runs pass in the
simulator, in Verilator and in sign-off's bench, and the worst wait in
``slow_host`` is 7 other units (6 and 7 with seeds 2 and 3). The closing
run close-3 passed the bench 16 of 16 and gatesim 24 of 24 on that RTL.

Bound in cycles
---------------

The interface note also bounds the wait in cycles (Ornans-RRD interface,
Host stream): a unit begins at most 2,049 *N* + 2,576 cycles after it
becomes ready, for a host that raises ``hs_tready`` at least once in every
*N* cycles. The plan derives it by hand (Ornans-RRD plan, section *Host
stream order*). The ``slow_host`` run now checks it for every unit.

- The wait is counted in ``clk`` edges from the one at which the last beat
  of the unit's last sector transfers on ``mr_`` or ``bm_r``, which is
  where the plan starts the bound, to the one at which the unit's first
  beat transfers on the host stream. Both come from the ports, as for the
  bound in units.
- *N* is taken from the port as well: one more than the longest run of
  edges with ``hs_tready`` low inside that wait. The run's host gives 8 in
  its first phase (one beat in eight cycles), 201 in its second (24 edges
  high, 200 low) and 1 in the drain. A wait inside one burst of the second
  phase gives less.
- A unit over the bound fails the run with ``$error`` naming the unit, its
  wait, the bound and *N*, so Verilator stops there. The run also prints
  the worst wait for each *N* and the unit with the least margin.
- ``+host_wait_constant=C`` replaces 2,576 by C, so that the check can be
  shown to fail. Sign-off's list runs ``slow_host`` without it.

The run now drains the host stream before it prints these figures, so the
units of the drain are counted. We ran it with seeds 1 to 3 in each
simulator, seed 1 in ``make bench`` and ``make bench-verilator``, and the
others as ``make bench BENCH_RUNS=+test=slow_host@+seed=2
BENCH_EXTRA_RUNS=`` and ``build/tb/verilator/rrd_tb +test=slow_host
+seed=2 +period_ns=7.692``. Every unit passed. Waits are in cycles, with the bound for each *N* in the
header.

==============  =====  ==============  ===============  ============  ==============
run, seed       units  *N* = 8         *N* = 201        *N* = 1       least margin
                       (18,968)        (414,425)        (4,625)
==============  =====  ==============  ===============  ============  ==============
simulator, 1    113    6,633           6,482            610           4,015, *N* = 1
simulator, 2    102    8,454           8,693            482           4,143, *N* = 1
simulator, 3    97     7,078           6,208            479           4,146, *N* = 1
Verilator, 1    88     7,113           9,137            450           4,175, *N* = 1
Verilator, 2    95     6,285           7,767            450           4,175, *N* = 1
Verilator, 3    98     5,833           8,706            386           4,239, *N* = 1
==============  =====  ==============  ===============  ============  ==============

The worst wait against its bound is 8,454 of 18,968 cycles (45%) at *N* =
8, simulator seed 2. The longest wait, 9,137 cycles at *N* = 201, uses 2%
of its bound, and the least margin is 4,015 cycles at *N* = 1, a unit that
waited 610 cycles of 4,625 in the drain. One seed gives other figures in
the two simulators, as it does for the bound in units.

To see the check fail, we lowered the constant by one cycle more than that
least margin, to -1,440, so that the bound at *N* = 1 is 609 cycles:

.. code-block:: none

   make bench BENCH_RUNS=+test=slow_host@+host_wait_constant=-1440 BENCH_EXTRA_RUNS=

.. code-block:: none

   rrd_tb: host wait bound in cycles with the constant -1440
   BENCH ERROR 1 at cycle 52402 (403080000): unit 0010361355 (tag 005e index 0) waited 610 cycles for the host stream, bound 609 for N = 1; last sector at cycle 51761, first beat at 52371
   BENCH ERROR 2 at cycle 52434 (403326000): unit 000000100a (tag 006d index 0) waited 610 cycles for the host stream, bound 609 for N = 1; last sector at cycle 51793, first beat at 52403
   rrd_tb: slow host, 113 waits judged in cycles, worst 6633 at N = 8, least margin -1 cycles (wait 610 at N = 1)
   BENCH FAIL

The run fails on exactly the two units that waited 610 cycles, and the
target exits 1. In Verilator, whose least margin is 4,175 cycles, the
same constant passes, and -1,600 stops the run at its first unit over
(``make bench-verilator BENCH_RUNS=+test=slow_host@+host_wait_constant=-1600
BENCH_EXTRA_RUNS=``):

.. code-block:: none

   BENCH ERROR 1 at cycle 51494 (396096000): unit 001032121e (tag 0050 index 0) waited 450 cycles for the host stream, bound 449 for N = 1; last sector at cycle 51013, first beat at 51463
   [396096000] %Error: rrd_tb_pkg.sv:853: Assertion failed in rrd_tb_pkg.rrd_scoreboard.host_wait_cycles.unnamedblk23: unit 001032121e (tag 0050 index 0) waited 450 cycles for the host stream, bound 449 for N = 1; last sector at cycle 51013, first beat at 51463

Not checked
-----------

- Coverage and mutants were not run, because both need every run to pass.
- The seven-unit floor on the assembly count is a port estimate, since the
  ports show a slot only from a unit's first media beat or buffer read
  address. It read 8 and 9 in runs of the simulator.
- The bound in cycles is checked in ``slow_host`` only. The other runs
  keep the bound in units. No run comes near the bound in cycles, whose
  worst case needs eight full units ahead of the unit and a bank clash at
  each, while the units of ``slow_host`` hold one to a few sectors. The
  check therefore catches a wait that grows far beyond the derivation, not
  a few cycles too many.
- Sign-off's bench on the new check was not run. ``make bench-verilator``
  builds the bench as sign-off does, and its twelve runs took 33.1 s and
  34.9 s in two runs, of the 40 s allowed.
