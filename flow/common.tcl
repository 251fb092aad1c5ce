proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flow: setting $name is empty"
  }
  return $default
}

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {microns grid} {
  return [expr {round($microns / $grid) * $grid}]
}

# SESSION
proc start_session {} {
  set_thread_count [setting NUM_CORES]
  foreach lib [setting LIB_FILES] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc [setting SDC_FILE] {
    read_sdc $sdc
    puts "constraints: read $sdc"
  }
  source [setting RC_TCL]
  set_corner_rc
  set_dont_use [setting DONT_USE_CELLS]
}

# PARASITICS
# The platform's script gives the cuts a tenth of the kit's resistance: CUT_RESISTANCE restores the
# kit's values, in ohms. Wire capacitance is scaled at each corner by CORNER_CAP_SCALE, as the
# sign-off extraction scales it, in the estimates here and in the extracted SPEF (extract_routed).
# A session with one corner, as through placement, reads the slow libraries and takes the first factor.
proc corner_cap_scale {corner} {
  set scales [setting CORNER_CAP_SCALE]
  if {[dict exists $scales $corner]} {
    return [dict get $scales $corner]
  }
  return [lindex $scales 1]
}

proc session_corners {} {
  return [lmap corner [sta::corners] { $corner name }]
}

proc set_corner_rc {} {
  foreach {layer ohms} [setting CUT_RESISTANCE] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
  }
  # The platform script's layer and wire values, each line read back and set again for each corner.
  set channel [open [setting RC_TCL] r]
  set lines [split [read $channel] "\n"]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-(?:signal|clock))\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} \
            $line -> head ohms farads]} {
      continue
    }
    foreach corner [session_corners] {
      {*}$head -resistance $ohms -capacitance [expr {$farads * [corner_cap_scale $corner]}] -corner $corner
    }
    incr count
  }
  if {$count == 0} {
    error "flow: no layer or wire values in [setting RC_TCL]"
  }
}

# Clock wires are estimated as trunk (CTS_CLOCK_WIRE_RC), with the corner's capacitance.
proc set_clock_wire_rc {} {
  foreach corner [session_corners] {
    set args {}
    foreach {option value} [setting CTS_CLOCK_WIRE_RC] {
      if {[string match *capacitance $option]} {
        set value [expr {$value * [corner_cap_scale $corner]}]
      }
      lappend args $option $value
    }
    set_wire_rc -clock {*}$args -corner $corner
  }
}

proc load_stage {name} {
  start_session
  read_db [setting FLOW_DIR]/$name.odb
  read_constraints
}

# The tree is to clock every SRAM ahead of the flops around it (designed skew). Until it is built,
# the lead stands as an ideal latency on the SRAM clock pins.
proc apply_sram_clock_lead {} {
  set pin [setting SRAM_CLOCK_PIN]
  set_clock_latency -[setting SRAM_CLOCK_LEAD] [get_pins -filter "lib_pin_name == $pin" */$pin]
}

proc save_stage {name {with_def 0}} {
  set dir [setting FLOW_DIR]
  write_db $dir/$name.odb
  if {$with_def} {
    write_def $dir/$name.def
  }
}

proc report_file {name} {
  set dir [setting FLOW_DIR]/reports
  file mkdir $dir
  return $dir/$name
}

# FLOORPLAN GEOMETRY
# Every stage and the floorplan check derive the same boxes from the settings and the SRAM's size:
# six SRAM rows of two flush with the core's east edge, the column west of them, and one band
# between each pair of rows whose pins face each other.
proc sram_master {} {
  set master [[ord::get_db] findMaster [setting SRAM_MASTER]]
  if {$master eq "NULL"} {
    error "flow: SRAM master [setting SRAM_MASTER] is not in the libraries"
  }
  return $master
}

