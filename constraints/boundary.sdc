# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# BUDGETS
# Port budgets count from the mean clock arrival at the registers once the tree is built, so the drivers,
# loads, derates and case analysis above must already be in place.
source /opt/signoff/sdc.tcl

proc interface_budget {arrival patterns budget} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0.0 $inputs
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0.0 $outputs
}

# No chain crosses between the domains, so each scan port is timed on the clock of the registers that it
# reaches. A port that reaches no register yet (chains not stitched) goes with core_clk. Returns the ports
# that reach a register.
proc scan_budget {core apb core_budget apb_budget} {
    set apb_registers [lmap cell [all_registers -clock apb_clk -cells] { get_full_name $cell }]
    set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
    set domain [dict create core {} apb {}]
    set chained {}
    foreach port [get_ports {scan_in* scan_out*}] {
        if {[get_property $port direction] eq "input"} {
            set reached [get_fanout -from $port -endpoints_only -flat -only_cells]
        } else {
            set reached [get_fanin -to $port -startpoints_only -flat -only_cells]
        }
        set side core
        foreach cell [lmap cell $reached { get_full_name $cell }] {
            if {$cell ni $registers} continue
            if {[get_full_name $port] ni $chained} { lappend chained [get_full_name $port] }
            if {$cell in $apb_registers} { set side apb }
        }
        dict lappend domain $side [get_full_name $port]
    }
    if {[llength [dict get $domain core]]} { interface_budget $core [dict get $domain core] $core_budget }
    if {[llength [dict get $domain apb]]} { interface_budget $apb [dict get $domain apb] $apb_budget }
    return $chained
}
