BLANKER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BLANKER_DIR := $(BLANKER_ROOT)/tests/unit/blanker
BLANKER_BUILD := $(BLANKER_ROOT)/build/unit_blanker
BLANKER_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BLANKER_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps +define+FUNCTIONAL --x-assign unique --x-initial unique
BLANKER_MODELS := $(BLANKER_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BLANKER_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(BLANKER_ROOT)/tests/unit/front/tb/sg13g2_slgcp_1.v
BLANKER_RTL := $(BLANKER_ROOT)/rtl/amdem_ingest.sv $(BLANKER_ROOT)/rtl/amdem_sram_64x64.sv \
	$(BLANKER_ROOT)/rtl/amdem_clock_gate.sv
BLANKER_VECTORS := $(BLANKER_BUILD)/vectors

.PHONY: unit-blanker unit-blanker-fault

$(BLANKER_VECTORS)/summary.txt: $(BLANKER_DIR)/make_vectors.py $(BLANKER_ROOT)/model/amdem_model.py \
		$(BLANKER_ROOT)/model/test_model.py $(BLANKER_ROOT)/model/make_cases.py
	PYTHONDONTWRITEBYTECODE=1 python3 $< --out $(BLANKER_VECTORS) > /dev/null

$(BLANKER_BUILD)/obj/Vtb_blanker: $(BLANKER_DIR)/tb_blanker.sv $(BLANKER_ROOT)/rtl/amdem_blanker.sv $(BLANKER_RTL)
	mkdir -p $(BLANKER_BUILD)
	$(BLANKER_VERILATOR) --top-module tb_blanker -Mdir $(BLANKER_BUILD)/obj -o Vtb_blanker \
		$(BLANKER_MODELS) $(BLANKER_ROOT)/rtl/amdem_blanker.sv $(BLANKER_RTL) $< \
		> $(BLANKER_BUILD)/build.log 2>&1 || (tail -20 $(BLANKER_BUILD)/build.log; exit 1)

unit-blanker: $(BLANKER_BUILD)/obj/Vtb_blanker $(BLANKER_VECTORS)/summary.txt
	$< +vectors=$(BLANKER_VECTORS) > $(BLANKER_BUILD)/blanker.log 2>&1 || (tail -20 $(BLANKER_BUILD)/blanker.log; exit 1)
	grep -E "^phase|^PASS" $(BLANKER_BUILD)/blanker.log
	grep -q "^PASS tb_blanker" $(BLANKER_BUILD)/blanker.log

# FAULT RUN
# The test must fail on a copy of the blanker without the restart of the
# running mean, which no_restart.patch takes out.
$(BLANKER_BUILD)/base/amdem_blanker.sv: $(BLANKER_ROOT)/rtl/amdem_blanker.sv $(BLANKER_DIR)/no_restart.patch
	mkdir -p $(dir $@)
	patch --fuzz=0 --batch --no-backup-if-mismatch -o $@.tmp $< < $(BLANKER_DIR)/no_restart.patch
	mv $@.tmp $@

$(BLANKER_BUILD)/base/obj/Vtb_blanker: $(BLANKER_DIR)/tb_blanker.sv $(BLANKER_BUILD)/base/amdem_blanker.sv $(BLANKER_RTL)
	$(BLANKER_VERILATOR) --top-module tb_blanker -Mdir $(BLANKER_BUILD)/base/obj -o Vtb_blanker \
		$(BLANKER_MODELS) $(BLANKER_BUILD)/base/amdem_blanker.sv $(BLANKER_RTL) $< \
		> $(BLANKER_BUILD)/base/build.log 2>&1 || (tail -20 $(BLANKER_BUILD)/base/build.log; exit 1)

unit-blanker-fault: $(BLANKER_BUILD)/base/obj/Vtb_blanker $(BLANKER_VECTORS)/summary.txt
	if $< +vectors=$(BLANKER_VECTORS) > $(BLANKER_BUILD)/base/blanker.log 2>&1; then \
	  echo "tb_blanker on the blanker without the restart: not detected"; exit 1; fi
	grep -m 3 "^ERROR" $(BLANKER_BUILD)/base/blanker.log
	grep -E "^phase" $(BLANKER_BUILD)/base/blanker.log
	grep "^FAIL tb_blanker" $(BLANKER_BUILD)/base/blanker.log
