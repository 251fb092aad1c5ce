# SPARE CELLS
# The check and the list find spare cells and their ties by name prefix, and registers by master.
SPARE_CHECK_DEF      ?= $(FLOW_DIR)/final.def
SPARE_PREFIX         ?= spare_
SPARE_REGISTER_CELLS ?= sg13g2_*df*
SPARE_DISTANCE       ?= 150
SPARE_GLOBS           = $(foreach pattern,$(SPARE_REGISTER_CELLS),'$(pattern)')

.PHONY: check-spares spare-list

check-spares: $(SPARE_CHECK_DEF)
	python3 scripts/spare_check.py --def $(SPARE_CHECK_DEF) --lef $(SC_LEF) --prefix $(SPARE_PREFIX) \
	  --registers $(SPARE_GLOBS) --distance $(SPARE_DISTANCE)

spare-list: $(VIEWS_DEF)
	mkdir -p $(VIEWS_DIR)
	python3 scripts/spare_list.py --def $(VIEWS_DEF) --lef $(SC_LEF) --prefix $(SPARE_PREFIX) \
	  --registers $(SPARE_GLOBS) --out $(VIEWS_DIR)/$(DESIGN_NAME).spares.csv
