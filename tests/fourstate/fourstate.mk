FOURSTATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FOURSTATE_BUILD := $(FOURSTATE_ROOT)/build/fourstate
FOURSTATE_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_SRAM := $(FOURSTATE_LIBS)/sg13g2_sram/verilog

# The engine is the block's own unless FOURSTATE_ENGINE names another file.
FOURSTATE_ENGINE ?= $(FOURSTATE_ROOT)/rtl/amdem_engine.sv
FOURSTATE_IMAGE := $(FOURSTATE_BUILD)/tb_fourstate_$(notdir $(basename $(FOURSTATE_ENGINE))).vvp
FOURSTATE_RTL := $(filter-out $(FOURSTATE_ROOT)/rtl/amdem_engine.sv,$(wildcard $(FOURSTATE_ROOT)/rtl/*.sv)) $(FOURSTATE_ENGINE)

MODELS := $(FOURSTATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FOURSTATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FOURSTATE_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(FOURSTATE_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(FOURSTATE_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(FOURSTATE_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(FOURSTATE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(FOURSTATE_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(FOURSTATE_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: fourstate fourstate-fault

fourstate: $(FOURSTATE_IMAGE)
	vvp -n $< > $(FOURSTATE_BUILD)/fourstate.log 2>&1 || (tail -20 $(FOURSTATE_BUILD)/fourstate.log; exit 1)
	grep -v "^VCD" $(FOURSTATE_BUILD)/fourstate.log | tail -6
	grep -q "^PASS tb_fourstate" $(FOURSTATE_BUILD)/fourstate.log

# The check must fail when a control output goes unknown.
fourstate-fault: $(FOURSTATE_IMAGE)
	if vvp -n $< +fault_x > $(FOURSTATE_BUILD)/fourstate_fault.log 2>&1; then echo "fault not detected"; exit 1; fi
	grep -m1 ERROR $(FOURSTATE_BUILD)/fourstate_fault.log

$(FOURSTATE_IMAGE): $(FOURSTATE_ROOT)/tests/fourstate/tb_fourstate.sv $(FOURSTATE_RTL) $(FOURSTATE_ENGINE)
	test -f $(FOURSTATE_ENGINE)
	mkdir -p $(FOURSTATE_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s tb_fourstate -o $@ $(MODELS) $(FOURSTATE_RTL) $<
