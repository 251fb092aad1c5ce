source flow/common.tcl
source flow/route_common.tcl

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
  set ::clock_tree_built 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Clock of every port that a written SDC gives a delay, as {input|output port clock}.
proc port_clocks {sdc} {
  set found {}
  foreach line [split [read_text $sdc] "\n"] {
    if {![regexp {^set_(input|output)_delay\s} $line -> direction]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] || \
        ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> port]} {
      error "views: cannot read the delay in $sdc: $line"
    }
    dict set found "$direction $port" $clock
  }
  if {[dict size $found] == 0} {
    error "views: $sdc gives no port a delay"
  }
  return [lmap {key clock} $found { list {*}$key $clock }]
}

# Zero delays at every port against the clock of its budget, without reference pins, so that port
# paths of the flat block and of the model start and end at the clock port alike.
proc port_delays_at_zero {sdc} {
  set lines {}
  foreach entry [port_clocks $sdc] {
    lassign $entry direction port clock
    lappend lines "set_${direction}_delay 0 -clock \[get_clocks \{$clock\}\] \[get_ports \{$port\}\]"
  }
  return [join $lines "\n"]
}

# Worst setup and hold slack through every port that has a delay.
proc port_slacks {sdc} {
  set rows {}
  foreach entry [port_clocks $sdc] {
    lassign $entry direction port clock
    set object [get_ports $port]
    lappend rows [list $port $direction $clock [get_property $object slack_max] [get_property $object slack_min]]
  }
  return $rows
}

