source [file join [file dirname [info script]] .. build grade grade.tcl]

# TRANSITION LIMITS
set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]

# SRAM OUTPUT LOAD
# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is the pF, which no
# load meets. Its delay tables reach 0.064 pF, which is taken as the limit of those pins.
set sram_cells [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set_max_capacitance 0.064 [get_pins -of_objects $sram_cells -filter "direction == output"]

# DERATES
# The end-of-life derate belongs to the slow corner alone. set_timing_derate takes no corner, so a session
# that loads several corners at once (the flow's) gets the slow corner's figure at all of them, which only
# costs a few hold buffers at the fast corner.
set late_cell $grade_derate_late_cell_slow
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne "slow"} {
    set late_cell $grade_derate_late_cell
}
set_timing_derate -early $grade_derate_early
set_timing_derate -late -net_delay $grade_derate_late_net
set_timing_derate -late -cell_delay $late_cell
