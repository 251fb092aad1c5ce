source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

proc fail {message} {
  puts "trunk audit: FAIL: $message"
  exit 1
}

# INPUT
# A routed DEF is checked by its wires. A database from before routing is checked by the rules that
# the router is to follow: each trunk net's non-default rule and the layer range of clock nets.
set def [optional TRUNK_AUDIT_DEF]
set db [optional TRUNK_AUDIT_DB]
if {($def eq "") == ($db eq "")} {
  fail "give exactly one of TRUNK_AUDIT_DEF and TRUNK_AUDIT_DB"
}
set input [expr {$def ne "" ? $def : $db}]
if {![file isfile $input] || [file size $input] == 0} {
  fail "$input is missing or empty"
}
source [setting GRADE_TCL]
foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
if {$def ne ""} {
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [optional ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  if {[catch {read_def $def} message]} {
    fail "$def cannot be read: $message"
  }
} elseif {[catch {read_db $db} message]} {
  fail "$db cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no design"
}
set tech [[ord::get_db] getTech]

# TRUNK
set ports [setting TRUNK_AUDIT_PORTS]
set factor [setting TRUNK_WIDTH_FACTOR]
set reach [dbu [setting TRUNK_PIN_ACCESS]]
set trunk_layers {}
foreach name $grade_trunk_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name"
  }
  dict set trunk_layers $name [expr {$factor * [$layer getWidth]}]
}

set trunk {}
foreach port $ports {
  if {[catch {clock_network $port} network]} {
    fail $network
  }
  dict for {name info} $network {
    if {![lindex $info 0]} {
      lappend trunk $name
    }
  }
}
if {[llength $trunk] == 0} {
  fail "no trunk nets below $ports"
}

# Pin shapes of a net, grown by the reach of pin access.
proc access_boxes {net reach} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $boxes
}

proc within {shape boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# Parts of a box that a set of boxes leaves uncovered.
proc uncovered {box cuts} {
  set left [list $box]
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    set next {}
    foreach piece $left {
      lassign $piece x0 y0 x1 y1
      if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
        lappend next $piece
        continue
      }
      if {$cx0 > $x0} { lappend next [list $x0 $y0 $cx0 $y1] }
      if {$cx1 < $x1} { lappend next [list $cx1 $y0 $x1 $y1] }
      set mx0 [expr {max($x0, $cx0)}]
      set mx1 [expr {min($x1, $cx1)}]
      if {$cy0 > $y0} { lappend next [list $mx0 $y0 $mx1 $cy0] }
      if {$cy1 < $y1} { lappend next [list $mx0 $cy1 $mx1 $y1] }
    }
    set left $next
    if {[llength $left] == 0} {
      break
    }
  }
  return $left
}

# A narrow piece adds no narrow metal where the net's wide wires cover it, or where it fills the slot
# between two of them: both of its long sides then lie along wide wire over their whole length.
proc inside_wide {shape wide} {
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  if {[llength [uncovered [list $x0 $y0 $x1 $y1] $wide]] == 0} {
    return 1
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set sides [list [list $x0 [expr {$y0 - 1}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + 1}]]]
  } else {
    set sides [list [list [expr {$x0 - 1}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 1}] $y1]]
  }
  foreach side $sides {
    if {[llength [uncovered $side $wide]] > 0} {
      return 0
    }
  }
  return 1
}

