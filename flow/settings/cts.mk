# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAM views are read last.
export CTS_SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export CTS_FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $(PLATFORM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib

# TRUNK
# The spine runs up the column's east side, this far inside it. One rib goes east into each band and
# CTS_COLUMN_RIBS go west into the column, with their taps spread evenly along them. A rib is driven in
# sections that keep each net short enough for the clock slew limit.
export CTS_SPINE_INSET  = 20
export CTS_RIB_SECTIONS = 2
export CTS_COLUMN_RIBS  = 5
export CTS_COLUMN_TAPS  = 6
export CTS_BAND_TAPS    = 4
export CTS_ROOT_CELL    = sg13g2_buf_16
export CTS_SPINE_CELL   = sg13g2_buf_16
export CTS_RIB_CELL     = sg13g2_buf_16
export CTS_TAP_CELL     = sg13g2_buf_8
# Each clock gate drives one buffer, which feeds the gate's leaf buffers. At sg13g2_buf_4, 46 of those
# nets came out over CTS_CLOCK_SLEW once routed and extracted, up to 0.39 ns (run clean-2).
export CTS_GATE_CELL    = sg13g2_buf_8
export CTS_GATE_COPY_GROUP = 20
# An upper gate, which clocks other gates, gets a copy for each tap near its loads and a gated tree
# behind each. At most 64 loads a copy keep that tree to two levels, since each level delays every
# entry register behind it.
export CTS_UPPER_GATE_GROUP = 64
export CLOCK_GATE_CELLS = sg13g2_slgcp_1 sg13g2_lgcp_1
export APB_CLOCK_PORT   = pclk
# The APB root's height above the core's south edge.
export CTS_APB_ROOT_INSET = 5.67
export CORE_CLOCK_PORT  = clk

# SRAM CLOCKS
# Each SRAM clock pin has its own driver just outside the strip at its pin edge, fed from its band's rib.
export CTS_SRAM_CELL   = sg13g2_buf_4
export CTS_SRAM_OFFSET = 30
# Delay pads in front of the early taps and the SRAM drivers.
export CTS_PAD_CELL    = sg13g2_buf_2
# Range of the SRAM clock lead at the slow corner, derived in the plan from the routed SRAM slacks.
export SRAM_CLOCK_LEAD_RANGE = 0.7 1.2

# TREE BUILDER
# Leaves drive at most the Liberty's fanout limit. The leaf slew is held well under the grade's clock
# limit so that the typical corner stays under sign-off's clock pin slew. At 0.22 ns on estimated
# wires 24 routed clock pins read up to 0.160 ns at the typical corner, and gate buffers 0.44 ns.
export CTS_BUFFERS      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW     = 0.15
export CTS_LEAF_SLEW    = 0.20
# Drivers of clock nets whose slew passes this are made larger, under the grade's limit of 0.35 ns.
export CTS_CLOCK_SLEW   = 0.26
export CTS_SPLIT_CELL   = sg13g2_buf_4
export CTS_FANOUT_CELL  = sg13g2_buf_8
# Clock wires are estimated as trunk: horizontal Metal5 and vertical Metal4 at the double width of the
# trunk rule, that is at half the resistance that the platform's RC script gives each layer per micron
# and at its capacitance. Leaf nets are short enough that this hardly moves them.
export CTS_CLOCK_WIRE_RC = -h_resistance 3.42E-04 -h_capacitance 8.57E-05 \
                           -v_resistance 3.16E-04 -v_capacitance 1.66E-04

# REPAIR
# Hold is repaired with a small margin everywhere and HOLD_SLACK_MARGIN more into the SRAMs, whose hold
# is large. CTS_HOLD_UNCERTAINTY is the constraints' hold uncertainty.
export CTS_SETUP_MARGIN     = 0
export CTS_HOLD_MARGIN      = 0.03
export CTS_HOLD_UNCERTAINTY = 0.05
export HOLD_SLACK_MARGIN    = 0.1
# Delay cells, which synthesis does not use, serve hold repair.
export CTS_HOLD_CELLS       = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# TRUNK AUDIT
# Trunk wires are twice the least width of their layer. Wire on other layers or at less width counts as
# pin access within this many microns of a pin of its net.
export TRUNK_AUDIT_PORTS  = $(CORE_CLOCK_PORT) $(APB_CLOCK_PORT)
export TRUNK_WIDTH_FACTOR = 2
export TRUNK_PIN_ACCESS   = 5
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules
