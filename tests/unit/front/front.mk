ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
FRONT := $(ROOT)/tests/unit/front
BUILD := $(ROOT)/build/unit_front
RTL := $(ROOT)/rtl
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

VERILATOR := verilator
VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps +define+FUNCTIONAL --x-assign unique --x-initial unique $(FRONT)/tb/library.vlt

SRAM_MODELS := $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

FRONT_RTL := $(RTL)/amdem_ingest.sv $(RTL)/amdem_blanker.sv $(RTL)/amdem_ring_store.sv \
	$(RTL)/amdem_sram_2048x64.sv $(RTL)/amdem_sram_512x32.sv $(RTL)/amdem_sram_64x64.sv \
	$(RTL)/amdem_clock_gate.sv $(FRONT)/tb/sg13g2_slgcp_1.v
APB_RTL := $(RTL)/amdem_apb_slave.sv $(RTL)/amdem_regfile.sv $(RTL)/amdem_metal_revision.sv \
	$(RTL)/amdem_sync2.sv $(RTL)/amdem_reset_sync.sv
# The revision field's tie cells come from the kit's models, read as a library.
CELL_LIBRARY := -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SCHEDULER_RTL := $(RTL)/amdem_scheduler.sv $(RTL)/amdem_clock_gate.sv $(FRONT)/tb/sg13g2_slgcp_1.v
CORE_RESET_RTL := $(RTL)/amdem_regfile.sv $(RTL)/amdem_metal_revision.sv $(RTL)/amdem_sync2.sv \
	$(RTL)/amdem_reset_sync.sv

# Plain RTL simulation samples every flop in one delta cycle, so the core
# reset test runs on a copy of the APB slave in which the core state reaches
# the request and holding registers 0.3 ns after the response registers.
SPLIT_EDIT := $(FRONT)/tb/split_core_state.sed

TESTS := tb_front tb_apb tb_scheduler tb_scheduler_hold_24 tb_scheduler_hold_16 tb_core_reset

.PHONY: unit-front unit-front-faults

unit-front: $(addprefix $(BUILD)/,$(addsuffix .pass,$(TESTS)))
	@echo "unit-front: all passed"

