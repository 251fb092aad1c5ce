# CORE GRID
# Metal1 follows the rows. TopMetal1 straps cover the core and are the block's supply pins, where
# the chip's TopMetal2 straps cross them.
export PDN_RAIL_WIDTH  = 0.44
export PDN_TOP_WIDTH   = 4.00
export PDN_TOP_PITCH   = 50.00
export PDN_TOP_OFFSET  = 12.00
# Metal4 straps centred under the TopMetal1 straps, and Metal5 straps across the core, each net once a
# pitch. The Metal5 offset keeps the straps over 3 um from the clock pin, the root and the middle ribs,
# which run at the core's mid-height: at 15 um a VSS strap stood beside them.
export PDN_M4_WIDTH    = 2.00
export PDN_M5_WIDTH    = 2.00
export PDN_M5_PITCH    = 60.00
export PDN_M5_OFFSET   = 17.00
# A supply shape on Metal4 or Metal5 under this size in both directions is a loose via pad.
export PDN_LOOSE_PAD   = 10.00

# SRAM GRID
# Metal5 straps across each SRAM reach its Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
export PDN_SRAM_WIDTH  = 2.00
export PDN_SRAM_PITCH  = 30.00
export PDN_SRAM_OFFSET = 6.00
export PDN_SRAM_HALO   = 2.00
