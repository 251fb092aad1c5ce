# CORE GRID
# Metal1 follows the rows. TopMetal1 straps cover the core and are the block's supply pins, where
# the chip's TopMetal2 straps cross them.
export PDN_RAIL_WIDTH  = 0.44
export PDN_TOP_WIDTH   = 4.00
export PDN_TOP_PITCH   = 50.00
export PDN_TOP_OFFSET  = 12.00

# SRAM GRID
# Metal5 straps across each SRAM reach its Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
export PDN_SRAM_WIDTH  = 2.00
export PDN_SRAM_PITCH  = 30.00
export PDN_SRAM_OFFSET = 6.00
export PDN_SRAM_HALO   = 2.00
