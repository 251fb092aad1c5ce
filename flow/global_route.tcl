source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

load_routing_stage 7_cts
set_layers
foreach {layer share} [setting GRT_LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $share
}

# FIRST ROUTE
# Overflow ends the stage here, with the congestion report written for the map.
global_route -congestion_report_file [report_file 8_congestion.rpt] {*}[optional GLOBAL_ROUTE_ARGS]
estimate_parasitics -global_routing
report_stage_timing 8_global_route_first

# REPAIR
# The clock trees stay out of repair, as at the clock tree stage.
global_route -start_incremental
hold_clock_trees [clock_ports] 1
free_mode_ports 1
repair_design -slew_margin [setting GRT_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
  {*}[optional REPAIR_DESIGN_ARGS]
free_mode_ports 0
hold_control_trees 1
repair_timing -setup -setup_margin [setting GRT_SETUP_MARGIN] -skip_buffering -skip_buffer_removal
hold_control_trees 0
repair_hold [setting GRT_HOLD_MARGIN]
adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
check_placement -verbose
hold_clock_trees [clock_ports] 0
global_route -end_incremental -congestion_report_file [report_file 8_congestion.rpt]

# ANTENNAS
# Diodes go in where the global routes break the ratio, and the routes are mended around them.
unset_dont_use [setting ANTENNA_DIODE_CELL]
global_route -start_incremental
repair_antennas [setting ANTENNA_DIODE_CELL] -iterations [setting ANTENNA_ITERATIONS] \
  -ratio_margin [setting ANTENNA_RATIO_MARGIN]
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_file 8_congestion.rpt]
set_dont_use [setting ANTENNA_DIODE_CELL]
set antennas [check_antennas -report_file [report_file 8_antenna.rpt]]
puts "antennas: $antennas nets over the ratio after repair"

# REPORTS
estimate_parasitics -global_routing
report_stage_timing 8_global_route
report_tree 8_global_route
report_utilization 8_global_route
report_cell_classes 8_global_route
save_stage 8_global_route
