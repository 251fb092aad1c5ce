source flow/common.tcl

load_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set twins {}
foreach pair [setting SCAN_TWINS] {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan swap: scan twin $scan is not in the libraries"
  }
  dict set twins $plain $master
}

set enable [$block findBTerm [setting SCAN_ENABLE_PORT]]
if {$enable eq "NULL"} {
  error "scan swap: the design has no port [setting SCAN_ENABLE_PORT]"
}
set enable_net [$enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block [setting SCAN_ENABLE_PORT]]
  $enable connect $enable_net
}

# The twins have two more pins, so each flop is rebuilt in its place under its own name. SCD loops
# back from the flop's own Q until the chains are stitched by location after global placement,
# which keeps every input driven and puts the real load on Q.
proc swap_flop {inst twin enable_net} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $enable_net
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}__q]
    $q connect $net
  }
  [$scan findITerm SCD] connect [$q getNet]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
}

set swapped 0
set kept 0
set flops {}
foreach inst [$block getInsts] {
  lappend flops $inst
}
foreach inst $flops {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    swap_flop $inst [dict get $twins $name] $enable_net
    incr swapped
  } elseif {$name in [setting SCAN_CELLS]} {
    incr kept
  } elseif {[$master isSequential] && ![$master isBlock]} {
    set exempt 0
    foreach pattern [setting SCAN_EXEMPT] {
      if {[string match $pattern $name]} {
        set exempt 1
      }
    }
    if {!$exempt} {
      error "scan swap: [$inst getName] ($name) is a flop without a scan twin"
    }
  }
}
puts "scan swap: $swapped flops swapped, $kept already scan flops"

report_utilization 2_scan_swap
save_stage 2_scan_swap
