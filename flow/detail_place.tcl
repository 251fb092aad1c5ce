source flow/common.tcl

load_stage 5_scan_stitch

# REPAIR
# The stitched chains and the scan enable are new loads, so slew, load and fanout are repaired
# before the cells are legalized.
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

improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_utilization 6_detail_place
save_stage 6_detail_place 1
