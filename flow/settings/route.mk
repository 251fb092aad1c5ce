# GLOBAL ROUTE
# Share of each layer's capacity that global routing leaves to detailed routing. Metal2 carries the
# cells' pin access and most short wires, and is the first to crowd the router.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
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
