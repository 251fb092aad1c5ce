# TOOLS

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck
VIEW_EXE  ?= openroad

# SYNTHESIS
# The script reads the design, libraries and constraints from the variables that the Makefile exports.
SYNTHESIZE = $(SYNTH_EXE) tools/synth.tcl

# PLACE AND ROUTE
# Each stage script runs in a fresh session that ends when the script does.
RUN_PNR = $(PNR_EXE) -no_init -no_splash -exit

# PICTURES
# The place-and-route tool draws no picture, so the open viewer reads the DEF without a display.
RUN_VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -no_splash -exit

# SIMULATION AND EQUIVALENCE
SIMULATE    = $(SIM_EXE) sim
EQUIV_CHECK = $(EQUIV_EXE) --config

TOOL_VERSIONS = $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)

# STAGE OPTIONS
# Options of the place-and-route tool's own that the stage scripts append to standard commands.
# The scan enable is held by case analysis in the functional constraints, and its net still needs
# a buffer tree.
export REPAIR_DESIGN_ARGS = -case_ports
