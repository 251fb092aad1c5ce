# RESETS
# Both resets assert asynchronously and are released through a two-flop synchronizer, in test mode straight
# to the registers. presetn also reaches the core half of the register crossing as the data input of a
# two-flop synchronizer on core_clk, which has no relation to either clock. Bound each reset to one period of
# its own domain in the mode instead of timing it against a clock: in shift that is the tester's period, which
# the mode file gives.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous assertion, no hold relation to core_clk
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn] ;# asynchronous assertion and synchronizer data, no hold relation to either clock

# CORE_CLK AND APB_CLK
# The register crossing holds its data stable for two cycles of the receiving clock while the request or
# acknowledge passes the synchronizer, and the interrupt has its own synchronizer. An APB reset leaves the
# held address, write flag and data as they are, so they stay stable under a request that the core may still
# take. One receiving period bounds the skew between them with a cycle to spare. Hold has no meaning between
# the two clocks.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# asynchronous clocks, setup side bounded above
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# asynchronous clocks, setup side bounded above
