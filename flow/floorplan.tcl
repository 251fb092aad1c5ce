source flow/common.tcl

start_session
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog [setting SYNTH_NETLIST]
link_design [setting DESIGN_NAME]
read_constraints

set block [ord::get_db_block]

# OUTLINE
initialize_floorplan -die_area [setting DIE_AREA] -core_area [setting CORE_AREA] -site [setting PLACE_SITE]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch [setting TRACK_PITCH_X] -y_offset 0 -y_pitch [setting TRACK_PITCH_Y]
}
make_tracks TopMetal1 -x_offset [setting TOP_TRACK_OFFSET] -x_pitch [setting TOP_TRACK_PITCH] \
  -y_offset [setting TOP_TRACK_OFFSET] -y_pitch [setting TOP_TRACK_PITCH]

# SRAM ROWS
set geometry [floorplan_geometry]
set by_key {}
foreach inst [sram_instances] {
  dict lappend by_key [sram_key [$inst getName]] $inst
}
foreach row [dict get $geometry rows] entry [setting SRAM_ROWS] {
  set members {}
  foreach key [split $entry +] {
    if {![dict exists $by_key $key]} {
      error "floorplan: no SRAM of $key for row [dict get $row name]"
    }
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $by_key $key]]
    lappend members {*}$insts
    dict unset by_key $key
  }
  if {[llength $members] != 2} {
    error "floorplan: row [dict get $row name] ($entry) holds [llength $members] SRAMs, not two"
  }
  foreach inst $members x [dict get $row x] {
    place_macro -macro_name [$inst getName] -location [list $x [dict get $row y]] \
      -orientation [dict get $row orient] -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [dict get $row name] [dict get $row orient] pins [dict get $row pins] $x [dict get $row y] [$inst getName]"
  }
}
if {[dict size $by_key] > 0} {
  error "floorplan: SRAMs of [dict keys $by_key] fit no row"
}

# Rows are removed under the macros, their halos and the gaps between them.
set halo [setting MACRO_HALO]
cut_rows -halo_width_x [setting MACRO_HALO_X] -halo_width_y $halo -row_min_width 10

# ROUTING STREET
# The gap between the two SRAMs of a row is kept free of cells over the back-to-back pairs, so
# that Metal2 and Metal4 can carry wires north to south between the bands there.
foreach row [dict get $geometry rows] {
  lassign [dict get $row x] west_x east_x
  set street_x0 [expr {$west_x + [dict get $geometry sram_width]}]
  set street_y0 [dict get $row y]
  set street_y1 [expr {$street_y0 + [dict get $geometry sram_height]}]
  odb::dbBlockage_create $block [dbu $street_x0] [dbu $street_y0] [dbu $east_x] [dbu $street_y1]
}

# KEEP-OUT STRIPS
# One exclusive region a band, with a box at each of its two pin edges. Members are the registers
# that capture DOUT or drive the SRAM inputs, the gates between them and the pins, and the tie cells
# of their own.
set twins {}
foreach pair [setting SCAN_TWINS] {
  lassign [split $pair :] plain scan
  dict set twins $plain [[[ord::get_db] findMaster $scan] getArea]
}
proc planned_area {inst} {
  set master [$inst getMaster]
  set area [$master getArea]
  if {[dict exists $::twins [$master getName]]} {
    set area [dict get $::twins [$master getName]]
  }
  return [um [um $area]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc trace_pin {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  set found {}
  if {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {$depth > 0 && [llength [$inst getITerms]] <= 4} {
        lappend found $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend found {*}[trace_pin $out [expr {$depth - 1}]]
          }
        }
      }
    }
    return $found
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return {}
  }
  if {[$master isSequential]} {
    return [list $inst]
  }
  set small [expr {[llength [$net getITerms]] <= 8}]
  if {$small && [string match *tie* [$master getName]]} {
    return [list $inst]
  }
  if {$depth > 0 && $small} {
    lappend found $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[trace_pin $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set sram_rows {}
foreach inst [sram_instances] {
  set y [um [lindex [$inst getLocation] 1]]
  foreach row [dict get $geometry rows] {
    if {abs([dict get $row y] - $y) < 0.01} {
      dict lappend sram_rows [dict get $row name] $inst
    }
  }
}

set band_of {}
foreach {band upper lower} {B1 R1 R2 B2 R3 R4 B3 R5 R6} {
  foreach row [list $upper $lower] {
    foreach sram [dict get $sram_rows $row] {
      foreach iterm [$sram getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]]} {
          continue
        }
        foreach inst [trace_pin $iterm [setting STRIP_TRACE_DEPTH]] {
          dict lappend band_of [$inst getName] $band
        }
      }
    }
  }
}

