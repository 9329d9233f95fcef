REGFILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
REGFILE_DIR := $(REGFILE_ROOT)/tests/unit/regfile
REGFILE_BUILD := $(REGFILE_ROOT)/build/unit_regfile
REGFILE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The tie cells of the metal revision come from the kit's models, read as a
# library so that only the cells in use are built.
REGFILE_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --x-assign unique --x-initial unique -CFLAGS -O1 \
	-v $(REGFILE_CELLS)/sg13g2_udp.v -v $(REGFILE_CELLS)/sg13g2_stdcell.v
REGFILE_UNITS := amdem_apb_slave.sv amdem_regfile.sv amdem_metal_revision.sv amdem_sync2.sv amdem_reset_sync.sv

.PHONY: unit-regfile

$(REGFILE_BUILD)/obj/Vtb_regfile: $(REGFILE_DIR)/tb_regfile.sv $(addprefix $(REGFILE_ROOT)/rtl/,$(REGFILE_UNITS))
	mkdir -p $(REGFILE_BUILD)
	$(REGFILE_VERILATOR) --top-module tb_regfile -Mdir $(REGFILE_BUILD)/obj -o Vtb_regfile \
		$(addprefix $(REGFILE_ROOT)/rtl/,$(REGFILE_UNITS)) $< \
		> $(REGFILE_BUILD)/build.log 2>&1 || (tail -20 $(REGFILE_BUILD)/build.log; exit 1)

unit-regfile: $(REGFILE_BUILD)/obj/Vtb_regfile
	$< +revision=1 > $(REGFILE_BUILD)/revision1.log 2>&1 || (tail -20 $(REGFILE_BUILD)/revision1.log; exit 1)
	grep -v "^- " $(REGFILE_BUILD)/revision1.log | tail -3
	grep -q "^PASS tb_regfile" $(REGFILE_BUILD)/revision1.log