proc floorplan_geometry {} {
  set master [sram_master]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
  set gap_x [setting SRAM_GAP_X]
  set gap_y [setting SRAM_GAP_Y]
  set orients [setting SRAM_ROW_ORIENT]
  if {[llength $orients] != 6} {
    error "flow: SRAM_ROW_ORIENT must name six rows"
  }

  set band [expr {($core_y1 - $core_y0 - 6 * $height - 2 * $gap_y) / 3.0}]
  if {$band < 20} {
    error "flow: the core is too low for six SRAM rows and three bands ($band um per band)"
  }
  set east_x [expr {$core_x1 - $width}]
  set west_x [expr {$east_x - $gap_x - $width}]

  # Rows from north to south: a band under R1, R3 and R5, a back-to-back gap under R2 and R4.
  set rows {}
  set top $core_y1
  for {set i 1} {$i <= 6} {incr i} {
    set y [snap [expr {$top - $height}] 0.005]
    set orient [lindex $orients [expr {$i - 1}]]
    set pins [expr {$orient eq "R0" ? "south" : "north"}]
    lappend rows [dict create name R$i y $y orient $orient pins $pins x [list $west_x $east_x]]
    set top [expr {$y - ($i % 2 ? $band : $gap_y)}]
  }

  set bands {}
  foreach {upper lower} {0 1 2 3 4 5} {
    set y1 [dict get [lindex $rows $upper] y]
    set y0 [expr {[dict get [lindex $rows $lower] y] + $height}]
    lappend bands [list B[expr {$upper / 2 + 1}] $west_x $y0 $core_x1 $y1]
  }

  return [dict create sram_width $width sram_height $height \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] \
    column [list $core_x0 $core_y0 $west_x $core_y1] \
    rows $rows bands $bands]
}

# SRAM row of an instance, from the unit and number in its hierarchy name (u_bank2, u_way3).
proc sram_key {name} {
  if {[regexp {[._/][ug]_(bank|way)[^0-9._/]*([0-9]+)} $name -> unit number]} {
    return $unit$number
  }
  error "flow: SRAM instance $name has no bank or way in its name"
}

proc sram_instances {} {
  set found {}
  set master_name [setting SRAM_MASTER]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# PINS
# Each port goes to the edge of its prefix. North and south pins stay over the column, east pins
# stay in the band ends. The clock pins are placed on their own layers by the floorplan.
proc constrain_pins {} {
  set geometry [floorplan_geometry]
  set halo [setting MACRO_HALO]
  set sides {WEST {} NORTH {} SOUTH {} EAST {}}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side {}
    foreach edge {WEST NORTH SOUTH EAST} {
      foreach prefix [setting PINS_$edge] {
        if {[string match $prefix* $name]} {
          lappend side $edge
        }
      }
    }
    if {[llength [lsort -unique $side]] != 1} {
      error "flow: port $name matches the pin sides {$side}"
    }
    if {$name ni {clk pclk}} {
      dict lappend sides [lindex $side 0] $name
    }
  }

  lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
  set column_x1 [lindex [dict get $geometry column] 2]
  clear_io_pin_constraints
  set_io_pin_constraint -pin_names [dict get $sides WEST] -region left:$core_y0-$core_y1
  set_io_pin_constraint -pin_names [dict get $sides NORTH] -region top:$core_x0-$column_x1
  set_io_pin_constraint -pin_names [dict get $sides SOUTH] -region bottom:$core_x0-$column_x1

  # The media pins are shared out over the ends of the bands that hold the assembly banks, in the
  # order of their names.
  set east [lsort -dictionary [dict get $sides EAST]]
  set east_bands [setting PINS_EAST_BANDS]
  set share [expr {int(ceil([llength $east] / double([llength $east_bands])))}]
  foreach band [dict get $geometry bands] {
    lassign $band name x0 y0 x1 y1
    if {$name ni $east_bands} {
      continue
    }
    set part [lrange $east 0 [expr {$share - 1}]]
    set east [lrange $east $share end]
    if {[llength $part] > 0} {
      set_io_pin_constraint -pin_names $part -region right:[expr {$y0 + $halo}]-[expr {$y1 - $halo}]
    }
  }
}

