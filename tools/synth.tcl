proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synthesis: $name is not set"
  }
  return $default
}

set top        [setting DESIGN_NAME]
set out_dir    [setting SYNTH_DIR]
set netlist    [setting SYNTH_NETLIST $out_dir/$top.v]
file mkdir $out_dir

set_thread_count [setting NUM_CORES]

# LIBRARIES
# The standard cells come first because the first file sets the time unit, and the SRAM views last.
set dont_use [setting DONT_USE_CELLS]
set libs [setting LIB_FILES]
read_liberty -dont_use $dont_use [lindex $libs 0]
foreach lib [lrange $libs 1 end] {
  read_liberty $lib
}

# Without the technology LEF the library's wire load model is taken, which more than doubles the area.
read_lef -tech [setting TECH_LEF]
read_lef [setting SC_LEF] {*}[setting ADDITIONAL_LEFS]

# SOURCES
set include_args {}
foreach dir [setting SYNTH_INCLUDE_DIRS .] {
  lappend include_args -include $dir
}
read_rtl -top $top {*}$include_args {*}[setting SYNTH_SOURCES]

# Cells keep the path of their unit in their names, so that floorplan rules can find a unit's logic.
set_keep_hierarchy -all -across

# REGISTERS
# Registers pair by name with the source and store its own value, so the equivalence check and the
# rtl check can follow them. This costs about 5% in cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

lassign [setting TIEHI_CELL_AND_PORT] tiehi_cell tiehi_pin
lassign [setting TIELO_CELL_AND_PORT] tielo_cell tielo_pin
set_tie_cells -high [list $tiehi_cell $tiehi_pin] -low [list $tielo_cell $tielo_pin] -per_port

# CONSTRAINTS
# The constraints source the sign-off helper and the grade, which lie outside their folder.
set read_dirs {}
foreach dir [setting SDC_READ_DIRS] {
  lappend read_dirs -read_dir $dir
}
foreach sdc [setting SYNTH_SDC] {
  read_sdc {*}$read_dirs $sdc
}

# LAYOUT ESTIMATE
# The estimate leaves out the grade's late derate (1.113 on cells at the slow corner), so it is given
# here, and the aim is cut to 0.84 of the period to leave room for the clock skew of a large tree.
set_layout_estimate -figures {derate 0.113 aim 0.84}

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist -flat -paths $netlist
write_register_record -flat $out_dir/registers.tsv

# REPORTS
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing_estimate.rpt
report_design_area > $out_dir/area.rpt

set registers 0
set is_register {}
foreach cell [all_registers -cells] {
  dict set is_register [get_full_name $cell] 1
}
set total 0
set macros 0
set buffers 0
foreach cell [get_cells *] {
  incr total
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
  } elseif {[dict exists $is_register [get_full_name $cell]]} {
    incr registers
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    incr buffers
  }
}
set summary [open $out_dir/CELLS.txt w]
puts $summary "# written by the synthesis script from $netlist"
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary "registers $registers"
puts $summary "buffers_and_inverters $buffers"
puts $summary "standard_cells [expr {$total - $macros}]"
close $summary
