source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

# CLOCK SLEW
# The clock tree stage holds its limits on estimated wires, and some routed clock nets come out slower:
# the nets from a clock gate's buffer to its leaf buffers, and leaf nets to registers far apart. The
# driver of each clock net whose slew at a load passes its limit on the extracted wires (the leaf limit
# on nets that reach registers) is found here, and given the next larger cell of the tree's.
proc clock_slew_drivers {ports trunk_limit leaf_limit} {
  set cells [setting CTS_BUFFERS]
  set block [ord::get_db_block]
  set drivers {}
  foreach port $ports {
    dict for {name info} [clock_network $port] {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set index [lsearch -exact $cells [[[$driver getInst] getMaster] getName]]
      if {$index < 0 || $index == [llength $cells] - 1} {
        continue
      }
      set limit [expr {[lindex $info 0] ? $leaf_limit : $trunk_limit}]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [get_property [get_pins [iterm_name $iterm]] slew_max] > $limit} {
          lappend drivers [[$driver getInst] getName]
          break
        }
      }
    }
  }
  return $drivers
}

# Each cell grows by one size in place and is left free for the legalizer, which moves it only as far as
# its new width needs.
proc upsize_clock_drivers {names} {
  set cells [setting CTS_BUFFERS]
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set index [lsearch -exact $cells [[$inst getMaster] getName]]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $name [lindex $cells [expr {$index + 1}]]
    $inst setDoNotTouch $held
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $names] clock drivers made one size larger"
}

# DETOURS
# A net from one side of an SRAM row to the other can be routed around the row's end, two or three
# times its pins' distance, and its load then sees a slow edge that the driver's size does not mend
# (0.12 ns at the driver and 1.49 ns at the load on one 2.3 mm route). Repair cannot buffer it, since
# the straight line between its pins runs over the SRAMs. A two-pin data net whose load is slower than
# ECO_DETOUR_SLEW and whose wire is over ECO_DETOUR_RATIO times its pins' distance gets a buffer at the
# point of its route farthest from both pins, outside the SRAMs, which halves each part of the route.
proc macro_boxes {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc detoured_nets {slew_limit ratio} {
  set block [ord::get_db_block]
  set boxes [macro_boxes [dbu [setting MACRO_HALO_X]]]
  set step [dbu 5]
  lassign [setting CORE_AREA] x0 y0 x1 y1
  set core [list [dbu [expr {$x0 + 5}]] [dbu [expr {$y0 + 5}]] [dbu [expr {$x1 - 5}]] [dbu [expr {$y1 - 5}]]]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2 || [$net getWire] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # The slowest load is buffered alone, so that loads beside the driver stay on it.
    set load ""
    set slowest 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [iterm_name $iterm]] slew_max]
        if {$load eq "" || $slew > $slowest} {
          set load $iterm
          set slowest $slew
        }
      }
    }
    if {$load eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$load getAvgXY] ok lx ly
    set span [expr {abs($dx - $lx) + abs($dy - $ly)}]
    set length [[$net getWire] getLength]
    set limit [expr {[llength [$net getITerms]] == 2 ? $slew_limit : [setting ECO_DETOUR_FANOUT_SLEW]}]
    if {$length <= $ratio * $span || $slowest <= $limit} {
      continue
    }
    set best -1
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set from [expr {$horizontal ? $x0 : $y0}]
      set to [expr {$horizontal ? $x1 : $y1}]
      for {set at $from} {$at <= $to} {incr at $step} {
        set x [expr {$horizontal ? $at : ($x0 + $x1) / 2}]
        set y [expr {$horizontal ? ($y0 + $y1) / 2 : $at}]
        set reach [expr {min(abs($x - $dx) + abs($y - $dy), abs($x - $lx) + abs($y - $ly))}]
        if {$reach > $best && [inside_any $x $y [list $core]] && ![inside_any $x $y $boxes]} {
          set best $reach
          set point [list $x $y]
        }
      }
    }
    if {$best > 0} {
      lappend found [list [iterm_name $load] [um [lindex $point 0]] [um [lindex $point 1]]]
      puts [format "eco: %s routed %.0f um for %.0f um between its pins, buffered at (%.1f %.1f)" [$net getName] \
        [um $length] [um $span] [um [lindex $point 0]] [um [lindex $point 1]]]
    }
  }
  return $found
}

