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

# SPARE CELLS
# One group: master, name and count of each kind. The clock gate sits on the core clock with its enable
# from the first spare flop, held in reset, and clocks both spare flops, so that they are timed and
# switch no clock. Every other input is tied low, eight loads to a tie cell.
export SPARE_PREFIX = spare_
export SPARE_GROUP  = sg13g2_sdfrbpq_1:sdfrbpq:2 sg13g2_slgcp_1:slgcp:1 sg13g2_nand2_1:nand2:2 \
                      sg13g2_nor2_1:nor2:2 sg13g2_and2_1:and2:1 sg13g2_or2_1:or2:1 sg13g2_a21o_1:a21o:1 \
                      sg13g2_o21ai_1:o21ai:1 sg13g2_mux2_1:mux2:1 sg13g2_xor2_1:xor2:1 sg13g2_inv_1:inv:2 \
                      sg13g2_buf_1:buf1:1 sg13g2_buf_4:buf4:1 sg13g2_dlygate4sd3_1:delay:1
export SPARE_CLOCK_PORT = clk
export SPARE_TIE_FANOUT = 8
# Groups over the west column on a grid of columns by rows, and over each band in two rows a quarter of
# its height from its edges, so that no point of either lies over 136 um from a group's centre.
export SPARE_COLUMN_GRID = 6 11
export SPARE_BAND_GROUPS = 7
# How far a group may move from its grid point to a free place.
export SPARE_SEARCH = 60
