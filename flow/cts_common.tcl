# REGIONS OF NEW CELLS
# New cells of the tree and of repair join the region that they stand in, the strips included. Every
# part of a band is an exclusive region, so the legalizer would otherwise push them out to the column.
proc adopt_tree_cells {} {
  adopt_new_cells
  adopt_cells_inside [lmap region [[ord::get_db_block] getRegions] { $region getName }]
}

# CELLS OF THE TREE
# CELLS OF THE TREE
proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in [setting CLOCK_GATE_CELLS]}]
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match [setting BUFFER_CELLS] $master] || [string match [setting INVERTER_CELLS] $master] || \
                [is_clock_gate $inst]}]
}

proc cell_output {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: clock gate [$gate getName] has no output"
}

# Index of the tap nearest to a cell.
proc nearest_tap {taps inst} {
  lassign [inst_centre $inst] x y
  set x [um $x]
  set y [um $y]
  set best 0
  set best_distance Inf
  set index 0
  foreach tap $taps {
    set distance [expr {abs($x - [dict get $tap x]) + abs($y - [dict get $tap y])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Name of the net that a cell made by insert_buffer drives.
proc output_net {buffer} {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  error "cts: [$inst getName] drives no net"
}

# CLOCK NETWORK
# Nets from a clock port down through buffers, inverters and clock gates. A leaf net reaches the clock
# pin of a register or an SRAM. Every other net of the network is trunk. Returns a dict of net name to
# {leaf registers}.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts: no clock port $port"
  }
  set found {}
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] ni [setting CLOCK_PINS]} {
          continue
        }
        set output [cell_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] in [setting CLOCK_PINS]} {
        incr registers
      }
    }
    dict set found [$net getName] [list [expr {$registers > 0}] $registers]
  }
  return $found
}

# Register and SRAM clock pins below a net of the tree.
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set output [cell_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] in [setting CLOCK_PINS]} {
        lappend sinks [iterm_name $iterm]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  if {[llength $pins] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# DELAY PADS
# Buffers in front of a cell's input delay everything below it. Each pad is placed at the cell.
proc add_pads {cell count} {
  set name [get_full_name $cell]
  set inst [[ord::get_db_block] findInst $name]
  lassign [inst_centre $inst] x y
  set pads {}
  unset_dont_touch $cell
  for {set i 0} {$i < $count} {incr i} {
    set pad [insert_buffer -buffer_cell [setting CTS_PAD_CELL] -load_pins [list [get_pins $name/A]] \
      -location [list [um $x] [um $y]] -buffer_name cts_pad -net_name cts_pad]
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $pad]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    lappend pads $pad
  }
  set_dont_touch $cell
  return $pads
}

# A net whose largest driver cannot hold the slew has a stray load far from the rest. One new buffer
# beside the late loads drives them, and another beside the driver feeds it, so that the long wire
# between them reaches no register and is routed as trunk.
proc split_far_loads {net limit} {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [iterm_name $iterm]] slew_max] > $limit} {
      lappend loads [get_pins [iterm_name $iterm]]
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set count [llength $loads]
  set far [insert_buffer -buffer_cell [setting CTS_SPLIT_CELL] -load_pins $loads \
    -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] -buffer_name cts_split -net_name cts_split]
  lassign [inst_centre [[$net getFirstOutput] getInst]] x y
  set near [insert_buffer -buffer_cell [setting CTS_SPLIT_CELL] -load_pins [list [get_pins [get_full_name $far]/A]] \
    -location [list [um $x] [um $y]] -buffer_name cts_split -net_name cts_split]
  foreach buffer [list $far $near] {
    [[ord::get_db_block] findNet [output_net $buffer]] setSigType CLOCK
  }
}

