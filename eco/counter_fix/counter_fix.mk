COUNTER_FIX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COUNTER_FIX_DIR := $(COUNTER_FIX_ROOT)/eco/counter_fix
COUNTER_FIX_BUILD := $(COUNTER_FIX_ROOT)/build/counter_fix
COUNTER_FIX_SRC := $(COUNTER_FIX_BUILD)/src
COUNTER_FIX_PATCHES := $(COUNTER_FIX_DIR)/rtl.patch $(COUNTER_FIX_DIR)/model.patch $(COUNTER_FIX_DIR)/bench.patch
COUNTER_FIX_INPUTS := $(wildcard $(COUNTER_FIX_ROOT)/rtl/*.sv $(COUNTER_FIX_ROOT)/tb/*.sv $(COUNTER_FIX_ROOT)/model/*.py) \
	$(COUNTER_FIX_ROOT)/design.json

.PHONY: counter-fix-src counter-fix-check counter-fix-bench counter-fix-bench-fault

# PATCHED COPY
# A hunk that needs fuzz or an offset fails too, so that a patch never lands
# on code that has moved since it was made.
counter-fix-src: $(COUNTER_FIX_SRC)/.applied

$(COUNTER_FIX_SRC)/.applied: $(COUNTER_FIX_PATCHES) $(COUNTER_FIX_INPUTS) $(COUNTER_FIX_DIR)/counter_fix.mk
	rm -rf $(COUNTER_FIX_SRC)
	mkdir -p $(COUNTER_FIX_SRC)/rtl $(COUNTER_FIX_SRC)/tb $(COUNTER_FIX_SRC)/model
	cp $(COUNTER_FIX_ROOT)/rtl/*.sv $(COUNTER_FIX_SRC)/rtl/
	cp $(COUNTER_FIX_ROOT)/tb/*.sv $(COUNTER_FIX_SRC)/tb/
	cp $(COUNTER_FIX_ROOT)/model/*.py $(COUNTER_FIX_SRC)/model/
	cp $(COUNTER_FIX_ROOT)/design.json $(COUNTER_FIX_SRC)/
	for patch in $(COUNTER_FIX_PATCHES); do \
	  output=$$(patch -d $(COUNTER_FIX_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch 2>&1); status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q "^Hunk"; then echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	python3 -c "import json, sys; \
	  path = '$(COUNTER_FIX_SRC)/design.json'; copy = 'build/counter_fix/src/'; design = json.load(open(path)); \
	  design['files'] = [copy + name for name in design['files']]; \
	  design['bench']['files'] = [copy + name for name in design['bench']['files']]; \
	  design['model'] = copy + design['model']; \
	  json.dump(design, open(path, 'w'), indent=2)"
	touch $@

# The patches against the files of a checkout, changing nothing.
COUNTER_FIX_CHECK_DIR ?= $(COUNTER_FIX_ROOT)

counter-fix-check:
	for patch in $(COUNTER_FIX_PATCHES); do \
	  output=$$(patch -d $(COUNTER_FIX_CHECK_DIR) -p1 --dry-run --fuzz=0 --batch < $$patch 2>&1); status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 0 ] || echo "$$output" | grep -q "^Hunk"; then echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
	@echo "counter-fix-check: every patch applies cleanly"

# PATCHED MODEL
# The cases of the bench's runs are written again by the patched model. The
# bench reads a counter once, after its case, so the counts are expected to
# equal the committed ones, and any that differ are listed.
COUNTER_FIX_CASES := impulses tracking overscaled fade saturation tags

$(COUNTER_FIX_BUILD)/model.pass: $(COUNTER_FIX_SRC)/.applied
	PYTHONDONTWRITEBYTECODE=1 python3 -c "import sys; sys.path.insert(0, '$(COUNTER_FIX_SRC)/model'); \
	  import amdem_model as m; b = m.Block(); b.count(m.SYMBOLS, 3); \
	  assert b.read_register(m.ID) == 0x414D0218; \
	  assert b.read_register(m.SYMBOLS) == 3 and b.read_register(m.SYMBOLS) == 0; \
	  b.count(m.SYMBOLS); b.write_register(m.SYMBOLS, 0); b.count(m.SYMBOLS); \
	  assert b.read_register(m.SYMBOLS) == 1; print('patched model: reads clear, events after an access count')"
	rm -rf $(COUNTER_FIX_BUILD)/cases
	PYTHONDONTWRITEBYTECODE=1 python3 $(COUNTER_FIX_SRC)/model/make_cases.py --root $(COUNTER_FIX_BUILD)/cases \
		--only $(COUNTER_FIX_CASES) > $(COUNTER_FIX_BUILD)/cases.log 2>&1 || (tail -20 $(COUNTER_FIX_BUILD)/cases.log; exit 1)
	for case in $(COUNTER_FIX_CASES); do \
	  committed=$(COUNTER_FIX_ROOT)/tests/cases/$$case/counters.hex; written=$(COUNTER_FIX_BUILD)/cases/$$case/counters.hex; \
	  test -f $$written || { echo "case $$case not written"; exit 1; }; \
	  if cmp -s $$committed $$written; then echo "case $$case: counters.hex equal to the committed one"; \
	  else echo "case $$case: counters.hex differs from the committed one"; diff $$committed $$written; fi; \
	done
	touch $@

# PATCHED BENCH
# The patched bench built as the sign-off bench is, with the kit's memory
# models and tie cells. Verilator takes the clock gate's stand-in in place of
# the kit's cell, whose model it can't run, so the duplicate is expected
# (MODDUP). The runs take seconds, so the model is compiled without
# optimization, which shortens the build from about 110 s to 35 s.
COUNTER_FIX_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COUNTER_FIX_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
COUNTER_FIX_MODELS := $(COUNTER_FIX_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(COUNTER_FIX_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(COUNTER_FIX_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(COUNTER_FIX_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(COUNTER_FIX_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(COUNTER_FIX_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(COUNTER_FIX_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(COUNTER_FIX_ROOT)/tests/unit/front/tb/sg13g2_slgcp_1.v
COUNTER_FIX_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL --x-assign unique --x-initial unique -CFLAGS -O0 \
	-v $(COUNTER_FIX_CELLS)/sg13g2_udp.v -v $(COUNTER_FIX_CELLS)/sg13g2_stdcell.v
COUNTER_FIX_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COUNTER_FIX_ROOT)/design.json"))["files"]))')
COUNTER_FIX_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COUNTER_FIX_ROOT)/design.json"))["bench"]["files"]))')
COUNTER_FIX_RUNS := cases tags

$(COUNTER_FIX_BUILD)/bench/obj/Vbench: $(COUNTER_FIX_SRC)/.applied
	mkdir -p $(COUNTER_FIX_BUILD)/bench
	test -n "$(COUNTER_FIX_RTL)" -a -n "$(COUNTER_FIX_BENCH_FILES)"
	$(COUNTER_FIX_VERILATOR) --top-module drayton_amdem_tb -Mdir $(COUNTER_FIX_BUILD)/bench/obj -o Vbench \
		$(COUNTER_FIX_MODELS) $(addprefix $(COUNTER_FIX_SRC)/,$(COUNTER_FIX_RTL) $(COUNTER_FIX_BENCH_FILES)) \
		> $(COUNTER_FIX_BUILD)/bench/build.log 2>&1 || (tail -20 $(COUNTER_FIX_BUILD)/bench/build.log; exit 1)

# Each run passes when its last line is BENCH PASS.
counter-fix-bench: $(COUNTER_FIX_BUILD)/bench/obj/Vbench $(COUNTER_FIX_BUILD)/model.pass
	for run in $(COUNTER_FIX_RUNS); do \
	  log=$(COUNTER_FIX_BUILD)/bench/$$run.log; \
	  timeout 120 $< +test=$$run +cases=$(COUNTER_FIX_BUILD)/cases +period_ns=11.764 > $$log 2>&1; \
	  grep -v "^- " $$log | tail -2; \
	  if grep -q "BENCH FAIL" $$log || [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "patched bench, test $$run: failed"; exit 1; fi; \
	done
	@echo "counter-fix-bench: runs $(COUNTER_FIX_RUNS) passed"

# Fault run: the patched bench on the base RTL must fail.
$(COUNTER_FIX_BUILD)/bench_base/obj/Vbench: $(COUNTER_FIX_SRC)/.applied
	mkdir -p $(COUNTER_FIX_BUILD)/bench_base
	test -n "$(COUNTER_FIX_RTL)" -a -n "$(COUNTER_FIX_BENCH_FILES)"
	$(COUNTER_FIX_VERILATOR) --top-module drayton_amdem_tb -Mdir $(COUNTER_FIX_BUILD)/bench_base/obj -o Vbench \
		$(COUNTER_FIX_MODELS) $(addprefix $(COUNTER_FIX_ROOT)/,$(COUNTER_FIX_RTL)) \
		$(addprefix $(COUNTER_FIX_SRC)/,$(COUNTER_FIX_BENCH_FILES)) \
		> $(COUNTER_FIX_BUILD)/bench_base/build.log 2>&1 || (tail -20 $(COUNTER_FIX_BUILD)/bench_base/build.log; exit 1)

counter-fix-bench-fault: $(COUNTER_FIX_BUILD)/bench_base/obj/Vbench
	timeout 120 $< +test=cases +period_ns=11.764 > $(COUNTER_FIX_BUILD)/bench_base/cases.log 2>&1; \
	grep "BENCH FAIL" $(COUNTER_FIX_BUILD)/bench_base/cases.log || { echo "patched bench on the base RTL: not detected"; exit 1; }

# PATCHED RTL SYNTHESIZED
# The fixes' equivalence compares their layouts with the patched RTL as
# synthesized by the base layers' own settings.
COUNTER_FIX_SYNTH := $(COUNTER_FIX_BUILD)/synth
COUNTER_FIX_SYNTH_ARGS = DESIGN_CONFIG=$(COUNTER_FIX_ROOT)/flow/config.mk WORK_HOME=$(COUNTER_FIX_SYNTH) NUM_CORES=4 \
	VERILOG_FILES="$$(ls $(COUNTER_FIX_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

.PHONY: counter-fix-synth
counter-fix-synth: $(COUNTER_FIX_SYNTH)/drayton_amdem.v

$(COUNTER_FIX_SYNTH)/drayton_amdem.v: $(COUNTER_FIX_SRC)/.applied $(call stamp,constraints/func.sdc flow/config.mk)
	$(MAKE) -C $(FLOW_HOME) $(COUNTER_FIX_SYNTH_ARGS) clean_synth
	$(THREADS) 4 $(FLOW_MAKE) -C $(FLOW_HOME) $(COUNTER_FIX_SYNTH_ARGS) synth > $(COUNTER_FIX_BUILD)/synth.log 2>&1 \
		|| { tail -20 $(COUNTER_FIX_BUILD)/synth.log; exit 1; }
	cp $(COUNTER_FIX_SYNTH)/results/ihp-sg13g2/drayton_amdem/base/1_2_yosys.v $@