set strip_members {B1 {} B2 {} B3 {}}
set shared 0
dict for {name bands} $band_of {
  set bands [lsort -unique $bands]
  if {[llength $bands] > 1} {
    incr shared
    continue
  }
  dict lappend strip_members [lindex $bands 0] [$block findInst $name]
}
if {$shared > 0} {
  puts "floorplan: $shared cells serve SRAMs in more than one band and are left free"
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set strips {}
foreach band [dict get $geometry bands] {
  lassign $band name x0 y0 x1 y1
  set members [dict get $strip_members $name]
  set area 0.0
  foreach inst $members {
    set area [expr {$area + [planned_area $inst]}]
  }
  set depth [expr {$area / (2.0 * ($x1 - $x0 - $halo) * [setting STRIP_DENSITY])}]
  set depth [expr {max(ceil($depth / $row_height), [setting STRIP_MIN_ROWS]) * $row_height}]
  set low  [list [expr {$x0 + $halo}] [expr {$y0 + $halo}] $x1 [expr {$y0 + $halo + $depth}]]
  set high [list [expr {$x0 + $halo}] [expr {$y1 - $halo - $depth}] $x1 [expr {$y1 - $halo}]]

  set region [odb::dbRegion_create $block KEEPOUT_$name]
  $region setRegionType EXCLUSIVE
  foreach box [list $low $high] {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
  }
  set group [odb::dbGroup_create $region KEEPOUT_$name]
  foreach inst $members {
    $group addInst $inst
  }
  dict set strips $name [list $low $high]
  puts [format "floorplan: strip %s %d cells %.0f um2 depth %.2f um" $name [llength $members] $area $depth]
}

# BAND DENSITY CAPS
# The middle of each band, between its two strips, takes logic at a capped density so that the
# channels between the rows keep room for their wires.
foreach band [dict get $geometry bands] {
  lassign $band name x0 y0 x1 y1
  lassign [dict get $strips $name] low high
  create_blockage -region [list $x0 [lindex $low 3] $x1 [lindex $high 1]] -max_density [setting BAND_MAX_DENSITY]
}

# TRACKER FENCE
set tracker {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp [setting TRACKER_PATTERN] [$inst getName]] && [$inst getGroup] eq "NULL"} {
    lappend tracker $inst
    set area [expr {$area + [planned_area $inst]}]
  }
}
if {[llength $tracker] == 0} {
  error "floorplan: no cell matches [setting TRACKER_PATTERN]"
}
lassign [dict get $geometry column] cx0 cy0 cx1 cy1
set fence_x0 [snap [expr {$cx0 + [setting TRACKER_FENCE_WEST]}] 0.48]
set fence_x1 [snap [expr {$cx1 - [setting TRACKER_FENCE_EAST]}] 0.48]
set fence_h [expr {$area / ($fence_x1 - $fence_x0) / [setting TRACKER_FENCE_DENSITY]}]
set fence_h [expr {ceil($fence_h / $row_height) * $row_height}]
set fence_room [expr {$cy1 - $cy0 - 2 * [setting TRACKER_FENCE_END_ROOM]}]
if {$fence_h > $fence_room} {
  error [format "floorplan: the tracker fence needs %.0f um of height and the column allows %.0f um" $fence_h $fence_room]
}
set rows_below [expr {floor((($cy0 + $cy1 - $fence_h) / 2 - $cy0) / $row_height)}]
set fence_y0 [expr {$cy0 + $rows_below * $row_height}]
set fence_y1 [expr {$fence_y0 + $fence_h}]
set region [odb::dbRegion_create $block TRACKER]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu $fence_x0] [dbu $fence_y0] [dbu $fence_x1] [dbu $fence_y1]
set group [odb::dbGroup_create $region TRACKER]
foreach inst $tracker {
  $group addInst $inst
}
puts [format "floorplan: tracker fence %.2f %.2f %.2f %.2f, %d cells, %.0f um2" \
  $fence_x0 $fence_y0 $fence_x1 $fence_y1 [llength $tracker] $area]

# PINS
# Held at the committed pin placement, the clock pins too. Without one, the pin placer puts each port
# on its edge here and again after the first global placement, as up to release 1.2.
if {[optional PIN_PLACEMENT] ne ""} {
  place_held_pins [optional PIN_PLACEMENT]
} else {
  lassign [setting DIE_AREA] die_x0 die_y0 die_x1 die_y1
  lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
  place_pin -pin_name clk -layer [setting CLOCK_PIN_LAYER] \
    -location [list $die_x0 [expr {($core_y0 + $core_y1) / 2}]] -force_to_die_boundary
  place_pin -pin_name pclk -layer [setting APB_CLOCK_PIN_LAYER] \
    -location [list [expr {($core_x0 + $cx1) / 2}] $die_y0] -force_to_die_boundary
  constrain_pins
  place_pins -hor_layers [setting IO_PLACER_H] -ver_layers [setting IO_PLACER_V] -min_distance 2 -min_distance_in_tracks
}

# OUTLINE CHECK
# The outline is fixed from the measured cell area at 66% of the core less the macros.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + [planned_area $inst]}]
  } else {
    set cells [expr {$cells + [planned_area $inst]}]
  }
}
lassign [setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set target [lindex [setting OUTLINE_UTIL] 0]
puts [format "floorplan: %.0f um2 of cells with scan flops fill %.1f%% of the core less macros; %.0f%% needs a core of %.3f mm2" \
  $cells [expr {100 * $cells / ($core_area - $macros)}] [expr {100 * $target}] [expr {($cells / $target + $macros) * 1e-6}]]

report_utilization 1_floorplan
save_stage 1_floorplan
