SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

comma := ,
empty :=
space := $(empty) $(empty)

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/sim.mk
include flow/settings/common.mk
include flow/settings/floorplan.mk
include flow/settings/scan.mk
include flow/settings/power.mk
include flow/settings/place.mk
include model/protocol/model.mk

BUILD ?= build
export SYNTH_DIR ?= $(BUILD)/synth
export FLOW_DIR  ?= $(BUILD)/flow
HASH_DIR ?= $(FLOW_DIR)/hash

# DESIGN INPUTS
RTL_SOURCES ?= rtl/rrd_pkg.sv $(filter-out rtl/rrd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_SOURCES ?= $(RTL_SOURCES)
export SYNTH_INCLUDE_DIRS ?= rtl
export SDC_FILE ?= constraints/func.sdc
export SYNTH_SDC ?= $(SDC_FILE)
GRADE_DIR ?= $(BUILD)/grade
export SDC_READ_DIRS ?= /opt/signoff $(GRADE_DIR)
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v

# CONTENT HASHES
# A stage is redone when the content of one of its inputs changes. Each input has a hash file that
# is rewritten only when the sum differs, so its date moves only then.
hash = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FORCE:

PLATFORM_INPUTS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES) $(RC_TCL)
# The functional constraints source the other files in their folder and the grade.
CONSTRAINTS = $(sort $(SDC_FILE) $(wildcard constraints/*.sdc)) $(GRADE_DIR)/grade.tcl
STAGE_COMMON = flow/common.tcl flow/settings/common.mk tools/tools.mk $(PLATFORM_INPUTS)

RUN_STAGE = mkdir -p $(FLOW_DIR)/logs && $(RUN_PNR) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(2).log

.PHONY: all ci signoff equiv equiv-routed test-checks check-constraints synth floorplan scan_swap power global_place scan_stitch detail_place report image check-floorplan \
        test-floorplan-check clean-flow versions

all: report image check-floorplan

# GRADE
$(GRADE_DIR)/grade.tcl: $(call hash,scripts/grade_setup.tcl)
	tclsh scripts/grade_setup.tcl

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call hash,$(SYNTH_SOURCES) $(CONSTRAINTS) tools/synth.tcl flow/settings/common.mk $(PLATFORM_INPUTS))
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
floorplan: $(FLOW_DIR)/1_floorplan.odb
$(FLOW_DIR)/1_floorplan.odb: $(call hash,$(SYNTH_NETLIST) flow/floorplan.tcl flow/settings/floorplan.mk \
                               flow/settings/scan.mk $(PIN_PLACEMENT) $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,floorplan,1_floorplan)

scan_swap: $(FLOW_DIR)/2_scan_swap.odb
$(FLOW_DIR)/2_scan_swap.odb: $(call hash,$(FLOW_DIR)/1_floorplan.odb flow/scan_swap.tcl flow/settings/scan.mk \
                               $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,scan_swap,2_scan_swap)

power: $(FLOW_DIR)/3_power.odb
$(FLOW_DIR)/3_power.odb: $(call hash,$(FLOW_DIR)/2_scan_swap.odb flow/power.tcl flow/settings/power.mk \
                           $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,power,3_power)

global_place: $(FLOW_DIR)/4_global_place.odb
$(FLOW_DIR)/4_global_place.odb: $(call hash,$(FLOW_DIR)/3_power.odb flow/global_place.tcl flow/spare_cells.tcl flow/settings/place.mk flow/settings/scan.mk \
                                  flow/settings/floorplan.mk $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,global_place,4_global_place)

scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb
$(FLOW_DIR)/5_scan_stitch.odb: $(call hash,$(FLOW_DIR)/4_global_place.odb flow/scan_stitch.tcl flow/settings/scan.mk flow/settings/place.mk \
                                 flow/settings/floorplan.mk $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,scan_stitch,5_scan_stitch)

detail_place: $(FLOW_DIR)/6_detail_place.odb
$(FLOW_DIR)/6_detail_place.def: $(FLOW_DIR)/6_detail_place.odb
$(FLOW_DIR)/6_detail_place.odb: $(call hash,$(FLOW_DIR)/5_scan_stitch.odb flow/detail_place.tcl flow/settings/place.mk \
                                  flow/settings/floorplan.mk $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,detail_place,6_detail_place)

# REPORTS
report: $(FLOW_DIR)/reports/6_timing.rpt
$(FLOW_DIR)/reports/6_timing.rpt: $(call hash,$(FLOW_DIR)/6_detail_place.odb flow/report.tcl \
                                    flow/settings/place.mk $(CONSTRAINTS) $(STAGE_COMMON))
	$(call RUN_STAGE,report,6_report)

image: $(FLOW_DIR)/reports/layout.png
$(FLOW_DIR)/reports/layout.png: $(call hash,$(FLOW_DIR)/6_detail_place.def flow/image.tcl)
	mkdir -p $(FLOW_DIR)/logs
	$(RUN_VIEW) flow/image.tcl 2>&1 | tee $(FLOW_DIR)/logs/image.log
	test -s $@

# EQUIVALENCE
# The synthesized netlist against the RTL. Only a proof passes.
EQUIV_DIR ?= $(SYNTH_DIR)/equiv

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(call EQUIV_REFERENCE,$(EQUIV_DIR))
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(LIB_FILES) $(EQUIV_DIR)/in/
	$(call EQUIV_JOB,$(EQUIV_DIR))
	$(call EQUIV_CHECK,$(EQUIV_DIR)) 2>&1 | tee $(EQUIV_DIR)/equiv.log

# The routed netlist against the RTL, with scan shift held off. The RTL ties the chain outputs low
# and the layout stitches them, so they are taken off the reference and off a copy of the netlist,
# where they become internal wires. The edit fails when it finds no such output. The clock tree
# stage's copies of clock gates have no partner in the RTL: each is merged onto its gate where its
# inputs reach the gate's nets through buffers, and the merge fails otherwise.
EQUIV_NETLIST      ?= $(FLOW_DIR)/10_eco.v
EQUIV_ROUTED_DIR   ?= $(FLOW_DIR)/equiv
EQUIV_SCAN_OUTPUTS ?= scan_out
# Logic cells that timing repair may copy to split a load, so that a clock gate copy's enable comes
# from a clone of its gate's enable driver. The merge takes two such cells with the same inputs as one.
EQUIV_CLONE_CELLS  ?= sg13g2_and* sg13g2_nand* sg13g2_or* sg13g2_nor* sg13g2_xor* sg13g2_xnor* sg13g2_inv_* \
                      sg13g2_a21* sg13g2_a22* sg13g2_a221* sg13g2_o21* sg13g2_mux*
CLOCK_GATE_OUTPUT  ?= GCLK
REMOVE_OUTPUTS = perl -0777 -pe 'for $$port (qw($(EQUIV_SCAN_OUTPUTS))) { \
                   s/^(module\s+\w+\s*\([^;]*?)\s*,\s*$$port\b/$$1/s or die "no port $$port in the header\n"; \
                   s/^\s*output\s+((?:\[[^\]]*\]\s*)?)$$port\s*;/ wire $$1$$port;/m or die "no output $$port\n" }'

equiv-routed: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_ROUTED_DIR)
	mkdir -p $(EQUIV_ROUTED_DIR)/in $(EQUIV_ROUTED_DIR)/out
	$(call EQUIV_REFERENCE,$(EQUIV_ROUTED_DIR),$(EQUIV_SCAN_OUTPUTS))
	$(REMOVE_OUTPUTS) $(EQUIV_NETLIST) > $(EQUIV_ROUTED_DIR)/stitched.v
	python3 scripts/merge_gate_copies.py --gates $(CLOCK_GATE_CELLS) --buffers '$(BUFFER_CELLS)' \
	  --clones $(foreach cell,$(EQUIV_CLONE_CELLS),'$(cell)') --buffer-cell $(lastword $(CTS_BUFFERS)) --output-pin $(CLOCK_GATE_OUTPUT) $(EQUIV_ROUTED_DIR)/stitched.v \
	  $(EQUIV_ROUTED_DIR)/in/netlist.v
	cp $(LIB_FILES) $(EQUIV_ROUTED_DIR)/in/
	$(call EQUIV_JOB,$(EQUIV_ROUTED_DIR),tools/equiv_routed.yaml)
	$(call EQUIV_CHECK,$(EQUIV_ROUTED_DIR)) 2>&1 | tee $(EQUIV_ROUTED_DIR)/equiv.log

# CONTINUOUS INTEGRATION
# The steps run in this order and the first failure ends the run. The function checks include line
# and branch coverage, and CI_MUTANTS=1 adds the mutants once the testbench passes.
CI_DIR     ?= $(BUILD)/ci
CI_MUTANTS ?= 1
CI_FUNCTION_CHECKS = lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

ci:
	signoff lock
	signoff run signoff/rrd.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function
	$(MAKE) bench-index-fault
	$(MAKE) bench-tracker-links
	$(MAKE) bench-fetch-stray
	$(MAKE) bench-apb-reset-write
	$(MAKE) bench-sustained
	$(MAKE) bench-sustained-mix
	$(MAKE) bench-media-early
	$(MAKE) bench-bank-share
	$(MAKE) test-checks
	$(MAKE) synth
	$(MAKE) report
	$(MAKE) check-constraints
	signoff run signoff/rrd.toml --early $(FLOW_DIR)/6_detail_place.def --out $(CI_DIR)/early
	$(MAKE) check-floorplan
	$(MAKE) eco
	$(MAKE) check-route
	$(MAKE) check-spares SPARE_CHECK_DEF=$(ROUTE_CHECK_DEF)
	$(MAKE) test-spare-eco
	signoff run signoff/rrd.toml --only frozen -D final=$(ROUTE_CHECK_DEF) --out $(CI_DIR)/frozen
	$(MAKE) equiv-listed

# A routed proof that does not end (the checker's exit code 2 in its report) fails the run unless
# signoff/pending lists it as route_equiv. A difference, a refused job or a missing report fails it
# always, and a listed row under a proof that passes is stale and fails as well.
PENDING_FILE ?= signoff/pending
equiv-listed:
	if $(MAKE) equiv-routed; then \
	  if grep -q '^route_equiv ' $(PENDING_FILE); then echo "FAIL  $(PENDING_FILE) lists route_equiv, which passes"; exit 1; fi; \
	else \
	  code=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' \
	          $(EQUIV_ROUTED_DIR)/out/report.json 2>/dev/null || echo none); \
	  [ "$$code" = 2 ] || { echo "FAIL  routed equivalence: checker exit $$code, not an open proof"; exit 1; }; \
	  grep -q '^route_equiv ' $(PENDING_FILE) || { echo "FAIL  routed equivalence not proved and not listed"; exit 1; }; \
	  echo "pending route_equiv: $$(grep '^route_equiv ' $(PENDING_FILE) | cut -c20-)"; \
	fi

# SIGN-OFF
# Every stage from a clean checkout to the GDS, the IR feed points from the final DEF, the sign-off
# command and the project's own checks. Each runs even when one before it fails, and the target fails
# if any did. SIGNOFF_ARGS=--release runs the release bars.
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) synth
	$(MAKE) final
	DEF=$(FLOW_DIR)/final.def OUT=signoff/rrd_power.toml openroad -no_init -exit scripts/power_sources.tcl
	status=0; \
	signoff run signoff/rrd.toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) trunk-audit TRUNK_AUDIT_DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xsim || status=1; \
	exit $$status

# CHECKS
check-floorplan: $(FLOW_DIR)/6_detail_place.def
	python3 scripts/floorplan_check.py --def $< --settings flow/settings

# The constraints as the report stage read them: nothing unmatched, nothing unconstrained.
CONSTRAINT_LOG      ?= $(FLOW_DIR)/logs/6_report.log
CONSTRAINT_COVERAGE ?= $(FLOW_DIR)/reports/6_check_setup.rpt
check-constraints:
	python3 scripts/constraint_check.py --log $(CONSTRAINT_LOG) --coverage $(CONSTRAINT_COVERAGE) \
	  --warning $(SDC_UNMATCHED_WARNINGS)

# Every test of the project's own checks. Some run the place-and-route tool, which they take from here.
test-checks:
	for test in tests/*.sh; do echo "== $$test"; RUN_PNR="$(RUN_PNR)" bash $$test || exit 1; done

test-floorplan-check:
	tests/floorplan_check.sh

versions:
	@for tool in $(TOOL_VERSIONS); do $$tool --version | head -1; done

clean-flow:
	rm -rf $(FLOW_DIR)

# CLOCK TREE STAGE
include flow/cts.mk

# ROUTING STAGES
include flow/route.mk

# TESTBENCH RUNS
include tb/bench.mk

# SCAN SHIFT AND RESET SIMULATIONS
include scripts/scan_shift.mk
include scripts/xsim.mk

# DIRECTED BENCH OF THE TRACKER'S QUEUE LINKS
include scripts/tracker_links.mk

# DIRECTED BENCH OF STRAY READ DATA
include scripts/fetch_stray.mk

# APB RESET IN A CORE-REGISTER WRITE
include scripts/apb_reset_write.mk

# SUSTAINED WORKLOAD WITH INTERLEAVED BUFFER READS
include scripts/sustained.mk

# SUSTAINED WORKLOAD WITH MIXED UNITS
include scripts/sustained_mix.mk

# MEDIA RETURN BEFORE ITS TAG IS LIVE
include scripts/media_early.mk

# A UNIT TAKEN BY THE HOST DMA WHILE THE OTHER SLOT OF ITS BANK FILLS
include scripts/bank_share.mk

# SPARE CELLS
include scripts/spares.mk
include flow/spare_eco.mk

# HAND-OFF VIEWS
include flow/views.mk
