# SPARE CELLS
# Groups of spare cells for metal-only fixes, placed and fixed before the design's cells are placed,
# so that the placer flows around them and no later stage moves them.
set block [ord::get_db_block]
set prefix [setting SPARE_PREFIX]
set first_row [lindex [$block getRows] 0]
set site [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set core_x0 [[$first_row getBBox] xMin]

# GROUP CONTENTS
set clock_net [[$block findBTerm [setting SPARE_CLOCK_PORT]] getNet]
if {$clock_net eq "NULL"} {
  error "spare cells: the port [setting SPARE_CLOCK_PORT] has no net"
}
set members {}
set inputs 0
foreach entry [setting SPARE_GROUP] {
  lassign [split $entry :] master_name kind count
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no cell $master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && \
          [list $kind [$mterm getName]] ni {{slgcp CLK} {slgcp GATE} {sdfrbpq CLK}}} {
      incr inputs $count
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list ${kind}_$i $master]
  }
}
lassign [setting TIELO_CELL_AND_PORT] tie_name tie_port
set tie_master [[ord::get_db] findMaster $tie_name]
set fanout [setting SPARE_TIE_FANOUT]
set ties [expr {($inputs + $fanout - 1) / $fanout}]
for {set i 0} {$i < $ties} {incr i} {
  lappend members [list tie$i $tie_master]
}

# Two rows of about equal width, widest cells first.
set rows_of_group {{} {}}
set widths {0 0}
foreach member [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $members] {
  set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset rows_of_group $row [concat [lindex $rows_of_group $row] [list $member]]
  lset widths $row [expr {[lindex $widths $row] + [[lindex $member 1] getWidth]}]
}
set group_width [expr {max(0, [tcl::mathfunc::max {*}$widths])}]
set group_height [expr {2 * $row_height}]

