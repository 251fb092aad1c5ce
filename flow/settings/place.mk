# GLOBAL PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_SEED = 1

# DETAILED PLACEMENT
# Fences that take in the repair buffers that land inside them. Without that, nets that cross the
# fence lose their buffers to its edges in legalization.
export ADOPTING_FENCES = TRACKER
# Repair keeps a margin under the grade's transition limit, which later wires eat into.
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN  = 10
export DPL_MAX_DISPLACEMENT = 200

# REPORTS
export REPORT_PATH_COUNT = 20
# Planned lead of the SRAM clock over the flops around it, for the preview at placement.
export SRAM_CLOCK_LEAD = 0.9
