# SPARE ECO
# A metal-only fix: the patch connects spare cells into the routed layout, and the result is a flow
# variant of its own, with its final views beside the released ones.
SPARE_ECO_VARIANT ?= trial
SPARE_ECO_PATCH   ?= flow/patches/$(SPARE_ECO_VARIANT).patch
SPARE_ECO_DIR     ?= $(FLOW_DIR)/$(SPARE_ECO_VARIANT)
SPARE_ECO_SIGNOFF ?= $(BUILD)/signoff_$(SPARE_ECO_VARIANT)
SPARE_ECO_CHECKS  ?= frozen,routing,antenna,drc,lvs,equiv,rtl,slack
export SPARE_ECO_PATCH SPARE_ECO_DIR

# TRIAL PATCH
# Group number and kind of each trial group, how far from its centre a register input may lie, and the
# slack that it must have to take a spare in front of it.
export TRIAL_GROUPS      ?= 48:buffers 33:inverters 72:buffers
export TRIAL_REACH       ?= 80
export TRIAL_SETUP_SLACK ?= 1.0
export TRIAL_HOLD_SLACK  ?= 0.1
export TRIAL_PATCH       ?= flow/patches/trial.patch

.PHONY: spare-eco spare-eco-signoff trial-patch test-spare-eco

trial-patch: $(FLOW_DIR)/10_eco.odb
	mkdir -p $(dir $(TRIAL_PATCH))
	$(RUN_PNR) scripts/trial_patch.tcl 2>&1 | tee $(FLOW_DIR)/logs/trial_patch.log

spare-eco: $(SPARE_ECO_DIR)/final.gds

$(SPARE_ECO_DIR)/10_eco.odb: $(call hash,$(FLOW_DIR)/10_eco.odb flow/spare_eco.tcl $(SPARE_ECO_PATCH) $(ROUTE_INPUTS))
	mkdir -p $(SPARE_ECO_DIR)/logs
	$(RUN_PNR) flow/spare_eco.tcl 2>&1 | tee $(SPARE_ECO_DIR)/logs/10_eco.log

$(SPARE_ECO_DIR)/final.def: $(SPARE_ECO_DIR)/10_eco.odb flow/final.tcl
	FLOW_DIR=$(SPARE_ECO_DIR) $(RUN_PNR) flow/final.tcl 2>&1 | tee $(SPARE_ECO_DIR)/logs/11_final.log

$(SPARE_ECO_DIR)/final.gds: $(SPARE_ECO_DIR)/final.def scripts/gds_merge.py
	$(MERGE_GDS) --def $(SPARE_ECO_DIR)/final.def --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(PDK_GDS) --map $(GDS_LAYER_MAP) --top $(DESIGN_NAME) --out $@ 2>&1 | tee $(SPARE_ECO_DIR)/logs/gds_merge.log

# Sign-off of the variant against the released layout: base layers, pins and outline held.
spare-eco-signoff: $(SPARE_ECO_DIR)/final.gds
	signoff run signoff/rrd_eco.toml -D flow=$(FLOW_DIR) -D variant=$(SPARE_ECO_VARIANT) \
	  --only $(SPARE_ECO_CHECKS) --out $(SPARE_ECO_SIGNOFF)
	$(MAKE) trunk-audit TRUNK_AUDIT_DEF=$(SPARE_ECO_DIR)/final.def

# Bad patches on the routed database of the build, each of which must stop the stage.
test-spare-eco: $(FLOW_DIR)/10_eco.odb
	FLOW_DIR=$(FLOW_DIR) bash tests/routed/spare_eco.sh
