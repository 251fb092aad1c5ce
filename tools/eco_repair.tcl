# The router's setup repair prices 1% of the period at 1.2% of area by default and stopped with a
# 0.22 ns miss in run p-1 ("further steps gained less than they cost", RSZ-9933). The core has half its
# area free, so the ECO stage prices it at 20%, within the 10 to 30 that the message gives for that case.
set_opt_config -area_per_period 20
