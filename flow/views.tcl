source flow/common.tcl

set design [setting DESIGN_NAME]
set views_dir [setting VIEWS_DIR]
set work_dir $views_dir/work
set step [setting VIEWS_STEP]
file mkdir $work_dir

proc corner_libraries {corner} {
  return [setting VIEWS_LIB_[string toupper $corner]]
}

proc load_corner {corner} {
  set_thread_count [setting VIEWS_THREADS]
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db [setting VIEWS_DB]
  source [setting RC_TCL]
  set ::clock_tree_built [setting VIEWS_CLOCK_TREE]
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

switch $step {
  layout {
    # NETLIST AND ABSTRACT
    # Fill cells have no function and stay out of the netlist.
    read_db [setting VIEWS_DB]
    set fill [optional FILL_CELLS]
    if {$fill ne ""} {
      write_verilog -remove_cells $fill $views_dir/$design.v
    } else {
      write_verilog $views_dir/$design.v
    }
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }

  sdc {
    # CONSTRAINTS
    # The mode's constraints as the flow reads them, written out flat with the numbers that the
    # boundary helpers work out from the clock arrivals of this corner.
    set mode [setting VIEWS_MODE]
    set corner [setting VIEWS_CORNER]
    load_corner $corner
    read_sdc constraints/$mode.sdc
    write_sdc -digits 4 $work_dir/$design.$mode.$corner.sdc
  }

  model {
    # TIMING MODEL AND PARASITICS
    set corner [setting VIEWS_CORNER]
    load_corner $corner

    # write_timing_model counts the driving cell of the clock port into every arc, so the model is
    # written from the corner's functional constraints with every set_driving_cell line left out.
    set written [open $work_dir/$design.func.$corner.sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $written] "\n"] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    close $written
    if {$dropped == 0} {
      error "views: $work_dir/$design.func.$corner.sdc has no set_driving_cell line to leave out"
    }
    set model_sdc $work_dir/model.$corner.sdc
    set out [open $model_sdc w]
    puts $out [join $kept "\n"]
    close $out
    read_sdc $model_sdc
    puts "views: $dropped set_driving_cell lines left out of the model's constraints"

    # A routed database is extracted. A placed one only has estimates, which go to the same file
    # name so that the views can be tried before routing.
    set spef $views_dir/$design.$corner.spef
    if {[is_routed]} {
      extract_parasitics -ext_model_file [setting RCX_RULES]
      write_spef $spef
      read_spef $spef
      puts "views: parasitics extracted from the routing"
    } else {
      estimate_parasitics -placement -spef_file $spef
      puts "views: the database is not routed, parasitics estimated from the placement"
    }

    write_timing_model -library_name ${design}_$corner $views_dir/$design.$corner.lib
  }

  check {
    # CHECK
    # Every view exists and is not empty, the abstract has a pin for each port of the netlist, and
    # the corner's timing model is one cell of the design's name with exactly those ports. The model
    # is read alone, since a second library with the same cell would lend it the first one's pins.
    set corner [setting VIEWS_CORNER]
    set failures {}
    set files [list $views_dir/$design.v $views_dir/$design.lef]
    foreach mode [setting VIEWS_MODES] {
      lappend files $views_dir/$design.$mode.sdc
    }
    foreach name [setting VIEWS_CORNERS] {
      lappend files $views_dir/$design.$name.lib $views_dir/$design.$name.spef
    }
    foreach file $files {
      if {![file exists $file] || [file size $file] == 0} {
        lappend failures "$file is missing or empty"
      }
    }

    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
    read_verilog $views_dir/$design.v
    link_design $design
    set ports {}
    foreach port [get_ports *] {
      dict set ports [get_name $port] [get_property $port direction]
    }

    if {[file exists $views_dir/$design.lef]} {
      set lef [open $views_dir/$design.lef]
      set text [read $lef]
      close $lef
      set lef_pins {}
      foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {
        dict set lef_pins $name 1
      }
      dict for {name direction} $ports {
        if {![dict exists $lef_pins $name]} {
          lappend failures "$design.lef has no pin $name"
        }
      }
    }

    set lib $views_dir/$design.$corner.lib
    read_liberty $lib
    set cells [get_lib_cells -quiet ${design}_$corner/*]
    if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $design} {
      lappend failures "$lib holds [llength $cells] cells, not the one cell $design"
    } else {
      # The cell lists each bus and each of its bits, the design only the bits.
      set model_pins {}
      foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
        dict set model_pins [get_name $pin] [get_property $pin direction]
      }
      foreach name [dict keys $model_pins] {
        if {[llength [dict keys $model_pins "$name\\\[*"]]} {
          dict unset model_pins $name
        }
      }
      dict for {name direction} $ports {
        if {![dict exists $model_pins $name]} {
          lappend failures "$lib has no pin $name"
        } elseif {[dict get $model_pins $name] ne $direction} {
          lappend failures "$lib gives $name as [dict get $model_pins $name], the netlist as $direction"
        }
      }
      dict for {name direction} $model_pins {
        if {![dict exists $ports $name]} {
          lappend failures "$lib has a pin $name that the netlist lacks"
        }
      }
      puts "views: $lib has [dict size $model_pins] pins for [dict size $ports] ports"
    }

    if {[llength $failures]} {
      foreach failure [lrange $failures 0 19] {
        puts "views: $failure"
      }
      error "views: [llength $failures] faults in the views"
    }
    puts "views: every view is present, and the abstract and the $corner model match the [dict size $ports] ports"
  }

  default {
    error "views: no step $step"
  }
}
