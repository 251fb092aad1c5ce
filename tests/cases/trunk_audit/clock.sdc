create_clock -name core_clk -period 7.692 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
