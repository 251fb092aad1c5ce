Test mode over traffic in flight
================================

The core_reset run ends with a test mode phase. As first written, it
stopped feeding new traffic, waited 210 ``pclk`` cycles for the background
register reads while the work in flight still moved, raised ``test_mode``
and reset the core about six ``clk`` cycles later. One simulator run of
that form on a mutated copy of the RTL reported a wrong sector whose cause
was not found, and the phase was changed to reset the core as
``test_mode`` rises, before it waits. The case had not been run on the
real RTL.

The first form
--------------

The testbench of commit be238e2 differs from the present one only in that
phase. We ran it on the released RTL (unchanged since commit 1b456cc, the
RTL of release commit faedd83), in the simulator with a random start state
as ``make bench`` starts core_reset, with seeds 1 to 6. Two of the six
failed:

======  ======  ===========================================================
seed    result  first error
======  ======  ===========================================================
1       FAIL    cycle 53003: unit 0000001003 sector 7 beat 11 carries
                a5000000801f5000094a63305bcfaff2
2       FAIL    cycle 59030: unit 0010054ba6 sector 1 beat 1 carries
                a500802a5d310000082fed71951edc79
3 to 6  pass
======  ======  ===========================================================

Diagnosis
---------

A monitor kept outside the repository printed every SRAM access at the
macro pins and every host-stream beat while ``test_mode`` was high. With
seed 1, ``test_mode`` rose just before edge 52,998. From that edge every
macro has ``A_MEN`` low. Bank 3 was streaming sector 7 of unit 1003 at one
row a cycle, and its macro output still held row 490, beat 10:

.. code-block:: none

   DIAG cycle 52998 bank 3 READ row 491 men 0 dout_lo 094a63305bcfaff2 dout_hi a5000000801f5000
   DIAG cycle 52998 bank 2 WRITE row 175 men 0 dout_lo 06981fe59ef3cec4 dout_hi a50000009027f800
   DIAG cycle 53002 hs beat tm 1 user 1c002005b ... data a5000000801f5000094a63305bcfaff2 -> media 1 ... sector 7 beat 10 serial 297
   DIAG cycle 53003 bank 3 READ row 496 men 0 dout_lo 094a63305bcfaff2 dout_hi a5000000801f5000
   DIAG cycle 53003 hs beat tm 1 user 1c002005b ... data a5000000801f5000094a63305bcfaff2 -> media 1 ... sector 7 beat 10 serial 297
   BENCH ERROR 1 at cycle 53003 (407874000): unit 0000001003 sector 7 beat 11 carries a5000000801f5000094a63305bcfaff2
   DIAG 407878000 cycle 53004 rst_n 0 test_mode 1

Beats 6 to 10, read before the rise, left at edges 52,998 to 53,002 with
their own data. Beat 11 was read at edge 52,998 with the macro disabled,
so it left at 53,003 with the word of beat 10, and the core reset asserted
at 53,004. Seed 2 is the same case in bank 0: sector 1 beat 0 of unit
10054ba6 was the last row read before the rise, and beat 1 left at the
fifth edge after the rise with that word. In both runs the splice's writes
into the other banks were issued with ``A_MEN`` low and wrote nothing, and
after the reset the index clear wrote every set of the four ways while
``test_mode`` held ``A_MEN`` low, which changed nothing.

The kit's data sheet for the macro gives a disabled macro as no operation,
and the kit's model keeps ``A_DOUT`` at its last read. The wrong sectors
are therefore the SRAMs being off in test mode, as the interface states,
and not a fault of the RTL. The released RTL shows them without any
mutation. Seeds 3 to 6
passed because no beat read after the rise reached the host before the
reset.

Fix
---

The RTL is unchanged. The interface note now states what a read returns
while ``test_mode`` is high and what the host then sees (Ornans-RRD
interface, section *Test mode*). On the host stream only ``hs_tdata``
changes. Counting from the first ``clk`` edge that samples ``test_mode``
high, beats that transfer at that edge or at one of the four after it
carry their own data, at most nine beats carry their own data in all
(the DMA's output queue of eight and its stream register), and every
later beat carries the last word that its bank read before the rise.

The scoreboard takes that edge from the bench and holds every beat to
it. A unit that was being read repeats the word of its last beat with its
own data, and a unit whose reads all fall in test mode carries one word on
every beat. A held unit's sources are not judged, since a core reset
follows. The new run ``+test=core_reset_traffic`` is core_reset with the
test mode phase in its first form. With ``+test_mode_hold=3000`` it keeps
``test_mode`` high for 3,000 cycles before the reset, with the host ready
in 60% of the cycles, so that units start and end in test mode and the
queue fills behind a stalled host. Both runs are in ``make bench`` and
``make bench-verilator`` from a random start, outside sign-off's list of
twelve.

Results
-------

Simulator, the same seeds and random start, on the same RTL:

======  =========================  =================================  ===============================
seed    first form, before         first form, after                  held 3,000 cycles
======  =========================  =================================  ===============================
1       FAIL, beat 11 carries      pass, 5 own beats, 1 held          pass, 5 own beats, 1,671 held
        beat 10's word
2       FAIL, beat 1 carries       pass, 5 own, 1 held                pass, 5 own, 1,735 held
        beat 0's word
3       pass                       pass, 6 own, 0 held                pass, 6 own, 1,830 held
4       pass                       pass, 6 own, 0 held                pass, 6 own, 1,818 held
5       pass                       pass, 6 own, 0 held                pass, 6 own, 1,752 held
6       pass                       pass, 0 own, 0 held                pass, 0 own, 1,712 held
======  =========================  =================================  ===============================

With seed 6 the stream was idle when ``test_mode`` rose, so every unit of
the held run was read wholly in test mode. In Verilator (``make
bench-verilator``, seed 1) both runs pass, with 6 own beats and none held,
and with 6 own beats and 1,799 held. ``make bench`` passed all fourteen
runs.

To see that the check can fail, we took ``test_mode`` off the macro enable
in a copy of the SRAM wrapper outside the repository. The held run then
failed at the tenth beat with its own data:

.. code-block:: none

   BENCH ERROR 1 at cycle 53013 (407951000): test mode: unit 0000001003 sector 7 beat 15 at 15 edges into test mode carries its own data, the 10th such beat

Not checked
-----------

- The bad flag of a sector whose first beat is held is not checked, since
  the held word names no source. No guard errors are injected in these
  runs.
- The lookup in test mode is not judged at the ports. The statements that
  index writes are lost and lookups read held words rest on the macro
  pins in the trace and on the data sheet.
- The two runs are outside sign-off's list, so gatesim, coverage and
  mutants do not run them, and they were not run on a netlist.
