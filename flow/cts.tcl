source flow/common.tcl
source flow/cts_common.tcl

# SESSION
set_thread_count [setting NUM_CORES]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [setting CTS_[string toupper $corner]_LIB_FILES] {
    read_liberty -corner $corner $lib
  }
}
read_db [setting FLOW_DIR]/6_detail_place.odb
read_constraints

set block [ord::get_db_block]
set placed_count [llength [$block getInsts]]

# SINKS
# The placed netlist has no clock buffers yet, so each clock port drives its sinks directly.
set core_net [[$block findBTerm [setting CORE_CLOCK_PORT]] getNet]
set gates {}
set registers {}
set srams {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[is_tree_cell $inst]} {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } else {
      error "cts: [setting CORE_CLOCK_PORT] already drives the buffer [$inst getName]"
    }
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
  } else {
    lappend registers $iterm
  }
}
puts "cts: [setting CORE_CLOCK_PORT] drives [llength $registers] registers, [llength $gates] clock gates and [llength $srams] SRAMs"

# TRUNK PLAN
# Every place comes from the floorplan's geometry: the column, the bands and the SRAM pin edges.
set geometry [floorplan_geometry]
lassign [dict get $geometry column] column_x0 column_y0 column_x1 column_y1
set spine_x [expr {$column_x1 - [setting CTS_SPINE_INSET]}]
set root_x [expr {($column_x0 + $column_x1) / 2}]
set root_y [expr {($column_y0 + $column_y1) / 2}]

set ribs {}
foreach band [dict get $geometry bands] {
  lassign $band name x0 y0 x1 y1
  lappend ribs [dict create name $name y [expr {($y0 + $y1) / 2}] from $spine_x to $x1 \
    taps [setting CTS_BAND_TAPS] low $y0 high $y1]
}
set rib_count [setting CTS_COLUMN_RIBS]
set pitch [expr {($column_y1 - $column_y0) / $rib_count}]
for {set i 0} {$i < $rib_count} {incr i} {
  lappend ribs [dict create name C[expr {$i + 1}] y [expr {$column_y0 + ($i + 0.5) * $pitch}] \
    from $spine_x to $column_x0 taps [setting CTS_COLUMN_TAPS]]
}

set taps {}
foreach rib $ribs {
  set count [dict get $rib taps]
  set from [dict get $rib from]
  set step [expr {([dict get $rib to] - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend taps [dict create rib [dict get $rib name] x [expr {$from + ($i + 0.5) * $step}] \
      y [dict get $rib y] pins {}]
  }
}

# GATE COPIES
# The tracker's gates each clocked registers over a millimetre or more, and their gated trees then
# arrived up to 0.5 ns apart on global routes, which cost thousands of hold cells on the scan data,
# and ran most of the clock wire above the leaves. A gate gets a copy for each tap that is the nearest
# to some of its registers, and for each further group of registers there. Each copy stands at the
# centre of its registers.
proc copy_gate {gate taps group_size} {
  set block [ord::get_db_block]
  set gate_net [[cell_output $gate] getNet]
  set by_tap {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isOutputSignal]} {
      dict lappend by_tap [nearest_tap $taps [$iterm getInst]] [list {*}[inst_centre [$iterm getInst]] $iterm]
    }
  }
  set groups {}
  foreach items [dict values $by_tap] {
    lappend groups {*}[split_groups $items $group_size]
  }
  set copies {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    # A fixed gate, a spare one, stays where it is.
    if {$index == 0} {
      if {[$gate getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $gate setLocation $x $y
      }
      incr index
      continue
    }
    set name "[$gate getName]_copy$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType [$gate_net getSigType]
    [$copy findITerm [[[cell_output $gate] getMTerm] getName]] connect $copy_net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $copy
    }
    lappend copies $copy
    incr index
  }
  return $copies
}

