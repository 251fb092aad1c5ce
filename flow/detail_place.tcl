source flow/common.tcl

load_stage 5_scan_stitch
apply_sram_clock_lead

# FANOUT TREES
# Repair builds the trees of large nets as chains, in which each buffer drives seven loads and the
# next buffer, so a decision that reaches every tracker entry passed 18 buffers and 7 ns. Every
# signal net over the fanout limit is rebuilt here as a balanced tree by location instead.
rebuild_fanout_trees [setting FANOUT_LIMIT] [setting FANOUT_LEAF_CELL] [setting FANOUT_BRANCH_CELL]

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the edge. This follows the trees, which
# would otherwise take a port's buffer into the tree of its net.
buffer_ports -inputs -outputs

# REPAIR
# The stitched chains and the scan enable are new loads, so slew, load and fanout are repaired
# before the cells are legalized.
estimate_parasitics -placement
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
  {*}[optional REPAIR_DESIGN_ARGS]

adopt_new_cells
adopt_cells_inside [setting ADOPTING_FENCES]

# SPREAD
# The trees and the repair put their buffers beside their loads, and where the tracker's entries meet
# they took squares of 100 um of its fence from 70% to 92% (run fx-4). The clock tree then filled those
# past 100%, the router kept the trunk rule off 2,264 um of trunk wire there, and the ECO stage's trunk
# mend ended with 2,084 router violations. Now that the buffers are in, the fence's cells are placed
# again with the placement's own aims, every cell outside the fence held where it stands, and repair
# follows on the new places. The first route of run sp-b kept the rule off 144 um.
set block [ord::get_db_block]
set fence [lindex [[$block findRegion [setting ADOPTING_FENCES]] getGroups] 0]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] ne $fence} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set options [list -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]]
if {[setting GPL_TIMING_DRIVEN]} {
  lappend options -timing_driven
}
if {[setting GPL_ROUTABILITY_DRIVEN]} {
  lappend options -routability_driven
}
global_placement -incremental {*}$options -keep_resize_below_overflow 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "spread: the fence's cells placed again, [llength $held] cells outside it held"
estimate_parasitics -placement
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
  {*}[optional REPAIR_DESIGN_ARGS]
adopt_new_cells
adopt_cells_inside [setting ADOPTING_FENCES]

# LEGALIZE
remove_density_caps
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]

# Legalization lengthens some of the repaired wires, so a second repair follows on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
  {*}[optional REPAIR_DESIGN_ARGS]
adopt_cells_inside [setting ADOPTING_FENCES]
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]

# SETUP REPAIR
# Setup repair does not time the recovery checks while it works, and once left the reset tree
# 3 ns late, so the reset and scan enable trees are held out of it. Its rebuffering step replaced
# about 6,000 tree buffers and, timed in full, ended 3 to 4.7 ns worse, so that the whole repair was
# taken back. Sizing, pin swaps and rebuilt cones alone close the placement.
estimate_parasitics -placement
hold_control_trees 1
repair_timing -setup -setup_margin [setting SETUP_REPAIR_MARGIN] -skip_buffering -skip_buffer_removal
hold_control_trees 0

estimate_parasitics -placement
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
  {*}[optional REPAIR_DESIGN_ARGS]
adopt_new_cells
adopt_cells_inside [setting ADOPTING_FENCES]
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]

improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_utilization 6_detail_place
save_stage 6_detail_place 1
