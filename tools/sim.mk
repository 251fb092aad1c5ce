# SIMULATION
# Options of the simulator for the scan shift and reset simulations. It starts every register, latch
# and memory at x unless told otherwise, which the reset simulation relies on.
SIM_THREADS ?= 4
SIM_ARGS     = --threads $(SIM_THREADS)
SIM_TOP      = --top
SIM_INCLUDE  = +incdir+
SIM_LIBRARY  = -v

# The kit's cell and SRAM models run with their specify blocks off. At zero delay the SRAM model's
# hold checks fail at every clock edge.
SIM_MODEL_ARGS = -nospecify

# A random two-state start of the design's own registers, for the seed in $(1).
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module rrd_top
