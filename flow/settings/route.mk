# GLOBAL ROUTE
# Share of each layer's capacity that global routing leaves to detailed routing. Metal2 and Metal3 carry
# the cells' pin access. Shares of 0.65 and 0.5 there left the column itself short: on one placement the
# overflow fell from 85,600 to 14,700 with these, and what is left lies over the SRAM rows.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.15 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.05
export GRT_SETUP_MARGIN = 0
export GRT_HOLD_MARGIN  = 0.03

# ANTENNAS
export ANTENNA_DIODE_CELL   = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30
export ANTENNA_ITERATIONS   = 5

# DETAILED ROUTE
# Fill cells only: the kit's decap cells break rule M1.b next to routed Metal1.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export DRT_END_ITERATION = 64
export DRT_TIME_LIMIT    = 1800

# ECO
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 0.01
