# TESTBENCH RUNS
# Included by the Makefile after tools/tools.mk. The runs and their plusargs are read from
# design.json, so that these targets and the sign-off run the same list.

BUILD       ?= build
BENCH_DIR   ?= $(BUILD)/tb
BENCH_JOBS  ?= 3
BENCH_LIMIT ?= 120
PDK_ROOT    ?= /opt/pdk

RTL_SOURCES ?= rtl/rrd_pkg.sv $(filter-out rtl/rrd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES = model/rrd_model_pkg.sv $(wildcard tb/*.sv) $(wildcard tb/*.svh)

KIT_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The period of clk that sign-off adds last to every run.
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Plusargs of each run, one line each, with "+" kept and spaces as "@".
BENCH_RUNS = $(shell python3 -c 'import json; [print(p.replace(" ", "@")) for p in json.load(open("design.json"))["bench"]["plusargs"]]')

# Runs beyond sign-off's twelve, written the same way. They run here only, and do not count
# towards the 40 s that sign-off allows its runs together.
BENCH_EXTRA_RUNS ?= +test=core_reset_traffic +test=core_reset_traffic@+test_mode_hold=3000

# Runs that start from a random state of the design, each a plusarg list with spaces as "@".
# SIM_RANDOM_START, from the tools include, gives the simulator's options for a seed.
BENCH_RANDOM_START ?= +test=core_reset +test=apb_reset +test=both_reset +test=core_reset_traffic \
                      +test=core_reset_traffic@+test_mode_hold=3000

.PHONY: bench bench-verilator bench-clean

$(BENCH_DIR)/bench.f: design.json $(RTL_SOURCES) $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  print("\n".join(d["files"] + ["$(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v", \
	    "$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "-v $(KIT_CELLS)/sg13g2_udp.v", \
	    "-v $(KIT_CELLS)/sg13g2_stdcell.v"] + d["bench"]["files"]))' > $@

BENCH_DEFINES = +define+FUNCTIONAL +incdir+tb +incdir+rtl

# Each run must end with BENCH PASS and print no failure. A run that times out, crashes or
# prints nothing fails.
define bench_judge
  if [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
  elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log; then verdict="FAIL"; \
  elif [ "$$(grep -v -E '^- |^$$' $$log | tail -n 1)" != "BENCH PASS" ]; then verdict="FAIL (no BENCH PASS)"; \
  else verdict="PASS"; fi; \
  printf '%-28s %-22s %6.2f s\n' "$$name" "$$verdict" "$$seconds" | tee -a $(1); \
  [ "$$verdict" = PASS ] || failed=1
endef

# SIMULATOR
bench: $(BENCH_DIR)/bench.f
	mkdir -p $(BENCH_DIR)/sim
	rm -f $(BENCH_DIR)/sim/summary.txt
	failed=0; \
	for run in $(BENCH_RUNS) $(BENCH_EXTRA_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/sim/$$name.log; seed=$$(echo $$args | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	  start=$$(date +%s.%N); \
	  extra=""; case " $(BENCH_RANDOM_START) " in *" $$run "*) extra="$(call SIM_RANDOM_START,$${seed:-1})";; esac; \
	  timeout $(BENCH_LIMIT) $(SIMULATE) -f $(BENCH_DIR)/bench.f $(BENCH_DEFINES) --timescale 1ns/1ps $$extra \
	    --top-module rrd_tb $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  $(call bench_judge,$(BENCH_DIR)/sim/summary.txt); \
	done; \
	[ $$failed -eq 0 ]

# VERILATOR
# Built as sign-off builds the bench, with unknown initial values drawn at random. Runs in
# BENCH_RANDOM_START start from a random state.
$(BENCH_DIR)/verilator/rrd_tb: $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --timescale 1ns/1ps $(BENCH_DEFINES) -f $< \
	  --top-module rrd_tb -j $(BENCH_JOBS) --Mdir $(@D) -o rrd_tb > $(@D).build.log 2>&1 \
	  || { tail -n 30 $(@D).build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/rrd_tb
	rm -f $(BENCH_DIR)/verilator/summary.txt
	failed=0; total=0; \
	for run in $(BENCH_RUNS) $(BENCH_EXTRA_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/verilator/$$name.log; start=$$(date +%s.%N); \
	  extra=""; case " $(BENCH_RANDOM_START) " in *" $$run "*) extra="+verilator+rand+reset+2";; esac; \
	  timeout $(BENCH_LIMIT) $< $$args $$extra +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  case " $(BENCH_EXTRA_RUNS) " in *" $$run "*) ;; *) total=$$(awk "BEGIN { print $$total + $$seconds }");; esac; \
	  $(call bench_judge,$(BENCH_DIR)/verilator/summary.txt); \
	done; \
	printf '%-28s %-22s %6.2f s\n' "sign-off's runs" "" "$$total" | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	grep -h '^FIGURE' $(BENCH_DIR)/verilator/*.log || true; \
	if awk "BEGIN { exit !($$total >= 40) }"; then echo "runs take $$total s, over 40 s"; failed=1; fi; \
	[ $$failed -eq 0 ]

bench-clean:
	rm -rf $(BENCH_DIR)/bench.f $(BENCH_DIR)/sim $(BENCH_DIR)/verilator $(BENCH_DIR)/verilator.build.log

# INDEX FAULT BENCH
# A unit held valid in two ways of a set comes only from a fault of the write path or of an
# index SRAM, so no port can make it. rrd_index_fault_tb stands above rrd_tb and writes the
# SRAM words of the kit's model, which sign-off's bench may not do, so this run is kept out of
# design.json's list and runs here, in the simulator and in Verilator.
.PHONY: bench-index-fault

$(BENCH_DIR)/index_fault.f: $(BENCH_DIR)/bench.f tb/rrd_index_fault_tb.sv
	{ cat $<; echo tb/rrd_index_fault_tb.sv; } > $@

$(BENCH_DIR)/index_fault/rrd_index_fault_tb: $(BENCH_DIR)/index_fault.f
	verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --timescale 1ns/1ps $(BENCH_DEFINES) -f $< \
	  --top-module rrd_index_fault_tb -j $(BENCH_JOBS) --Mdir $(@D) -o rrd_index_fault_tb > $(@D).build.log 2>&1 \
	  || { tail -n 30 $(@D).build.log; exit 1; }

bench-index-fault: $(BENCH_DIR)/index_fault.f $(BENCH_DIR)/index_fault/rrd_index_fault_tb
	rm -f $(BENCH_DIR)/index_fault/summary.txt
	failed=0; \
	name="test=index_fault (simulator)"; log=$(BENCH_DIR)/index_fault/sim.log; start=$$(date +%s.%N); \
	timeout $(BENCH_LIMIT) $(SIMULATE) -f $(BENCH_DIR)/index_fault.f $(BENCH_DEFINES) --timescale 1ns/1ps \
	  --top-module rrd_index_fault_tb +test=index_fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	$(call bench_judge,$(BENCH_DIR)/index_fault/summary.txt); \
	name="test=index_fault (Verilator)"; log=$(BENCH_DIR)/index_fault/verilator.log; start=$$(date +%s.%N); \
	timeout $(BENCH_LIMIT) $(BENCH_DIR)/index_fault/rrd_index_fault_tb +test=index_fault +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	$(call bench_judge,$(BENCH_DIR)/index_fault/summary.txt); \
	[ $$failed -eq 0 ]
