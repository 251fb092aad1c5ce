# APB RESET IN A CORE-REGISTER WRITE
# The register crossing alone, with routed delays on the held fields and on presetn to the core half,
# under an APB reset swept across the clk edge at which the core takes a write. The run must end with
# BENCH PASS.
APB_RESET_WRITE_DIR   ?= $(BUILD)/tests/apb_reset_write
APB_RESET_WRITE_LIMIT ?= 300
APB_RESET_WRITE_RTL    = rtl/rrd_pkg.sv rtl/rrd_sync.sv rtl/rrd_reset_sync.sv rtl/rrd_reg_cdc.sv rtl/rrd_regs.sv

.PHONY: bench-apb-reset-write

bench-apb-reset-write:
	rm -rf $(APB_RESET_WRITE_DIR)
	mkdir -p $(APB_RESET_WRITE_DIR)
	log=$(APB_RESET_WRITE_DIR)/rtl.log; \
	timeout $(APB_RESET_WRITE_LIMIT) $(SIMULATE) $(SIM_ARGS) $(SIM_INCLUDE)rtl $(SIM_TOP) rrd_apb_reset_write_tb \
	  $(APB_RESET_WRITE_RTL) tests/apb_reset_write/rrd_apb_reset_write_tb.sv > $$log 2>&1 && status=0 || status=$$?; \
	last=$$(grep -v -E '^- |^$$' $$log | tail -n 1); \
	if [ $$status -ne 0 ]; then verdict="FAIL (simulation ended with $$status)"; \
	elif grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|^ERROR' $$log || [ "$$last" != "BENCH PASS" ]; then \
	  verdict="FAIL (the RTL fails the bench)"; \
	else verdict=PASS; fi; \
	echo "apb reset write: $$verdict"; \
	case "$$verdict" in PASS*) ;; *) grep -E '^- |BENCH' $$log | tail -n 20; exit 1;; esac