proc limit_clock_fanout {ports limit} {
  set block [ord::get_db_block]
  set nets 0
  set inserted 0
  foreach port $ports {
    foreach name [dict keys [clock_network $port]] {
      set net [$block findNet $name]
      set items {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [inst_centre [$iterm getInst]] x y
          lappend items [list $x $y [iterm_name $iterm]]
        }
      }
      if {[llength $items] <= $limit} {
        continue
      }
      incr nets
      while {[llength $items] > $limit} {
        set next {}
        foreach group [split_groups $items $limit] {
          set sum_x 0
          set sum_y 0
          set pins {}
          foreach item $group {
            lassign $item x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [get_pins $pin]
          }
          set x [expr {$sum_x / [llength $group]}]
          set y [expr {$sum_y / [llength $group]}]
          set buffer [insert_buffer -buffer_cell [setting CTS_FANOUT_CELL] -load_pins $pins \
            -location [list [um $x] [um $y]] -buffer_name cts_fanout -net_name cts_fanout]
          lappend next [list $x $y "[get_full_name $buffer]/A"]
          incr inserted
        }
        set items $next
      }
    }
  }
  puts "cts: $nets clock nets over the fanout limit, $inserted buffers below them"
}

# SPARE GATES
# Nets of the trees below the given nets down to the first clock gates: the free-running clock, leaf
# nets and the nets that feed clock gates alike, but none that reaches an SRAM.
proc ungated_tree_nets {names} {
  set block [ord::get_db_block]
  set found {}
  set pending [lmap name $names { $block findNet $name }]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set sram 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        if {![is_clock_gate $inst] && [[cell_output $inst] getNet] ne "NULL"} {
          lappend pending [[cell_output $inst] getNet]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        set sram 1
      }
    }
    dict set found [$net getName] [expr {!$sram}]
  }
  return [dict keys [dict filter $found value 1]]
}

# Each spare gate's clock pin joins the net of the free-running trees below the taps that has a pin
# nearest to it, among those with room under the fanout limit, as the design's clock gates hang from
# those trees, so that the gate sees the clock that the registers around it see and the tree gets
# neither a sink nor a net for it.
proc attach_spare_gates {iterms tap_nets limit} {
  set block [ord::get_db_block]
  set candidates {}
  foreach name [ungated_tree_nets $tap_nets] {
    set net [$block findNet $name]
    set loads 0
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [inst_centre [$iterm getInst]]
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads < $limit} {
      dict set candidates $name [list $loads $points]
    }
  }
  set farthest 0.0
  set total 0.0
  foreach iterm $iterms {
    if {[dict size $candidates] == 0} {
      error "cts: no net of the clock trees has room for the clock of [[$iterm getInst] getName]"
    }
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    set best_distance Inf
    dict for {name entry} $candidates {
      foreach point [lindex $entry 1] {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    $iterm connect [$block findNet $best]
    lassign [dict get $candidates $best] loads points
    incr loads
    lappend points [list $x $y]
    if {$loads >= $limit} {
      dict unset candidates $best
    } else {
      dict set candidates $best [list $loads $points]
    }
    set farthest [expr {max($farthest, [um $best_distance])}]
    set total [expr {$total + [um $best_distance]}]
  }
  puts [format "cts: %d spare gates on the clock trees, %.1f um from a pin of their net on average, %.1f um at most" \
    [llength $iterms] [expr {$total / max(1, [llength $iterms])}] $farthest]
}

# Every net of the clock networks is a clock net, so that estimates take the clock wire values for it.
proc mark_clock_nets {ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    foreach name [dict keys [clock_network $port]] {
      [$block findNet $name] setSigType CLOCK
    }
  }
}

# SLEW
# The tree builder holds the slew at the registers only where the rows have room, and not on its upper
# nets. The driver of every clock net whose slew passes its limit at a load (the leaf limit on nets that
# reach registers) is made larger, up to the largest of the tree's cells.
proc repair_clock_slew {ports trunk_limit leaf_limit} {
  set cells [setting CTS_BUFFERS]
  set block [ord::get_db_block]
  set resized 0
  foreach port $ports {
    dict for {name info} [clock_network $port] {
      set net [$block findNet $name]
      set limit [expr {[lindex $info 0] ? $leaf_limit : $trunk_limit}]
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
        }
      }
      set driver [$net getFirstOutput]
      if {$worst <= $limit || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set index [lsearch -exact $cells [[$inst getMaster] getName]]
      if {$index < 0} {
        continue
      }
      if {$index == [llength $cells] - 1} {
        split_far_loads $net $limit
        incr resized
        continue
      }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [$inst getName] [lindex $cells [expr {$index + 1}]]
      $inst setDoNotTouch $held
      incr resized
    }
  }
  return $resized
}

