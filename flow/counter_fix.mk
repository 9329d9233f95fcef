# COUNTER FIX
# A metal-only change of each revision's final layout, made from spare cells
# in its base layers: every access to a counter clears it and loads bit 0
# with the event, and the metal revision reads 2. The script raises the
# session to eight threads for the detailed route only. The touched nets
# are held to each revision's transition limit.
FIX_DIR ?= build/counter_fix
REVB_FIX_DIR ?= build/revb_counter_fix
FIX_RUN = $(THREADS) 8 openroad -exit -no_init -threads 4

.PHONY: counter-fix revb-counter-fix

counter-fix: $(FIX_DIR)/final.gds $(FIX_DIR)/final.v $(FIX_DIR)/final.png
revb-counter-fix: $(REVB_FIX_DIR)/final.gds $(REVB_FIX_DIR)/final.v $(REVB_FIX_DIR)/final.png

$(FIX_DIR)/final.odb $(FIX_DIR)/final.def $(FIX_DIR)/final.v $(FIX_DIR)/final.spef &: \
		$(PNR_DIR)/final.odb $(PNR_DIR)/final.spef \
		$(call stamp,$(PNR_SDC) $(PNR_SCRIPTS)/counter_fix.tcl $(PNR_COMMON))
	mkdir -p $(FIX_DIR)
	FIX_START=$(PNR_DIR)/final FIX_SLEW_LIMIT=1.2 PNR_DIR=$(FIX_DIR) PNR_SDC=$(PNR_SDC) \
		$(FIX_RUN) $(PNR_SCRIPTS)/counter_fix.tcl 2>&1 | tee $(FIX_DIR)/1_fix.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_FIX_DIR)/final.odb $(REVB_FIX_DIR)/final.def $(REVB_FIX_DIR)/final.v $(REVB_FIX_DIR)/final.spef &: \
		$(REVB_DIR)/final.odb $(REVB_DIR)/final.spef \
		$(call stamp,$(REVB_SDC) $(PNR_SCRIPTS)/counter_fix.tcl $(PNR_COMMON))
	mkdir -p $(REVB_FIX_DIR)
	FIX_START=$(REVB_DIR)/final FIX_SLEW_LIMIT=0.8 PNR_DIR=$(REVB_FIX_DIR) PNR_SDC=$(REVB_SDC) \
		$(FIX_RUN) $(PNR_SCRIPTS)/counter_fix.tcl 2>&1 | tee $(REVB_FIX_DIR)/1_fix.log; test $${PIPESTATUS[0]} -eq 0

# FLOW'S LAST FIGURES
$(FIX_DIR)/timing/summary.txt: $(FIX_DIR)/final.odb $(FIX_DIR)/final.spef \
		$(call stamp,flow/scripts/corner_timing.tcl scripts/corner_timing.sh constraints/func.sdc constraints/scan_ports.sdc constraints/shift.sdc)
	$(THREADS) 6 scripts/corner_timing.sh $(FIX_DIR)/timing $(FIX_DIR)/final.odb $(FIX_DIR)/final \
		"constraints/func.sdc constraints/scan_ports.sdc" constraints/shift.sdc

$(REVB_FIX_DIR)/timing/summary.txt: $(REVB_FIX_DIR)/final.odb $(REVB_FIX_DIR)/final.spef \
		$(call stamp,flow/scripts/corner_timing.tcl scripts/corner_timing.sh constraints/revb/func.sdc constraints/revb/shift.sdc constraints/func.sdc constraints/scan_ports.sdc constraints/shift.sdc)
	$(THREADS) 6 scripts/corner_timing.sh $(REVB_FIX_DIR)/timing $(REVB_FIX_DIR)/final.odb $(REVB_FIX_DIR)/final \
		"constraints/revb/func.sdc constraints/scan_ports.sdc" constraints/revb/shift.sdc

.PHONY: counter-fix-correlation revb-counter-fix-correlation counter-fix-masks revb-counter-fix-masks
counter-fix-correlation: $(FIX_DIR)/timing/summary.txt
	python3 scripts/correlation.py $(FIX_DIR)/timing build/signoff/drayton_amdem_counter_fix --rst $(FIX_DIR)/timing/correlation.rst

revb-counter-fix-correlation: $(REVB_FIX_DIR)/timing/summary.txt
	python3 scripts/correlation.py $(REVB_FIX_DIR)/timing build/signoff/drayton_amdem_revb_counter_fix --rst $(REVB_FIX_DIR)/timing/correlation.rst

# CLOCK NETS
# Revision A's fix is held to the same 0.72 ns on every clock-net pin at the
# slow corner, by the rule of flow/pnr.mk on the fix's own folder.
.PHONY: counter-fix-clock-nets
counter-fix-clock-nets: $(FIX_DIR)/timing/clock.slow.rpt
$(eval $(call clock_nets_rule,$(FIX_DIR),$(PNR_SDC)))

# CHANGED MASKS
# Each fix's GDS against its base, layer by layer. A layer below Metal1 that
# differs fails the target.
counter-fix-masks: $(FIX_DIR)/final.gds $(PNR_DIR)/final.gds
	$(THREADS) 4 $(PYTHON_EXE) scripts/mask_compare.py --threads 4 --report $(FIX_DIR)/masks.rst \
		$(PNR_DIR)/final.gds $(FIX_DIR)/final.gds > $(FIX_DIR)/masks.log 2>&1 || { tail -20 $(FIX_DIR)/masks.log; exit 1; }
	grep "^| changed\|^mask_compare" $(FIX_DIR)/masks.log

revb-counter-fix-masks: $(REVB_FIX_DIR)/final.gds $(REVB_DIR)/final.gds
	$(THREADS) 4 $(PYTHON_EXE) scripts/mask_compare.py --threads 4 --report $(REVB_FIX_DIR)/masks.rst \
		$(REVB_DIR)/final.gds $(REVB_FIX_DIR)/final.gds > $(REVB_FIX_DIR)/masks.log 2>&1 || { tail -20 $(REVB_FIX_DIR)/masks.log; exit 1; }
	grep "^| changed\|^mask_compare" $(REVB_FIX_DIR)/masks.log
