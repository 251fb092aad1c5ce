# ROUTING
# Options of the place-and-route tool's own that the routing stages append to standard commands.
# The router stops after DRT_TIME_LIMIT seconds with what violations are left, so that a route that
# cannot close ends the run in time and is judged by its markers.
export GLOBAL_ROUTE_ARGS =
export DETAIL_ROUTE_ARGS = -droute_time_limit $(DRT_TIME_LIMIT)
