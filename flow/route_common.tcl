# SESSION
# Routing stages time both corners with the clocks propagated, as the clock tree stage left them.
proc load_routing_stage {name} {
  set_thread_count [setting NUM_CORES]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [setting CTS_[string toupper $corner]_LIB_FILES] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [setting FLOW_DIR]/$name.odb
  set ::clock_tree_built 1
  read_constraints
  set_clock_wire_rc
}

proc clock_ports {} {
  return [list [setting CORE_CLOCK_PORT] [setting APB_CLOCK_PORT]]
}

# Trunk nets on the grade's layers, leaf nets and data on the full stack. The clock layer range leaves
# out nets into a clock gate and gives way where the trunk layers fill, so each trunk net is also held
# to the trunk layers by name, in the router's own terms (TRUNK_LAYERS_TCL).
proc set_layers {} {
  global grade_trunk_layers
  source [setting GRADE_TCL]
  set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [join $grade_trunk_layers -]
  set trunk_nets {}
  foreach port [clock_ports] {
    dict for {name info} [clock_network $port] {
      if {![lindex $info 0]} {
        lappend trunk_nets $name
      }
    }
  }
  source [setting TRUNK_LAYERS_TCL]
}

# MODE PORTS
# The function mode holds the test and scan enables at 0, so repair took their nets and all behind them
# for constants and left them unbuffered, while sign-off limits their slew in every mode. They are freed
# while repair_design works, and held again at the values of the function constraints.
proc free_mode_ports {free} {
  foreach {port value} [setting FUNCTION_CASE_PORTS] {
    if {$free} {
      unset_case_analysis [get_ports $port]
    } else {
      set_case_analysis $value [get_ports $port]
    }
  }
}

# GATE ENABLES
# A buffer ahead of a clock gate's enable needs the gate free, and a held gate stopped hold repair and
# the detour buffers with RSZ-3017 (runs cand-1 and cand-2). The gates are freed for those steps and
# held again, while their clock nets and their placement stay held.
proc free_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [is_clock_gate $inst]} {
      $inst setDoNotTouch 0
      lappend gates $inst
    }
  }
  return $gates
}

proc hold_clock_gates {gates} {
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
}

# SRAM HOLD
# Repair gives the SRAM inputs HOLD_SLACK_MARGIN more than the rest, as at the clock tree stage.
proc repair_hold {margin} {
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == [setting SRAM_MASTER]" *] \
    -filter "lib_pin_name == [setting SRAM_CLOCK_PIN]"]
  set_clock_uncertainty -hold [expr {[setting CTS_HOLD_UNCERTAINTY] + [setting HOLD_SLACK_MARGIN]}] $sram_clocks
  unset_dont_use [setting CTS_HOLD_CELLS]

  set gates [free_clock_gates]
  repair_timing -hold -hold_margin $margin
  hold_clock_gates $gates

  unset_clock_uncertainty -hold $sram_clocks
  set_dont_use [setting CTS_HOLD_CELLS]
}

# CELL CLASSES
# Instances by the class of their master, counted from the database.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {$name in [setting FILL_CELLS]} {
    return fill
  }
  if {$name eq [setting ANTENNA_DIODE_CELL]} {
    return antenna
  }
  if {$name in [setting CLOCK_GATE_CELLS]} {
    return clock_gate
  }
  if {$name in [setting CTS_HOLD_CELLS] || [string match hold* [$inst getName]]} {
    return hold
  }
  if {[string match {*tie*} $name]} {
    return tie
  }
  foreach pin [setting CLOCK_PINS] {
    if {[$master findMTerm $pin] ne "NULL"} {
      return register
    }
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    return clock_tree
  }
  if {[string match [setting BUFFER_CELLS] $name] || [string match [setting INVERTER_CELLS] $name]} {
    return buffer
  }
  return logic
}

proc report_cell_classes {stage} {
  set counts {}
  set areas {}
  foreach inst [[ord::get_db_block] getInsts] {
    set class [cell_class $inst]
    set master [$inst getMaster]
    dict incr counts $class
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
  }
  set out [open [report_file ${stage}_cells.rpt] w]
  set total 0
  foreach class [lsort [dict keys $counts]] {
    puts $out [format "%-12s %8d %12.0f" $class [dict get $counts $class] [dict get $areas $class]]
    incr total [dict get $counts $class]
  }
  puts $out [format "%-12s %8d" total $total]
  close $out
  puts "cells: $total instances, [join [lmap class [lsort [dict keys $counts]] { expr {"$class [dict get $counts $class]"} }] {, }]"
}

