ARRAYS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
ARRAYS_DIR := $(ARRAYS_ROOT)/tests/unit/arrays
ARRAYS_BUILD := $(ARRAYS_ROOT)/build/unit_arrays
ARRAYS_RTL := $(ARRAYS_ROOT)/rtl

# The benches connect by name (.*) and hold a scan_en of their own at 0, so
# one bench serves an array whether or not its module has a scan_en port.
# Each run takes under a second, so the model is compiled without
# optimization, which shortens the build by about a third.
ARRAYS_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps +define+FUNCTIONAL --x-assign unique --x-initial unique -CFLAGS -O0
ARRAYS_GATE := $(ARRAYS_RTL)/amdem_clock_gate.sv $(ARRAYS_ROOT)/tests/unit/front/tb/sg13g2_slgcp_1.v

# Each bench and the one RTL file it tests
ARRAYS_TESTS := tb_sample_fifo tb_llr_fifo tb_job_queue tb_loader
ARRAYS_UNIT_tb_sample_fifo := amdem_ingest
ARRAYS_UNIT_tb_llr_fifo := amdem_llr_out
ARRAYS_UNIT_tb_job_queue := amdem_scheduler
ARRAYS_UNIT_tb_loader := amdem_loader

.PHONY: unit-arrays unit-arrays-faults

unit-arrays: $(addprefix $(ARRAYS_BUILD)/,$(addsuffix .pass,$(ARRAYS_TESTS)))
	@echo "unit-arrays: all passed"

define arrays_bench
$(ARRAYS_BUILD)/$(1)/V$(1): $(ARRAYS_DIR)/$(1).sv $(ARRAYS_RTL)/$(ARRAYS_UNIT_$(1)).sv $(ARRAYS_GATE)
	mkdir -p $(ARRAYS_BUILD)
	$(ARRAYS_VERILATOR) --top-module $(1) -Mdir $(ARRAYS_BUILD)/$(1) -o V$(1) $$^ \
		> $(ARRAYS_BUILD)/$(1).build.log 2>&1 || (tail -20 $(ARRAYS_BUILD)/$(1).build.log; exit 1)

$(ARRAYS_BUILD)/$(1).pass: $(ARRAYS_BUILD)/$(1)/V$(1)
	rm -f $$@
	$$< > $(ARRAYS_BUILD)/$(1).log 2>&1 || (tail -20 $(ARRAYS_BUILD)/$(1).log; exit 1)
	grep -v "^- " $(ARRAYS_BUILD)/$(1).log | tail -2
	grep -q "^PASS" $(ARRAYS_BUILD)/$(1).log
	touch $$@
endef

$(foreach test,$(ARRAYS_TESTS),$(eval $(call arrays_bench,$(test))))

# FAULTS
# Each fault is an edited copy of one RTL file, built with its bench, and
# passes only when the bench fails on it with an error of its own. Each edit
# works on the storage with a clock gate per entry or group (.enable(...)) and
# on the storage with a load enable (if (...) begin in its always_ff). A copy
# equal to its RTL file fails the target.
ARRAYS_FAULTS := sample_fifo_full llr_fifo_full job_queue_full loader_mask_full loader_mask_buffer \
	loader_held_sample

# A push into a full FIFO writes the head entry.
ARRAYS_BENCH_sample_fifo_full := tb_sample_fifo
ARRAYS_EDIT_sample_fifo_full = \
	-e 's/\.enable(push && write_pointer/.enable(push_wanted \&\& write_pointer/' \
	-e '/^ *if (push) begin$$/{N;s/if (push) begin\(\n *entry_\)/if (push_wanted) begin\1/}'

# The LLR FIFO has no full term, since the pass reserves an entry for every
# beat it issues. The fault adds one, so a push beside a pop at full is lost.
ARRAYS_BENCH_llr_fifo_full := tb_llr_fifo
ARRAYS_EDIT_llr_fifo_full = \
	-e 's/\.enable(push && write_pointer/.enable(push \&\& count != DEPTH \&\& write_pointer/' \
	-e '/^ *if (push) begin$$/{N;s/if (push) begin\(\n *storage\[\)/if (push \&\& count != DEPTH) begin\1/}'

