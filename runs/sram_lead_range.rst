SRAM clock lead range from the routed block
===========================================

Run clean-4 clocked its twelve SRAMs 0.838 to 1.052 ns ahead of the flops
around them at the slow corner, after routing and the ECO stage. The plan
had asked for 0.8 to 1.0 ns, a range set before layout from the read path
alone. Every slack item of the sign-off run passed, so we measured what
each SRAM's paths leave and derived the range again (plan, SRAM timing).

The per-SRAM slacks were read on the routed database of clean-4
(``10_eco.odb`` with the corner SPEF files of the final stage, both
corners in one session, as the flow's own report does). The final stage
now writes the same table to ``reports/11_final_sram_slack.rpt``
(``report_sram_slacks``), so that every run records it.

==========================  =========  ==============================
figure, clean-4             value      SRAM
==========================  =========  ==============================
lead, slow, routed          0.838      g_bank[0] lo
                            1.052      g_bank[2] hi
lead, slow, clock tree      0.815 to   estimated wires
stage                       0.963
read slack, slow            +0.516     g_bank[1] lo
input setup, slow           +3.966     g_bank[3] lo
input hold, slow            +0.415     index ways 1 and 3
input hold, fast            +0.160     g_bank[0] lo, g_bank[1] lo,
                                       index way 3
DOUT capture hold, fast     +1.760     g_bank[2] hi
==========================  =========  ==============================

The read path allows a lead down to 0.43 ns and the fast-corner input hold
down to about 0.7 ns without new hold cells. Input setup and DOUT capture
hold leave over 1.3 ns up to a lead of 2 ns. The upper end is set by the
tree instead, because each 0.1 ns of lead beyond need adds as much to the
core clock's insertion delay. The new range is 0.7 to 1.2 ns, with 0.9 ns
still the target that the clock tree builds for, and the measured lead of
clean-4 lies within it.

The clock tree stage now fails when a lead on its estimated wires falls
outside ``SRAM_CLOCK_LEAD_RANGE``. We ran the check alone on the clock
tree database of clean-4 with the range of the settings and with a
narrower one:

.. code-block:: text

   0.7 1.2   cts: SRAM clock lead 0.813 to 0.962 ns, within 0.70 to 1.20 ns at the slow corner
   0.9 1.2   cts: SRAM clock lead 0.813 to 0.962 ns at the slow corner, outside 0.90 to 1.20 ns

The second run stopped with an error (exit 2 from make). On the saved
database the check read up to 2 ps less than the stage's own report
(0.815 to 0.963 ns). We did not look into that difference.
