create_clock -name core_clk -period 7.692 [get_ports clk]