# OBSTACLES
set obstacles {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set tracker_box {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$region getName] eq "TRACKER"} {
      set tracker_box $rect
    } else {
      lappend obstacles $rect
    }
  }
}
set halo [dbu [setting MACRO_HALO_X]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Row segments by height, each with its orientation.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set heights [lsort -integer [dict keys $segments]]

proc row_orient {y x0 x1} {
  if {![dict exists $::segments $y]} {
    return ""
  }
  foreach segment [dict get $::segments $y] {
    lassign $segment sx0 sx1 orient
    if {$sx0 <= $x0 && $x1 <= $sx1} {
      return $orient
    }
  }
  return ""
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# GRID POINTS
set geometry [floorplan_geometry]
set points {}
lassign [setting SPARE_COLUMN_GRID] columns rows
lassign [dict get $geometry column] x0 y0 x1 y1
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend points [list column [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
      [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
  }
}
set per_band [setting SPARE_BAND_GROUPS]
foreach band [dict get $geometry bands] {
  lassign $band name x0 y0 x1 y1
  foreach y [list [expr {$y0 + ($y1 - $y0) / 4}] [expr {$y1 - ($y1 - $y0) / 4}]] {
    for {set i 0} {$i < $per_band} {incr i} {
      lappend points [list $name [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $per_band}] $y]
    }
  }
}

# Moves from a grid point, nearest first, in steps of ten sites and one row.
set reach [dbu [setting SPARE_SEARCH]]
set moves {}
for {set dy [expr {-$reach / $row_height}]} {$dy <= $reach / $row_height} {incr dy} {
  for {set dx [expr {-$reach / (10 * $site)}]} {$dx <= $reach / (10 * $site)} {incr dx} {
    set distance [expr {hypot($dx * 10 * $site, $dy * $row_height)}]
    if {$distance <= $reach} {
      lappend moves [list $distance [expr {$dx * 10 * $site}] $dy]
    }
  }
}
set moves [lsort -real -index 0 $moves]

# PLACEMENT
set tracker_group ""
if {$tracker_box ne ""} {
  set tracker_group [lindex [[$block findRegion TRACKER] getGroups] 0]
}
set number 0
set farthest 0.0
set area 0
set in_fence 0
foreach point $points {
  lassign $point home px py
  set x [expr {$core_x0 + round(([dbu $px] - $group_width / 2 - $core_x0) / double($site)) * $site}]
  set y_target [expr {[dbu $py] - $row_height}]
  set base 0
  for {set index 1} {$index < [llength $heights]} {incr index} {
    if {abs([lindex $heights $index] - $y_target) < abs([lindex $heights $base] - $y_target)} {
      set base $index
    }
  }

  set spot ""
  foreach move $moves {
    lassign $move distance dx dy
    set index [expr {$base + $dy}]
    if {$index < 0 || $index + 1 >= [llength $heights]} {
      continue
    }
    set gx [expr {$x + $dx}]
    set gy [lindex $heights $index]
    if {[lindex $heights [expr {$index + 1}]] != $gy + $row_height} {
      continue
    }
    set orients [list [row_orient $gy $gx [expr {$gx + $group_width}]] \
      [row_orient [expr {$gy + $row_height}] $gx [expr {$gx + $group_width}]]]
    if {"" in $orients} {
      continue
    }
    set box [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]
    if {[overlaps $box $obstacles]} {
      continue
    }
    set inside 0
    if {$tracker_box ne ""} {
      lassign $tracker_box tx0 ty0 tx1 ty1
      set inside [expr {$gx >= $tx0 && $gy >= $ty0 && $gx + $group_width <= $tx1 && $gy + $group_height <= $ty1}]
      if {!$inside && [overlaps $box [list $tracker_box]]} {
        continue
      }
    }
    set spot [list $gx $gy $orients $inside $distance]
    break
  }
  if {$spot eq ""} {
    error [format "spare cells: no free place within %.0f um of %.1f %.1f (%s)" [um $reach] $px $py $home]
  }
  lassign $spot gx gy orients inside distance
  set farthest [expr {max($farthest, [um $distance])}]
  lappend obstacles [list $gx $gy [expr {$gx + $group_width}] [expr {$gy + $group_height}]]

  set group [format "%sg%03d" $prefix $number]
  set enable [odb::dbNet_create $block ${group}_enable]
  set gated [odb::dbNet_create $block ${group}_clock]
  set nets {}
  for {set t 0} {$t < $ties} {incr t} {
    lappend nets [odb::dbNet_create $block ${group}_low$t]
  }
  set load 0
  foreach row {0 1} {
    set cx $gx
    foreach member [lindex $rows_of_group $row] {
      lassign $member kind master
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient [lindex $orients $row]
      $inst setLocation $cx [expr {$gy + $row * $row_height}]
      $inst setPlacementStatus FIRM
      set cx [expr {$cx + [$master getWidth]}]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      switch -glob -- $kind {
        tie* {
          [$inst findITerm $tie_port] connect [lindex $nets [string range $kind 3 end]]
        }
        slgcp_0 {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm GATE] connect $enable
          [$inst findITerm GCLK] connect $gated
        }
        sdfrbpq_* {
          [$inst findITerm CLK] connect $gated
          if {$kind eq "sdfrbpq_0"} {
            [$inst findITerm Q] connect $enable
          }
        }
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          $iterm connect [lindex $nets [expr {$load / $fanout}]]
          incr load
        }
      }
      # The tree builder stops on a held register or gate, so the spare clock cells stay free.
      if {![string match sdfrbpq_* $kind] && ![string match slgcp_* $kind]} {
        $inst setDoNotTouch 1
      }
      if {$inside} {
        $tracker_group addInst $inst
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  incr in_fence $inside
  incr number
}
puts [format "spare cells: %d groups of %d cells and %d ties, %.0f um2, %d in the tracker fence, farthest %.1f um from its grid point" \
  $number [expr {[llength $members] - $ties}] $ties [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}] \
  $in_fence $farthest]