$(BUILD)/tb_front/Vtb_front: $(FRONT)/tb_front.sv $(FRONT_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_front -Mdir $(BUILD)/tb_front -o Vtb_front $(SRAM_MODELS) $(FRONT_RTL) $<

$(BUILD)/tb_apb/Vtb_apb: $(FRONT)/tb_apb.sv $(APB_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_apb -Mdir $(BUILD)/tb_apb -o Vtb_apb $(CELL_LIBRARY) $(APB_RTL) $<

$(BUILD)/tb_scheduler/Vtb_scheduler: $(FRONT)/tb_scheduler.sv $(SCHEDULER_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_scheduler -Mdir $(BUILD)/tb_scheduler -o Vtb_scheduler $(SCHEDULER_RTL) $<

# The owed-symbol test at each end of the channel range
define hold_test
$(BUILD)/tb_scheduler_hold_$(1)/Vtb_scheduler_hold_$(1): $(FRONT)/tb_scheduler_hold.sv $(SCHEDULER_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_scheduler_hold -GCHANNELS=$(1) -Mdir $$(@D) -o $$(@F) $(SCHEDULER_RTL) $$<

$(BASE_BUILD)/tb_scheduler_hold_$(1)/Vtb_scheduler_hold_$(1): $(FRONT)/tb_scheduler_hold.sv $(BASE_BUILD)/amdem_scheduler.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_scheduler_hold -GCHANNELS=$(1) -Mdir $$(@D) -o $$(@F) \
		$(BASE_BUILD)/amdem_scheduler.sv $(RTL)/amdem_clock_gate.sv $(FRONT)/tb/sg13g2_slgcp_1.v $$<
endef

$(BUILD)/split/amdem_apb_slave.sv: $(RTL)/amdem_apb_slave.sv $(SPLIT_EDIT)
	mkdir -p $(@D)
	sed -f $(SPLIT_EDIT) $< > $@
	test $$(grep -c "request <= 1'b" $@) -eq 3 -a $$(grep -c "^    if (start_request_late) begin" $@) -eq 1 || { echo "$@: the edit did not match"; exit 1; }

$(BUILD)/tb_core_reset/Vtb_core_reset: $(FRONT)/tb_core_reset.sv $(BUILD)/split/amdem_apb_slave.sv $(CORE_RESET_RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_core_reset -Mdir $(@D) -o $(@F) $(CELL_LIBRARY) \
		$(BUILD)/split/amdem_apb_slave.sv $(CORE_RESET_RTL) $<

$(BUILD)/tb_front.pass: $(BUILD)/tb_front/Vtb_front
$(BUILD)/tb_apb.pass: $(BUILD)/tb_apb/Vtb_apb
$(BUILD)/tb_scheduler.pass: $(BUILD)/tb_scheduler/Vtb_scheduler
$(BUILD)/tb_scheduler_hold_24.pass: $(BUILD)/tb_scheduler_hold_24/Vtb_scheduler_hold_24
$(BUILD)/tb_scheduler_hold_16.pass: $(BUILD)/tb_scheduler_hold_16/Vtb_scheduler_hold_16
$(BUILD)/tb_core_reset.pass: $(BUILD)/tb_core_reset/Vtb_core_reset

$(addprefix $(BUILD)/,$(addsuffix .pass,$(TESTS))):
	rm -f $@
	$< > $(@:.pass=.log) 2>&1 || (tail -20 $(@:.pass=.log); exit 1)
	grep -v "^- " $(@:.pass=.log) | tail -2
	grep -q "^PASS" $(@:.pass=.log)
	touch $@

# Every check must fail on a bad input. Each run below injects one fault and
# passes only when the testbench reports a failure.
FAULTS := tb_front:fault_forward tb_apb:fault_hold_reset tb_apb:fault_drop tb_scheduler:fault_deadline tb_scheduler:fault_first

# The owed-symbol and core reset tests must also fail on the scheduler and
# APB slave of release 1.2, taken from the history.
BASE_COMMIT := e503ce0beac5763e93cf3890e7dd0fe554faf814
BASE_BUILD := $(BUILD)/base
BASE_TESTS := tb_scheduler_hold_24 tb_scheduler_hold_16 tb_core_reset

$(BASE_BUILD)/amdem_scheduler.sv:
	mkdir -p $(@D)
	git -C $(ROOT) show $(BASE_COMMIT):rtl/amdem_scheduler.sv > $@.part
	mv $@.part $@

$(BASE_BUILD)/amdem_apb_slave.sv: $(SPLIT_EDIT)
	mkdir -p $(@D)
	git -C $(ROOT) show $(BASE_COMMIT):rtl/amdem_apb_slave.sv | sed -f $(SPLIT_EDIT) > $@.part
	test $$(grep -c "request <= 1'b" $@.part) -eq 3 -a $$(grep -c "^    if (start_request_late) begin" $@.part) -eq 1 || { echo "$@: the edit did not match"; exit 1; }
	mv $@.part $@

$(foreach channels,24 16,$(eval $(call hold_test,$(channels))))

$(BASE_BUILD)/tb_core_reset/Vtb_core_reset: $(FRONT)/tb_core_reset.sv $(BASE_BUILD)/amdem_apb_slave.sv $(CORE_RESET_RTL)
	$(VERILATOR) $(VFLAGS) --top-module tb_core_reset -Mdir $(@D) -o $(@F) $(CELL_LIBRARY) \
		$(BASE_BUILD)/amdem_apb_slave.sv $(CORE_RESET_RTL) $<

unit-front-faults: $(BUILD)/tb_front/Vtb_front $(BUILD)/tb_apb/Vtb_apb $(BUILD)/tb_scheduler/Vtb_scheduler \
		$(foreach test,$(BASE_TESTS),$(BASE_BUILD)/$(test)/V$(test))
	@for item in $(FAULTS); do \
	  test=$${item%%:*}; fault=$${item##*:}; \
	  if $(BUILD)/$$test/V$$test +$$fault > $(BUILD)/$$test.$$fault.log 2>&1; then \
	    echo "$$test +$$fault: not detected"; exit 1; \
	  else \
	    echo "$$test +$$fault: detected"; grep -m1 ERROR $(BUILD)/$$test.$$fault.log; \
	  fi; \
	done
	@for test in $(BASE_TESTS); do \
	  if $(BASE_BUILD)/$$test/V$$test > $(BASE_BUILD)/$$test.log 2>&1; then \
	    echo "$$test on the release 1.2 RTL: not detected"; exit 1; \
	  elif ! grep -q "^FAIL $${test%_[0-9]*}" $(BASE_BUILD)/$$test.log; then \
	    echo "$$test on the release 1.2 RTL: stopped without a verdict"; tail -5 $(BASE_BUILD)/$$test.log; exit 1; \
	  else \
	    echo "$$test on the release 1.2 RTL: detected"; grep -m2 ERROR $(BASE_BUILD)/$$test.log; \
	  fi; \
	done