# Entry gates that hang from an upper gate are copied first. The upper gate then gets one copy for
# each tap near its entry gates and registers, and a gated tree behind each, so that between its
# openings no entry gate sees a clock.
set entry_gates {}
set upper_gates {}
foreach gate $gates {
  foreach iterm [[[cell_output $gate] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_tree_cell $inst]} {
      if {![is_clock_gate $inst]} {
        error "cts: clock gate [$gate getName] already drives the buffer [$inst getName]"
      }
      foreach lower [[[cell_output $inst] getNet] getITerms] {
        if {![$lower isOutputSignal] && [is_tree_cell [$lower getInst]]} {
          error "cts: [[$lower getInst] getName] is more than two gates below the clock port"
        }
      }
      lappend entry_gates $inst
      if {$gate ni $upper_gates} {
        lappend upper_gates $gate
      }
    }
  }
}
set entry_copies {}
foreach gate $entry_gates {
  lappend entry_copies {*}[copy_gate $gate $taps [setting CTS_GATE_COPY_GROUP]]
}
set copies {}
foreach gate $gates {
  if {$gate in $upper_gates} {
    lappend copies {*}[copy_gate $gate $taps [setting CTS_UPPER_GATE_GROUP]]
  } else {
    lappend copies {*}[copy_gate $gate $taps [setting CTS_GATE_COPY_GROUP]]
  }
}
lappend entry_gates {*}$entry_copies
lappend gates {*}$copies
global_connect
puts "cts: [llength $copies] clock gate copies, [llength $gates] gates from the clock, [llength $upper_gates] of\
  them upper gates over [llength $entry_gates] entry gates with [llength $entry_copies] copies"

# GATE BUFFERS
# A gate drives one buffer, and the tree builder grows the gated tree from that buffer's net.
proc buffer_gates {gates} {
  set nets {}
  foreach gate $gates {
    set output [cell_output $gate]
    lassign [inst_centre $gate] x y
    set buffer [insert_buffer -net [[$output getNet] getName] -buffer_cell [setting CTS_GATE_CELL] \
      -location [list [um $x] [um $y]] -buffer_name cts_gate -net_name cts_gate]
    lappend nets [output_net $buffer]
  }
  return $nets
}
set entry_nets [buffer_gates $entry_gates]
# A spare gate clocks its two spare flops beside it directly, and gets neither buffer nor tree.
set buffered_gates {}
foreach gate $gates {
  if {![string match [setting SPARE_PREFIX]* [$gate getName]]} {
    lappend buffered_gates $gate
  }
}
set gated_nets [buffer_gates $buffered_gates]

# A spare gate's clock leaves the tree until it is built: as a sink of a tap, the tree builder gathered
# the spare gates, a grid pitch apart, on leaf nets of their own that reached no register, and so were
# routed as trunk (42 such nets in run sp-3). It then joins a net of the tree beside it.
set spare_clocks {}
foreach gate $gates {
  if {[string match [setting SPARE_PREFIX]* [$gate getName]]} {
    set iterm [$gate findITerm CLK]
    $iterm disconnect
    lappend spare_clocks $iterm
  }
}

# Each register and gate goes to its nearest tap.
foreach iterm [concat $registers [lmap gate $buffered_gates { $gate findITerm CLK }]] {
  set best [nearest_tap $taps [$iterm getInst]]
  set tap [lindex $taps $best]
  dict lappend tap pins [sta::find_pin [iterm_name $iterm]]
  lset taps $best $tap
}

# TAPS
set tap_nets {}
set tap_cells {}
set trunk_cells {}
set rib_loads {}
foreach tap $taps {
  if {[llength [dict get $tap pins]] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell [setting CTS_TAP_CELL] -load_pins [dict get $tap pins] \
    -location [list [dict get $tap x] [dict get $tap y]] -buffer_name cts_tap -net_name cts_tap]
  lappend tap_nets [output_net $buffer]
  lappend tap_cells $buffer
  lappend trunk_cells $buffer
  dict lappend rib_loads [dict get $tap rib] [list [get_pins [get_full_name $buffer]/A] [dict get $tap x]]
}

