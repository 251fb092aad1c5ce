# EARLY MEDIA RETURN BENCH
# The whole top with a media return that starts before the request of its tag transfers
# (tests/media_early). The request transfers once inside the return's sector 1, and then held
# on mt_ready to 1 cycle before, in the cycle of, and 1 to 6 cycles after the return's first
# beat. Then a dropped return is followed at once by another tag's return from a higher sector,
# and a buffer burst stalls the media path so that the next return's first beat waits in the
# stage and spare registers, while requests for other entries transfer in every cycle or while
# its own request transfers 0 to 6 cycles after that beat. The run must end with BENCH PASS.
MEDIA_EARLY_DIR   ?= $(BUILD)/tests/media_early
MEDIA_EARLY_LIMIT ?= 120

.PHONY: bench-media-early

$(MEDIA_EARLY_DIR)/bench.f: $(BENCH_DIR)/bench.f tests/media_early/rrd_media_early_tb.sv
	mkdir -p $(@D)
	{ cat $<; echo tests/media_early/rrd_media_early_tb.sv; } > $@

bench-media-early: $(MEDIA_EARLY_DIR)/bench.f
	log=$(MEDIA_EARLY_DIR)/rtl.log; \
	timeout $(MEDIA_EARLY_LIMIT) $(SIMULATE) $(SIM_ARGS) -f $< $(BENCH_DEFINES) --timescale 1ns/1ps \
	  $(SIM_TOP) rrd_media_early_tb +period_ns=$(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	last=$$(grep -v -E '^- |^$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ]; then verdict="FAIL (simulation ended with $$status)"; \
	elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log || [ "$$last" != "BENCH PASS" ]; then \
	  verdict="FAIL (the RTL fails the bench)"; \
	else verdict=PASS; fi; \
	echo "media early: $$verdict"; \
	grep -E '^- ' $$log || true; \
	[ "$$verdict" = PASS ] || { grep -E 'BENCH' $$log | tail -n 40; exit 1; }
