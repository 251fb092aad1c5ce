# STRAY READ DATA BENCH
# The directed bench of the buffer reads (tests/fetch_stray) runs on rrd_fetch alone and must end
# with BENCH PASS.
FETCH_STRAY_DIR   ?= $(BUILD)/tests/fetch_stray
FETCH_STRAY_LIMIT ?= 120

.PHONY: bench-fetch-stray

bench-fetch-stray:
	rm -rf $(FETCH_STRAY_DIR)
	mkdir -p $(FETCH_STRAY_DIR)
	log=$(FETCH_STRAY_DIR)/rtl.log; \
	timeout $(FETCH_STRAY_LIMIT) $(SIMULATE) $(SIM_ARGS) $(SIM_MODEL_ARGS) $(SIM_INCLUDE)rtl \
	  $(SIM_TOP) rrd_fetch_stray_tb rtl/rrd_pkg.sv rtl/rrd_clock_gate.sv rtl/rrd_fetch.sv \
	  $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) tests/fetch_stray/rrd_fetch_stray_tb.sv \
	  > $$log 2>&1 && status=0 || status=$$?; \
	last=$$(grep -v -E '^- |^$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ]; then verdict="FAIL (simulation ended with $$status)"; \
	elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log || [ "$$last" != "BENCH PASS" ]; then \
	  verdict="FAIL (the RTL fails the bench)"; \
	else verdict=PASS; fi; \
	echo "fetch stray: $$verdict"; \
	[ "$$verdict" = PASS ] || { tail -n 30 $$log; exit 1; }
