# BANK SHARE BENCH
# The whole top with a unit that the host DMA takes while the other slot of its bank fills
# (tests/bank_share): once from a media return at one beat per cycle with no other unit
# complete, once from a buffer burst already open as the DMA moves on to the unit from the
# one before it. The unit must leave on hs_ within 9 + 16 cycles of its last buffer beat in
# the first case (the plan's bank wait of that beat and its acceptance-to-first-beat figure),
# and with no two idle cycles in a row from the end of the unit before it in the second. The RTL is read from BANK_SHARE_RTL, so that a scratch copy can be run. The run
# must end with BENCH PASS.
BANK_SHARE_DIR   ?= $(BUILD)/tests/bank_share
BANK_SHARE_RTL   ?= rtl
BANK_SHARE_LIMIT ?= 120

.PHONY: bench-bank-share

$(BANK_SHARE_DIR)/bench.f: $(BENCH_DIR)/bench.f tests/bank_share/rrd_bank_share_tb.sv FORCE
	mkdir -p $(@D)
	{ sed -e 's|^rtl/|$(BANK_SHARE_RTL)/|' $<; echo tests/bank_share/rrd_bank_share_tb.sv; } > $@.new
	for file in $$(grep '^$(BANK_SHARE_RTL)/' $@.new); do \
	  [ -f $$file ] || { echo "FAIL  bank share: $$file is missing"; rm -f $@.new; exit 1; }; \
	done
	cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

bench-bank-share: $(BANK_SHARE_DIR)/bench.f
	log=$(BANK_SHARE_DIR)/$(subst /,_,$(BANK_SHARE_RTL)).log; \
	timeout $(BANK_SHARE_LIMIT) $(SIMULATE) $(SIM_ARGS) -f $< $(subst +incdir+rtl,+incdir+$(BANK_SHARE_RTL),$(BENCH_DEFINES)) \
	  --timescale 1ns/1ps $(SIM_TOP) rrd_bank_share_tb +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	last=$$(grep -v -E '^- |^$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ]; then verdict="FAIL (simulation ended with $$status)"; \
	elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log || [ "$$last" != "BENCH PASS" ]; then \
	  verdict="FAIL (the RTL fails the bench)"; \
	else verdict=PASS; fi; \
	echo "bank share ($(BANK_SHARE_RTL)): $$verdict"; \
	grep -E '^- ' $$log || true; \
	[ "$$verdict" = PASS ] || { grep -E 'BENCH' $$log | tail -n 40; exit 1; }