# The cells of the clock trees are also fixed in place, so that legalizing around new cells leaves the
# tree's wires as they were balanced.
proc hold_clock_trees {ports value} {
  set block [ord::get_db_block]
  set count 0
  foreach port $ports {
    foreach name [dict keys [clock_network $port]] {
      set net [$block findNet $name]
      $net setDoNotTouch $value
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_tree_cell [$driver getInst]] && \
            ![string match [setting SPARE_PREFIX]* [[$driver getInst] getName]]} {
        set inst [$driver getInst]
        $inst setDoNotTouch $value
        $inst setPlacementStatus [expr {$value ? "FIRM" : "PLACED"}]
      }
      incr count
    }
  }
  puts "clock trees: $count nets [expr {$value ? "held" : "released"}]"
}

# TRUNK RULES
# Every trunk net gets the grade's double-width rule. The layer range of the clock nets that reach no
# register is set once the tree is built.
proc apply_trunk_rules {ports} {
  global grade_trunk_rule grade_trunk_layers
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $grade_trunk_rule] eq "NULL"} {
    source [setting TRUNK_RULE_TCL]
  }
  set trunk 0
  set leaves 0
  foreach port $ports {
    dict for {name info} [clock_network $port] {
      if {[lindex $info 0]} {
        incr leaves
        [$block findNet $name] setNonDefaultRule NULL
      } else {
        assign_ndr -ndr $grade_trunk_rule -net $name
        incr trunk
      }
    }
  }
  puts "cts: $trunk trunk nets on $grade_trunk_rule, $leaves leaf nets on the default rule"
}

# SRAM CLOCK LEAD
# The flops around an SRAM capture its DOUT or launch its inputs.
proc sram_neighbours {sram} {
  set block [ord::get_db_block]
  set flops {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![is_tree_cell [$load getInst]] && [$load getInst] ne $sram} {
          dict set flops [[$load getInst] getName] 1
        }
      }
    }
  }
  set inputs [get_pins -quiet -of_objects [get_cells [$sram getName]] -filter "direction == input"]
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set flops $name 1
    }
  }
  return [dict keys $flops]
}

# Latest rising clock arrival at a pin in one corner. The pin property is the worst over all corners.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    error "cts: no rising arrival at $pin in $corner: $text"
  }
  return $arrival
}

