# CLOCK TREE
# Options of the place-and-route tool's own that the clock tree stage appends to clock_tree_synthesis.
# Its tree builder spends skew on timing unless -max_skew bounds it, and -max_sink_slew is its limit
# on the slew at the register clock pins.
export CLOCK_TREE_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_LEAF_SLEW)