# ROUTING CHECKS
# Markers in a report of the router's checker, one "violation type" entry each.
proc route_markers {path} {
  set channel [open $path r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Signal and clock nets with two pins or more and no wire.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
      if {$count <= 20} {
        puts "route: [$net getName] has no wire"
      }
    }
  }
  return $count
}

# The timer takes extracted parasitics from a SPEF file. Each corner reads a copy whose capacitance
# unit carries the corner's factor, as in the sign-off extraction.
proc extract_routed {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting RCX_RULES] {*}[optional EXTRACT_ARGS]
  set spef [setting FLOW_DIR]/$stage.spef
  write_spef $spef
  foreach corner {slow fast} {
    set copy [setting FLOW_DIR]/${stage}_$corner.spef
    scale_spef_capacitance $spef $copy [corner_cap_scale $corner]
    read_spef -corner $corner $copy
  }
  return $spef
}

# Copies a SPEF file with its capacitance unit multiplied by a factor; the unit line must be found.
proc scale_spef_capacitance {from to factor} {
  set in [open $from r]
  set out [open $to w]
  set found 0
  for {set i 0} {$i < 100 && [gets $in line] >= 0} {incr i} {
    if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [format %.6g [expr {$value * $factor}]] $unit"
      set found 1
    }
    puts $out $line
    if {$found} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
  if {!$found} {
    file delete $to
    error "flow: no C_UNIT line in the header of $from"
  }
}

# Summary of a routed stage for the route check: router markers, unrouted nets and antennas.
proc report_routing {stage markers} {
  set summary [open [report_file ${stage}_route.rpt] w]
  puts $summary "router_violations [route_markers $markers]"
  puts $summary "unrouted_nets [unrouted_nets]"
  puts $summary "antenna_nets [check_antennas -report_file [report_file ${stage}_antenna.rpt]]"
  close $summary
}

# TRUNK MEND
# Trunk nets with wire under the trunk width, or off the trunk layers, further than the pin-access
# reach from any pin of the net. The router writes such pieces as taper where a step cannot keep the
# trunk rule's spacing.
proc narrow_trunk_nets {} {
  global grade_trunk_layers
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set reach [dbu [setting TRUNK_PIN_ACCESS]]
  set widths {}
  foreach name $grade_trunk_layers {
    dict set widths $name [expr {[setting TRUNK_WIDTH_FACTOR] * [[$tech findLayer $name] getWidth]}]
  }
  set narrow {}
  foreach port [clock_ports] {
    dict for {name info} [clock_network $port] {
      if {[lindex $info 0]} continue
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set boxes {}
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      set pieces 0
      while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[dict exists $widths $layer] &&
            min([$shape getDX], [$shape getDY]) >= [dict get $widths $layer]} continue
        set near 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set near 1
            break
          }
        }
        if {!$near} { incr pieces }
      }
      if {$pieces > 0} { dict set narrow $name $pieces }
    }
  }
  return $narrow
}

# Routes the narrow trunk nets again, first and alone. Their neighbours keep their wires, which the
# router moves aside. Returns the count of narrow nets left.
proc mend_trunks {markers} {
  source [setting GRADE_TCL]
  set block [ord::get_db_block]
  set narrow [narrow_trunk_nets]
  for {set round 0} {$round < [setting TRUNK_MEND_ROUNDS] && [dict size $narrow] > 0} {incr round} {
    puts "trunk mend: round $round, [dict size $narrow] nets with [tcl::mathop::+ {*}[dict values $narrow]] narrow pieces: [dict keys $narrow]"
    foreach name [dict keys $narrow] {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
      -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
      [setting FIRST_NETS_ARG] [dict keys $narrow] {*}[optional DETAIL_ROUTE_ARGS]
    set narrow [narrow_trunk_nets]
  }
  puts "trunk mend: [dict size $narrow] trunk nets left narrow, [route_markers $markers] router violations"
  return [dict size $narrow]
}