proc buffer_detours {detours} {
  foreach item $detours {
    lassign $item load x y
    insert_buffer -buffer_cell [setting ECO_DETOUR_CELL] -load_pins [list [get_pins $load]] -location [list $x $y] \
      -buffer_name eco_detour -net_name eco_detour
  }
}

# SLOW DATA NETS
# Sign-off's extraction reads some slews a little above the flow's (0.806 ns where the flow read under
# 0.8). The driver of a data net whose slew at a load passes ECO_SLEW_TARGET on the extracted wires is
# given the next size of its chain (ECO_BUFFER_CHAIN or ECO_INVERTER_CHAIN), where it is a buffer or an
# inverter and not the largest. Another driver gets a buffer beside it (ECO_DETOUR_CELL) that drives its
# loads. Nets that get a buffer on their route are left to that.
proc slow_data_drivers {limit skip} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $skip} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set chain {}
    foreach name {ECO_BUFFER_CHAIN ECO_INVERTER_CHAIN} {
      if {[lsearch -exact [setting $name] $master] >= 0} {
        set chain [setting $name]
      }
    }
    if {$master eq [lindex $chain end] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [get_property [get_pins [iterm_name $iterm]] slew_max] > $limit} {
        lappend drivers [list [[$driver getInst] getName] [$net getName]]
        break
      }
    }
  }
  return $drivers
}

# Drivers on the worst setup paths under ECO_SETUP_MARGIN, whose net reaches a load slower than the limit at the
# slow corner. Placement can spread one path over several nets of 500 um or more, each on a small cell,
# which setup repair here, by resizing alone, did not mend (run p-1: 0.22 ns short, one cell resized).
# Registers and clock gates are left as they are.
proc setup_path_drivers {limit count skip} {
  set drivers {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                      -endpoint_path_count 1 -slack_max [setting ECO_SETUP_MARGIN]] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set net [get_nets -of_objects $pin]
      if {$name in $seen || [get_full_name $net] in $skip} {
        continue
      }
      lappend seen $name
      set inst [[ord::get_db_block] findInst $name]
      set register [[$inst getMaster] isBlock]
      foreach clock [setting CLOCK_PINS] {
        if {[$inst findITerm $clock] ne "NULL"} {
          set register 1
        }
      }
      if {$register} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $load slew_max] > $limit} {
          lappend drivers [list $name [get_full_name $net]]
          break
        }
      }
    }
  }
  return $drivers
}

proc mend_data_drivers {drivers} {
  set block [ord::get_db_block]
  set grown 0
  set buffered 0
  foreach item $drivers {
    lassign $item name net
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set done 0
    foreach chain [list [setting ECO_BUFFER_CHAIN] [setting ECO_INVERTER_CHAIN]] {
      set index [lsearch -exact $chain $master]
      if {$index >= 0} {
        replace_cell $name [lindex $chain [expr {$index + 1}]]
        $inst setPlacementStatus PLACED
        incr grown
        set done 1
        break
      }
    }
    if {!$done} {
      lassign [inst_centre $inst] x y
      insert_buffer -net $net -buffer_cell [setting ECO_DETOUR_CELL] -location [list [um $x] [um $y]] \
        -buffer_name eco_drive -net_name eco_drive
      incr buffered
    }
  }
  puts "eco: $grown data net drivers made one size larger, $buffered given a buffer"
}

