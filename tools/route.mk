# ROUTING
# Options of the place-and-route tool's own that the routing stages append to standard commands.
# The router stops after DRT_TIME_LIMIT seconds with what violations are left, so that a route that
# cannot close ends the run in time and is judged by its markers. Global routing goes on past its
# overflow, because no placement routes yet and CI must still reach detailed routing and its markers.
export GLOBAL_ROUTE_ARGS = -allow_congestion
export DETAIL_ROUTE_ARGS = -droute_time_limit $(DRT_TIME_LIMIT)
# The router's option for nets that are routed first and give way last, with the design's other wires
# moved aside for them; the trunk mend names the narrow trunk nets with it.
export FIRST_NETS_ARG = -first_nets
# Extraction keeps its result on a layout with router shorts left, so that a failed route still gets
# its timing and markers reported.
export EXTRACT_ARGS = -allow_connection_faults

# TRUNK LAYERS
# The router's per-net layer setting, which the routing stages source with the trunk nets in
# trunk_nets and the grade's layers in grade_trunk_layers.
export TRUNK_LAYERS_TCL = tools/trunk_layers.tcl
