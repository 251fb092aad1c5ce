# GLOBAL PLACEMENT
export RESET_SYNC_PATTERN = ^u_core_reset_sync[./]
# The column takes about three quarters of its area with the tracker fence at 70%, so the target
# density must allow more than that around the fence.
export PLACE_DENSITY = 0.78
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_SEED = 1

# FANOUT TREES
# The Liberty's fanout limit, which sign-off holds on every net.
export FANOUT_LIMIT       = 8
export FANOUT_LEAF_CELL   = sg13g2_buf_2
export FANOUT_BRANCH_CELL = sg13g2_buf_4

# DETAILED PLACEMENT
# Fences that take in the repair buffers that land inside them. Without that, nets that cross the
# fence lose their buffers to its edges in legalization.
export ADOPTING_FENCES = TRACKER
# Repair keeps a margin under the grade's transition limit, which later wires eat into.
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN  = 10
export DPL_MAX_DISPLACEMENT = 200
export SETUP_REPAIR_MARGIN  = 0

# REPORTS
export REPORT_PATH_COUNT = 20
# Planned lead of the SRAM clock over the flops around it, for the preview at placement.
export SRAM_CLOCK_LEAD = 0.9
export SRAM_CLOCK_PIN  = A_CLK

# BAND MIDDLES
# A net that a cell drives ties it to the bands of all its loads. Of the nets that it only reads,
# those of up to this many pins tie it too; larger ones are trees that repair rebuilds by location.
export BAND_NET_FANOUT = 32
