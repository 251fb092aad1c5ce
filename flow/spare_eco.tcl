source flow/common.tcl
source flow/cts_common.tcl
source flow/route_common.tcl

# METAL-ONLY ECO
# A patch connects spare cells into the routed layout. Every cell and every fill cell stays where it is;
# only the wires of the nets that the patch touches are taken away and routed again.
load_routing_stage 10_eco
set_layers
set block [ord::get_db_block]
set prefix [setting SPARE_PREFIX]
set variant [setting SPARE_ECO_DIR]
file mkdir $variant/reports

# PATCH
# Lines: 'net NAME' makes a net; 'connect INSTANCE PIN NET' moves a pin to a net. A design cell may
# only move an input pin, so that no driver of the released netlist changes.
proc patch_error {number text} {
  error "spare eco: [setting SPARE_ECO_PATCH] line $number: $text"
}

# A clock net of the design: a clock net, or one with a clock pin, that reaches any cell but a spare.
proc spare_clock_net {net} {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set design 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in [setting CLOCK_PINS] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {![string match [setting SPARE_PREFIX]* [[$iterm getInst] getName]]} {
      set design 1
    }
  }
  return [expr {!($clock && $design)}]
}

set handle [open [setting SPARE_ECO_PATCH]]
set lines [split [read $handle] "\n"]
close $handle

global_route -start_incremental

set touched {}
set spares {}
set moved 0
set number 0
foreach line $lines {
  incr number
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} {
        patch_error $number "'net' takes one name"
      }
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        patch_error $number "the net [lindex $words 1] exists"
      }
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      if {[llength $words] != 4} {
        patch_error $number "'connect' takes an instance, a pin and a net"
      }
      lassign [lrange $words 1 end] name pin net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        patch_error $number "no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        patch_error $number "$name has no pin $pin"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        patch_error $number "no net $net_name"
      }
      set spare [string match $prefix* $name]
      if {!$spare && ![$iterm isInputSignal]} {
        patch_error $number "$name/$pin is an output of a design cell"
      }
      # The clock tree stays as built: a patch may only change clock nets among a group's spare cells.
      foreach touched_net [list [$iterm getNet] $net] {
        if {$touched_net ne "NULL" && ![spare_clock_net $touched_net]} {
          patch_error $number "[$touched_net getName] is a clock net of the design"
        }
      }
      if {$spare} {
        dict set spares $name 1
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set held [$old isDoNotTouch]
        set inst_held [$inst isDoNotTouch]
        $old setDoNotTouch 0
        $inst setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        $inst setDoNotTouch $inst_held
      }
      set held [$net isDoNotTouch]
      set inst_held [$inst isDoNotTouch]
      $net setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $held
      $inst setDoNotTouch $inst_held
      dict set touched $net_name 1
      incr moved
    }
    default {
      patch_error $number "unknown command [lindex $words 0]"
    }
  }
}
if {$moved == 0} {
  error "spare eco: [setting SPARE_ECO_PATCH] moves no pin"
}

# WIRES
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "spare eco: [dict size $spares] spare cells, $moved pins moved, [dict size $touched] nets to route again"

# ROUTE
set markers $variant/reports/10_eco_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
  -top_routing_layer [setting MAX_ROUTING_LAYER] -droute_end_iter [setting DRT_END_ITERATION] -verbose 1 \
  {*}[optional DETAIL_ROUTE_ARGS]
set violations [route_markers $markers]
set antennas [check_antennas]
puts "spare eco: $violations router violations, $antennas nets over the antenna ratio"

write_db $variant/10_eco.odb
write_verilog -remove_cells [setting FILL_CELLS] $variant/10_eco.v

# A metal-only fix can add no diode and no cell, so a violation left here ends the stage.
if {$violations > 0 || $antennas > 0} {
  error "spare eco: $violations router violations and $antennas antenna nets are left"
}