# SRAM DRIVERS
# Each SRAM clock pin is driven from its band's rib, high in the tree, so that it leads the flops
# around it by the designed skew.
set offset [setting CTS_SRAM_OFFSET]
set sram_cells {}
foreach iterm $srams {
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set home ""
  foreach rib $ribs {
    if {[dict exists $rib low] && $y >= [dict get $rib low] - 1 && $y <= [dict get $rib high] + 1} {
      set home $rib
    }
  }
  if {$home eq ""} {
    error "cts: the clock pin of [[$iterm getInst] getName] faces no band"
  }
  set y [expr {$y < [dict get $home y] ? $y + $offset : $y - $offset}]
  set buffer [insert_buffer -buffer_cell [setting CTS_SRAM_CELL] -load_pins [list [sta::find_pin [iterm_name $iterm]]] \
    -location [list $x $y] -buffer_name cts_sram -net_name cts_sram]
  lappend trunk_cells $buffer
  lappend sram_cells $buffer
  dict lappend rib_loads [dict get $home name] [list [get_pins [get_full_name $buffer]/A] $x]
}

# RIBS AND ROOT
# Each rib is cut into sections along its length. The driver of the first sits at the spine and that
# of each further section at its start, fed from the section before, so that no net carries a whole rib.
proc check_fanout {what loads} {
  if {[llength $loads] > [setting FANOUT_LIMIT]} {
    error "cts: $what would drive [llength $loads] cells"
  }
}

set sections [setting CTS_RIB_SECTIONS]
set spine_loads {}
foreach rib $ribs {
  set name [dict get $rib name]
  if {![dict exists $rib_loads $name]} {
    continue
  }
  set from [dict get $rib from]
  set length [expr {([dict get $rib to] - $from) / $sections}]
  set next {}
  for {set section [expr {$sections - 1}]} {$section >= 0} {incr section -1} {
    set loads $next
    foreach load [dict get $rib_loads $name] {
      lassign $load pin x
      if {min($sections - 1, int(($x - $from) / $length)) == $section} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    check_fanout "section $section of rib $name" $loads
    set buffer [insert_buffer -buffer_cell [setting CTS_RIB_CELL] -load_pins $loads \
      -location [list [expr {$from + $section * $length}] [dict get $rib y]] -buffer_name cts_rib -net_name cts_rib]
    lappend trunk_cells $buffer
    set next [list [get_pins [get_full_name $buffer]/A]]
  }
  set side [expr {abs([dict get $rib y] - $root_y) < 1 ? "middle" : ([dict get $rib y] > $root_y ? "north" : "south")}]
  dict lappend spine_loads $side {*}$next
}

# The spine has a driver for its north and south halves and one for the ribs at its middle, all at the
# junction with the root's net, so that neither the root's net nor a spine net runs the column's height.
set root_loads {}
dict for {side loads} $spine_loads {
  check_fanout "the $side spine" $loads
  set buffer [insert_buffer -buffer_cell [setting CTS_SPINE_CELL] -load_pins $loads \
    -location [list $spine_x $root_y] -buffer_name cts_spine -net_name cts_spine]
  lappend trunk_cells $buffer
  lappend root_loads [get_pins [get_full_name $buffer]/A]
}
set root [insert_buffer -buffer_cell [setting CTS_ROOT_CELL] -load_pins $root_loads \
  -location [list $root_x $root_y] -buffer_name cts_root -net_name cts_root]
lappend trunk_cells $root
puts "cts: root, [llength $root_loads] spine drivers, [dict size $rib_loads] ribs, [llength $tap_nets] taps, [llength $srams] SRAM drivers"

# APB ROOT
# One buffer straight north of the south pin, just inside the core, so that the trunk from the pin is a
# single Metal4 wire. Placed at the registers' centre, it took a run of 280 um along the die edge.
set apb_port [$block findBTerm [setting APB_CLOCK_PORT]]
set apb_net [$apb_port getNet]
set apb_pin [$apb_port getBBox]
set apb_x [um [expr {([$apb_pin xMin] + [$apb_pin xMax]) / 2}]]
set apb_y [expr {[um [[$block getCoreArea] yMin]] + [setting CTS_APB_ROOT_INSET]}]
set apb_root [insert_buffer -net [$apb_net getName] -buffer_cell [setting CTS_TAP_CELL] \
  -location [list $apb_x $apb_y] -buffer_name cts_apb -net_name cts_apb]
lappend trunk_cells $apb_root
set apb_nets [list [output_net $apb_root]]

# LEGALIZE
adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]

