include = ["signoff/rrd.limits.toml", "signoff/rrd_power.toml", "signoff/rrd_design.toml"]

[vars]
flow = "build/flow"
final = "$flow/final.def"

[files]
synth = "build/synth/rrd_top.v"
def = "$final"
gds = "$flow/final.gds"

# FROZEN
# The pins, their order along each edge and the outline are held from release 1.2's layout. The
# excerpt of its final DEF carries the die, rows, SRAMs and pins, since the check reads no layout
# without cells.
[frozen]
start = "flow/pins/release_1_2.def"
keep = ["pins", "pin_order", "outline"]
