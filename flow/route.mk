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
# Router markers, unrouted nets and negative slack of the last routed stage, and the trunk audit of its
# wires, unless signoff/pending lists them. The audit's exit status is ignored here: the check reads its
# verdict from the log, so that a listed miss can pass and an audit that stopped early fails.
ROUTE_CHECK_STAGE ?= 10_eco
ROUTE_CHECK_DEF   ?= $(FLOW_DIR)/$(ROUTE_CHECK_STAGE).def
ROUTE_TRUNK_LOG    = $(FLOW_DIR)/logs/$(ROUTE_CHECK_STAGE)_trunk_audit.log

# The audit reads a DEF of the stage's database. It goes by the database's date, as the stage DEFs do:
# with the database's content hash as prerequisite, make took the floorplan as stale when check-route
# asked for the DEF, in a build where every stage was done.
$(FLOW_DIR)/10_eco.def: $(FLOW_DIR)/10_eco.odb flow/eco_def.tcl
	$(call RUN_STAGE,eco_def,10_eco_def)
	test -s $@

check-route: $(ROUTE_CHECK_DEF)
	mkdir -p $(dir $(ROUTE_TRUNK_LOG))
	TRUNK_AUDIT_DEF=$< $(RUN_PNR) scripts/trunk_audit.tcl > $(ROUTE_TRUNK_LOG) 2>&1 || true
	python3 scripts/route_check.py --reports $(FLOW_DIR)/reports --stage $(ROUTE_CHECK_STAGE) --pending $(PENDING_FILE) \
	  --trunk-audit $(ROUTE_TRUNK_LOG)

test-route-check:
	tests/route_check.sh