# HELD PINS
# Every signal pin takes the layer, shape and position that the pin placement (a DEF excerpt of a
# released layout) gives it, and is fixed there, so that no later stage moves it. A port without a
# pin there, a pin without a port, or a pin that is not one box in orientation N stops the flow.
proc place_held_pins {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set units [lsearch -inline -regexp $lines {^UNITS DISTANCE MICRONS \d+ ;}]
  if {$units eq ""} {
    error "pins: $path states no distance unit"
  }
  set scale [expr {[$block getDbUnitsPerMicron] / double([lindex $units 3])}]

  set pins {}
  set inside 0
  set name ""
  foreach line $lines {
    if {!$inside} {
      if {[regexp {^PINS (\d+) ;} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
      dict set pins $name [dict create special [string match {*+ SPECIAL*} $rest] shapes {} places {}]
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      dict with pins $name {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> status x y orient]} {
      dict with pins $name {
        lappend places [list $x $y $orient]
      }
    }
  }
  if {!$inside} {
    error "pins: $path has no PINS section"
  }

  set placed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    if {![dict exists $pins $port]} {
      error "pins: $path places no pin for the port $port"
    }
    set pin [dict get $pins $port]
    dict unset pins $port
    if {[llength [dict get $pin shapes]] != 1 || [llength [dict get $pin places]] != 1} {
      error "pins: $port has [llength [dict get $pin shapes]] shapes and [llength [dict get $pin places]] positions in $path"
    }
    lassign [lindex [dict get $pin shapes] 0] layer_name x0 y0 x1 y1
    lassign [lindex [dict get $pin places] 0] x y orient
    if {$orient ne "N"} {
      error "pins: $port stands in orientation $orient in $path"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pins: $port is on the unknown layer $layer_name"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  dict for {port pin} $pins {
    if {![dict get $pin special]} {
      error "pins: $path places a pin for $port, which the design does not have"
    }
  }
  puts "pins: $placed pins placed and fixed from $path"
}

# REGIONS
# Buffers that placement and repair add join no region. One whose every neighbour lies in one
# strip or fence joins that region too, so that legalization keeps it beside them.
proc adopt_new_cells {} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set groups {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set group [$neighbour getGroup]
        if {$group eq "NULL"} {
          incr outside
        } else {
          dict set groups $group 1
        }
      }
    }
    if {$outside == 0 && [dict size $groups] == 1} {
      [lindex [dict keys $groups] 0] addInst $inst
      incr adopted
    }
  }
  puts "regions: $adopted new cells joined the region of their neighbours"
}

proc adopt_cells_inside {regions} {
  set block [ord::get_db_block]
  foreach name $regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      error "regions: no region $name"
    }
    set group [lindex [$region getGroups] 0]
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach box $boxes {
        if {[inside $x $y $box]} {
          $group addInst $inst
          incr adopted
          break
        }
      }
    }
    puts "regions: $adopted cells placed inside $name joined it"
  }
}

# Density caps steer the global placer alone; the legalizer would take them for hard blockages.
proc remove_density_caps {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# FANOUT TREES
proc is_plain_buffer {inst} {
  return [string match [setting BUFFER_CELLS] [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf loads of a net down through plain buffers, and the buffers on the way.
proc net_leaves {net} {
  set leaves {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_plain_buffer $inst] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $buffers]
}

# Items {x y name} in groups of at most size, halved along the longer side each time.
proc split_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set left [expr {int(round($count * double(($groups + 1) / 2) / $groups))}]
  return [concat [split_groups [lrange $items 0 [expr {$left - 1}]] $size] \
                 [split_groups [lrange $items $left end] $size]]
}

# ZONES
# The bands in database units. A point in no band lies in the column.
proc placement_zones {} {
  set zones {}
  foreach band [dict get [floorplan_geometry] bands] {
    lassign $band name x0 y0 x1 y1
    dict set zones $name [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }
  return $zones
}

# Items {x y name} by the zone of their point, so that no buffer of a tree serves two bands.
proc zone_items {items zones} {
  set found {}
  foreach item $items {
    lassign $item x y
    set zone column
    dict for {name box} $zones {
      if {[inside $x $y $box]} {
        set zone $name
        break
      }
    }
    dict lappend found $zone $item
  }
  return $found
}

# A gate without a clock pin whose output reaches more loads than the limit, through plain buffers.
proc drives_tree {inst limit} {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_plain_buffer $inst]} {
    return 0
  }
  foreach pin [setting CLOCK_PINS] {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && \
          [llength [lindex [net_leaves $net] 0]] > $limit} {
      return 1
    }
  }
  return 0
}

