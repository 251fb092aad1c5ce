# SCAN SHIFT SIMULATION
# Shifts a stimulus through every chain of the layout netlist in shift mode and compares every
# scan_out bit with the chain list that the stitch stage wrote.
SCAN_NETLIST    ?= $(FLOW_DIR)/final.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SIM_DIR    ?= $(BUILD)/vsim/scan
SCAN_SIM_LIMIT  ?= 600
SCAN_SPARE_PREFIX ?= $(SPARE_PREFIX)
SCAN_CLOCK_PORTS = $(foreach domain,$(SCAN_DOMAINS),$(firstword $(subst :, ,$(domain))))
# The tester holds both resets high while it shifts, and test_mode bypasses their synchronizers.
SCAN_HELD_HIGH  ?= rst_n presetn test_mode $(SCAN_ENABLE_PORT)

PDK_ROOT    ?= /opt/pdk
CELL_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM_MASTER).v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	rm -rf $(SCAN_SIM_DIR)
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	  --top $(DESIGN_NAME) --out $(SCAN_SIM_DIR) --scan-in $(SCAN_IN_PORT) --scan-out $(SCAN_OUT_PORT) \
	  --clock $(SCAN_CLOCK_PORTS) --high $(SCAN_HELD_HIGH) --scan-cells '$(subst $(space),|,$(SCAN_CELLS))' \
	  --max-length $(SCAN_MAX_LENGTH) --spare-prefix $(SCAN_SPARE_PREFIX)
	start=$$(date +%s); \
	timeout $(SCAN_SIM_LIMIT) $(SIMULATE) $(SIM_ARGS) $(SIM_MODEL_ARGS) $(SIM_INCLUDE)$(SCAN_SIM_DIR) \
	  $(SIM_TOP) scan_shift_tb $(SCAN_NETLIST) $(SRAM_MODELS) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) \
	  tb/scan/scan_shift_tb.sv +stimulus=$(SCAN_SIM_DIR)/stimulus.mem > $(SCAN_SIM_DIR)/sim.log 2>&1 \
	  && status=0 || status=$$?; \
	echo "scan shift: simulation ended with $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -n 20 $(SCAN_SIM_DIR)/sim.log; exit 1; fi
	python3 scripts/scan_shift.py judge --plan $(SCAN_SIM_DIR)/plan.txt --log $(SCAN_SIM_DIR)/sim.log \
	  | tee $(SCAN_SIM_DIR)/report.txt
