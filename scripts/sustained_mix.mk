# SUSTAINED WORKLOAD WITH MIXED UNITS
# The workload run with its reads replaced by descriptors of four whole units, one unit in four
# held by the write path (tests/sustained_mix), at two media latencies for each tracker size:
# 95% of T x 256 cycles and T x 256 - 200. The RTL is read from MIX_RTL, and each RTL folder
# builds in a folder of its own under MIX_DIR, so a scratch copy of the RTL can be measured
# beside the shipped one. Every run must end with BENCH PASS and print a unit_cycles figure of
# at most 258, and the bench fails a run in which a host read is refused its bank more than
# twice in a row. The seeds are kept by size and latency.
MIX_DIR    ?= $(BUILD)/tests/sustained_mix
MIX_RTL    ?= rtl
MIX_TAG    ?= $(if $(filter rtl rtl/,$(MIX_RTL)),rtl,$(subst /,_,$(patsubst /%,%,$(abspath $(MIX_RTL)))))
MIX_BUILD   = $(MIX_DIR)/$(MIX_TAG)
MIX_SIZES  ?= 32
MIX_LIMIT  ?= 300
MIX_FIGURE ?= 258
MIX_JOBS   ?= 6
MIX_PLUSARGS ?=

mix_latencies = $(shell echo $$((95 * $(1) * 256 / 100)) $$(($(1) * 256 - 200)))

MIX_SEEDS_32_7782  ?= 2286 572 265 1088 964
MIX_SEEDS_32_7992  ?= 1088 1988 978 580 152
MIX_SEEDS_96_23347 ?= 17 108
MIX_SEEDS_96_24376 ?= 17 41

