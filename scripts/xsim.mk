# FOUR-STATE RESET SIMULATION
# Both resets from an unknown state, on the RTL and on the layout netlist of the final stage. The port
# list of the netlist gives the harness of both runs.
XSIM_DIR     ?= $(BUILD)/vsim/xsim
XSIM_NETLIST ?= $(FLOW_DIR)/final.v
XSIM_RTL     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XSIM_LIMIT   ?= 300

.PHONY: xsim

xsim: $(XSIM_NETLIST)
	rm -rf $(XSIM_DIR)
	python3 scripts/xsim.py prepare --ports $(XSIM_NETLIST) --top $(DESIGN_NAME) --interface doc/interface.rst \
	  --out $(XSIM_DIR)
	failed=0; \
	for run in rtl netlist; do \
	  if [ $$run = rtl ]; then sources="$(XSIM_RTL)"; else sources="$(XSIM_NETLIST)"; fi; \
	  start=$$(date +%s); \
	  timeout $(XSIM_LIMIT) $(SIMULATE) $(SIM_ARGS) $(SIM_MODEL_ARGS) $(SIM_INCLUDE)$(XSIM_DIR) $(SIM_INCLUDE)rtl \
	    $(SIM_TOP) xsim_tb $$sources $(SRAM_MODELS) $(addprefix $(SIM_LIBRARY) ,$(CELL_MODELS)) tb/xsim/xsim_tb.sv \
	    > $(XSIM_DIR)/$$run.log 2>&1 && status=0 || status=$$?; \
	  echo "xsim $$run$$( [ $$run = netlist ] && echo " ($(XSIM_NETLIST))" ): simulation ended with $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then tail -n 20 $(XSIM_DIR)/$$run.log; failed=1; \
	  elif ! python3 scripts/xsim.py judge --log $(XSIM_DIR)/$$run.log --name $$run | tee $(XSIM_DIR)/$$run.txt; then \
	    failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
