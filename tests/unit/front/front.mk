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

$(PATCHED)/tb_scheduler_hold_$(1)/Vtb_scheduler_hold_$(1): $(FRONT)/tb_scheduler_hold.sv $(PATCHED)/amdem_scheduler.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_scheduler_hold -GCHANNELS=$(1) -Mdir $$(@D) -o $$(@F) \
		$(PATCHED)/amdem_scheduler.sv $(RTL)/amdem_clock_gate.sv $(FRONT)/tb/sg13g2_slgcp_1.v $$<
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

# FAULT RUNS
# Every check must fail on a bad input. Each run below injects one fault and
# passes only when the testbench reports a failure.
FAULTS := tb_front:fault_forward tb_apb:fault_hold_reset tb_apb:fault_drop tb_apb:fault_read_reset \
	tb_scheduler:fault_deadline tb_scheduler:fault_first tb_scheduler:fault_retry tb_scheduler:fault_again

# Each patch takes one repair out of a copy of the RTL, and the repair's test
# must fail on that copy with the message of its fault. A hunk that needs fuzz
# fails, so that a patch never lands on code that has moved.
PATCHED := $(BUILD)/patched
PATCH := patch --fuzz=0 --batch --no-backup-if-mismatch

$(PATCHED)/amdem_scheduler.sv: $(RTL)/amdem_scheduler.sv $(FRONT)/no_owed.patch
	mkdir -p $(@D)
	$(PATCH) -o $@.part $< < $(FRONT)/no_owed.patch
	mv $@.part $@

$(PATCHED)/no_retry_acquisition/amdem_scheduler.sv: $(RTL)/amdem_scheduler.sv $(FRONT)/no_retry_acquisition.patch
	mkdir -p $(@D)
	$(PATCH) -o $@.part $< < $(FRONT)/no_retry_acquisition.patch
	mv $@.part $@

$(PATCHED)/amdem_apb_slave.sv: $(RTL)/amdem_apb_slave.sv $(FRONT)/core_state_cleared.patch $(SPLIT_EDIT)
	mkdir -p $(@D)
	$(PATCH) -o $@.cleared $< < $(FRONT)/core_state_cleared.patch
	sed -f $(SPLIT_EDIT) $@.cleared > $@.part
	test $$(grep -c "request <= 1'b" $@.part) -eq 3 -a $$(grep -c "^    if (start_request_late) begin" $@.part) -eq 1 || { echo "$@: the edit did not match"; exit 1; }
	mv $@.part $@

$(PATCHED)/amdem_regfile.sv: $(RTL)/amdem_regfile.sv $(FRONT)/no_release_filter.patch
	mkdir -p $(@D)
	$(PATCH) -o $@.part $< < $(FRONT)/no_release_filter.patch
	mv $@.part $@

$(PATCHED)/amdem_blanker.sv: $(RTL)/amdem_blanker.sv $(ROOT)/tests/unit/blanker/no_restart.patch
	mkdir -p $(@D)
	$(PATCH) -o $@.part $< < $(ROOT)/tests/unit/blanker/no_restart.patch
	mv $@.part $@

$(foreach channels,24 16,$(eval $(call hold_test,$(channels))))

$(PATCHED)/tb_scheduler/Vtb_scheduler: $(FRONT)/tb_scheduler.sv $(PATCHED)/no_retry_acquisition/amdem_scheduler.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_scheduler -Mdir $(@D) -o $(@F) \
		$(PATCHED)/no_retry_acquisition/amdem_scheduler.sv $(RTL)/amdem_clock_gate.sv $(FRONT)/tb/sg13g2_slgcp_1.v $<

$(PATCHED)/tb_core_reset/Vtb_core_reset: $(FRONT)/tb_core_reset.sv $(PATCHED)/amdem_apb_slave.sv $(CORE_RESET_RTL)
	$(VERILATOR) $(VFLAGS) --top-module tb_core_reset -Mdir $(@D) -o $(@F) $(CELL_LIBRARY) \
		$(PATCHED)/amdem_apb_slave.sv $(CORE_RESET_RTL) $<

$(PATCHED)/tb_release_filter/Vtb_core_reset: $(FRONT)/tb_core_reset.sv $(BUILD)/split/amdem_apb_slave.sv \
		$(PATCHED)/amdem_regfile.sv $(CORE_RESET_RTL)
	$(VERILATOR) $(VFLAGS) --top-module tb_core_reset -Mdir $(@D) -o $(@F) $(CELL_LIBRARY) \
		$(BUILD)/split/amdem_apb_slave.sv $(PATCHED)/amdem_regfile.sv $(filter-out $(RTL)/amdem_regfile.sv,$(CORE_RESET_RTL)) $<

$(PATCHED)/tb_front/Vtb_front: $(FRONT)/tb_front.sv $(PATCHED)/amdem_blanker.sv $(FRONT_RTL)
	$(VERILATOR) $(VFLAGS) --top-module tb_front -Mdir $(@D) -o $(@F) $(SRAM_MODELS) \
		$(PATCHED)/amdem_blanker.sv $(filter-out $(RTL)/amdem_blanker.sv,$(FRONT_RTL)) $<

# test, its binary on the patched copy, and the message that its fault gives
PATCHED_RUNS := \
	tb_scheduler_hold_24:tb_scheduler_hold_24/Vtb_scheduler_hold_24:gave.no.job \
	tb_scheduler_hold_16:tb_scheduler_hold_16/Vtb_scheduler_hold_16:gave.no.job \
	tb_scheduler:tb_scheduler/Vtb_scheduler:first.0,.expected.1 \
	tb_core_reset:tb_core_reset/Vtb_core_reset:apb_pready.high.outside.an.access.phase \
	tb_core_reset:tb_release_filter/Vtb_core_reset:from.the.release:.the.refused.write.reached.the.core \
	tb_front:tb_front/Vtb_front:blank.1,.expected.chan

unit-front-faults: $(BUILD)/tb_front/Vtb_front $(BUILD)/tb_apb/Vtb_apb $(BUILD)/tb_scheduler/Vtb_scheduler \
		$(foreach run,$(PATCHED_RUNS),$(PATCHED)/$(word 2,$(subst :, ,$(run))))
	@for item in $(FAULTS); do \
	  test=$${item%%:*}; fault=$${item##*:}; \
	  if $(BUILD)/$$test/V$$test +$$fault > $(BUILD)/$$test.$$fault.log 2>&1; then \
	    echo "$$test +$$fault: not detected"; exit 1; \
	  else \
	    echo "$$test +$$fault: detected"; grep -m1 ERROR $(BUILD)/$$test.$$fault.log; \
	  fi; \
	done
	@for run in $(PATCHED_RUNS); do \
	  test=$${run%%:*}; rest=$${run#*:}; binary=$${rest%%:*}; reason=$${rest#*:}; \
	  log=$(PATCHED)/$$(dirname $$binary).log; \
	  if $(PATCHED)/$$binary > $$log 2>&1; then \
	    echo "$$test on $$(dirname $$binary)'s patched copy: not detected"; exit 1; \
	  elif ! grep -q "^FAIL $${test%_[0-9]*}" $$log || ! grep -q "^ERROR: .*$$reason" $$log; then \
	    echo "$$test on $$(dirname $$binary)'s patched copy: failed without its fault's message"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$test on $$(dirname $$binary)'s patched copy: detected"; grep -m1 "^ERROR: .*$$reason" $$log; \
	  fi; \
	done