MIX_RTL_SOURCES = $(wildcard $(MIX_RTL)/*.sv)
MIX_DEFINES     = $(subst +incdir+rtl,+incdir+$(MIX_RTL),$(BENCH_DEFINES))

.PHONY: bench-sustained-mix sustained-mix-sweep

$(MIX_BUILD)/%/rrd_pkg.sv: $(MIX_RTL)/rrd_pkg.sv
	mkdir -p $(@D)
	sed -e 's/^\(  localparam int TRACKER_ENTRIES = \)[0-9]*;/\1$*;/' $< > $@
	grep -q '^  localparam int TRACKER_ENTRIES = $*;' $@ \
	  || { echo "FAIL  sustained mix: no TRACKER_ENTRIES line in $<"; rm -f $@; exit 1; }

# The bench's file list with every rtl/ file taken from MIX_RTL instead.
$(MIX_BUILD)/%/bench.f: $(BENCH_DIR)/bench.f $(MIX_BUILD)/%/rrd_pkg.sv tests/sustained_mix/rrd_sustained_mix_tb.sv
	sed -e 's|^rtl/rrd_pkg.sv$$|$(MIX_BUILD)/$*/rrd_pkg.sv|' -e 's|^rtl/|$(MIX_RTL)/|' $< > $@
	echo tests/sustained_mix/rrd_sustained_mix_tb.sv >> $@
	grep -q '^$(MIX_BUILD)/$*/rrd_pkg.sv$$' $@ || { echo "FAIL  sustained mix: no rtl/rrd_pkg.sv in $<"; exit 1; }
	for file in $$(grep '^$(MIX_RTL)/' $@); do \
	  [ -f $$file ] || { echo "FAIL  sustained mix: $$file is missing"; rm -f $@; exit 1; }; \
	done

$(MIX_BUILD)/%/verilator/rrd_sustained_mix_tb: $(MIX_BUILD)/%/bench.f $(MIX_RTL_SOURCES) $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --timescale 1ns/1ps $(MIX_DEFINES) -f $< \
	  --top-module rrd_sustained_mix_tb -j $(BENCH_JOBS) --Mdir $(@D) -o rrd_sustained_mix_tb > $(@D).build.log 2>&1 \
	  || { tail -n 30 $(@D).build.log; exit 1; }

MIX_BINARIES = $(foreach size,$(MIX_SIZES),$(MIX_BUILD)/$(size)/verilator/rrd_sustained_mix_tb)
MIX_PAIRS    = $(foreach size,$(MIX_SIZES),$(foreach latency,$(call mix_latencies,$(size)),$(size):$(latency)))
MIX_RUNS     = $(foreach pair,$(MIX_PAIRS),$(foreach seed,$(MIX_SEEDS_$(subst :,_,$(pair))),$(pair):$(seed)))
MIX_UNSEEDED = $(foreach pair,$(MIX_PAIRS),$(if $(MIX_SEEDS_$(subst :,_,$(pair))),,MIX_SEEDS_$(subst :,_,$(pair))))

# A run fails unless it prints a figure within the limit, exits cleanly, ends with BENCH PASS and
# reports no failure.
bench-sustained-mix: $(MIX_BINARIES)
	rm -f $(MIX_BUILD)/summary.txt
	failed=0; \
	for name in $(MIX_UNSEEDED); do echo "FAIL  sustained mix: no seeds in $$name"; failed=1; done; \
	for run in $(MIX_RUNS); do \
	  IFS=: read -r size latency seed <<< "$$run"; \
	  log=$(MIX_BUILD)/$$size/latency$$latency.seed$$seed.log; start=$$(date +%s.%N); \
	  timeout $(MIX_LIMIT) $(MIX_BUILD)/$$size/verilator/rrd_sustained_mix_tb +test=workload +seed=$$seed \
	    +media_latency=$$latency +period_ns=$(BENCH_PERIOD) $(MIX_PLUSARGS) > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  figure=$$(sed -n 's/^rrd_sustained_mix_tb: unit_cycles \([0-9.]*\) .*/\1/p' $$log); \
	  stall=$$(sed -n 's/^rrd_sustained_mix_tb: longest stall \([0-9]*\) cycles from cycle \([0-9]*\), slot \([0-9]*\).*/\1 at \2 slot \3/p' $$log); \
	  gap=$$(sed -n 's/^rrd_sustained_mix_tb: longest gap between units \([0-9]*\) cycles from cycle \([0-9]*\), slot \([0-9]*\).*/\1 at \2 slot \3/p' $$log); \
	  if [ -z "$$figure" ]; then verdict="FAIL (no figure)"; \
	  elif awk "BEGIN { exit !($$figure > $(MIX_FIGURE)) }"; then verdict="FAIL (over $(MIX_FIGURE))"; \
	  elif [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
	  elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log; then verdict=FAIL; \
	  elif ! grep -q '^BENCH PASS$$' $$log; then verdict="FAIL (no BENCH PASS)"; \
	  else verdict=PASS; fi; \
	  printf 'T=%-3s L=%-5s seed %-4s unit_cycles %-6s stall %-21s gap %-21s %-18s %6.2f s\n' $$size $$latency \
	    $$seed "$${figure:--}" "$${stall:--}" "$${gap:--}" "$$verdict" $$seconds | tee -a $(MIX_BUILD)/summary.txt; \
	  [ "$$verdict" = PASS ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# SEED SWEEP
# Runs SEEDS at both latencies of each size, MIX_JOBS at a time, and lists the figures worst
# first. Outside CI.
SEEDS ?= $(shell seq 1 150)

sustained-mix-sweep: $(MIX_BINARIES)
	$(foreach size,$(MIX_SIZES),python3 scripts/sustained_mix_sweep.py \
	  --binary $(MIX_BUILD)/$(size)/verilator/rrd_sustained_mix_tb --out $(MIX_BUILD)/$(size)/sweep \
	  --latencies $(call mix_latencies,$(size)) --seeds $(SEEDS) --jobs $(MIX_JOBS) --limit $(MIX_LIMIT) \
	  --figure $(MIX_FIGURE) --period $(BENCH_PERIOD) --plusargs="$(MIX_PLUSARGS)" &&) true
