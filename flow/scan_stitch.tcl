source flow/common.tcl

load_stage 4_global_place

set block [ord::get_db_block]
set max_length [setting SCAN_MAX_LENGTH]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through buffers, inverters and
# clock gates.
set port_of_net {}
proc clock_port {net} {
  if {[dict exists $::port_of_net $net]} {
    return [dict get $::port_of_net $net]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] $iterm
      }
    }
    if {[dict exists $inputs CLK]} {
      set next [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set next [lindex $inputs 1]
    } else {
      error "scan stitch: clock net [$net getName] comes from [$inst getName], which is no buffer or clock gate"
    }
    set port [clock_port [$next getNet]]
  }
  dict set ::port_of_net $net $port
  return $port
}

set domain_of_port {}
foreach pair [setting SCAN_DOMAINS] {
  lassign [split $pair :] port clock
  dict set domain_of_port $port $clock
}

set scan_cells [setting SCAN_CELLS]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells || [string match [setting SPARE_PREFIX]* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_of_port $port]} {
    error "scan stitch: [$inst getName] is clocked from $port, which is no scan domain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_of_port $port] [list $inst $x $y]
}

# CHAIN COUNT AND PORTS
# Each domain has a fixed list of scan port pairs, one chain each, its chains taking them west to east
# by the centre of their strips. The lists hold the pairs of release 1.2, so the tester's map of
# chains to ports does not follow the placement. Every port pair of the design is listed once.
set chain_ports 0
while {[$block findBTerm "[setting SCAN_IN_PORT]\[$chain_ports\]"] ne "NULL"} {
  incr chain_ports
}
if {$chain_ports == 0} {
  error "scan stitch: the design has no [setting SCAN_IN_PORT] ports"
}
set ports_of {}
set listed {}
foreach entry [setting SCAN_CHAIN_PORTS] {
  lassign [split $entry :] domain indices
  set indices [split $indices ,]
  dict set ports_of $domain $indices
  foreach index $indices {
    if {![string is integer -strict $index] || $index < 0 || $index >= $chain_ports} {
      error "scan stitch: $domain lists the port pair $index, and the design has pairs 0 to [expr {$chain_ports - 1}]"
    }
    if {[dict exists $listed $index]} {
      error "scan stitch: the port pair $index is listed twice"
    }
    dict set listed $index $domain
  }
}
if {[dict size $listed] != $chain_ports} {
  error "scan stitch: [dict size $listed] of $chain_ports port pairs are listed"
}
set chains_of {}
dict for {domain members} $flops {
  if {![dict exists $ports_of $domain]} {
    error "scan stitch: no port pairs are listed for $domain"
  }
  set count [llength [dict get $ports_of $domain]]
  if {[llength $members] > $count * $max_length} {
    error "scan stitch: $domain has [llength $members] flops for $count chains of at most $max_length"
  }
  dict set chains_of $domain $count
}
dict for {domain indices} $ports_of {
  if {![dict exists $flops $domain]} {
    error "scan stitch: $domain is listed and clocks no scan flop"
  }
}

# ORDER BY LOCATION
# A domain is cut into upright strips of equal count, one chain each. A chain runs north through
# the west half of its strip and back south through the east half, snaking across the half at every
# step of the bin height, so both its ends lie near the south edge where the scan ports are.
set bin [dbu 20]
proc snake {members upward} {
  set rows {}
  foreach member $members {
    lassign $member inst x y
    dict lappend rows [expr {$y / $::bin}] $member
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

set sync_first [setting SCAN_SYNC_FIRST]
set chains {}
dict for {domain members} $flops {
  set count [dict get $chains_of $domain]
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [lrange $members $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]

    # A synchronizer's first stage must not drive the scan output, so it moves back from the end.
    set end [expr {[llength $order] - 1}]
    set k $end
    while {$k >= 0 && [regexp $sync_first [[lindex $order $k 0] getName]]} {
      incr k -1
    }
    if {$k < 0} {
      error "scan stitch: a chain of $domain holds only synchronizer first stages"
    }
    if {$k != $end} {
      set order [concat [lrange $order 0 [expr {$k - 1}]] [lrange $order [expr {$k + 1}] end] [list [lindex $order $k]]]
    }

    set centre [expr {([lindex $strip 0 1] + [lindex $strip end 1]) / 2}]
    lappend chains [list $centre $domain $order]
  }
}

# PORTS
# Each domain's chains take its listed port pairs west to east.
set assigned {}
foreach domain [dict keys $chains_of] {
  set own {}
  foreach chain $chains {
    if {[lindex $chain 1] eq $domain} {
      lappend own $chain
    }
  }
  foreach chain [lsort -real -index 0 $own] index [dict get $ports_of $domain] {
    lappend assigned [list $index $chain]
  }
}
set assigned [lsort -integer -index 0 $assigned]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Cells that only drove a scan output tied low in the RTL are removed once the output moves.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

set report [open [report_file 5_scan_chains.rpt] w]
set listing [open [setting FLOW_DIR]/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s %10s  %-12s %-12s %s" chain domain length wire_um scan_in scan_out last]
foreach entry $assigned {
  lassign $entry index chain
  lassign $chain centre domain order
  set in_name "[setting SCAN_IN_PORT]\[$index\]"
  set out_name "[setting SCAN_OUT_PORT]\[$index\]"

  set previous [port_net $in_name]
  set wire 0
  set last_xy {}
  puts $listing "chain $index $domain [llength $order] $in_name $out_name"
  foreach member $order {
    lassign $member inst x y
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$last_xy ne ""} {
      set wire [expr {$wire + abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]
    }
    set last_xy [list $x $y]
    puts $listing "  [$inst getName]"
  }

  set out [$block findBTerm $out_name]
  if {$out eq "NULL"} {
    error "scan stitch: the design has no port $out_name"
  }
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }

  set length [llength $order]
  if {$length > $max_length} {
    error "scan stitch: chain $index holds $length flops"
  }
  puts $report [format "%-6d %-8s %7d %10.0f  %-12s %-12s %s" $index $domain $length [um $wire] \
    $in_name $out_name [[lindex $order end 0] getName]]
}
close $listing
set lengths {}
foreach chain $chains {
  lappend lengths [llength [lindex $chain 2]]
}
puts $report "chains [llength $chains] longest [tcl::mathfunc::max {*}$lengths] shortest [tcl::mathfunc::min {*}$lengths]"
close $report
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

report_utilization 5_scan_stitch
save_stage 5_scan_stitch
