source flow/common.tcl

load_stage 3_power

# DOUT nets get no buffers: the read path has no time for one, and the capture flop sits at the pin.
set held 0
foreach sram [sram_instances] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
}
puts "global placement: $held DOUT nets held unbuffered"

# The first pass places the cells with the pins free, so that the pins can then be placed on their
# edges against real cell positions.
set options [list -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]]
global_placement -skip_io {*}$options

constrain_pins
place_pins -hor_layers [setting IO_PLACER_H] -ver_layers [setting IO_PLACER_V] -min_distance 2 -min_distance_in_tracks

if {[setting GPL_TIMING_DRIVEN]} {
  lappend options -timing_driven
}
if {[setting GPL_ROUTABILITY_DRIVEN]} {
  lappend options -routability_driven
}
# The placer times the nets but leaves the netlist alone. Its own buffering added 12,000 cells,
# chains of buffers and inverter pairs on the large nets, and slew, fanout and timing are repaired
# after the stitch with trees built by location.
global_placement {*}$options -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_utilization 4_global_place
save_stage 4_global_place
