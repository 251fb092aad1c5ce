# HAND-OFF VIEWS
# Each corner's constraints and timing model are written in sessions of their own, because with several
# corners loaded every model gets the slow corner's clock to output. The grade's constraints apply the
# end-of-life derate only where SIGNOFF_ROLE is slow.
# The routed database that the final stage writes its DEF and netlist from.
VIEWS_DB    ?= $(FLOW_DIR)/10_eco.odb
VIEWS_DEF   ?= $(FLOW_DIR)/final.def
VIEWS_GDS   ?= $(FLOW_DIR)/final.gds
VIEWS_DIR   ?= $(BUILD)/vsim/views
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= slow typ fast
VIEWS_THREADS ?= 4
# How far in ns a port slack of the timing model may lie above (optimistic) and below (pessimistic)
# the flat block's. The model's clock to output arcs are derated as a cell, at the slow corner by 1.113
# where the flat block derates its wires by 1.05, which puts the model below.
VIEWS_OPTIMISM_LIMIT  ?= 0.005
VIEWS_PESSIMISM_LIMIT ?= 0.050
export VIEWS_DIR VIEWS_DB VIEWS_MODES VIEWS_CORNERS VIEWS_THREADS VIEWS_OPTIMISM_LIMIT VIEWS_PESSIMISM_LIMIT
export VIEWS_SCAN_CHAINS = $(FLOW_DIR)/scan_chains.txt
export VIEWS_SHIFT_HIGH = $(SCAN_HELD_HIGH)

LIB_DIR = $(PLATFORM_DIR)/lib
export VIEWS_LIB_SLOW = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(LIB_DIR)/$(SRAM_MASTER)_slow_1p08V_125C.lib
export VIEWS_LIB_TYP  = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(LIB_DIR)/$(SRAM_MASTER)_typ_1p20V_25C.lib
export VIEWS_LIB_FAST = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(LIB_DIR)/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# The typical corner takes the extracted capacitance as it is.
VIEW_STEP = VIEWS_STEP=$(1) CORNER_CAP_SCALE="$(CORNER_CAP_SCALE) typ 1.0" $(RUN_PNR) flow/views.tcl 2>&1 \
            | tee $(VIEWS_DIR)/logs/$(2).log

# GDS layers: everything up to TopMetal1, nothing on TopMetal2, which belongs to the chip.
VIEWS_GDS_DRAWN = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_GDS_EMPTY = TopMetal2

.PHONY: views views-check pin-order

# The stitch stage writes the chain list beside its database.
$(VIEWS_SCAN_CHAINS): $(FLOW_DIR)/5_scan_stitch.odb ;

views: $(VIEWS_DB) $(VIEWS_DEF) $(VIEWS_GDS) $(VIEWS_SCAN_CHAINS) $(GRADE_DIR)/grade.tcl
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/logs
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN_NAME).gds
	$(call VIEW_STEP,layout,layout)
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner SIGNOFF_ROLE=$$corner $(call VIEW_STEP,sdc,sdc_$${mode}_$$corner); \
	  done; \
	done
	for mode in $(VIEWS_MODES); do cp $(VIEWS_DIR)/work/$(DESIGN_NAME).$$mode.slow.sdc $(VIEWS_DIR)/$(DESIGN_NAME).$$mode.sdc; done
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner SIGNOFF_ROLE=$$corner $(call VIEW_STEP,model,model_$$corner); \
	  VIEWS_CORNER=$$corner SIGNOFF_ROLE=$$corner $(call VIEW_STEP,flat,flat_$$corner); \
	done
	(printf '%-5s %-9s %-5s %9s %7s %7s %7s\n' corner clock port registers least mean most; \
	 cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/work/insertion.$(corner).txt)) > $(VIEWS_DIR)/$(DESIGN_NAME).insertion.txt
	cat $(VIEWS_DIR)/$(DESIGN_NAME).insertion.txt
	$(call VIEW_STEP,scan,scan)
	$(MAKE) pin-order
	$(MAKE) spare-list
	$(MAKE) views-check

views-check:
	mkdir -p $(VIEWS_DIR)/logs
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(VIEWS_DIR)/$(DESIGN_NAME).gds --map $(GDS_LAYER_MAP) --top $(DESIGN_NAME) \
	  --drawn $(VIEWS_GDS_DRAWN) --empty $(VIEWS_GDS_EMPTY) 2>&1 | tee $(VIEWS_DIR)/logs/gds_layers.log
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(call VIEW_STEP,check,check_$$corner); \
	done

# The committed pin-order document must be the one that the layout gives.
pin-order: $(VIEWS_DEF)
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py --def $(VIEWS_DEF) --design $(DESIGN_NAME) --out $(VIEWS_DIR)/pin_order.rst
	diff -u doc/pin_order.rst $(VIEWS_DIR)/pin_order.rst > $(VIEWS_DIR)/pin_order.diff \
	  || { head -n 40 $(VIEWS_DIR)/pin_order.diff; echo "FAIL  doc/pin_order.rst differs from the layout"; exit 1; }
