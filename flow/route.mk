include flow/settings/route.mk
include tools/route.mk

ROUTE_SCRIPTS = flow/common.tcl flow/cts_common.tcl flow/route_common.tcl
ROUTE_INPUTS  = $(ROUTE_SCRIPTS) flow/settings/route.mk tools/route.mk $(TRUNK_LAYERS_TCL) flow/settings/cts.mk flow/settings/place.mk \
                flow/settings/floorplan.mk $(GRADE_DIR)/trunk_ndr.tcl $(CONSTRAINTS) $(STAGE_COMMON)

.PHONY: global_route detail_route route eco final gds check-route test-route-check

# GLOBAL ROUTE
global_route: $(FLOW_DIR)/8_global_route.odb
$(FLOW_DIR)/8_global_route.odb: $(call hash,$(FLOW_DIR)/7_cts.odb flow/global_route.tcl $(ROUTE_INPUTS))
	$(call RUN_STAGE,global_route,8_global_route)

# DETAILED ROUTE
route detail_route: $(FLOW_DIR)/9_detail_route.odb
$(FLOW_DIR)/9_detail_route.odb: $(call hash,$(FLOW_DIR)/8_global_route.odb flow/detail_route.tcl $(ROUTE_INPUTS))
	$(call RUN_STAGE,detail_route,9_detail_route)

# ECO
# Repairs on the routed database, which passes through unchanged when nothing fails.
eco: $(FLOW_DIR)/10_eco.odb
$(FLOW_DIR)/10_eco.v: $(FLOW_DIR)/10_eco.odb
$(FLOW_DIR)/10_eco.odb: $(call hash,$(FLOW_DIR)/9_detail_route.odb flow/eco.tcl $(ROUTE_INPUTS))
	$(call RUN_STAGE,eco,10_eco)

# FINAL VIEWS
FINAL_VIEWS = $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_pg.v $(FLOW_DIR)/final.spef
final: $(FINAL_VIEWS) $(FLOW_DIR)/final.gds
$(wordlist 2,4,$(FINAL_VIEWS)): $(FLOW_DIR)/final.def
$(FLOW_DIR)/final.def: $(call hash,$(FLOW_DIR)/10_eco.odb flow/final.tcl $(ROUTE_INPUTS))
	$(call RUN_STAGE,final,11_final)

# The merged GDS takes the cells' and the SRAM's layouts from the PDK.
PDK_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_MASTER).gds
GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
PYTHON_EXE ?= python3
MERGE_GDS = $(PYTHON_EXE) scripts/gds_merge.py
gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(call hash,$(FLOW_DIR)/final.def scripts/gds_merge.py)
	$(MERGE_GDS) --def $(FLOW_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(PDK_GDS) --map $(GDS_LAYER_MAP) --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(FLOW_DIR)/logs/gds_merge.log

# ROUTE CHECK
# Router markers, unrouted nets and negative slack of the last routed stage, unless signoff/pending
# lists them.
ROUTE_CHECK_STAGE ?= 10_eco
check-route: $(FLOW_DIR)/10_eco.odb
	python3 scripts/route_check.py --reports $(FLOW_DIR)/reports --stage $(ROUTE_CHECK_STAGE) --pending signoff/pending

test-route-check:
	tests/route_check.sh