# TREE
# Clock wires are estimated as trunk. The gated trees are built from the bottom up, so that each tree
# is balanced against the time behind the gates that it drives.
set_clock_wire_rc
set tree_args [list -buf_list [setting CTS_BUFFERS] -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
  -apply_ndr none {*}[optional CLOCK_TREE_ARGS]]
if {[llength $entry_nets]} {
  clock_tree_synthesis -clk_nets $entry_nets {*}$tree_args
}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args
clock_tree_synthesis -clk_nets [concat $tap_nets $apb_nets] {*}$tree_args

adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
estimate_parasitics -placement

# FANOUT
# The tree builder keeps the fanout limit at its leaves but may hang all of them on the net it was given,
# or build nothing on a small one. Such nets get a tree by location below them.
set clock_ports [list [setting CORE_CLOCK_PORT] [setting APB_CLOCK_PORT]]
limit_clock_fanout $clock_ports [setting FANOUT_LIMIT]
if {[llength $spare_clocks]} {
  attach_spare_gates $spare_clocks $tap_nets [setting FANOUT_LIMIT]
}
mark_clock_nets $clock_ports
adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]

# CLOCK SLEW
# With the trunk layers set for the clock nets that reach no register, estimates take the trunk's wire
# values for those and the signal values for the leaf nets, as they will be routed.
source [setting GRADE_TCL]
set_routing_layers -clock [join $grade_trunk_layers -]
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set resized [repair_clock_slew $clock_ports [setting CTS_CLOCK_SLEW] [setting CTS_LEAF_SLEW]]
  mark_clock_nets $clock_ports
  puts "cts: slew round $round repaired $resized clock nets"
  estimate_parasitics -placement
  if {$resized == 0} {
    break
  }
}
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
estimate_parasitics -placement

# BALANCE
# Each tap's tree is balanced in itself, but the taps differ by their gated trees and by their place
# on the trunk. Pads in front of the early taps bring every tap's mean arrival up to the latest one.
# The first pad measures the delay of one.
set tap_sinks {}
foreach cell $tap_cells {
  dict set tap_sinks $cell [tree_sinks [$block findNet [output_net $cell]]]
}
proc tap_arrivals {tap_sinks} {
  set arrivals {}
  dict for {cell sinks} $tap_sinks {
    dict set arrivals $cell [mean_arrival $sinks]
  }
  return $arrivals
}
set arrivals [tap_arrivals $tap_sinks]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set first [lindex [lsort -stride 2 -index 1 -real $arrivals] 0]
set before [dict get $arrivals $first]
lappend trunk_cells {*}[add_pads $first 1]
estimate_parasitics -placement
set pad_delay [expr {[mean_arrival [dict get $tap_sinks $first]] - $before}]
puts [format "cts: taps arrive %.3f to %.3f ns, one pad adds %.3f ns" $before $target $pad_delay]

