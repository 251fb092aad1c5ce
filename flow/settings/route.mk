# GLOBAL ROUTE
# Share of each layer's capacity that global routing leaves to detailed routing. Metal2 and Metal3 carry
# the cells' pin access. Shares of 0.65 and 0.5 there left the column itself short: on one placement the
# overflow fell from 85,600 to 14,700 with these, and what is left lies over the SRAM rows.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.15 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.05
# Repair at global route keeps margins for the detailed routes: with the kit's cut resistance, hold at
# the fast corner read 0.17 ns worse on extracted wires than on the global routes.
export GRT_SETUP_MARGIN = 0.1
export GRT_HOLD_MARGIN  = 0.05
# Slew is repaired here with a margin of a quarter: on extracted wires 136 pins went over 0.8 ns after
# a repair at 10%, and the ECO stage's buffers for them made long nets of their own.
export GRT_SLEW_MARGIN  = 25

# MODE PORTS
# The function constraints' case analysis, freed during repair_design.
export FUNCTION_CASE_PORTS = test_mode 0 scan_en 0

# ANTENNAS
export ANTENNA_DIODE_CELL   = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
export ANTENNA_ITERATIONS   = 5
export ANTENNA_ROUTE_ROUNDS = 1

# DETAILED ROUTE
# Fill cells only: the kit's decap cells break rule M1.b next to routed Metal1.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITERATION = 64
export DRT_TIME_LIMIT    = 1800

# ECO
# Each round extracts the routed wires again and mends what they show. After one round a repair's new
# net across the SRAM rows was at 1.83 ns (run clean-2); in run rt-25 the third round found nothing left.
# A round starts wherever hold is under ECO_HOLD_MARGIN. Sign-off read the worst scan hold path 20 ps
# better than this extraction, and at a margin of 0.01 ns its hold came to 0.038 ns (run g-1), so the
# margin is 0.05 ns; 15 endpoints lay under it. Later rounds judge what the third round's buffers
# left: in run g-1 three pins were over 0.8 ns after it, up to 1.0 ns, unjudged.
# A round also starts wherever setup is under ECO_SETUP_MARGIN: the release keeps release 1.0's floor of
# +0.233 ns, and sign-off read setup 5 ps above this extraction in run sp-7 (+0.146 against +0.141 ns),
# on paths inside the tracker that the first rounds left as they were.
export ECO_SETUP_MARGIN = 0.25
export ECO_HOLD_MARGIN  = 0.05
export ECO_ROUNDS       = 5
# Leaf drivers with a register clock pin slower than this at the slow corner grow one size. A leaf net
# with a long wire reads 0.77 of its slow slew at the typical corner, where sign-off holds clock pins to
# 0.15 ns: at 0.197 ns slow one such net read 0.152 ns typical (run cand-b).
export ECO_LEAF_SLEW    = 0.185
# Two-pin data nets that detour around an SRAM row, with the slew at their load over this at the slow
# corner, get a buffer on their route. Nets with more loads get one on the route to their slowest load
# only where it is over the grade's limit: run g-2 left a three-pin net at 1.07 ns, whose far load lay
# 1.2 mm away behind the SRAM rows while the other sat beside its driver, already the largest. Taking
# them at 0.7 ns as well buffered 153 nets in the first round, and three new ones were left over.
export ECO_DETOUR_SLEW  = 0.7
export ECO_DETOUR_FANOUT_SLEW = 0.8
export ECO_DETOUR_RATIO = 1.5
export ECO_DETOUR_CELL  = sg13g2_buf_4
# Drivers of data nets with a load slower than this on the extracted wires at the slow corner grow one
# size along their chain, or get a buffer beside them where they are not on a chain.
export ECO_SLEW_TARGET    = 0.75
# On the worst ECO_PATH_COUNT setup paths that fail, drivers with a load slower than ECO_PATH_SLEW are
# mended the same way. Run p-1 missed by 0.22 ns on a path whose five long nets read 0.30 to 0.49 ns.
export ECO_PATH_SLEW      = 0.3
export ECO_PATH_COUNT     = 20
export ECO_BUFFER_CHAIN   = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export ECO_INVERTER_CHAIN = sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# TRUNK MEND
# After the last round, each trunk net that the router left narrower than the trunk width away from
# its pins is routed again alone, ahead of every other net, which makes way for it. Rounds at most.
export TRUNK_MEND_ROUNDS = 5
