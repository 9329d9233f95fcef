# REVISION B
# A timing ECO of revision A's final layout: the tighter hold uncertainty and
# transition limit of the automotive grade, repaired on revision A's routed
# database and routed again only where cells changed.
REVB_DIR ?= build/revb
REVB_SDC := constraints/revb/flow.sdc
REVB_RUN = PNR_DIR=$(REVB_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(REVB_SDC) \
	$(THREADS) 8 openroad -exit -no_init -threads 8

.PHONY: revb revb-compare revb-correlation

revb: $(REVB_DIR)/final.gds $(REVB_DIR)/final.v $(REVB_DIR)/final.png

# Three rounds: the first repairs on revision A's extraction, each later one
# on the round before's own, where the nets that it routed again are no
# longer estimates. A second round's new buffers can still lose on their
# routed nets what the estimate gave them, which the third repairs.
$(REVB_DIR)/1_eco.odb: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(REVB_DIR)/plan/summary.txt \
		$(call stamp,$(REVB_SDC) $(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/revb_eco.tcl $(PNR_SCRIPTS)/macro_diodes.tcl $(PNR_COMMON))
	REVB_START=$(PNR_DIR)/final REVB_STAGE=1_eco $(REVB_RUN) $(PNR_SCRIPTS)/revb_eco.tcl \
		2>&1 | tee $(REVB_DIR)/1_eco.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_DIR)/1_eco.spef: $(REVB_DIR)/1_eco.odb $(call stamp,$(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON))
	EXTRACT_STAGE=1_eco PNR_DIR=$(REVB_DIR) $(THREADS) 4 openroad -exit -no_init -threads 4 $(PNR_SCRIPTS)/extract.tcl \
		> $(REVB_DIR)/1_extract.log 2>&1 || { tail -5 $(REVB_DIR)/1_extract.log; exit 1; }

$(REVB_DIR)/2_eco.odb: $(REVB_DIR)/1_eco.odb $(REVB_DIR)/1_eco.spef \
		$(call stamp,$(REVB_SDC) $(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/revb_eco.tcl $(PNR_SCRIPTS)/macro_diodes.tcl $(PNR_COMMON))
	REVB_START=$(REVB_DIR)/1_eco REVB_STAGE=2_eco $(REVB_RUN) $(PNR_SCRIPTS)/revb_eco.tcl \
		2>&1 | tee $(REVB_DIR)/2_eco.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_DIR)/2_eco.spef: $(REVB_DIR)/2_eco.odb $(call stamp,$(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON))
	EXTRACT_STAGE=2_eco PNR_DIR=$(REVB_DIR) $(THREADS) 4 openroad -exit -no_init -threads 4 $(PNR_SCRIPTS)/extract.tcl \
		> $(REVB_DIR)/2_extract.log 2>&1 || { tail -5 $(REVB_DIR)/2_extract.log; exit 1; }

$(REVB_DIR)/3_eco.odb: $(REVB_DIR)/2_eco.odb $(REVB_DIR)/2_eco.spef \
		$(call stamp,$(REVB_SDC) $(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/revb_eco.tcl $(PNR_SCRIPTS)/macro_diodes.tcl $(PNR_COMMON))
	REVB_START=$(REVB_DIR)/2_eco REVB_STAGE=3_eco $(REVB_RUN) $(PNR_SCRIPTS)/revb_eco.tcl \
		2>&1 | tee $(REVB_DIR)/3_eco.log; test $${PIPESTATUS[0]} -eq 0

$(REVB_DIR)/final.odb $(REVB_DIR)/final.def $(REVB_DIR)/final.v $(REVB_DIR)/final.spef &: $(REVB_DIR)/3_eco.odb \
		$(call stamp,$(REVB_SDC) $(PNR_SCRIPTS)/revb_final.tcl $(PNR_COMMON))
	PNR_DIR=$(REVB_DIR) PNR_SDC=$(REVB_SDC) $(THREADS) 4 openroad -exit -no_init -threads 4 $(PNR_SCRIPTS)/revb_final.tcl \
		2>&1 | tee $(REVB_DIR)/4_final.log; test $${PIPESTATUS[0]} -eq 0

# FLOW'S LAST FIGURES
$(REVB_DIR)/timing/summary.txt: $(REVB_DIR)/final.odb $(REVB_DIR)/final.spef \
		$(call stamp,flow/scripts/corner_timing.tcl scripts/corner_timing.sh constraints/revb/func.sdc constraints/revb/shift.sdc constraints/func.sdc constraints/scan_ports.sdc constraints/shift.sdc)
	$(THREADS) 6 scripts/corner_timing.sh $(REVB_DIR)/timing $(REVB_DIR)/final.odb $(REVB_DIR)/final \
		"constraints/revb/func.sdc constraints/scan_ports.sdc" constraints/revb/shift.sdc

revb-correlation: $(REVB_DIR)/timing/summary.txt
	python3 scripts/correlation.py $(REVB_DIR)/timing build/signoff/drayton_amdem_revb --rst $(REVB_DIR)/timing/correlation.rst

# REPAIR PLAN
# Revision A's final layout timed against revision B's constraints, before
# the repair: endpoints under hold and pins over the transition limit, per
# mode and corner, and where they lie.
$(REVB_DIR)/plan/summary.txt: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef \
		$(call stamp,flow/scripts/corner_timing.tcl scripts/corner_timing.sh scripts/revb_plan.py constraints/revb/func.sdc constraints/revb/shift.sdc constraints/func.sdc constraints/scan_ports.sdc constraints/shift.sdc)
	$(THREADS) 6 scripts/corner_timing.sh $(REVB_DIR)/plan $(PNR_DIR)/final.odb $(PNR_DIR)/final \
		"constraints/revb/func.sdc constraints/scan_ports.sdc" constraints/revb/shift.sdc
	python3 scripts/revb_plan.py $(REVB_DIR)/plan --rst $(REVB_DIR)/plan/plan.rst

# CHANGED CELLS, MACROS AND GRID
revb-compare: $(REVB_DIR)/final.odb $(PNR_DIR)/final.odb
	openroad -python -exit scripts/revb_compare.py $(PNR_DIR)/final.odb $(REVB_DIR)/final.odb \
		$(REVB_DIR)/compare.rst 2>&1 | tee $(REVB_DIR)/compare.log; test $${PIPESTATUS[0]} -eq 0
