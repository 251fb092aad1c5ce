# CLOCKS
# Both clock ports carry the 25 MHz tester clock during shift.
set core_period 40.0
set apb_period 40.0
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports test_mode] ;# test: reset synchronizers bypassed, SRAMs disabled
set_case_analysis 1 [get_ports scan_en] ;# shift: flops take the chain, clock gates held open

# GRADE
source [file join [file dirname [info script]] grade.sdc]

# BOUNDARY
source [file join [file dirname [info script]] boundary.sdc]
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set shift_budget 10.0 ;# 25% of the tester period

# FUNCTIONAL PORTS
interface_budget $core {rd_* cpl_* hs_* bm_* mt_* iu_* mr_*} $shift_budget
interface_budget $apb {apb_*} $shift_budget

# SCAN PORTS
scan_budget $core $apb $shift_budget $shift_budget

# CROSSINGS
source [file join [file dirname [info script]] crossings.sdc]