# SETUP SIZING
# repair_timing in the rounds judges the incremental global routes, and in run fx-3 it left eight
# release-check paths up to 0.32 ns short on the extracted wires, through small buffers and gates of
# earlier repairs. On the extracted wires, each cell of a path under the setup margin is tried one size
# larger and kept where its own worst path gains, the worst setup slack does not lose, and hold at
# either corner stays above its margin or does not lose. The cells are then put back, so that the
# incremental global route sees the change, and the whole is repeated on the new wires.
# The step takes only paths that fail, not those under the rounds' margin: legalization moves grown
# cells far in the full tracker fence, and in run sp-b2 two steps toward the margin took setup from
# +0.095 ns to -0.333 ns once routed and left 393 router violations.
set ::eco_sizing_margin 0
set ::eco_larger_cell {
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_a21o_1 sg13g2_a21o_2 sg13g2_and2_1 sg13g2_and2_2
  sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nand2b_1 sg13g2_nand2b_2 sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_or2_1 sg13g2_or2_2 sg13g2_or4_1 sg13g2_or4_2
}

proc hold_worst {} {
  return [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
}

proc through_slack {pin} {
  set paths [find_timing_paths -path_delay max -scene slow -through $pin -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc setup_sizes {setup_margin hold_margin} {
  set original {}
  set before [worst_slack -max -scene slow]
  for {set pass 0} {$pass < 4} {incr pass} {
    set names {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 20 \
                    -slack_max $setup_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend names [get_full_name $pin]
        }
      }
    }
    set kept 0
    foreach pin [lsort -unique $names] {
      set inst [get_cells -of_objects [get_pins $pin]]
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {![dict exists $::eco_larger_cell $cell] || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      set setup [worst_slack -max -scene slow]
      set own [through_slack $pin]
      set hold [hold_worst]
      replace_cell $name [dict get $::eco_larger_cell $cell]
      if {[through_slack $pin] < $own + 0.001 || [worst_slack -max -scene slow] < $setup ||
          ([hold_worst] < $hold_margin && [hold_worst] < $hold)} {
        replace_cell $name $cell
        continue
      }
      if {![dict exists $original $name]} {
        dict set original $name $cell
      }
      incr kept
    }
    if {$kept == 0} {
      break
    }
  }
  set after [worst_slack -max -scene slow]
  set sizes {}
  dict for {name cell} $original {
    lappend sizes $name [get_property [get_cells $name] ref_name]
    replace_cell $name $cell
  }
  puts [format "eco: setup sizing, %d cells larger, worst setup at the slow corner %.3f ns before, %.3f ns on the old wires" \
    [dict size $original] $before $after]
  return $sizes
}

# MARKER MEND
# Markers that the router's passes leave are mended as the trunks are: the nets that they name lose
# their wires and are routed again first, with their neighbours moved aside, in up to three passes. In
# run sp-b three shorts on TopMetal1 at an SRAM row's edge, beside the mouth of its band, stood through
# both passes of the first round and ended the repair rounds with 19 slew violations left; one such
# pass cleared them (run sp-b2). Markers left after those passes lie where the nets' global routes
# crowd a place, and the nets get new global routes as well, in up to four passes: in run rel-9 twelve
# shorts on Metal5 and TopMetal1 at the south edge of the SRAM row above band B2, at the band's mouth,
# stood through every pass of the router and of the first kind, and ended the repair rounds.
set ::marker_mend_rounds 3
set ::marker_global_rounds 4

# Signal and clock nets that the markers in a report of the router's checker name.
proc marker_nets {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc mend_markers {markers label} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $::marker_mend_rounds && [route_markers $markers] > 0} {incr round} {
    set names [marker_nets $markers]
    puts "marker mend: $label, pass $round, [route_markers $markers] router violations on [llength $names] nets: $names"
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
      -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
      [setting FIRST_NETS_ARG] $names {*}[optional DETAIL_ROUTE_ARGS]
  }
  for {set round 0} {$round < $::marker_global_rounds && [route_markers $markers] > 0} {incr round} {
    set names [marker_nets $markers]
    puts "marker mend: $label, global pass $round, [route_markers $markers] router violations on [llength $names] nets: $names"
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    # A pin that leaves its net and joins it again marks the net for the incremental global route.
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
      -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
      [setting FIRST_NETS_ARG] $names {*}[optional DETAIL_ROUTE_ARGS]
  }
  puts "marker mend: $label, [route_markers $markers] router violations left"
}

# TRUNK HOPS
# The router cures an antenna on a long trunk net with a bridge, a hop up to TopMetal1 and back, which
# takes the trunk off its layers. In run rel-7 the net from the clock pin to the root buffer, which
# crosses the column's west half, kept such a hop through every round of the trunk mend, at a new place
# each time; routed without the cure, it had no hop and one antenna violation. A trunk net with a hop
# gets a diode beside each of its loads and is routed again first; on rel-7's database that left no
# hop and no router violation.
proc trunk_hop_nets {} {
  global grade_trunk_layers
  set block [ord::get_db_block]
  set reach [dbu [setting TRUNK_PIN_ACCESS]]
  set nets {}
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
      while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $grade_trunk_layers} continue
        set near 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
            set near 1
            break
          }
        }
        if {!$near} {
          lappend nets $name
          break
        }
      }
    }
  }
  return $nets
}