switch $step {
  layout {
    # NETLIST
    # Fill cells have no function and stay out of the netlist, which is also the scan netlist.
    read_db [setting VIEWS_DB]
    set block [ord::get_db_block]
    set fill [optional FILL_CELLS]
    if {$fill ne ""} {
      write_verilog -remove_cells $fill $views_dir/$design.v
    } else {
      write_verilog $views_dir/$design.v
    }

    # ABSTRACT
    # The abstract gives antenna figures only for pins whose net reaches a cell. The others get them
    # here from the cells' LEF views: gate area of the inputs and diffusion area of the drivers and
    # diodes on the pin's net, and the pin's own metal.
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
    set lines {}
    set pin {}
    set filled 0
    foreach line [split [string trimright [read_text $work_dir/abstract.lef] "\n"] "\n"] {
      if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin [list $line]
        continue
      }
      if {[llength $pin] == 0} {
        lappend lines $line
        continue
      }
      lappend pin $line
      if {![regexp {^  END } $line]} {
        continue
      }
      set text [join $pin "\n"]
      if {[string match "*USE SIGNAL ;*" $text] && ![regexp {ANTENNA(GATE|DIFF)AREA} $text]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "views: the abstract has a pin $name that the database lacks"
        }
        set gate 0.0
        set diffusion 0.0
        set net [$bterm getNet]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            foreach pair [$mterm getDiffArea] {
              set diffusion [expr {$diffusion + [lindex $pair 0]}]
            }
            if {[$mterm hasDefaultAntennaModel]} {
              foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $pair 0]}]
              }
            }
          }
        }
        set metal {}
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {![dict exists $metal $layer]} {
              dict set metal $layer 0.0
            }
            dict set metal $layer [expr {[dict get $metal $layer] + [um [$box getDX]] * [um [$box getDY]]}]
          }
        }
        set added {}
        dict for {layer area} $metal {
          lappend added [format "    ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" $area $layer]
        }
        set layer [lindex [dict keys $metal] 0]
        lappend added [format "    ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion $layer]
        lappend added "    ANTENNAMODEL OXIDE1 ;"
        lappend added [format "    ANTENNAGATEAREA %.6f LAYER %s ;" $gate $layer]
        set at [lsearch -exact $pin "    USE SIGNAL ;"]
        set pin [linsert $pin [expr {$at + 1}] {*}$added]
        incr filled
      }
      lappend lines {*}$pin
      set pin {}
    }
    write_text $views_dir/$design.lef "[join $lines "\n"]\n"
    puts "views: antenna figures added to $filled pins that the abstract left without them"

    # PARASITICS
    # One extraction, as the flow's last stage makes it with the kit's cut resistance, and a copy for
    # each corner with the capacitance scaled as sign-off scales it. The resistance is in the units of
    # the libraries, so they are read first.
    foreach lib [corner_libraries slow] {
      read_liberty $lib
    }
    foreach {layer ohms} [setting CUT_RESISTANCE] {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting RCX_RULES] {*}[optional EXTRACT_ARGS]
    write_spef $work_dir/$design.spef
    foreach corner [setting VIEWS_CORNERS] {
      scale_spef_capacitance $work_dir/$design.spef $views_dir/$design.$corner.spef [corner_cap_scale $corner]
      puts "views: $design.$corner.spef with capacitance scaled by [corner_cap_scale $corner]"
    }
  }

  sdc {
    # CONSTRAINTS
    # The mode's constraints as the flow reads them, written out flat with the numbers that the
    # boundary helpers work out from the clock arrivals of this corner.
    set mode [setting VIEWS_MODE]
    set corner [setting VIEWS_CORNER]
    load_corner $corner
    read_spef $views_dir/$design.$corner.spef
    read_sdc constraints/$mode.sdc
    write_sdc -digits 4 $work_dir/$design.$mode.$corner.sdc
  }

  model {
    # TIMING MODEL
    set corner [setting VIEWS_CORNER]
    load_corner $corner

    # write_timing_model counts the driving cell of the clock port into every arc, so the model is
    # written from the corner's functional constraints with every set_driving_cell line left out.
    set kept {}
    set dropped 0
    foreach line [split [read_text $work_dir/$design.func.$corner.sdc] "\n"] {
      if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "views: $work_dir/$design.func.$corner.sdc has no set_driving_cell line to leave out"
    }
    set model_sdc $work_dir/model.$corner.sdc
    write_text $model_sdc [join $kept "\n"]
    read_sdc $model_sdc
    read_spef $views_dir/$design.$corner.spef
    puts "views: $dropped set_driving_cell lines left out of the model's constraints"
    write_timing_model -library_name ${design}_$corner $work_dir/$design.$corner.lib

    # INSERTION DELAY
    # The mean clock arrival at the registers is what the port budgets count from. It goes into the
    # library's comment and into the summary beside the arrivals of the first and last register.
    set clock_gates [setting CLOCK_GATE_CELLS]
    set summary {}
    set comment {}
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set port [get_full_name [get_property $clock sources]]
      set arrivals {}
      foreach pin [get_pins -of_objects [all_registers -clock $name -edge_triggered -cells] -filter "lib_pin_name == CLK"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $clock_gates} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
      if {[llength $arrivals] == 0} {
        error "views: no register on $name"
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend summary [format "%-5s %-9s %-5s %9d %7.3f %7.3f %7.3f" $corner $name $port [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
      lappend comment [format "%s (%s) %.3f ns" $port $name $mean]
    }
    write_text $work_dir/insertion.$corner.txt "[join $summary "\n"]\n"
    set text [read_text $work_dir/$design.$corner.lib]
    set stated "comment : \"clock insertion delay, mean arrival at the registers at the $corner corner: [join $comment {, }]\";"
    if {[regsub {comment : "[^"]*";} $text $stated text] != 1} {
      error "views: no comment attribute in the library written by write_timing_model"
    }
    write_text $views_dir/$design.$corner.lib $text
    puts "views: [lindex [split $stated \"] 1]"
  }

  flat {
    # FLAT PORT TIMING
    # The flat block under the model's constraints, with every port delay at zero against its clock,
    # for the check to compare each model against.
    set corner [setting VIEWS_CORNER]
    load_corner $corner
    read_sdc $work_dir/model.$corner.sdc
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    set zero_sdc $work_dir/zero_delays.$corner.sdc
    write_text $zero_sdc "[port_delays_at_zero $views_dir/$design.func.sdc]\n"
    read_sdc $zero_sdc
    read_spef $views_dir/$design.$corner.spef
    set rows [port_slacks $views_dir/$design.func.sdc]
    write_text $work_dir/flat.$corner.txt "[join $rows "\n"]\n"

    # The model's constraints for the check: clocks, uncertainty, case analysis, loads and derates of
    # the ports and the cell, with the same zero port delays. The model's clock to output arcs hold no
    # derate, as those of any cell, so the chip derates them. Its setup and hold checks hold the
    # derates already, and set_timing_derate does not reach checks.
    set kept {}
    foreach line [split [read_text $work_dir/model.$corner.sdc] "\n"] {
      if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_load|set_case_analysis|set_timing_derate)\s} $line]} {
        lappend kept $line
      }
    }
    write_text $work_dir/model_check.$corner.sdc "[join $kept "\n"]\n[read_text $zero_sdc]"
    puts "views: port timing of the flat block at the $corner corner for [llength $rows] ports"
  }

  scan {
    # SCAN CHAINS
    # The flow's chain list, each flop found in the database as a scan cell, with the settings of the
    # shift mode taken from its constraints.
    read_db [setting VIEWS_DB]
    set block [ord::get_db_block]
    set shift_sdc $views_dir/$design.shift.sdc
    set settings {}
    foreach line [split [read_text $shift_sdc] "\n"] {
      if {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} {
        lappend settings [format "%-10s %s" $port $value]
      }
      if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{([^\}]+)\}\]} $line -> clock period port]} {
        lappend settings [format "%-10s %s, %g MHz" $port $clock [expr {1000.0 / $period}]]
      }
    }
    foreach port [setting VIEWS_SHIFT_HIGH] {
      if {[lsearch -regexp $settings "^$port "] < 0} {
        lappend settings [format "%-10s 1, held by the tester" $port]
      }
    }

    set scan_cells [setting SCAN_CELLS]
    set chains {}
    set order {}
    set index {}
    set flops 0
    set number 0
    foreach line [split [read_text [setting VIEWS_SCAN_CHAINS]] "\n"] {
      incr number
      if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length scan_in scan_out]} {
        set port [lindex [lsearch -inline -glob [setting SCAN_DOMAINS] "*:$clock"] 0]
        if {$port eq ""} {
          error "views: chain $index is in $clock, which SCAN_DOMAINS does not name"
        }
        foreach name [list $scan_in $scan_out] {
          if {[$block findBTerm $name] eq "NULL"} {
            error "views: chain $index has no port $name"
          }
        }
        lappend chains [list $index $scan_in $scan_out $clock [lindex [split $port :] 0] $length]
        dict set order $index [list "chain $index from $scan_in to $scan_out"]
      } elseif {[regexp {^  (\S+)$} $line -> flop]} {
        set inst [$block findInst [string map {\\ {}} $flop]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni $scan_cells} {
          error "views: chain list line $number: $flop is no scan flop of the database"
        }
        if {$index eq ""} {
          error "views: chain list line $number: a flop before the first chain"
        }
        dict lappend order $index "  [string map {\\ {}} $flop]"
        incr flops
      } elseif {$line ne ""} {
        error "views: chain list line $number: cannot read '$line'"
      }
    }
    set chains [lsort -integer -index 0 $chains]
    set length_sum [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 5 }]]
    if {$length_sum != $flops} {
      error "views: the chain list states $length_sum flops and lists $flops"
    }

    set out [open $views_dir/$design.scan_chains.txt w]
    puts $out "# SHIFT MODE"
    puts $out [join $settings "\n"]
    puts $out ""
    puts $out "# CHAINS"
    puts $out [format "%-5s %-12s %-13s %-9s %-5s %s" chain scan_in scan_out clock port flops]
    foreach chain $chains {
      puts $out [format "%-5s %-12s %-13s %-9s %-5s %s" {*}$chain]
    }
    puts $out ""
    puts $out "# PORT PAIRS"
    puts $out "Fixed from release 1.2 on, whatever the placement; each domain's chains take its pairs west to east."
    foreach entry [setting SCAN_CHAIN_PORTS] {
      lassign [split $entry :] clock pairs
      puts $out [format "%-9s %s" $clock [string map {, " "} $pairs]]
    }
    puts $out ""
    puts $out "# SPARE FLOPS"
    set spares 0
    foreach inst [$block getInsts] {
      if {[string match [setting SPARE_PREFIX]* [$inst getName]] && [[$inst getMaster] getName] in $scan_cells} {
        set scd [[$inst findITerm SCD] getNet]
        if {$scd eq "NULL" || ![string match [setting SPARE_PREFIX]* [$scd getName]]} {
          error "views: the spare flop [$inst getName] has its scan input on [expr {$scd eq "NULL" ? "no net" : [$scd getName]}]"
        }
        incr spares
      }
    }
    puts $out "$spares spare flops ([setting SPARE_PREFIX]*) are on no chain: scan enable, scan input, data and reset are tied low,"
    puts $out "and each is clocked from its group's spare clock gate, whose enable is held low."
    puts $out ""
    puts $out "# FLOPS FROM SCAN_IN TO SCAN_OUT"
    foreach chain $chains {
      puts $out [join [dict get $order [lindex $chain 0]] "\n"]
    }
    close $out
    puts "views: [llength $chains] chains of $flops flops described"
  }

  check {
    # CHECK
    # Every view exists and is not empty, the abstract and the corner's model have exactly the ports
    # of the netlist, every signal pin of the abstract has its antenna figures, the constraints stand
    # alone, and the model's port slacks are within VIEWS_OPTIMISM_LIMIT above and VIEWS_PESSIMISM_LIMIT
    # below the flat block's.
    set corner [setting VIEWS_CORNER]
    set failures {}
    set files [list $views_dir/$design.v $views_dir/$design.lef $views_dir/$design.scan_chains.txt \
      $views_dir/$design.spares.csv]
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

    # Ports of the netlist, bit by bit.
    # The declarations follow the module header, ahead of the wires and cells.
    set netlist [read_text $views_dir/$design.v]
    set start [string first "module $design " $netlist]
    set end [string first ");" $netlist $start]
    if {$start < 0 || $end < 0} {
      error "views: no module $design in $views_dir/$design.v"
    }
    set header [string range $netlist [expr {[string first "(" $netlist $start] + 1}] [expr {$end - 1}]]
    set declarations {}
    set ports {}
    set offset [expr {$end + 2}]
    while {1} {
      set next [string first "\n" $netlist [expr {$offset + 1}]]
      set line [string trim [string range $netlist $offset $next]]
      set offset $next
      if {$line eq ""} {
        continue
      }
      if {![regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);$} $line -> direction msb lsb names]} {
        break
      }
      lappend declarations $line
      foreach name [split $names ,] {
        set name [string trim $name]
        if {$msb eq ""} {
          dict set ports $name $direction
          continue
        }
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }

    # Abstract: a pin for every port, and antenna figures on every signal pin.
    if {[file exists $views_dir/$design.lef]} {
      set lef_pins {}
      set pins {}
      foreach line [split [read_text $views_dir/$design.lef] "\n"] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
          dict set pins $name {}
        } elseif {[info exists name] && [dict exists $pins $name]} {
          dict append pins $name "$line\n"
        }
        if {[regexp {^  END } $line]} {
          unset -nocomplain name
        }
      }
      dict for {name body} $pins {
        dict set lef_pins $name 1
        if {![string match "*USE SIGNAL ;*" $body]} {
          continue
        }
        regexp {DIRECTION (\w+)} $body -> direction
        set gate [regexp {ANTENNAGATEAREA} $body]
        set diffusion [regexp {ANTENNADIFFAREA} $body]
        if {($direction eq "INPUT" && !$gate) || ($direction eq "OUTPUT" && !$diffusion) || \
            ($direction eq "INOUT" && !($gate && $diffusion))} {
          lappend failures "$design.lef: signal pin $name ([string tolower $direction]) has no antenna figures"
        }
      }
      dict for {name direction} $ports {
        if {![dict exists $lef_pins $name]} {
          lappend failures "$design.lef has no pin $name"
        }
      }
    }

    # Constraints: resolved commands only.
    foreach mode [setting VIEWS_MODES] {
      set sdc $views_dir/$design.$mode.sdc
      if {![file exists $sdc]} {
        continue
      }
      set number 0
      foreach line [split [read_text $sdc] "\n"] {
        incr number
        if {[regexp {^\s*#} $line]} {
          continue
        }
        if {[regexp {(^|[;\[\s])source\M} $line] || [regexp {/opt/signoff|(^|[\s/\{"])build/} $line]} {
          lappend failures "$design.$mode.sdc line $number does not stand alone: [string range $line 0 79]"
        }
      }
    }

    # Model: one cell of the design's name with exactly the netlist's ports. It is read alone, since a
    # second library with the same cell would lend it the first one's pins.
    set lib $views_dir/$design.$corner.lib
    read_liberty $lib
    set cells [get_lib_cells -quiet ${design}_$corner/*]
    set model_ok 0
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
      set model_ok 1
      dict for {name direction} $ports {
        if {![dict exists $model_pins $name]} {
          lappend failures "$lib has no pin $name"
          set model_ok 0
        } elseif {[dict get $model_pins $name] ne $direction} {
          lappend failures "$lib gives $name as [dict get $model_pins $name], the netlist as $direction"
          set model_ok 0
        }
      }
      dict for {name direction} $model_pins {
        if {![dict exists $ports $name]} {
          lappend failures "$lib has a pin $name that the netlist lacks"
          set model_ok 0
        }
      }
      puts "views: $lib has [dict size $model_pins] pins for [dict size $ports] ports"
    }

    # MODEL AGAINST THE FLAT BLOCK
    # The model stands in a wrapper under the constraints that the flat step wrote for it.
    set flat_file $work_dir/flat.$corner.txt
    set optimism [setting VIEWS_OPTIMISM_LIMIT]
    set pessimism [setting VIEWS_PESSIMISM_LIMIT]
    if {!$model_ok} {
      lappend failures "the $corner model is not compared with the flat block, since its pins differ"
    } elseif {![file exists $flat_file] || ![file exists $work_dir/model_check.$corner.sdc]} {
      lappend failures "$flat_file or $work_dir/model_check.$corner.sdc is missing"
    } else {
      set wrapper $work_dir/model_check.v
      set connections [lmap name [regexp -all -inline {[^\s,]+} $header] { string cat ".$name\($name\)" }]
      write_text $wrapper "module model_check ($header);\n  [join $declarations "\n  "]\n  $design u_model ([join $connections {, }]);\nendmodule\n"
      read_verilog $wrapper
      link_design model_check

      read_sdc $work_dir/model_check.$corner.sdc

      set worst {}
      foreach kind {setup hold} {
        foreach side {above below} {
          dict set worst "$kind $side" {0 {}}
        }
      }
      set differing 0
      set compared 0
      foreach row [split [string trim [read_text $flat_file]] "\n"] {
        lassign $row port direction clock flat_setup flat_hold
        set object [get_ports -quiet $port]
        if {[llength $object] == 0} {
          lappend failures "the flat timing names a port $port that the model's wrapper lacks"
          continue
        }
        set model_setup [get_property $object slack_max]
        set model_hold [get_property $object slack_min]
        foreach kind {setup hold} flat [list $flat_setup $flat_hold] model [list $model_setup $model_hold] {
          set label [expr {$direction eq "input" ? "$kind slack from $port" : "$kind slack to $port (clock to output)"}]
          if {$flat eq "INF" || $model eq "INF"} {
            if {$flat ne $model} {
              lappend failures "$corner: $label is $model in the model and $flat in the flat block"
              incr differing
            }
            continue
          }
          set difference [expr {$model - $flat}]
          incr compared
          set side [expr {$difference > 0 ? "above" : "below"}]
          if {abs($difference) > abs([lindex [dict get $worst "$kind $side"] 0])} {
            dict set worst "$kind $side" [list $difference $port]
          }
          if {$difference > $optimism || $difference < -$pessimism} {
            lappend failures [format "%s: %s is %.3f ns in the model and %.3f ns in the flat block (%+.3f ns)" \
              $corner $label $model $flat $difference]
            incr differing
          }
        }
      }
      dict for {key entry} $worst {
        lassign $key kind side
        lassign $entry difference port
        if {$port ne ""} {
          puts [format "views: %s model against the flat block, %s slack most %s the flat one by %+.4f ns at %s" \
            $corner $kind $side $difference $port]
        }
      }
      puts "views: $compared slacks compared at the $corner corner, $differing beyond $optimism ns above or $pessimism ns below"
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
