# MASK COMPARISON FAULT RUN
# Two copies of one layout, each with a 2 um square added. The Metal3 copy
# must pass with Metal3 as its only change, and the Cont copy must fail on
# Cont. The base is not a prerequisite, so that the target never starts the
# flow to rebuild it.
MASK_FAULT_BASE ?= build/pnr/final.gds
MASK_FAULT_DIR ?= build/mask_compare_fault
MASK_COMPARE_THREADS ?= 4
PYTHON_EXE ?= python3

.PHONY: mask-compare-fault

mask-compare-fault:
	mkdir -p $(MASK_FAULT_DIR)
	$(PYTHON_EXE) scripts/mask_compare.py --add-box 30/0 $(MASK_FAULT_BASE) $(MASK_FAULT_DIR)/metal3.gds
	$(PYTHON_EXE) scripts/mask_compare.py --add-box 6/0 $(MASK_FAULT_BASE) $(MASK_FAULT_DIR)/cont.gds

	status=0; \
	$(PYTHON_EXE) scripts/mask_compare.py --threads $(MASK_COMPARE_THREADS) --report $(MASK_FAULT_DIR)/metal3.rst \
		$(MASK_FAULT_BASE) $(MASK_FAULT_DIR)/metal3.gds > $(MASK_FAULT_DIR)/metal3.log 2>&1 || status=$$?; \
	grep "^FAIL\|differs\|^| run time\|^| changed\|^mask_compare" $(MASK_FAULT_DIR)/metal3.log; \
	if [ $$status -ne 0 ]; then echo "metal-only copy: exit $$status, expected 0"; exit 1; fi
	grep -qx "| changed metal layers: Metal3 (30/0)" $(MASK_FAULT_DIR)/metal3.log
	grep -qx "| changed mark layers: none" $(MASK_FAULT_DIR)/metal3.log
	grep -qx "| changed base layers: none" $(MASK_FAULT_DIR)/metal3.log
	grep -qx "| changed unknown layers: none" $(MASK_FAULT_DIR)/metal3.log

	status=0; \
	$(PYTHON_EXE) scripts/mask_compare.py --threads $(MASK_COMPARE_THREADS) --report $(MASK_FAULT_DIR)/cont.rst \
		$(MASK_FAULT_BASE) $(MASK_FAULT_DIR)/cont.gds > $(MASK_FAULT_DIR)/cont.log 2>&1 || status=$$?; \
	grep "^FAIL\|differs\|^| run time\|^| changed\|^mask_compare" $(MASK_FAULT_DIR)/cont.log; \
	if [ $$status -ne 1 ]; then echo "Cont copy: exit $$status, expected 1"; exit 1; fi
	grep -qx "mask_compare: FAIL base layers differ: Cont.drawing (6/0)" $(MASK_FAULT_DIR)/cont.log
	grep -qx "| changed metal layers: none" $(MASK_FAULT_DIR)/cont.log
	@echo "mask-compare-fault: metal-only copy passed, Cont copy failed"