ARRAYS_BENCH_job_queue_full := tb_job_queue
ARRAYS_EDIT_job_queue_full = \
	-e 's/\.enable(push && write_pointer/.enable(symbol_push \&\& write_pointer/' \
	-e '/^ *if (push) begin$$/{N;s/if (push) begin\(\n *entry_\)/if (symbol_push) begin\1/}'

# The loader's full term is the read issue's limit of two mask words held.
ARRAYS_BENCH_loader_mask_full := tb_loader
ARRAYS_EDIT_loader_mask_full = -e 's/ & (mask_issued < mask_retired + 4.d2)//'

# Every mask word arriving loads both buffers.
ARRAYS_BENCH_loader_mask_buffer := tb_loader
ARRAYS_EDIT_loader_mask_buffer = \
	-e 's/\.enable(mask_read_data_valid && mask_slot == 1.(slot))/.enable(mask_read_data_valid)/' \
	-e 's/mask_buffer\[mask_slot\] <= mask_read_data;/mask_buffer[0] <= mask_read_data;\n      mask_buffer[1] <= mask_read_data;/'

# The held sample loads with a pair, so an odd window's first word is lost.
ARRAYS_BENCH_loader_held_sample := tb_loader
ARRAYS_EDIT_loader_held_sample = \
	-e 's/\.enable(ring_read_data_valid)/.enable(pair_ready)/' \
	-e '/^ *if (ring_read_data_valid) begin$$/{N;s/if (ring_read_data_valid) begin\(\n *held_sample\)/if (pair_ready) begin\1/}'

unit-arrays-faults: $(addprefix $(ARRAYS_BUILD)/faults/,$(addsuffix .detected,$(ARRAYS_FAULTS)))
	@echo "unit-arrays-faults: every fault detected"

define arrays_fault
$(ARRAYS_BUILD)/faults/$(1).detected: $(ARRAYS_DIR)/$(ARRAYS_BENCH_$(1)).sv \
		$(ARRAYS_RTL)/$(ARRAYS_UNIT_$(ARRAYS_BENCH_$(1))).sv $(ARRAYS_GATE) $(ARRAYS_DIR)/arrays.mk
	rm -f $$@
	mkdir -p $(ARRAYS_BUILD)/faults/$(1)
	sed $$(ARRAYS_EDIT_$(1)) $(ARRAYS_RTL)/$(ARRAYS_UNIT_$(ARRAYS_BENCH_$(1))).sv \
		> $(ARRAYS_BUILD)/faults/$(1)/$(ARRAYS_UNIT_$(ARRAYS_BENCH_$(1))).sv
	diff $(ARRAYS_RTL)/$(ARRAYS_UNIT_$(ARRAYS_BENCH_$(1))).sv \
		$(ARRAYS_BUILD)/faults/$(1)/$(ARRAYS_UNIT_$(ARRAYS_BENCH_$(1))).sv; \
		test $$$$? -eq 1 || { echo "$(1): the edit matched nothing"; exit 1; }
	$(ARRAYS_VERILATOR) --top-module $(ARRAYS_BENCH_$(1)) -Mdir $(ARRAYS_BUILD)/faults/$(1) \
		-o V$(ARRAYS_BENCH_$(1)) $(ARRAYS_DIR)/$(ARRAYS_BENCH_$(1)).sv \
		$(ARRAYS_BUILD)/faults/$(1)/$(ARRAYS_UNIT_$(ARRAYS_BENCH_$(1))).sv $(ARRAYS_GATE) \
		> $(ARRAYS_BUILD)/faults/$(1).build.log 2>&1 || (tail -20 $(ARRAYS_BUILD)/faults/$(1).build.log; exit 1)
	if $(ARRAYS_BUILD)/faults/$(1)/V$(ARRAYS_BENCH_$(1)) > $(ARRAYS_BUILD)/faults/$(1).log 2>&1; then \
		echo "$(1): not detected by $(ARRAYS_BENCH_$(1))"; exit 1; fi
	grep -m1 "^ERROR" $(ARRAYS_BUILD)/faults/$(1).log
	touch $$@
endef

$(foreach fault,$(ARRAYS_FAULTS),$(eval $(call arrays_fault,$(fault))))
