# HAND-OFF VIEWS
# Each corner's constraints and timing model are written in sessions of their own, because with several
# corners loaded every model gets the slow corner's clock to output. The grade's constraints apply the
# end-of-life derate only where SIGNOFF_ROLE is slow.
# The routed database that the final stage writes its DEF and netlist from.
VIEWS_DB    ?= $(FLOW_DIR)/10_eco.odb
VIEWS_DIR   ?= $(BUILD)/vsim/views
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= slow typ fast
# Set to 0 for a database without a clock tree, whose clocks stay ideal.
VIEWS_CLOCK_TREE ?= 1
VIEWS_THREADS ?= 4
export VIEWS_DIR VIEWS_DB VIEWS_MODES VIEWS_CORNERS VIEWS_CLOCK_TREE VIEWS_THREADS

LIB_DIR = $(PLATFORM_DIR)/lib
export VIEWS_LIB_SLOW = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/$(SRAM_MASTER)_slow_1p08V_125C.lib
export VIEWS_LIB_TYP  = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIB_DIR)/$(SRAM_MASTER)_typ_1p20V_25C.lib
export VIEWS_LIB_FAST = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LIB_DIR)/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

VIEW_STEP = VIEWS_STEP=$(1) $(RUN_PNR) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/logs/$(2).log

.PHONY: views views-check

views: $(VIEWS_DB) $(GRADE_DIR)/grade.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	$(call VIEW_STEP,layout,layout)
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner SIGNOFF_ROLE=$$corner $(call VIEW_STEP,sdc,sdc_$${mode}_$$corner); \
	  done; \
	  VIEWS_CORNER=$$corner SIGNOFF_ROLE=$$corner $(call VIEW_STEP,model,model_$$corner); \
	done
	for mode in $(VIEWS_MODES); do cp $(VIEWS_DIR)/work/$(DESIGN_NAME).$$mode.slow.sdc $(VIEWS_DIR)/$(DESIGN_NAME).$$mode.sdc; done
	$(MAKE) views-check

views-check:
	mkdir -p $(VIEWS_DIR)/logs
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(call VIEW_STEP,check,check_$$corner); \
	done
