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

# SIMULATION
SIMULATE = $(SIM_EXE) sim

TOOL_VERSIONS = $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)

# STAGE OPTIONS
# Options of the place-and-route tool's own that the stage scripts append to standard commands.
# The scan enable is held by case analysis in the functional constraints, and its net still needs
# a buffer tree.
export REPAIR_DESIGN_ARGS = -case_ports

# EQUIVALENCE
# The reference is the RTL as word-level cells, with the SRAM macro as a black box compared at its
# pins. The checker refuses inputs in its working folder and paths through a symbolic link, so it
# runs in the real path of $(1) with the inputs in $(1)/in. golden_x is dont_care because the
# reference holds an x (the default of a unique case in the registers).
# Outputs in $(2) of EQUIV_REFERENCE are taken off the reference, for a netlist that lacks them.
# $(2) of EQUIV_JOB is the job template, tools/equiv.yaml by default.
EQUIV_REFERENCE = $(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
                  $(foreach dir,$(SYNTH_INCLUDE_DIRS),-I $(dir)) $(foreach port,$(2),--remove-port $(port)) \
                  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(SYNTH_SOURCES)
EQUIV_JOB = sed -e 's|@TOP@|$(DESIGN_NAME)|g' -e 's|@THREADS@|$(NUM_CORES)|' \
                -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(notdir $(LIB_FILES)),'in/$(lib)'))|" \
                $(or $(2),tools/equiv.yaml) > $(1)/job.yaml
EQUIV_CHECK = (cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml)

# LOG PATTERNS
# Lines of the place-and-route tool's log that tell of a constraint that matches nothing.
SDC_UNMATCHED_WARNINGS = '\[WARNING STA-[0-9]+\] .*(not found|does nothing|names nothing)'
