# TRACKER LINK BENCH
# The directed bench of the tracker's queue links (tests/tracker_links) runs on the RTL, where it
# must end with BENCH PASS, and on a copy of the tracker whose link_write is held at 1, where it
# must report a wrong map-table request and end with BENCH FAIL. That copy is control mutant 95
# of the sign-off command's mutants check, which the locked bench leaves alive.
TRACKER_LINKS_DIR    ?= $(BUILD)/tests/tracker_links
TRACKER_LINKS_LIMIT  ?= 120
TRACKER_LINKS_BAD    = $(TRACKER_LINKS_DIR)/rrd_tracker_link_write_1.sv

.PHONY: bench-tracker-links

bench-tracker-links:
	rm -rf $(TRACKER_LINKS_DIR)
	mkdir -p $(TRACKER_LINKS_DIR)
	sed -e 's/^  assign link_write = .*;$$/  assign link_write = 1'"'"'b1;/' rtl/rrd_tracker.sv > $(TRACKER_LINKS_BAD)
	[ "$$(diff rtl/rrd_tracker.sv $(TRACKER_LINKS_BAD) | grep -c '^>')" = 1 ] \
	  || { echo "FAIL  tracker links: the bad copy does not differ from rtl/rrd_tracker.sv in one line"; exit 1; }
	failed=0; \
	for run in rtl link_write_1; do \
	  if [ $$run = rtl ]; then tracker=rtl/rrd_tracker.sv; else tracker=$(TRACKER_LINKS_BAD); fi; \
	  log=$(TRACKER_LINKS_DIR)/$$run.log; \
	  timeout $(TRACKER_LINKS_LIMIT) $(SIMULATE) $(SIM_ARGS) $(SIM_MODEL_ARGS) $(SIM_INCLUDE)rtl \
	    $(SIM_TOP) rrd_tracker_links_tb rtl/rrd_pkg.sv rtl/rrd_clock_gate.sv $$tracker \
	    $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) tests/tracker_links/rrd_tracker_links_tb.sv \
	    > $$log 2>&1 && status=0 || status=$$?; \
	  last=$$(grep -v -E '^- |^$$' $$log | tail -n 1); \
	  if [ $$status -ne 0 ]; then verdict="FAIL (simulation ended with $$status)"; \
	  elif [ $$run = rtl ]; then \
	    if grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log || [ "$$last" != "BENCH PASS" ]; then \
	      verdict="FAIL (the RTL fails the bench)"; else verdict=PASS; fi; \
	  else \
	    if grep -q 'BENCH ERROR map-table request' $$log && [ "$$last" = "BENCH FAIL" ]; then \
	      verdict="PASS (the bad copy fails the bench)"; else verdict="FAIL (the bad copy passes the bench)"; fi; \
	  fi; \
	  echo "tracker links $$run: $$verdict"; \
	  case "$$verdict" in PASS*) ;; *) failed=1; tail -n 20 $$log;; esac; \
	done; \
	[ $$failed -eq 0 ]
