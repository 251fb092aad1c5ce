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

Not checked
-----------

- Coverage and mutants were not run, because both need every run to pass.
- The seven-unit floor on the assembly count is a port estimate, since the
  ports show a slot only from a unit's first media beat or buffer read
  address. It read 8 and 9 in runs of the simulator.
