ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/fourstate
LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(LIBS)/sg13g2_sram/verilog

# The engine is the block's own unless ENGINE names another file.
ENGINE ?= $(ROOT)/rtl/amdem_engine.sv
IMAGE := $(BUILD)/tb_fourstate_$(notdir $(basename $(ENGINE))).vvp
RTL := $(filter-out $(ROOT)/rtl/amdem_engine.sv,$(wildcard $(ROOT)/rtl/*.sv)) $(ENGINE)

MODELS := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: fourstate fourstate-fault

fourstate: $(IMAGE)
	vvp -n $< > $(BUILD)/fourstate.log 2>&1 || (tail -20 $(BUILD)/fourstate.log; exit 1)
	grep -v "^VCD" $(BUILD)/fourstate.log | tail -6
	grep -q "^PASS tb_fourstate" $(BUILD)/fourstate.log

# The check must fail when a control output goes unknown.
fourstate-fault: $(IMAGE)
	if vvp -n $< +fault_x > $(BUILD)/fourstate_fault.log 2>&1; then echo "fault not detected"; exit 1; fi
	grep -m1 ERROR $(BUILD)/fourstate_fault.log

$(IMAGE): $(ROOT)/tests/fourstate/tb_fourstate.sv $(RTL) $(ENGINE)
	test -f $(ENGINE)
	mkdir -p $(BUILD)
	iverilog -g2012 -DFUNCTIONAL -s tb_fourstate -o $@ $(MODELS) $(RTL) $<
