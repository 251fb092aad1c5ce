source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

load_routing_stage 8_global_route
set_layers

# FILL
# Fill cells go in ahead of the router, so that it sees their Metal1 rails.
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# ROUTE
set markers [report_file 9_route_drc.rpt]
detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
  {*}[optional DETAIL_ROUTE_ARGS]

# ANTENNAS
# Detours of the detailed routes can break the ratio where the global routes kept it. Diodes go in
# where the routed nets break it, and the router mends those nets, for a few rounds at most.
for {set round 0} {$round < [setting ANTENNA_ROUTE_ROUNDS]} {incr round} {
  set antennas [check_antennas]
  puts "antennas: $antennas nets over the ratio after detailed route $round"
  if {$antennas == 0} {
    break
  }
  remove_fillers
  unset_dont_use [setting ANTENNA_DIODE_CELL]
  repair_antennas [setting ANTENNA_DIODE_CELL] -ratio_margin [setting ANTENNA_RATIO_MARGIN]
  set_dont_use [setting ANTENNA_DIODE_CELL]
  check_placement -verbose
  filler_placement [setting FILL_CELLS]
  global_connect
  detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
    {*}[optional DETAIL_ROUTE_ARGS]
}
save_stage 9_detail_route
write_verilog -remove_cells [setting FILL_CELLS] [setting FLOW_DIR]/9_detail_route.v

# REPORTS
report_routing 9_detail_route $markers
extract_routed 9_detail_route
report_stage_timing 9_detail_route
