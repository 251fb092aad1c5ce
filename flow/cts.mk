include flow/settings/cts.mk
include tools/cts.mk

export GRADE_TCL      = $(GRADE_DIR)/grade.tcl
export TRUNK_RULE_TCL = $(GRADE_DIR)/trunk_ndr.tcl
CTS_SCRIPTS = flow/cts.tcl flow/cts_common.tcl

.PHONY: cts trunk-audit test-trunk-audit

# The grade set-up writes the trunk rule beside the grade.
$(GRADE_DIR)/trunk_ndr.tcl: $(GRADE_DIR)/grade.tcl

# CLOCK TREE
cts: $(FLOW_DIR)/7_cts.odb
$(FLOW_DIR)/7_cts.def: $(FLOW_DIR)/7_cts.odb
$(FLOW_DIR)/7_cts.odb: $(call hash,$(FLOW_DIR)/6_detail_place.odb $(CTS_SCRIPTS) flow/settings/cts.mk tools/cts.mk \
                         flow/settings/place.mk flow/settings/floorplan.mk $(GRADE_DIR)/trunk_ndr.tcl \
                         $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,cts,7_cts)

# TRUNK AUDIT
# Before routing it checks the rules of the trunk nets in the database, and a routed DEF by its wires
# when TRUNK_AUDIT_DEF names one.
TRUNK_AUDIT_DEF ?=
trunk-audit: $(if $(TRUNK_AUDIT_DEF),$(TRUNK_AUDIT_DEF),$(FLOW_DIR)/7_cts.odb)
	mkdir -p $(FLOW_DIR)/logs
	$(if $(TRUNK_AUDIT_DEF),TRUNK_AUDIT_DEF=$<,TRUNK_AUDIT_DB=$<) $(RUN_PNR) scripts/trunk_audit.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/trunk_audit.log

test-trunk-audit:
	RUN_PNR="$(RUN_PNR)" tests/trunk_audit.sh