set faults {}
set segments 0
if {$def ne ""} {
  set checked "wires of [llength $trunk] trunk nets in the routed DEF $def"
  foreach name $trunk {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend faults "$name has no wires"
      continue
    }
    set boxes [access_boxes $net $reach]
    # The net's wires of full trunk width, by layer. A narrower piece that lies wholly inside them, such
    # as a router's patch at a jog between two wide wires, adds no narrow metal.
    set wide {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[dict exists $trunk_layers $layer] && \
            min([$shape getDX], [$shape getDY]) >= [dict get $trunk_layers $layer]} {
        dict lappend wide $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      incr segments
      set layer [[$shape getTechLayer] getName]
      set width [expr {min([$shape getDX], [$shape getDY])}]
      set where [format "(%.2f %.2f) to (%.2f %.2f)" [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      if {![dict exists $trunk_layers $layer]} {
        if {![within $shape $boxes]} {
          lappend faults "$name runs on $layer at $where"
        }
      } elseif {$width < [dict get $trunk_layers $layer] && ![within $shape $boxes] && \
                  ![inside_wide $shape [expr {[dict exists $wide $layer] ? [dict get $wide $layer] : {}}]]} {
        lappend faults [format "%s is %.2f um wide on %s at %s" $name [um $width] $layer $where]
      }
    }
  }
} else {
  set checked "rules of [llength $trunk] trunk nets in the database $db, before routing"
  lassign [lmap name $grade_trunk_layers { [$tech findLayer $name] getRoutingLevel }] low high
  if {[$block getMinLayerForClock] != $low || [$block getMaxLayerForClock] != $high} {
    lappend faults "clock nets are routed on levels [$block getMinLayerForClock] to [$block getMaxLayerForClock], not $low to $high ([join $grade_trunk_layers -])"
  }
  foreach name $trunk {
    set rule [[$block findNet $name] getNonDefaultRule]
    if {$rule eq "NULL"} {
      lappend faults "$name has no non-default rule"
      continue
    }
    dict for {layer width} $trunk_layers {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
      if {$layer_rule eq "NULL" || [$layer_rule getWidth] < $width} {
        lappend faults "$name has rule [$rule getName], under [um $width] um on $layer"
      }
    }
  }
}
puts "trunk audit: checked the $checked"
if {$def ne ""} {
  puts "trunk audit: $segments wire segments"
}
foreach fault [lrange $faults 0 49] {
  puts "trunk audit: $fault"
}
set kinds {}
set nets {}
foreach fault $faults {
  foreach {pattern kind} {{ runs on } "segments off the trunk layers" { um wide on } "segments under the trunk width"} {
    if {[string first $pattern $fault] >= 0} {
      dict incr kinds $kind
      dict set nets [lindex $fault 0] 1
    }
  }
}
dict for {kind count} $kinds {
  puts "trunk audit: $count $kind"
}
if {[dict size $nets] > 0} {
  puts "trunk audit: [dict size $nets] of the trunk nets have such segments"
}

# CLOCK TRANSITION
# Every pin of every clock net at the slow corner, on the slow libraries and the constraints with the
# grade. Routed wires are extracted as sign-off extracts them, with the kit's cut resistance and the
# wire capacitance scaled by the slow corner's factor. The timer sees an extraction only through a
# SPEF file, so the scaled copy is read back. Before routing the clock wires are estimated as the clock
# tree stage estimates them.
set ::clock_tree_built 1
foreach sdc [setting TRUNK_AUDIT_SDC [setting SDC_FILE]] {
  read_sdc $sdc
}
source [setting RC_TCL]
if {$def ne ""} {
  foreach {layer ohms} [setting CUT_RESISTANCE] {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [setting RCX_RULES]
  close [file tempfile extracted .spef]
  close [file tempfile scaled .spef]
  write_spef $extracted
  set scale [corner_cap_scale slow]
  scale_spef_capacitance $extracted $scaled $scale
  read_spef $scaled
  file delete $extracted $scaled
  set parasitics "extracted with [file tail [setting RCX_RULES]], capacitance times $scale"
} else {
  set_wire_rc -clock {*}[setting CTS_CLOCK_WIRE_RC]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set worst [lindex [worst_clock_slews $ports 1] 0]
if {[llength $worst] != 2} {
  fail "no clock transition found"
}
lassign $worst pin slew
set limit $grade_max_transition_clock
puts [format "trunk audit: worst clock transition %.3f ns at %s, slow corner, %s (limit %.2f ns)" \
  $slew $pin $parasitics $limit]
if {$slew > $limit} {
  lappend faults [format "clock transition %.3f ns at %s is over %.2f ns" $slew $pin $limit]
  puts "trunk audit: [lindex $faults end]"
}

if {[llength $faults]} {
  fail "[llength $faults] faults"
}
puts "trunk audit: PASS"
