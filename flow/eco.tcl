source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

load_routing_stage 9_detail_route
set_layers
extract_routed 10_eco_before
report_stage_timing 10_eco_before

# VIOLATIONS
# The routed database is repaired only where setup, hold or an electrical limit fails on extracted
# wires. A clean database passes through unchanged, and so does one that the router left with
# violations, whose timing is not worth repairing and whose second route would take as long as the first.
# A repair can itself leave a long new net that misses setup once routed, so the stage extracts again
# and repairs once more, for ECO_ROUNDS rounds at most.
set markers [report_file 10_eco_drc.rpt]
file copy -force [report_file 9_route_drc.rpt] $markers
for {set round 0} {$round < [setting ECO_ROUNDS]} {incr round} {
  if {$round > 0} {
    extract_routed 10_eco_round$round
  }
  set failing 0
  foreach corner {slow fast} {
    if {[worst_slack -max -scene $corner] < [setting ECO_SETUP_MARGIN] || [worst_slack -min -scene $corner] < 0} {
      set failing 1
    }
  }
  # Load limits do not start a repair: every SRAM DOUT pin breaks its Liberty limit, which no load meets,
  # and those nets are held unbuffered.
  set slew [sta::max_slew_violation_count]
  set count [route_markers $markers]
  puts "eco: round $round, setup or hold failing $failing, $slew slew violations, $count router violations"
  if {$count > 0 || !($failing || $slew > 0)} {
    break
  }

  # REPAIR
  # Cells move and grow only where repair touches them; the rest are locked in place.
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  hold_clock_trees [clock_ports] 1
  free_mode_ports 1
  repair_design -slew_margin 0 -cap_margin 0 {*}[optional REPAIR_DESIGN_ARGS]
  free_mode_ports 0
  hold_control_trees 1
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] -skip_buffering -skip_buffer_removal
  hold_control_trees 0
  repair_hold [setting ECO_HOLD_MARGIN]
  adopt_tree_cells
  detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  hold_clock_trees [clock_ports] 0
  check_placement -verbose
  global_route -end_incremental

  # ROUTE
  filler_placement [setting FILL_CELLS]
  global_connect
  detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
    {*}[optional DETAIL_ROUTE_ARGS]
}
save_stage 10_eco
write_verilog -remove_cells [setting FILL_CELLS] [setting FLOW_DIR]/10_eco.v

# REPORTS
report_routing 10_eco $markers
extract_routed 10_eco
report_stage_timing 10_eco
