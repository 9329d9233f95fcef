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

# STRICT ANTENNA CHECK
# The sign-off command's antenna check does not see the metal and gates
# inside the SRAMs (scripts/antenna_strict.sh), so each final GDS is also run
# through a copy of the kit's antenna deck in which a driver or diode counts
# only from the metal that joins it. About half an hour or more on the full
# block at four threads.
ANTENNA_GDS ?= build/pnr/final.gds
ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict antenna-strict-fault
antenna-strict:
	JOB_MEMORY_GB=8 $(THREADS) $(ANTENNA_THREADS) scripts/antenna_strict.sh $(ANTENNA_GDS) drayton_amdem $(ANTENNA_DIR) $(ANTENNA_THREADS)
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/summary.txt; status=$$?; \
		grep -v "^standing" $(ANTENNA_DIR)/summary.txt | head -40; grep -c "^standing" $(ANTENNA_DIR)/summary.txt | sed 's/^/standing nets: /'; exit $$status

# Fault run: one inverter whose input carries 66 um2 of Metal1 must fail,
# and the same with a diode joined on Metal1 must pass.
ANTENNA_FAULT_DIR ?= build/antenna_fault
antenna-strict-fault:
	mkdir -p $(ANTENNA_FAULT_DIR)
	$(PYTHON_EXE) scripts/antenna_fault_gds.py bare $(ANTENNA_FAULT_DIR)/bare.gds
	$(PYTHON_EXE) scripts/antenna_fault_gds.py guarded $(ANTENNA_FAULT_DIR)/guarded.gds
	scripts/antenna_strict.sh $(ANTENNA_FAULT_DIR)/bare.gds drayton_amdem $(ANTENNA_FAULT_DIR)/bare 2
	scripts/antenna_strict.sh $(ANTENNA_FAULT_DIR)/guarded.gds drayton_amdem $(ANTENNA_FAULT_DIR)/guarded 2
	if python3 scripts/antenna_report.py $(ANTENNA_FAULT_DIR)/bare/antenna.lyrdb > $(ANTENNA_FAULT_DIR)/bare.txt; then \
		cat $(ANTENNA_FAULT_DIR)/bare.txt; echo "the unguarded strip was not found"; exit 1; fi
	cat $(ANTENNA_FAULT_DIR)/bare.txt
	grep -q "^FAIL ratio 273\.[0-9] against 200 from Metal1, 2 gate shapes" $(ANTENNA_FAULT_DIR)/bare.txt
	python3 scripts/antenna_report.py $(ANTENNA_FAULT_DIR)/guarded/antenna.lyrdb
