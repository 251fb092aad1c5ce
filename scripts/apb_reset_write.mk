# APB RESET IN A CORE-REGISTER WRITE
# The register crossing alone, with routed delays on the held fields and on presetn to the core half,
# under an APB reset swept across the clk edge at which the core takes a write. The run on the RTL must
# end with BENCH PASS. A copy of rrd_regs whose held fields the APB reset clears must fail the bench,
# so that each run shows the bench still sees a write decoded from half-cleared fields.
APB_RESET_WRITE_DIR   ?= $(BUILD)/tests/apb_reset_write
APB_RESET_WRITE_LIMIT ?= 300
APB_RESET_WRITE_BAD    = $(APB_RESET_WRITE_DIR)/rrd_regs_held_fields_reset.sv
APB_RESET_WRITE_RTL    = rtl/rrd_pkg.sv rtl/rrd_sync.sv rtl/rrd_reset_sync.sv rtl/rrd_reg_cdc.sv
HELD_FIELDS_RESET      = s/  always_ff \@\(posedge pclk\) begin\n    if \(raise_request\) begin\n/  always_ff \@(posedge pclk or negedge presetn) begin\n    if (!presetn) begin\n      core_address    <= \x270;\n      core_write      <= 1\x27b0;\n      core_write_data <= \x270;\n    end else if (raise_request) begin\n/

.PHONY: bench-apb-reset-write

bench-apb-reset-write:
	rm -rf $(APB_RESET_WRITE_DIR)
	mkdir -p $(APB_RESET_WRITE_DIR)
	perl -0777 -pe '$(HELD_FIELDS_RESET) or die "no held fields in rtl/rrd_regs.sv\n"' rtl/rrd_regs.sv > $(APB_RESET_WRITE_BAD)
	failed=0; \
	for run in rtl held_fields_reset; do \
	  if [ $$run = rtl ]; then regs=rtl/rrd_regs.sv; else regs=$(APB_RESET_WRITE_BAD); fi; \
	  log=$(APB_RESET_WRITE_DIR)/$$run.log; \
	  timeout $(APB_RESET_WRITE_LIMIT) $(SIMULATE) $(SIM_ARGS) $(SIM_INCLUDE)rtl $(SIM_TOP) rrd_apb_reset_write_tb \
	    $(APB_RESET_WRITE_RTL) $$regs tests/apb_reset_write/rrd_apb_reset_write_tb.sv > $$log 2>&1 && status=0 || status=$$?; \
	  last=$$(grep -v -E '^- |^$$' $$log | tail -n 1); \
	  if [ $$status -ne 0 ]; then verdict="FAIL (simulation ended with $$status)"; \
	  elif [ $$run = rtl ]; then \
	    if grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log || [ "$$last" != "BENCH PASS" ]; then \
	      verdict="FAIL (the RTL fails the bench)"; else verdict=PASS; fi; \
	  else \
	    if grep -q 'BENCH ERROR offset .* IRQ_ENABLE reads' $$log && [[ "$$last" == "BENCH FAIL offsets "* ]]; then \
	      verdict="PASS (the bad copy fails the bench)"; else verdict="FAIL (the bad copy passes the bench)"; fi; \
	  fi; \
	  echo "apb reset write $$run: $$verdict"; \
	  grep -E '^- offsets' $$log || true; \
	  case "$$verdict" in PASS*) ;; *) failed=1; grep -E '^- |BENCH' $$log | tail -n 20;; esac; \
	done; \
	[ $$failed -eq 0 ]
