# SUSTAINED WORKLOAD BENCH
# The workload run with the buffer manager answering in 1 to 4 cycles and interleaving bursts
# beat by beat (tests/sustained), on the shipped tracker and on a copy of the package with 32
# entries. The tag keeps its width at 32 entries, because the ports and the testbench take
# entry bits 6:0 and the generation in bit 7. Every run must end with BENCH PASS and print a
# unit_cycles figure of at most 258.
SUSTAINED_DIR      ?= $(BUILD)/tests/sustained
SUSTAINED_SIZES    ?= 96 32
SUSTAINED_SEEDS_96 ?= 1 3 4 5
SUSTAINED_SEEDS_32 ?= 1 2 3 4
SUSTAINED_LIMIT    ?= 300
SUSTAINED_FIGURE   ?= 258

.PHONY: bench-sustained

$(SUSTAINED_DIR)/%/rrd_pkg.sv: rtl/rrd_pkg.sv
	mkdir -p $(@D)
	sed -e 's/^\(  localparam int TRACKER_ENTRIES = \)[0-9]*;/\1$*;/' $< > $@
	grep -q '^  localparam int TRACKER_ENTRIES = $*;' $@ \
	  || { echo "FAIL  sustained: no TRACKER_ENTRIES line in rtl/rrd_pkg.sv"; rm -f $@; exit 1; }

$(SUSTAINED_DIR)/%/bench.f: $(BENCH_DIR)/bench.f $(SUSTAINED_DIR)/%/rrd_pkg.sv tests/sustained/rrd_sustained_tb.sv
	sed -e 's|^rtl/rrd_pkg.sv$$|$(SUSTAINED_DIR)/$*/rrd_pkg.sv|' $< > $@
	echo tests/sustained/rrd_sustained_tb.sv >> $@
	grep -q '^$(SUSTAINED_DIR)/$*/rrd_pkg.sv$$' $@ || { echo "FAIL  sustained: no rtl/rrd_pkg.sv in $<"; exit 1; }

$(SUSTAINED_DIR)/%/verilator/rrd_sustained_tb: $(SUSTAINED_DIR)/%/bench.f $(RTL_SOURCES)
	verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique --timescale 1ns/1ps $(BENCH_DEFINES) -f $< \
	  --top-module rrd_sustained_tb -j $(BENCH_JOBS) --Mdir $(@D) -o rrd_sustained_tb > $(@D).build.log 2>&1 \
	  || { tail -n 30 $(@D).build.log; exit 1; }

# A run fails unless it ends with BENCH PASS, reports no failure, and both the testbench and
# the top print a figure within the limit.
bench-sustained: $(foreach size,$(SUSTAINED_SIZES),$(SUSTAINED_DIR)/$(size)/verilator/rrd_sustained_tb)
	rm -f $(SUSTAINED_DIR)/summary.txt
	failed=0; \
	for size in $(SUSTAINED_SIZES); do \
	  seeds="$(SUSTAINED_SEEDS_96)"; [ $$size = 96 ] || seeds="$(SUSTAINED_SEEDS_32)"; \
	  for seed in $$seeds; do \
	    log=$(SUSTAINED_DIR)/$$size/seed$$seed.log; start=$$(date +%s.%N); \
	    timeout $(SUSTAINED_LIMIT) $(SUSTAINED_DIR)/$$size/verilator/rrd_sustained_tb +test=workload +seed=$$seed \
	      +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    bench=$$(sed -n 's/^FIGURE unit_cycles \([0-9.]*\)$$/\1/p' $$log); \
	    top=$$(sed -n 's/^rrd_sustained_tb: unit_cycles \([0-9.]*\) .*/\1/p' $$log); \
	    wait=$$(sed -n 's/^rrd_sustained_tb: longest wait of a bm_r beat for its bank \([0-9]*\) .*/\1/p' $$log); \
	    if [ $$status -ne 0 ]; then verdict="FAIL (exit $$status)"; \
	    elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log; then verdict=FAIL; \
	    elif ! grep -q '^BENCH PASS$$' $$log; then verdict="FAIL (no BENCH PASS)"; \
	    elif [ -z "$$bench" ] || [ -z "$$top" ] || [ -z "$$wait" ]; then verdict="FAIL (no figure)"; \
	    elif awk "BEGIN { exit !($$bench > $(SUSTAINED_FIGURE) || $$top > $(SUSTAINED_FIGURE)) }"; then \
	      verdict="FAIL (over $(SUSTAINED_FIGURE))"; \
	    else verdict=PASS; fi; \
	    printf 'T=%-4s seed %-3s unit_cycles %-7s wait %-4s %-20s %6.2f s\n' $$size $$seed "$${bench:--}" "$${wait:--}" \
	      "$$verdict" $$seconds | tee -a $(SUSTAINED_DIR)/summary.txt; \
	    [ "$$verdict" = PASS ] || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ]
