#!/usr/bin/env tclsh

# GRADE
# End-of-life derate on top of the specification's 5% on-chip variation, slow corner only.
# The early derate keeps its plain 5%, so aging earns no credit for hold.
set ocv 0.05
set end_of_life 0.06
set max_transition_data 0.8
set max_transition_clock 0.35
set trunk_layers {Metal4 Metal5}
set trunk_factor 2
set trunk_rule clock_trunk

# INPUTS
set kit [expr {[info exists env(PDK_ROOT)] ? "$env(PDK_ROOT)/ihp-sg13g2" : "/opt/pdk/ihp-sg13g2"}]
set cell_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C}
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_libs [lmap corner $cell_corners { string cat $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib }]
set macro_libs [lmap corner $sram_corners { string cat $kit/libs.ref/sg13g2_sram/lib/${sram}_$corner.lib }]
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set out build/grade

set usage "usage: grade_setup.tcl ?-lib FILE? ... ?-macro_lib FILE? ... ?-lef FILE? ?-out DIR?"
set given {}
foreach {option value} $argv {
    if {$value eq ""} { puts stderr $usage; exit 2 }
    switch -- $option {
        -lib { dict lappend given cell_libs $value }
        -macro_lib { dict lappend given macro_libs $value }
        -lef { set tech_lef $value }
        -out { set out $value }
        default { puts stderr $usage; exit 2 }
    }
}
dict for {name files} $given { set $name $files }

proc fail {message} {
    global out
    foreach name {grade.tcl trunk_ndr.tcl grade.txt} { file delete -force [file join $out $name] }
    puts stderr "grade: FAIL: $message"
    exit 1
}

proc number {text where} {
    set text [string trim $text "\" \t"]
    if {![string is double -strict $text]} { fail "$where: '$text' is not a number" }
    return [expr {double($text)}]
}

proc slurp {path} {
    if {![file readable $path]} { fail "$path cannot be read" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# LIBERTY
# Returns {time unit in ns, smallest max_transition in ns, whether the file has OCV tables}.
proc liberty_limits {path} {
    set text [regsub -all {/\*.*?\*/} [slurp $path] ""]
    if {![regexp {time_unit\s*:\s*"?\s*([0-9.]+)\s*(ns|ps)\s*"?\s*;} $text -> amount unit]} {
        fail "$path: no time_unit that can be read"
    }
    set scale [expr {[number $amount "$path time_unit"] * ($unit eq "ps" ? 0.001 : 1.0)}]
    set values [regexp -all -inline {(?:default_)?max_transition\s*:\s*([^;\n]*);} $text]
    if {![llength $values]} { fail "$path: no max_transition" }
    set least Inf
    foreach {line value} $values {
        set least [expr {min($least, [number $value "$path max_transition"] * $scale)}]
    }
    set tables [regexp {\m(ocv_derate|default_ocv_derate_group|ocv_sigma_cell_rise)\M} $text]
    list $scale $least $tables
}

set kit_transition Inf
set kit_tables 0
foreach path $cell_libs {
    lassign [liberty_limits $path] scale least tables
    set kit_transition [expr {min($kit_transition, $least)}]
    set kit_tables [expr {$kit_tables || $tables}]
    lappend cell_rows [list [file rootname [file tail $path]] $least]
}
set macro_rows {}
foreach path $macro_libs {
    lassign [liberty_limits $path] scale least tables
    lappend macro_rows [list [file rootname [file tail $path]] $least]
}

# TECHNOLOGY LEF
set lef [regsub -all {#[^\n]*} [slurp $tech_lef] ""]
if {![regexp {MANUFACTURINGGRID\s+(\S+)\s*;} $lef -> grid]} { fail "$tech_lef: no MANUFACTURINGGRID" }
set grid [number $grid "$tech_lef MANUFACTURINGGRID"]

# Returns {least width, least spacing, spacing that a wire of the given width needs beside a long run}.
proc layer_rules {name width_factor} {
    global lef tech_lef
    if {![regexp "\nLAYER\\s+$name\\s*\n(.*?)\nEND\\s+$name\\M" $lef -> body]} { fail "$tech_lef: no layer $name" }
    set body \n$body
    if {![regexp {\n\s*TYPE\s+ROUTING\s*;} $body]} { fail "$tech_lef: $name is no routing layer" }
    if {![regexp {\n\s*WIDTH\s+(\S+)\s*;} $body -> width]} { fail "$tech_lef: $name has no WIDTH" }
    set width [number $width "$tech_lef $name WIDTH"]
    if {[regexp {\n\s*MINWIDTH\s+(\S+)\s*;} $body -> least]} { set width [expr {max($width, [number $least "$tech_lef $name MINWIDTH"])}] }
    set wide [expr {$width_factor * $width}]
    if {[regexp {\n\s*MAXWIDTH\s+(\S+)\s*;} $body -> most] && $wide > [number $most "$tech_lef $name MAXWIDTH"]} {
        fail "$tech_lef: $name takes no wire of $wide um"
    }
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);} $body -> table]} {
        set first ""
        set needed ""
        set rows {}
        set start [lsearch -exact $table WIDTH]
        if {$start < 0} { fail "$tech_lef: $name spacing table has no WIDTH rows" }
        foreach word [lrange $table $start end] {
            if {$word eq "WIDTH"} { lappend rows {} } else { lset rows end [concat [lindex $rows end] [list $word]] }
        }
        foreach row $rows {
            set spacings [lmap word $row { number $word "$tech_lef $name spacing table" }]
            set spacings [lassign $spacings above]
            if {![llength $spacings]} { fail "$tech_lef: $name spacing table row without values" }
            if {$first eq ""} { set first [lindex $spacings 0] }
            if {$wide >= $above} { set needed [tcl::mathfunc::max {*}$spacings] }
        }
    } elseif {[regexp {\n\s*SPACING\s+(\S+)\s*;} $body -> spacing]} {
        set first [number $spacing "$tech_lef $name SPACING"]
        set needed $first
    } else {
        fail "$tech_lef: $name has no spacing rule"
    }
    list $width $first $needed
}

