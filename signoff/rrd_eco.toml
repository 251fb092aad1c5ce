include = ["signoff/rrd.limits.toml", "signoff/rrd_power.toml", "signoff/rrd_design.toml"]

# A metal-only fix of the released layout, written by the spare ECO stage as a flow variant of its own.
[vars]
flow = "build/flow"
variant = "trial"

[files]
synth = "build/synth/rrd_top.v"
def = "$flow/$variant/final.def"
gds = "$flow/$variant/final.gds"

# FROZEN
# The fix changes metal and vias only: the cells, fill, pins and outline stay as released.
[frozen]
start = "$flow/final.def"
keep = ["base_layers", "pins", "outline"]
