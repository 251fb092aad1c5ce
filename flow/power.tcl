source flow/common.tcl

load_stage 2_scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The trunk layers carry straps and no loose via pads: Metal4 under each TopMetal1 strap, Metal5 across
# the core, and the rails joined to Metal4 alone. The router tapers a trunk that steps beside a pad.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width [setting PDN_RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer Metal4 -width [setting PDN_M4_WIDTH] -pitch [setting PDN_TOP_PITCH] \
  -offset [setting PDN_TOP_OFFSET] -starts_with POWER
add_pdn_stripe -grid core -layer Metal5 -width [setting PDN_M5_WIDTH] -pitch [setting PDN_M5_PITCH] \
  -offset [setting PDN_M5_OFFSET] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width [setting PDN_TOP_WIDTH] -pitch [setting PDN_TOP_PITCH] \
  -offset [setting PDN_TOP_OFFSET] -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells [setting SRAM_MASTER] -halo [setting PDN_SRAM_HALO] \
  -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width [setting PDN_SRAM_WIDTH] -pitch [setting PDN_SRAM_PITCH] \
  -offset [setting PDN_SRAM_OFFSET] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# LOOSE PADS
# Where a Metal5 strap is cut out between two SRAMs of a row, the generator keeps the pads of its
# stacks to TopMetal1 alone. Those pads and their cuts go, as they join nothing below.
proc drop_loose_pads {net_name layer max_size} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set max [dbu $max_size]
  set pads {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box getDX] < $max && [$box getDY] < $max} { lappend pads $box }
    }
  }
  set cuts 0
  foreach pad $pads {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set on_layer 0
        foreach shape [$box getViaBoxes] {
          if {[[$shape getTechLayer] getName] eq $layer} { set on_layer 1 }
        }
        if {!$on_layer} continue
        if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] &&
            [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
          odb::dbSBox_destroy $box
          incr cuts
        }
      }
    }
    odb::dbSBox_destroy $pad
  }
  puts "power: $net_name: [llength $pads] loose $layer pads and $cuts cut stacks removed"
}
foreach net {VDD VSS} {
  drop_loose_pads $net Metal5 [setting PDN_LOOSE_PAD]
  drop_loose_pads $net Metal4 [setting PDN_LOOSE_PAD]
}

# No pad on a trunk layer stands alone: every cut's pad there lies inside a strap of its net on that layer, or over an SRAM,
# where it lands on the macro's own supply pin.
proc count_loose_cuts {net_name layers} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set straps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      foreach layer $layers {
        lappend straps [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set loose 0
  set least [dbu [setting PDN_LOOSE_PAD]]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
      if {[$box getDX] < $least && [$box getDY] < $least} {
        incr loose
      } else {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      foreach shape [$box getViaBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} continue
        set inside 0
        foreach strap $straps {
          lassign $strap strap_layer x0 y0 x1 y1
          if {$strap_layer eq $layer && [$shape xMin] >= $x0 && [$shape xMax] <= $x1 &&
              [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} { incr loose }
      }
    }
  }
  return $loose
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
  set loose [count_loose_cuts $net {Metal4 Metal5}]
  puts "power: $net: $loose pads on Metal4 or Metal5 outside a strap"
  if {$loose > 0} {
    error "power: $net has cut pads on the trunk layers outside its straps"
  }
}

save_stage 3_power
