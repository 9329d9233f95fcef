# POWER-UP STATE OF THE BENCH
# The bench of the sign-off command starts every flop without a reset at 0.
# These runs build the same bench with Verilator and start every such flop
# at 1, or at random, before rst_n: a flop that rst_n does not clear must
# not reach a result. hold_24 demodulates clean stations in one pass
# (ITERATIONS 0), so each channel's first update pass is its acquiring one,
# and lock_own_power alternates two channels' only passes. The fault run
# builds the same bench with the primary carrier test's peak never reloaded
# (an equalizer whose carrier -81 leaves the peak as it stands) and must fail.
BENCH_INIT_BUILD := build/bench_init
BENCH_INIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_INIT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_INIT_MACROS := $(BENCH_INIT_SRAM)/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
	$(BENCH_INIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(BENCH_INIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(BENCH_INIT_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_INIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BENCH_INIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_INIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BENCH_INIT_CELLS := tests/unit/pass/tb/sg13g2_slgcp_1.sv tests/equivalence/sg13g2_tie_cells.sv
BENCH_INIT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique +define+FUNCTIONAL --top-module drayton_amdem_tb \
	--output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O1
# Each run: name, plusargs.
BENCH_INIT_RUNS := ones_hold:+test=hold:+only=hold_24:+verilator+rand+reset+1 \
	random2_hold:+test=hold:+only=hold_24:+verilator+rand+reset+2:+verilator+seed+2 \
	random3_hold:+test=hold:+only=hold_24:+verilator+rand+reset+2:+verilator+seed+3 \
	ones_own_power:+test=lock:+only=lock_own_power:+verilator+rand+reset+1

.PHONY: bench-init bench-init-fault

$(BENCH_INIT_BUILD)/good/Vdrayton_amdem_tb: tb/drayton_amdem_tb.sv $(BENCH_INIT_RTL) $(BENCH_INIT_CELLS)
	mkdir -p $(dir $@)
	$(BENCH_INIT_VERILATOR) --Mdir $(dir $@) -o Vdrayton_amdem_tb tb/drayton_amdem_tb.sv \
		$(BENCH_INIT_RTL) $(BENCH_INIT_CELLS) $(BENCH_INIT_MACROS) > $(dir $@)build.log

$(BENCH_INIT_BUILD)/fault/Vdrayton_amdem_tb: tb/drayton_amdem_tb.sv $(BENCH_INIT_RTL) $(BENCH_INIT_CELLS)
	mkdir -p $(dir $@)
	sed 's/^      if (peak_start) begin$$/      if (1'"'"'b0) begin/' rtl/amdem_equalizer.sv > $(dir $@)amdem_equalizer.sv
	! cmp -s rtl/amdem_equalizer.sv $(dir $@)amdem_equalizer.sv
	$(BENCH_INIT_VERILATOR) --Mdir $(dir $@) -o Vdrayton_amdem_tb tb/drayton_amdem_tb.sv \
		$(filter-out rtl/amdem_equalizer.sv,$(BENCH_INIT_RTL)) $(dir $@)amdem_equalizer.sv \
		$(BENCH_INIT_CELLS) $(BENCH_INIT_MACROS) > $(dir $@)build.log

# Every run must end in BENCH PASS.
bench-init: $(BENCH_INIT_BUILD)/good/Vdrayton_amdem_tb
	status=0; for run in $(BENCH_INIT_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ':' ' '); \
	  timeout 1800 $< $$args +cases=tests/cases > $(BENCH_INIT_BUILD)/good/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_INIT_BUILD)/good/$$name.log; then echo "bench-init $$name: pass"; \
	  else echo "bench-init $$name: FAIL"; tail -5 $(BENCH_INIT_BUILD)/good/$$name.log; status=1; fi; \
	done; exit $$status

# The fault build must fail its run with every flop at 1. A stale peak
# reaches a result only on a settled channel or with errors far above the
# pilots' noise, so the run is lock_own_power, whose channels reach the age
# limit; hold_24's clean channels stop short of it.
bench-init-fault: $(BENCH_INIT_BUILD)/fault/Vdrayton_amdem_tb
	timeout 1800 $< +test=lock +only=lock_own_power +verilator+rand+reset+1 +cases=tests/cases \
		> $(BENCH_INIT_BUILD)/fault/ones_own_power.log 2>&1; \
	if grep -q "^BENCH PASS" $(BENCH_INIT_BUILD)/fault/ones_own_power.log; then \
	  echo "bench-init-fault: the peak that is never reloaded passed"; exit 1; \
	else echo "bench-init-fault: failed as it must"; grep -m3 -i "fail" $(BENCH_INIT_BUILD)/fault/ones_own_power.log; fi