# Pads can only delay, so the flops wait for the latest SRAM clock plus the lead where that is later.
set lead [setting SRAM_CLOCK_LEAD]
proc sram_flop_pins {cell} {
  set pin [lindex [tree_sinks [[ord::get_db_block] findNet [output_net $cell]]] 0]
  set sram [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  set flops [lmap flop [sram_neighbours $sram] {
    expr {[llength [get_pins -quiet $flop/CLK]] ? "$flop/CLK" : [continue]}
  }]
  return [list $pin $flops]
}
foreach cell $sram_cells {
  lassign [sram_flop_pins $cell] pin flops
  set target [expr {max($target, [mean_arrival [list $pin]] + $lead)}]
}

for {set round 0} {$round < 2} {incr round} {
  set arrivals [tap_arrivals $tap_sinks]
  set added 0
  dict for {cell arrival} $arrivals {
    set count [expr {int(round(($target - $arrival) / $pad_delay))}]
    if {$count > 0} {
      lappend trunk_cells {*}[add_pads $cell $count]
      incr added $count
    }
  }
  estimate_parasitics -placement
  puts "cts: balance round $round added $added pads"
}

# SRAM LEAD
# Each SRAM driver is padded so that its clock pin arrives the designed lead before the flops around it.
foreach cell $sram_cells {
  lassign [sram_flop_pins $cell] pin flops
  set count [expr {int(round(([mean_arrival $flops] - $lead - [mean_arrival [list $pin]]) / $pad_delay))}]
  if {$count > 0} {
    lappend trunk_cells {*}[add_pads $cell $count]
  }
}
foreach cell $trunk_cells {
  set_dont_touch $cell
}
adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
estimate_parasitics -placement

# A second look once the pads are legal: an SRAM clock that still leads by more than the target
# gets another pad.
foreach cell $sram_cells {
  lassign [sram_flop_pins $cell] pin flops
  set count [expr {int(round(([mean_arrival $flops] - $lead - [mean_arrival [list $pin]]) / $pad_delay))}]
  if {$count > 0} {
    set pads [add_pads $cell $count]
    lappend trunk_cells {*}$pads
    foreach pad $pads {
      set_dont_touch $pad
    }
  }
}
adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
mark_clock_nets $clock_ports
estimate_parasitics -placement
report_tree 7_cts_tree

# TRUNK RULES
apply_trunk_rules $clock_ports
save_stage 7_cts_tree

set tree_count [llength [$block getInsts]]

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival once the tree is built, so the constraints are
# read again. They reset the wire values.
set ::clock_tree_built 1
read_constraints
set_clock_wire_rc
estimate_parasitics -placement
report_stage_timing 7_cts_tree

# REPAIR
# The clock trees are held out of every repair, which would otherwise size and move their leaves for
# skew. The reset and scan enable trees are held out of setup repair, as at placement.
hold_clock_trees $clock_ports 1
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
  {*}[optional REPAIR_DESIGN_ARGS]
hold_control_trees 1
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN] -skip_buffering -skip_buffer_removal
hold_control_trees 0

# The SRAM inputs need the larger hold margin. A larger hold uncertainty on the SRAM clock pins gives
# it to them alone for the repair. Reading the constraints again would not remove it.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == [setting SRAM_MASTER]" *] \
  -filter "lib_pin_name == [setting SRAM_CLOCK_PIN]"]
set_clock_uncertainty -hold [expr {[setting CTS_HOLD_UNCERTAINTY] + [setting HOLD_SLACK_MARGIN]}] $sram_clocks
unset_dont_use [setting CTS_HOLD_CELLS]
repair_timing -hold -hold_margin [setting CTS_HOLD_MARGIN]
unset_clock_uncertainty -hold $sram_clocks
set_dont_use [setting CTS_HOLD_CELLS]

adopt_tree_cells
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
improve_placement
check_placement -verbose
hold_clock_trees $clock_ports 0

# Legalizing around the repair cells moves registers away from their leaf drivers, so the clock slew
# is repaired once more on the final placement.
estimate_parasitics -placement
for {set round 0} {$round < 4} {incr round} {
  set resized [repair_clock_slew $clock_ports [setting CTS_CLOCK_SLEW] [setting CTS_LEAF_SLEW]]
  puts "cts: final slew round $round repaired $resized clock nets"
  if {$resized == 0} {
    break
  }
  mark_clock_nets $clock_ports
  adopt_tree_cells
  detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
  estimate_parasitics -placement
}
check_placement -verbose
apply_trunk_rules $clock_ports

# REPORTS
estimate_parasitics -placement
report_tree 7_cts

check_sram_lead_range
report_stage_timing 7_cts
foreach cell $trunk_cells {
  unset_dont_touch $cell
}
set cells [open [report_file 7_cts_cells.rpt] w]
puts $cells [format "placed %d\nclock trees %d\nrepair %d\ntotal %d" $placed_count \
  [expr {$tree_count - $placed_count}] [expr {[llength [$block getInsts]] - $tree_count}] [llength [$block getInsts]]]
close $cells
puts "cts: [expr {$tree_count - $placed_count}] cells in the clock trees, [expr {[llength [$block getInsts]] - $tree_count}] from repair"
report_utilization 7_cts
save_stage 7_cts 1