proc report_sram_leads {channel corner} {
  set pin [setting SRAM_CLOCK_PIN]
  set least Inf
  set most -Inf
  puts $channel [format "%-44s %6s %8s %8s %8s %8s" "sram ($corner)" flops sram_ns mean_ns first_ns lead_ns]
  foreach sram [sram_instances] {
    set sram_arrival [clock_arrival [$sram getName]/$pin $corner]
    set arrivals {}
    foreach flop [sram_neighbours $sram] {
      foreach clock [setting CLOCK_PINS] {
        if {[llength [get_pins -quiet $flop/$clock]]} {
          lappend arrivals [clock_arrival $flop/$clock $corner]
        }
      }
    }
    if {[llength $arrivals] == 0} {
      error "cts: no flop found around [$sram getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set lead [expr {$mean - $sram_arrival}]
    set least [expr {min($least, $lead)}]
    set most [expr {max($most, $lead)}]
    puts $channel [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" [$sram getName] [llength $arrivals] $sram_arrival \
      $mean [tcl::mathfunc::min {*}$arrivals] $lead]
  }
  return [list $least $most]
}

# Worst slack of each SRAM's paths at both corners: read (clock to the DOUT capture), inputs, and
# the hold of the DOUT capture. The plan derives the lead range from these.
proc report_sram_slacks {stage} {
  set clock [setting SRAM_CLOCK_PIN]
  set channel [open [report_file ${stage}_sram_slack.rpt] w]
  set columns {read_slow read_fast in_setup_slow in_setup_fast in_hold_slow in_hold_fast out_hold_slow out_hold_fast}
  puts $channel [format "%-44s %14s %14s %14s %14s %14s %14s %14s %14s" sram {*}$columns]
  foreach sram [sram_instances] {
    set name [$sram getName]
    set clock_pin [get_pins $name/$clock]
    set inputs [get_pins -filter "direction == input && lib_pin_name != $clock" $name/*]
    set row {}
    foreach {through delay} {from max to max to min from min} {
      foreach corner {slow fast} {
        set target [expr {$through eq "from" ? $clock_pin : $inputs}]
        set paths [find_timing_paths -$through $target -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $paths]} {
          lappend row [format %.3f [get_property [lindex $paths 0] slack]]
        } else {
          lappend row none
        }
      }
    }
    lassign $row read_slow read_fast in_setup_slow in_setup_fast in_hold_slow in_hold_fast out_hold_slow out_hold_fast
    puts $channel [format "%-44s %14s %14s %14s %14s %14s %14s %14s %14s" $name $read_slow $read_fast \
      $in_setup_slow $in_setup_fast $in_hold_slow $in_hold_fast $out_hold_slow $out_hold_fast]
  }
  close $channel
}

# The lead of every SRAM at the slow corner must lie within SRAM_CLOCK_LEAD_RANGE.
proc check_sram_lead_range {} {
  set null [open /dev/null w]
  lassign [report_sram_leads $null slow] least most
  close $null
  lassign [setting SRAM_CLOCK_LEAD_RANGE] low high
  if {$least < $low || $most > $high} {
    error [format "cts: SRAM clock lead %.3f to %.3f ns at the slow corner, outside %.2f to %.2f ns" $least $most $low $high]
  }
  puts [format "cts: SRAM clock lead %.3f to %.3f ns, within %.2f to %.2f ns at the slow corner" $least $most $low $high]
}

# Largest slews on the pins of the clock networks, the clock ports included, worst first.
proc worst_clock_slews {ports count} {
  set slews {}
  set block [ord::get_db_block]
  foreach port $ports {
    foreach name [dict keys [clock_network $port]] {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        lappend slews [list [iterm_name $iterm] [get_property [get_pins [iterm_name $iterm]] slew_max]]
      }
      foreach bterm [$net getBTerms] {
        lappend slews [list [$bterm getName] [get_property [sta::find_pin [$bterm getName]] slew_max]]
      }
    }
  }
  return [lrange [lsort -real -decreasing -index 1 $slews] 0 [expr {$count - 1}]]
}

# Spread of the clock arrival over the flops alone, without the SRAMs' designed lead and the gates.
proc flop_latency {corner} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "lib_pin_name == CLK"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [setting CLOCK_GATE_CELLS]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted end] $count \
    [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count - 1 - $count / 100}]]]
}

# Clock arrival at every register of one clock at one corner, clock gates aside: least, 1st percentile,
# mean, 99th percentile, most and count. report_clock_skew reads the skew between a register and its
# clock gate, so the spread over the registers is taken pin by pin.
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "lib_pin_name == CLK"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in [setting CLOCK_GATE_CELLS]} {
      continue
    }
    lappend arrivals [clock_arrival [get_full_name $pin] $corner]
  }
  set count [llength $arrivals]
  if {$count == 0} {
    error "clock report: no register on $clock"
  }
  set sorted [lsort -real $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] [expr {[tcl::mathop::+ {*}$sorted] / $count}] \
    [lindex $sorted [expr {$count - 1 - $count / 100}]] [lindex $sorted end] $count]
}

proc report_register_arrivals {stage} {
  set channel [open [report_file ${stage}_arrival.rpt] w]
  puts $channel [format "%-9s %-5s %7s %7s %7s %7s %7s %7s %7s" clock corner least 1st_pct mean 99th_pct most spread registers]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach corner {slow fast} {
      lassign [register_arrivals $clock $corner] least low mean high most count
      puts $channel [format "%-9s %-5s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7d" $clock $corner $least $low $mean $high \
        $most [expr {$most - $least}] $count]
      puts [format "clock: %s at the %s corner arrives %.3f to %.3f ns at %d registers, spread %.3f (%.3f from 1st to 99th percentile)" \
        $clock $corner $least $most $count [expr {$most - $least}] [expr {$high - $low}]]
    }
  }
  close $channel
}

# TREE REPORT
proc report_tree {stage} {
  set ports [list [setting CORE_CLOCK_PORT] [setting APB_CLOCK_PORT]]
  set channel [open [report_file ${stage}_clock.rpt] w]
  foreach corner {slow fast} {
    with_output_to_variable text { report_clock_latency -scenes $corner -digits 3 }
    puts $channel "LATENCY ($corner)\n$text"
    with_output_to_variable text { report_clock_skew -scenes $corner -digits 3 }
    puts $channel "SKEW ($corner)\n$text"
    lassign [report_sram_leads $channel $corner] least most
    puts $channel ""
    puts [format "cts: SRAM clock lead at the %s corner %.3f to %.3f ns" $corner $least $most]
  }
  lassign [flop_latency slow] least mean most count low high
  puts $channel [format "flop clock arrival, slow corner: %.3f to %.3f ns, mean %.3f, spread %.3f, %d flops" \
    $least $most $mean [expr {$most - $least}] $count]
  puts $channel [format "flop clock arrival, slow corner, 1st to 99th percentile: %.3f to %.3f ns, spread %.3f" \
    $low $high [expr {$high - $low}]]
  puts [format "cts: flop clock arrival %.3f to %.3f ns (1st to 99th percentile %.3f to %.3f), mean %.3f at the slow corner" \
    $least $most $low $high $mean]
  set leaf 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == CLK"] {
    set leaf [expr {max($leaf, [get_property $pin slew_max])}]
  }
  puts $channel [format "worst slew at a register clock pin, slow corner: %.3f ns" $leaf]
  puts [format "cts: worst slew at a register clock pin %.3f ns at the slow corner" $leaf]
  puts $channel "\nWORST CLOCK TRANSITIONS (slow)"
  set worst [worst_clock_slews $ports 20]
  foreach row $worst {
    puts $channel [format "%8.3f %s" [lindex $row 1] [lindex $row 0]]
  }
  puts [format "cts: worst clock transition %.3f ns at %s" [lindex $worst 0 1] [lindex $worst 0 0]]
  source [setting GRADE_TCL]
  puts $channel [format "\nworst clock transition %.3f ns, grade limit %.2f ns" [lindex $worst 0 1] $grade_max_transition_clock]
  close $channel
}

# TIMING REPORT
proc report_stage_timing {stage} {
  set summary [open [report_file ${stage}_summary.rpt] w]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set worst [worst_slack -$delay -scene $corner]
      set total [total_negative_slack -$delay -scene $corner]
      puts $summary [format "%s_wns_%s %.3f\n%s_tns_%s %.3f" $kind $corner $worst $kind $corner $total]
      puts [format "timing: %s at the %s corner, worst %.3f ns, total %.3f ns" $kind $corner $worst $total]
    }
    set inputs [get_pins -of_objects [get_cells -filter "ref_name == [setting SRAM_MASTER]" *] -filter "direction == input"]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -to $inputs -path_delay $delay -scene $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        error "cts: no path into the SRAMs at the $corner corner"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $summary [format "sram_input_%s_%s %.3f" $kind $corner $slack]
      puts [format "timing: SRAM input %s at the %s corner, worst %.3f ns" $kind $corner $slack]
    }
    report_check_types -scene $corner -max_slew -max_capacitance -max_fanout -violators \
      > [report_file ${stage}_${corner}_electrical.rpt]
    report_checks -scene $corner -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > [report_file ${stage}_${corner}_setup.rpt]
    report_checks -scene $corner -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 > [report_file ${stage}_${corner}_hold.rpt]
  }
  close $summary
}
