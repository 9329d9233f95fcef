# OWN CHECKS ON THE FINAL LAYOUT
FINAL_ODB ?= build/pnr/final.odb
FINAL_GDS ?= build/pnr/final.gds
OWN_CHECKS_DIR ?= build/own_checks
PYTHON_EXE ?= python3

.PHONY: own-checks

# The database scripts hand themselves over to OpenROAD's Python, because
# odb is not a module of $(PYTHON_EXE). All three run, and the target fails
# when any one of them does.
own-checks:
	mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	$(PYTHON_EXE) scripts/check_hold_buffers.py $(FINAL_ODB) > $(OWN_CHECKS_DIR)/hold_buffers.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/check_utilization.py $(FINAL_ODB) > $(OWN_CHECKS_DIR)/utilization.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_GDS) > $(OWN_CHECKS_DIR)/gds_layers.log 2>&1 || status=1; \
	grep -hv "^OpenROAD\|^Features\|license" $(OWN_CHECKS_DIR)/hold_buffers.log $(OWN_CHECKS_DIR)/utilization.log $(OWN_CHECKS_DIR)/gds_layers.log; \
	exit $$status
