TRANSFORM_BUILD := build/unit_transform
TRANSFORM_DIR := tests/unit/transform
TRANSFORM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TRANSFORM_SRAM_MODELS := $(TRANSFORM_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(TRANSFORM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TRANSFORM_VERILATOR := verilator --binary --timing -j 0 -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -Wno-WIDTH -Wno-MULTIDRIVEN -Wno-INITIALDLY -Wno-BLKSEQ -Wno-SYNCASYNCNET -Wno-GENUNNAMED -Wno-PROCASSINIT -Wno-EOFNEWLINE +define+FUNCTIONAL
TRANSFORM_TB_COMMON := $(TRANSFORM_DIR)/tb/tb_turnaround_monitor.sv $(TRANSFORM_DIR)/tb/sg13g2_slgcp_1.sv
TRANSFORM_RTL := rtl/amdem_twiddle.sv rtl/amdem_cmul.sv rtl/amdem_clock_gate.sv rtl/amdem_sram_2p_256x32.sv
TRANSFORM_ENGINE_RTL := $(TRANSFORM_RTL) rtl/amdem_transform.sv rtl/amdem_loader.sv rtl/amdem_engine.sv
TRANSFORM_CASES := $(wildcard tests/cases/transform/*.hex)

.PHONY: unit-transform unit-transform-vectors unit-transform-engine unit-transform-engine-icarus unit-transform-turnaround

unit-transform: unit-transform-vectors unit-transform-engine unit-transform-engine-icarus unit-transform-turnaround
	@echo "unit-transform: all passed"

# Transform against the reference model's vectors
$(TRANSFORM_BUILD)/obj_transform/tb_transform: $(TRANSFORM_DIR)/tb/tb_transform.sv $(TRANSFORM_TB_COMMON) $(TRANSFORM_RTL) rtl/amdem_transform.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(TRANSFORM_BUILD)
	$(TRANSFORM_VERILATOR) --top-module tb_transform -Mdir $(TRANSFORM_BUILD)/obj_transform -o tb_transform $^ $(TRANSFORM_SRAM_MODELS) > $(TRANSFORM_BUILD)/tb_transform.build.log 2>&1 || { tail -40 $(TRANSFORM_BUILD)/tb_transform.build.log; exit 1; }

unit-transform-vectors: $(TRANSFORM_BUILD)/obj_transform/tb_transform
	@test -f tests/cases/transform/forward_in.hex || { echo "tests/cases/transform is missing (make model)"; exit 1; }
	$(TRANSFORM_BUILD)/obj_transform/tb_transform | tee $(TRANSFORM_BUILD)/tb_transform.log
	@grep -q "tb_transform PASS" $(TRANSFORM_BUILD)/tb_transform.log

# Engine sequencing, load, exponents and the pass interface
$(TRANSFORM_BUILD)/vectors/jobs.hex: $(TRANSFORM_DIR)/make_vectors.py model/amdem_model.py
	python3 $(TRANSFORM_DIR)/make_vectors.py $(TRANSFORM_BUILD)/vectors

$(TRANSFORM_BUILD)/obj_engine/tb_engine: $(TRANSFORM_DIR)/tb/tb_engine.sv $(TRANSFORM_DIR)/tb/tb_pass_stub.sv $(TRANSFORM_TB_COMMON) $(TRANSFORM_ENGINE_RTL)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(TRANSFORM_BUILD)
	$(TRANSFORM_VERILATOR) --top-module tb_engine -Mdir $(TRANSFORM_BUILD)/obj_engine -o tb_engine $^ $(TRANSFORM_SRAM_MODELS) > $(TRANSFORM_BUILD)/tb_engine.build.log 2>&1 || { tail -40 $(TRANSFORM_BUILD)/tb_engine.build.log; exit 1; }

unit-transform-engine: $(TRANSFORM_BUILD)/obj_engine/tb_engine $(TRANSFORM_BUILD)/vectors/jobs.hex
	$(TRANSFORM_BUILD)/obj_engine/tb_engine +vectors=$(TRANSFORM_BUILD)/vectors/ | tee $(TRANSFORM_BUILD)/tb_engine.log
	@grep -q "tb_engine PASS" $(TRANSFORM_BUILD)/tb_engine.log

# The same engine run in four-state simulation
$(TRANSFORM_BUILD)/tb_engine.vvp: $(TRANSFORM_DIR)/tb/tb_engine.sv $(TRANSFORM_DIR)/tb/tb_pass_stub.sv $(TRANSFORM_TB_COMMON) $(TRANSFORM_ENGINE_RTL)
	@mkdir -p $(TRANSFORM_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s tb_engine -o $@ $^ $(TRANSFORM_SRAM_MODELS)

unit-transform-engine-icarus: $(TRANSFORM_BUILD)/tb_engine.vvp $(TRANSFORM_BUILD)/vectors/jobs.hex
	vvp -n $(TRANSFORM_BUILD)/tb_engine.vvp +vectors=$(TRANSFORM_BUILD)/vectors/ > $(TRANSFORM_BUILD)/tb_engine_icarus.log 2>&1 || { tail -20 $(TRANSFORM_BUILD)/tb_engine_icarus.log; exit 1; }
	@grep -q "tb_engine PASS" $(TRANSFORM_BUILD)/tb_engine_icarus.log
	@echo "tb_engine PASS (Icarus)"

# The turnaround check must reject a transform with two more pipeline stages
$(TRANSFORM_BUILD)/amdem_transform_delayed.sv: rtl/amdem_transform.sv $(TRANSFORM_DIR)/delay_copy.py
	@mkdir -p $(TRANSFORM_BUILD)
	python3 $(TRANSFORM_DIR)/delay_copy.py $< $@

$(TRANSFORM_BUILD)/obj_delayed/tb_transform: $(TRANSFORM_DIR)/tb/tb_transform.sv $(TRANSFORM_TB_COMMON) $(TRANSFORM_RTL) $(TRANSFORM_BUILD)/amdem_transform_delayed.sv
	$(TRANSFORM_VERILATOR) --top-module tb_transform -Mdir $(TRANSFORM_BUILD)/obj_delayed -o tb_transform $^ $(TRANSFORM_SRAM_MODELS) > $(TRANSFORM_BUILD)/tb_delayed.build.log 2>&1 || { tail -40 $(TRANSFORM_BUILD)/tb_delayed.build.log; exit 1; }

unit-transform-turnaround: $(TRANSFORM_BUILD)/obj_delayed/tb_transform
	@if $(TRANSFORM_BUILD)/obj_delayed/tb_transform > $(TRANSFORM_BUILD)/tb_delayed.log 2>&1; then echo "turnaround check passed a 9-cycle pipeline"; exit 1; fi
	@grep "TURNAROUND FAIL" $(TRANSFORM_BUILD)/tb_delayed.log
	@echo "turnaround check rejects the 9-cycle pipeline as it must"