proc on_grid {value} {
    global grid
    expr {abs($value / $grid - round($value / $grid)) < 1e-6}
}

# COMPARE
set rows {}
set looser {}
proc row {item kit grade tighter} {
    global rows looser
    lappend rows [list $item $kit $grade]
    if {!$tighter} { lappend looser $item }
}

set late_cell_slow [expr {(1 + $ocv) * (1 + $end_of_life)}]
set late [expr {1 + $ocv}]
set early [expr {1 - $ocv}]
if {$kit_tables} { fail "the kit's Liberty has OCV tables, which this script does not read" }
row "late cell derate, slow corner" 1.0 $late_cell_slow [expr {$late_cell_slow >= $late}]
row "late cell derate, typical and fast" 1.0 $late [expr {$late >= 1.0}]
row "late net derate" 1.0 $late [expr {$late >= 1.0}]
row "early cell and net derate" 1.0 $early [expr {$early <= 1.0}]
row "max transition, data nets (ns)" $kit_transition $max_transition_data [expr {$max_transition_data <= $kit_transition}]
row "max transition, clock nets (ns)" $kit_transition $max_transition_clock [expr {$max_transition_clock <= $kit_transition}]

set widths {}
set spacings {}
foreach layer $trunk_layers {
    lassign [layer_rules $layer $trunk_factor] width spacing needed
    set trunk_width [expr {round($trunk_factor * $width / $grid) * $grid}]
    # The trunk keeps the spacing that the kit asks of a wire of its width. A doubled spacing could not
    # be held beside the grid's via stacks, where the router then dropped the trunk to single width.
    set trunk_spacing [expr {ceil($needed / $grid - 1e-6) * $grid}]
    if {![on_grid [expr {$trunk_factor * $width}]]} {
        fail "$layer trunk rule is off the $grid um grid"
    }
    row "$layer trunk width (um)" $width $trunk_width [expr {$trunk_width >= $trunk_factor * $width - 1e-9}]
    row "$layer trunk spacing at [format %g $trunk_width] um (um)" $needed $trunk_spacing [expr {$trunk_spacing >= $needed - 1e-9}]
    lappend widths $layer [format %g $trunk_width]
    lappend spacings $layer [format %g $trunk_spacing]
}

# REPORT
set report [format "%-40s %10s %10s" item kit grade]
foreach line $rows {
    lassign $line item kit grade
    append report \n[format "%-40s %10s %10s" $item [format %.5g $kit] [format %.5g $grade]]
}
append report "\n\nThe kit's Liberty has no OCV or aging tables, so its derate is 1."
append report "\n\nsmallest max_transition by library (ns)"
foreach line $cell_rows { append report \n[format "  %-52s %8.5g" {*}$line] }
foreach line $macro_rows { append report \n[format "  %-52s %8.5g  (own pin limits, stay in force)" {*}$line] }
puts $report
if {[llength $looser]} { fail "looser than the kit: [join $looser {, }]" }

# OUTPUT
file mkdir $out
set stamp "# Generated by scripts/grade_setup.tcl from [file normalize $tech_lef] and the kit's Liberty. Rerun it, do not edit."
set text "$stamp\n"
append text "set grade_max_transition_data [format %g $max_transition_data]\n"
append text "set grade_max_transition_clock [format %g $max_transition_clock]\n"
append text "set grade_derate_early [format %g $early]\n"
append text "set grade_derate_late_net [format %g $late]\n"
append text "set grade_derate_late_cell [format %g $late]\n"
append text "set grade_derate_late_cell_slow [format %g $late_cell_slow]\n"
append text "set grade_trunk_rule $trunk_rule\n"
append text "set grade_trunk_layers {$trunk_layers}\n"
set ndr "$stamp\ncreate_ndr -name $trunk_rule -width {$widths} -spacing {$spacings}\n"
foreach {name content} [list grade.tcl $text trunk_ndr.tcl $ndr grade.txt "$report\n"] {
    set channel [open [file join $out $name.new] w]
    puts -nonewline $channel $content
    close $channel
    file rename -force [file join $out $name.new] [file join $out $name]
}
puts "grade: written to $out"
