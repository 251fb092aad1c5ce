kind = "block"
kit = "ihp-sg13g2"
cells = 190000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = ["rd_*", "cpl_*", "hs_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["bm_*", "mt_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["iu_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["mr_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_unit_cycles"
max = 258

[[goal]]
figure = "bench_max_lookup_latency"
max = 8

[[goal]]
figure = "bench_max_lookup_interval"
max = 1.0

# OUTLINE
# Fixed at RTL freeze: 2,880.48 x 2,075.22 um, 66% of the core less the SRAMs for the routed cell area.
[[goal]]
figure = "die_area_um2"
max = 5977700
