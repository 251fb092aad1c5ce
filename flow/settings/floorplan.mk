# OUTLINE
# Sized for OUTLINE_UTIL of the core less the macros from the placed cell area at 102 tracker entries
# (2.20 mm2 with scan flops, ties and repair buffers), at 1.4:1. The die is 522 rows of 3.78 um by
# 5,755 sites of 0.48 um, and the core keeps 35.04 um and 34.02 um to the die, on the site and row grid.
export OUTLINE_UTIL = 0.66
export DIE_AREA   = 0 0 2762.40 1973.16
export CORE_AREA  = 35.04 34.02 2727.36 1939.14
export PLACE_SITE = CoreSite

# TRACKS
# Metal1 to Metal5 on the cells' pin grid in both directions.
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export TOP_TRACK_PITCH  = 2.28
export TOP_TRACK_OFFSET = 1.64

# SRAM ROWS
# From north to south. Each entry names the bank or ways in the row, west first.
export SRAM_ROWS       = bank0 bank1 way0+way1 way2+way3 bank2 bank3
export SRAM_ROW_ORIENT = R0 MX R0 MX R0 MX
# The macros' shapes reach their outline, so they never abut.
export SRAM_GAP_X = 4.80
export SRAM_GAP_Y = 3.78
export MACRO_HALO = 2.0

# KEEP-OUTS
# A strip at each pin edge holds only the capture and input registers of that row and the gates
# between them and the pins. Its depth follows from their area at this density.
export STRIP_DENSITY  = 0.45
export STRIP_MIN_ROWS = 4
export STRIP_TRACE_DEPTH = 2

# BANDS
export BAND_MAX_DENSITY = 60

# TRACKER FENCE
export TRACKER_PATTERN     = ^u_tracker[./]
export TRACKER_FENCE_DENSITY = 0.70
export TRACKER_FENCE_WEST  = 120
export TRACKER_FENCE_EAST  = 60
export TRACKER_FENCE_END_ROOM = 100

# PINS
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PINS_WEST   = rd_ cpl_ hs_ clk rst_n
export PINS_NORTH  = bm_ mt_
export PINS_SOUTH  = iu_ apb_ pclk presetn scan_ test_mode
export PINS_EAST   = mr_
export CLOCK_PIN_LAYER     = Metal5
export APB_CLOCK_PIN_LAYER = Metal4

# TARGETS
# The floorplan check holds the placed design to these.
export TARGET_CORE_UTIL        = 60 70
export TARGET_COLUMN_UTIL      = 80
export TARGET_BAND_MIDDLE_UTIL = 63
