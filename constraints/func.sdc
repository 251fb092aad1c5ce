# CLOCKS
set core_period 7.692
set apb_period 20.0
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports test_mode] ;# function: resets pass their synchronizers, SRAMs enabled
set_case_analysis 0 [get_ports scan_en] ;# function: flops take D, clock gates follow their enables

# GRADE
source [file join [file dirname [info script]] grade.sdc]

# BOUNDARY
source [file join [file dirname [info script]] boundary.sdc]
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# WEST: DESCRIPTORS, COMPLETIONS, HOST STREAM
interface_budget $core {rd_* cpl_* hs_*} 3.1

# NORTH: BUFFER MANAGER, MAP TABLE
interface_budget $core {bm_* mt_*} 3.5

# SOUTH: INDEX UPDATES, APB
interface_budget $core {iu_*} 3.5
interface_budget $apb {apb_*} 10.0

# EAST: MEDIA RETURN
interface_budget $core {mr_*} 4.2

# SCAN PORTS
# The chains carry data only while scan_en is high, and the shift mode times them. Here they get a quarter
# of their clock's period, as in shift, and stay timed, so that the first flop of each chain has a constrained
# scan input.
scan_budget $core $apb [expr {0.25 * 7.692}] [expr {0.25 * 20.0}]

# CROSSINGS
source [file join [file dirname [info script]] crossings.sdc]
