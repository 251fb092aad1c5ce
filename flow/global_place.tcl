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

# CAPTURE FLOPS
# The read path has no time for wire, and the placer once left a capture flop 800 um from its pin.
# Each DOUT capture flop goes into one of the two rows beside its SRAM's pin edge, as near its pin
# as the rows allow, with a site to spare for a larger size, and stays there.
set block [ord::get_db_block]
set placed 0
foreach sram [sram_instances] {
  set box [$sram getBBox]
  set south [expr {[dict get {R0 1 MX 0} [$sram getOrient]]}]
  set levels {}
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] > [$box xMin] || [$bounds xMax] < [$box xMax]} {
      continue
    }
    if {$south && [$bounds yMax] <= [$box yMin]} {
      lappend levels [list [expr {[$box yMin] - [$bounds yMax]}] $row]
    } elseif {!$south && [$bounds yMin] >= [$box yMax]} {
      lappend levels [list [expr {[$bounds yMin] - [$box yMax]}] $row]
    }
  }
  set levels [lmap level [lrange [lsort -integer -index 0 $levels] 0 1] { lindex $level 1 }]
  if {[llength $levels] != 2} {
    error "global placement: no two rows beside the pins of [$sram getName]"
  }

  set flops {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$flop getMaster] isSequential]} {
      error "global placement: [$net getName] does not end on one capture flop"
    }
    set pin [$iterm getBBox]
    lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
  }

  # The strips start one halo east of the west SRAM's edge.
  set site [[[lindex $levels 0] getSite] getWidth]
  set first [expr {([$box xMin] + [dbu [setting MACRO_HALO]] + $site - 1) / $site * $site}]
  set ends [lmap row $levels { expr {max($first, [[$row getBBox] xMin])} }]
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set target [expr {($pin_x - $width / 2) / $site * $site}]
    set best {}
    foreach row $levels end $ends {
      set x [expr {max($target, $end)}]
      if {$best eq "" || abs($x - $target) < [lindex $best 0]} {
        set best [list [expr {abs($x - $target)}] $row $x]
      }
    }
    lassign $best distance row x
    if {$x + $width > [[$row getBBox] xMax]} {
      error "global placement: the capture flops of [$sram getName] do not fit two rows"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    set index [lsearch $levels $row]
    lset ends $index [expr {$x + $width + $site}]
    incr placed
  }
}
puts "global placement: $placed capture flops placed at their DOUT pins"

# RESET SYNCHRONIZER
# The core reset fans out from its synchronizer to every flop in one cycle, and from a corner it
# reached the far corner of the die 0.4 ns late. The synchronizer is held at the centre of the core.
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set x [snap [expr {($core_x0 + $core_x1) / 2}] 0.48]
set y [expr {$core_y0 + floor(($core_y1 - $core_y0) / 2 / $row_height) * $row_height}]
set orient R0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $y]} {
    set orient [$row getOrient]
    break
  }
}
set held 0
foreach inst [$block getInsts] {
  if {[regexp [setting RESET_SYNC_PATTERN] [$inst getName]]} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [um [[$inst getMaster] getWidth]] + 0.48}]
    incr held
  }
}
if {$held == 0} {
  error "global placement: no cell matches [setting RESET_SYNC_PATTERN]"
}

source flow/spare_cells.tcl

# The first pass places the cells with the pins left out. Held pins stay where the floorplan fixed
# them; otherwise the pins are then placed on their edges against real cell positions.
set options [list -density [setting PLACE_DENSITY] -random_seed [setting PLACE_SEED]]
global_placement -skip_io {*}$options
if {[optional PIN_PLACEMENT] eq ""} {
  constrain_pins
  place_pins -hor_layers [setting IO_PLACER_H] -ver_layers [setting IO_PLACER_V] -min_distance 2 -min_distance_in_tracks
}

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

# BAND MIDDLES
# A cell that serves two bands lands in the band between them, and its wires then cross back-to-back
# SRAM rows, over which only TopMetal1 runs north to south. Such cells, those of a band middle that
# drive a net into another band or share a small net with a cell or SRAM of another band, are placed
# again in the column. The cells that
# stay are held where they stand while the middles are blocked, and are freed again afterwards.
set geometry [floorplan_geometry]
set middles {}
foreach band [dict get $geometry bands] {
  lassign $band name x0 y0 x1 y1
  set strip [$block findRegion KEEPOUT_$name]
  if {$strip eq "NULL"} {
    error "global placement: no strip region KEEPOUT_$name"
  }
  set low $y0
  set high $y1
  foreach box [$strip getBoundaries] {
    if {[um [$box yMax]] < ($y0 + $y1) / 2} {
      set low [um [$box yMax]]
    } else {
      set high [um [$box yMin]]
    }
  }
  dict set middles $name [list $x0 $low $x1 $high]
}

# Band of each cell: its strip, its middle, or for an SRAM the band that its pins face.
proc band_of {inst geometry middles} {
  lassign [inst_centre $inst] x y
  set x [um $x]
  set y [um $y]
  if {[[$inst getMaster] isBlock]} {
    foreach row [dict get $geometry rows] {
      if {abs([dict get $row y] - [um [lindex [$inst getLocation] 1]]) < 0.01} {
        set index [lsearch -exact {R1 R2 R3 R4 R5 R6} [dict get $row name]]
        return B[expr {$index / 2 + 1}]
      }
    }
    return ""
  }
  foreach band [dict get $geometry bands] {
    lassign $band name x0 y0 x1 y1
    if {[inside $x $y [list $x0 $y0 $x1 $y1]]} {
      return $name
    }
  }
  return ""
}

set band {}
foreach inst [$block getInsts] {
  dict set band $inst [band_of $inst $geometry $middles]
}
set fanout [setting BAND_NET_FANOUT]
set movers {}
foreach inst [$block getInsts] {
  set home [dict get $band $inst]
  if {$home eq "" || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {![inside {*}[lmap value [inst_centre $inst] { um $value }] [dict get $middles $home]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![$iterm isOutputSignal] && [llength [$net getITerms]] > $fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set other_band [dict get $band [$other getInst]]
      if {$other_band ne "" && $other_band ne $home} {
        dict set movers $inst $home
        break
      }
    }
    if {[dict exists $movers $inst]} {
      break
    }
  }
}
set moved {B1 0 B2 0 B3 0}
dict for {inst home} $movers {
  dict incr moved $home
}
puts "global placement: cells serving another band, moved to the column: [join [lmap {name count} $moved { expr {"$name $count"} }] {, }]"

set held {}
foreach inst [$block getInsts] {
  set home [dict get $band $inst]
  if {$home ne "" && ![dict exists $movers $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set blockages {}
dict for {name box} $middles {
  lassign $box x0 y0 x1 y1
  lappend blockages [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
}
global_placement {*}$options -keep_resize_below_overflow 0
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

report_utilization 4_global_place
save_stage 4_global_place
