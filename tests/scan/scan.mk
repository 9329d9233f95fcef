SCAN_BUILD ?= build/scan
SCAN_NETLIST ?= build/pnr/5_stitch.v
SCAN_CHAINS ?= build/pnr/scan_chains.txt
SCAN_ORDER := $(dir $(SCAN_CHAINS))scan_order.txt
SCAN_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAMS := $(wildcard $(SCAN_LIBS)/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib)
SCAN_MODELS := $(SCAN_BUILD)/cells.v tests/scan/scan_cells.v tests/scan/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-fault

# CELL MODELS
# Combinational cells, the hold repair's delay cells among them, come from the
# Liberty functions. Flops and latches are left out: the scan flops and the
# clock gate are the models in scan_cells.v, whose Q lags the clock. The
# memories are empty shells, since no chain passes through them.
$(SCAN_BUILD)/cells.v: $(call stamp,tests/scan/scan.mk)
	mkdir -p $(SCAN_BUILD)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		delete sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_sighold; \
		write_verilog -noattr $@; \
		design -reset; \
		$(foreach lib,$(SCAN_SRAMS),read_liberty -lib $(lib);) \
		write_verilog -noattr -blackboxes $(SCAN_BUILD)/memories.v"
	cat $(SCAN_BUILD)/memories.v >> $@

# SHIFT
# The chain lengths come from the stitch stage's table.
scan_lengths = $$(awk '!/^\#/ { printf "+length%d=%d ", $$1, $$3 }' $(SCAN_CHAINS))

$(SCAN_BUILD)/scan_shift.vvp: $(SCAN_NETLIST) $(SCAN_MODELS)
	iverilog -g2012 -s scan_shift_tb -o $@ $(SCAN_MODELS) $(SCAN_NETLIST)

scan-shift: $(SCAN_BUILD)/scan_shift.vvp $(SCAN_CHAINS)
	vvp -n $< $(scan_lengths) > $(SCAN_BUILD)/scan_shift.log 2>&1 || (tail -20 $(SCAN_BUILD)/scan_shift.log; exit 1)
	tail -10 $(SCAN_BUILD)/scan_shift.log
	grep -q "^scan-shift: 8 passed, 0 failed" $(SCAN_BUILD)/scan_shift.log

# FAULT RUN
# The same check on a copy of the netlist in which two flops of chain 3
# exchange their scan inputs. It must fail.
$(SCAN_BUILD)/fault.v: $(SCAN_NETLIST) $(SCAN_ORDER) tests/scan/swap_links.py
	python3 tests/scan/swap_links.py $(SCAN_NETLIST) $(SCAN_ORDER) 3 $@

$(SCAN_BUILD)/scan_shift_fault.vvp: $(SCAN_BUILD)/fault.v $(SCAN_MODELS)
	iverilog -g2012 -s scan_shift_tb -o $@ $(SCAN_MODELS) $<

scan-shift-fault: $(SCAN_BUILD)/scan_shift_fault.vvp $(SCAN_CHAINS)
	if vvp -n $< $(scan_lengths) > $(SCAN_BUILD)/scan_shift_fault.log 2>&1; then \
		echo "exchanged scan inputs not detected"; exit 1; fi
	grep "^ERROR\|passed" $(SCAN_BUILD)/scan_shift_fault.log
