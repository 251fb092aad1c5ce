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
save_stage 9_detail_route
write_verilog -remove_cells [setting FILL_CELLS] [setting FLOW_DIR]/9_detail_route.v

# REPORTS
report_routing 9_detail_route $markers
extract_routed 9_detail_route
report_stage_timing 9_detail_route