proc mend_trunk_hops {markers} {
  set block [ord::get_db_block]
  set names [trunk_hop_nets]
  if {[llength $names] == 0} {
    return
  }
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set master [[ord::get_db] findMaster [setting ANTENNA_DIODE_CELL]]
  set diodes 0
  foreach name $names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set diode [odb::dbInst_create $block $master "trunk_diode_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL"} {
        $group addInst $diode
      }
      incr diodes
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement [setting FILL_CELLS]
  global_connect
  detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
    [setting FIRST_NETS_ARG] $names {*}[optional DETAIL_ROUTE_ARGS]
  puts "trunk hops: $diodes diodes beside the loads of $names; [llength [trunk_hop_nets]] trunk nets still off their layers, [route_markers $markers] router violations"
}

load_routing_stage 9_detail_route
set_layers
# The rounds' incremental global routes count each layer's tracks as the global route stage does; the
# layer adjustments were set only in that stage's session. The first round's routes came out the same
# with them (run rel-9), but the marker mend's global passes below need them: on rel-9's database they
# took twelve markers to six in one pass with them, and to 25 without.
foreach {layer share} [setting GRT_LAYER_ADJUSTMENTS] {
  set_global_routing_layer_adjustment $layer $share
}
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
    if {[worst_slack -max -scene $corner] < [setting ECO_SETUP_MARGIN] ||
        [worst_slack -min -scene $corner] < [setting ECO_HOLD_MARGIN]} {
      set failing 1
    }
  }
  # Load limits do not start a repair: every SRAM DOUT pin breaks its Liberty limit, which no load meets,
  # and those nets are held unbuffered.
  set slew [sta::max_slew_violation_count]
  set count [route_markers $markers]
  # Clock nets are judged on the extracted wires by the clock tree stage's limits, before the
  # incremental global route takes over the parasitics.
  # Data nets are judged with the test and scan enables free, as sign-off judges their slew in every
  # mode: under the function mode's case analysis their nets have no slew at all.
  set clock_drivers [clock_slew_drivers [clock_ports] [setting CTS_CLOCK_SLEW] [setting ECO_LEAF_SLEW]]
  free_mode_ports 1
  set detours [detoured_nets [setting ECO_DETOUR_SLEW] [setting ECO_DETOUR_RATIO]]
  set detoured_names [lmap item $detours { get_full_name [get_nets -of_objects [get_pins [lindex $item 0]]] }]
  set data_drivers [slow_data_drivers [setting ECO_SLEW_TARGET] $detoured_names]
  free_mode_ports 0
  set known [lmap item $data_drivers { lindex $item 0 }]
  set path_drivers {}
  foreach item [setup_path_drivers [setting ECO_PATH_SLEW] [setting ECO_PATH_COUNT] $detoured_names] {
    if {[lindex $item 0] ni $known} {
      lappend path_drivers $item
    }
  }
  lappend data_drivers {*}$path_drivers
  puts "eco: round $round, setup or hold failing $failing, $slew slew violations,\
    [llength $clock_drivers] clock drivers over the tree's limits, [llength $detours] detours,\
    [llength $data_drivers] data drivers over the slew target or slow on a failing path, $count router violations"
  if {$count > 0 || !($failing || $slew > 0 || [llength $clock_drivers] > 0 || [llength $detours] > 0 || \
                      [llength $data_drivers] > 0)} {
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
  upsize_clock_drivers $clock_drivers
  set gates [free_clock_gates]
  buffer_detours $detours
  mend_data_drivers $data_drivers
  hold_clock_gates $gates
  free_mode_ports 1
  # Repair works on the incremental global routes, which read many nets slower than their extraction
  # (655 slew misses against 93 in run clean-2). In later rounds it strung buffers on a reset path
  # that missed its shift-mode bound by 0.67 ns (run rt-23), so it runs in the first round only, and
  # later rounds mend what extraction shows by the steps above.
  if {$round == 0} {
    repair_design -slew_margin 0 -cap_margin 0 {*}[optional REPAIR_DESIGN_ARGS]
  }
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
  # The router can stop at its iteration limit with markers left, around new cells packed into a
  # crowded place (18 markers and 20 antenna nets in run lay-2). A second pass starts from its wires and
  # clears them, and only then does the next round judge the timing.
  filler_placement [setting FILL_CELLS]
  global_connect
  for {set pass 0} {$pass < 2} {incr pass} {
    detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
      -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
      {*}[optional DETAIL_ROUTE_ARGS]
    if {[route_markers $markers] == 0} {
      break
    }
    puts "eco: round $round route pass $pass left [route_markers $markers] router violations"
  }
  if {[route_markers $markers] > 0} {
    mend_markers $markers "round $round"
  }
}
# SETUP SIZING
for {set round 0} {$round < 3 && [route_markers $markers] == 0} {incr round} {
  extract_routed 10_eco_sizing$round
  set sizes [setup_sizes $::eco_sizing_margin [setting ECO_HOLD_MARGIN]]
  if {[llength $sizes] == 0} {
    break
  }
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  foreach {name cell} $sizes {
    replace_cell $name $cell
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
  }
  detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  filler_placement [setting FILL_CELLS]
  global_connect
  for {set pass 0} {$pass < 2} {incr pass} {
    detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
      -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
      {*}[optional DETAIL_ROUTE_ARGS]
    if {[route_markers $markers] == 0} {
      break
    }
    puts "eco: setup sizing round $round route pass $pass left [route_markers $markers] router violations"
  }
  if {[route_markers $markers] > 0} {
    mend_markers $markers "setup sizing round $round"
  }
}

# ANTENNAS
# The router's own jumpers can leave a net over the ratio (net317519 on Metal5 in run fx-1, ratio 482).
# A diode beside the gate and another pass of the router clear it.
for {set round 0} {$round < [setting ANTENNA_ROUTE_ROUNDS]} {incr round} {
  set antennas [check_antennas]
  puts "eco: $antennas nets over the antenna ratio after routing, round $round"
  if {$antennas == 0 || [route_markers $markers] > 0} {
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

# TRUNKS
# The trunk nets that the router left narrow are routed again once timing is repaired, so that no
# later repair moves them.
if {[route_markers $markers] == 0} {
  mend_trunks $markers
  mend_trunk_hops $markers
}
save_stage 10_eco
write_verilog -remove_cells [setting FILL_CELLS] [setting FLOW_DIR]/10_eco.v

# REPORTS
report_routing 10_eco $markers
extract_routed 10_eco
report_stage_timing 10_eco