# Each signal net over the fanout limit loses its buffers and gets a tree that is balanced by
# location, one buffer at the centre of each group of loads, level by level up to the driver.
# Tie cells are left to repair, which gives each group of loads a tie cell of its own. A tree
# under a tie is a constant net that the timer does not repair, and one such leaf net ran 1 mm
# to the reset pins of flops without reset, at 1.04 ns of slew.
proc rebuild_fanout_trees {limit leaf_cell branch_cell} {
  set block [ord::get_db_block]
  set zones [placement_zones]
  set tie_cells [list [lindex [setting TIEHI_CELL_AND_PORT] 0] [lindex [setting TIELO_CELL_AND_PORT] 0]]
  set roots {}
  foreach inst [$block getInsts] {
    if {[is_plain_buffer $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $tie_cells} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        lappend roots $net
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend roots $net
    }
  }

  set rebuilt 0
  set removed 0
  set inserted 0
  foreach net $roots {
    lassign [net_leaves $net] leaves buffers
    if {[llength $leaves] <= $limit} {
      continue
    }
    # Clock nets wait for the tree builder.
    set clock 0
    foreach iterm $leaves {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in [setting CLOCK_PINS]} {
        set clock 1
        break
      }
    }
    if {$clock} {
      continue
    }

    foreach iterm $leaves {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        set old [$iterm getNet]
        if {[$iterm isOutputSignal] && $old ne "NULL" && $old ne $net} {
          $iterm disconnect
          if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
          }
        }
      }
      odb::dbInst_destroy $buffer
      incr removed
    }

    # A gate that drives a tree of its own stays on the root net. Taken into a group, it was
    # reached through a buffer at the group's centre, which on the reset put 1 mm of detour ahead
    # of its second tree.
    set items {}
    set direct 0
    set room [expr {$limit / 2 - [llength [$net getBTerms]]}]
    foreach iterm $leaves {
      if {$direct < $room && [drives_tree [$iterm getInst] $limit]} {
        incr direct
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      lappend items [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set ports [expr {[llength [$net getBTerms]] + $direct}]
    set cell $leaf_cell
    while {[llength $items] + $ports > $limit} {
      set next {}
      set groups {}
      dict for {zone members} [zone_items $items $zones] {
        if {[llength $members] == 1} {
          lappend next [lindex $members 0]
          continue
        }
        lappend groups {*}[split_groups $members $limit]
      }
      if {[llength $groups] == 0} {
        set next {}
        set groups [split_groups $items $limit]
      }
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach item $group {
          lassign $item x y name
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins [sta::find_pin $name]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list [um $x] [um $y]] \
          -buffer_name fanout_tree -net_name fanout_tree]
        lappend next [list $x $y "[get_full_name $buffer]/A"]
        incr inserted
      }
      set items $next
      set cell $branch_cell
    }
    incr rebuilt
  }
  puts "fanout trees: $rebuilt nets rebuilt, $removed buffers removed, $inserted inserted"
}

# CONTROL TREES
# Nets that reach the asynchronous resets and the scan enables, back through buffers and
# inverters, with the cells on them.
proc hold_control_trees {value} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    foreach pin [setting CONTROL_PINS] {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    $net setDoNotTouch $value
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isOutputSignal] || !([string match [setting BUFFER_CELLS] $master] || \
                                         [string match [setting INVERTER_CELLS] $master])} {
        continue
      }
      $inst setDoNotTouch $value
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  puts "control trees: [dict size $seen] nets [expr {$value ? "held" : "released"}]"
}

# UTILIZATION
proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Cell area over free area (region less macros) for the column, each band and the core. A cell
# counts where its centre lies; fill, tap and tie cells count like any other.
proc report_utilization {stage} {
  set geometry [floorplan_geometry]
  set regions [list [concat column [dict get $geometry column]]]
  foreach band [dict get $geometry bands] {
    lappend regions $band
  }
  lappend regions [concat core [dict get $geometry core]]

  set macros {}
  set cells {}
  set unplaced 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set rect [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $rect
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    lassign $rect x0 y0 x1 y1
    lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0) * ($y1 - $y0)}]]
  }

  set out [open [report_file ${stage}_utilization.rpt] w]
  set line [format "%-8s %10s %10s %10s %10s %12s %12s %7s" region x0 y0 x1 y1 free_um2 cells_um2 util]
  puts $line
  puts $out $line
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set box [list $x0 $y0 $x1 $y1]
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
      set free [expr {$free - [box_overlap $box $macro]}]
    }
    set used 0.0
    foreach cell $cells {
      lassign $cell x y area
      if {$name eq "core" || [inside $x $y $box]} {
        set used [expr {$used + $area}]
      }
    }
    set line [format "%-8s %10.2f %10.2f %10.2f %10.2f %12.0f %12.0f %6.1f%%" \
      $name $x0 $y0 $x1 $y1 $free $used [expr {100.0 * $used / $free}]]
    puts $line
    puts $out $line
  }
  if {$unplaced > 0} {
    puts $out "unplaced $unplaced"
    puts "utilization: $unplaced cells are not placed yet and count where they stand"
  }
  close $out
}
