# OUTLINE
# Sized for OUTLINE_UTIL of the core less the macros from the standard-cell area of the first routed
# layout (2.53 mm2 with scan flops, tree, repair and ties), at 1.4:1. The die is 549 rows of 3.78 um by
# 6,001 sites of 0.48 um, and the core keeps 35.04 um and 34.02 um to the die, on the site and row grid.
export OUTLINE_UTIL = 0.66
export DIE_AREA   = 0 0 2880.48 2075.22
export CORE_AREA  = 35.04 34.02 2845.44 2041.20
export PLACE_SITE = CoreSite

# TRACKS
# Metal1 to Metal5 on the cells' pin grid in both directions.
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
# TopMetal1 at its own pitch of 3.28 um (1.64 um wires and spaces). Global routing counted tracks at
# 2.28 um as free, which detailed routing can never fill.
export TOP_TRACK_PITCH  = 3.28
export TOP_TRACK_OFFSET = 1.64

# SRAM ROWS
# From north to south. Each entry names the bank or ways in the row, west first.
# The four assembly banks share bands B1 and B2, so that their read and write paths cross one pair
# of rows, and the index ways have band B3 to themselves beside the update unit.
export SRAM_ROWS       = bank0 bank1 bank2 bank3 way0+way1 way2+way3
export SRAM_ROW_ORIENT = R0 MX R0 MX R0 MX
# The macros' shapes reach their outline, so they never abut. The gap between the two SRAMs of a
# row is a street without cells, 48 um wide, for wires north to south across the pairs of rows.
export SRAM_GAP_X = 48.00
export SRAM_GAP_Y = 3.78
export MACRO_HALO = 2.0
# East and west of a macro the rows stop further off. Beside the column this leaves a channel without
# cells along the SRAM rows, where the column's wires turn into the mouths of the bands. At 2.5 um the
# drivers of band B2's strip stood beside the SRAM above it, and the ECO stage's wires into the strip
# crowded the row's corner on Metal5 and TopMetal1 until the router could not clear them (run bf-1);
# at 22.5 um the same RTL routed clean through every ECO round (run hx-2). The rule NW.b1 alone needs
# 2.5 um.
export MACRO_HALO_X = 22.5

# KEEP-OUTS
# A strip at each pin edge holds only the capture and input registers of that row and the gates
# between them and the pins. Its depth follows from their area at this density.
export STRIP_DENSITY  = 0.45
export STRIP_MIN_ROWS = 4
export STRIP_TRACE_DEPTH = 2

# BANDS
export BAND_MAX_DENSITY = 60

# TRACKER FENCE
# The fence is sized from the tracker's synthesized cells at this density. The spare groups inside it
# (35 of 108, 12,065 um2) came on top: in run sp-7 the ECO stage found no free place near a weak driver
# there and legalized its new buffer 184 um away, which left a data slew of 1.14 ns. At 0.69 the fence
# gains about 19,700 um2, the spares' share at the old density.
export TRACKER_PATTERN     = ^u_tracker[./]
export TRACKER_FENCE_DENSITY = 0.69
export TRACKER_FENCE_WEST  = 120
export TRACKER_FENCE_EAST  = 60
export TRACKER_FENCE_END_ROOM = 100

# PINS
# Every pin is held where release 1.2 placed it: the excerpt of its final DEF, written by
# scripts/pin_placement.py, gives each pin's layer, shape and position. The edges, layers and clock pin
# layers below serve only a flow without it.
export PIN_PLACEMENT = flow/pins/release_1_2.def
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PINS_WEST   = rd_ cpl_ hs_ clk rst_n
export PINS_NORTH  = bm_ mt_
export PINS_SOUTH  = iu_ apb_ pclk presetn scan_ test_mode
export PINS_EAST   = mr_
export PINS_EAST_BANDS = B1 B2
export CLOCK_PIN_LAYER     = Metal5
export APB_CLOCK_PIN_LAYER = Metal4

# TARGETS
# The floorplan check holds the placed design to these.
# The outline follows the routed cell area, and the tree, repair and hold cells add about nine
# points after placement.
export TARGET_CORE_UTIL        = 55 70
export TARGET_COLUMN_UTIL      = 80
export TARGET_BAND_MIDDLE_UTIL = 63
