# HAND-OFF VIEWS
VIEWS_DIR ?= build/views
VIEWS_ODB ?= build/pnr/final.odb
VIEWS_SPEF ?= build/pnr/final.spef
VIEWS_NETLIST ?= build/pnr/final.v
VIEWS_GDS ?= build/pnr/final.gds
# A database that is not routed has no SPEF. VIEWS_ESTIMATE=placement then
# times the models on placement estimates and leaves the SPEF out, which
# serves a trial of the scripts and never a hand-off.
VIEWS_ESTIMATE ?=
VIEWS_SCRIPT := flow/scripts/views.tcl
VIEWS_PARASITICS := $(if $(VIEWS_ESTIMATE),,$(VIEWS_SPEF))
VIEWS_RUN = PNR_DIR=build/pnr VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_PARASITICS) \
	VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) VIEWS_SDC=$(VIEWS_DIR)/work/model.sdc \
	openroad -exit -no_init -threads 2

views_lef := $(VIEWS_DIR)/drayton_amdem.lef
views_slow := $(VIEWS_DIR)/drayton_amdem_slow_1p08V_125C.lib
views_fast := $(VIEWS_DIR)/drayton_amdem_fast_1p32V_m40C.lib
views_files := $(views_lef) $(views_slow) $(views_fast) \
	$(VIEWS_DIR)/drayton_amdem.v $(VIEWS_DIR)/drayton_amdem.gds \
	$(if $(VIEWS_PARASITICS),$(VIEWS_DIR)/drayton_amdem.spef) \
	$(VIEWS_DIR)/drayton_amdem_func.sdc $(VIEWS_DIR)/drayton_amdem_shift.sdc \
	$(VIEWS_DIR)/pin_order.rst

ifneq ($(VIEWS_ESTIMATE),)
$(warning views: VIEWS_ESTIMATE=$(VIEWS_ESTIMATE), timing models without SPEF, not for hand-off)
endif

.PHONY: views
views: $(views_files)

# ABSTRACT
$(views_lef): $(VIEWS_ODB) $(VIEWS_SCRIPT) flow/scripts/setup.tcl
	mkdir -p $(VIEWS_DIR)/work
	VIEWS_VIEW=lef VIEWS_OUTPUT=$@ $(VIEWS_RUN) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/work/lef.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/work/lef.log; exit 1; }

# TIMING MODELS
# write_timing_model adds the clock port's driving cell to every arc, which
# would make the top's hold look better than flat timing, so the models are
# timed on the functional SDC without set_driving_cell.
$(VIEWS_DIR)/work/model.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_DIR)/work
	sed '/^\s*set_driving_cell/d' $< > $@

$(views_slow) $(views_fast): $(VIEWS_ODB) $(VIEWS_PARASITICS) $(VIEWS_DIR)/work/model.sdc $(VIEWS_SCRIPT) flow/scripts/setup.tcl
	VIEWS_VIEW=$(if $(findstring _slow_,$@),slow,fast) VIEWS_OUTPUT=$@ $(VIEWS_RUN) $(VIEWS_SCRIPT) \
		> $(VIEWS_DIR)/work/$(notdir $@).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/work/$(notdir $@).log; exit 1; }

# COPIES
$(VIEWS_DIR)/drayton_amdem.v: $(VIEWS_NETLIST)
	mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/drayton_amdem.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/drayton_amdem.spef: $(VIEWS_SPEF)
	mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/drayton_amdem_%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# PIN ORDER
# The abstract is held to the RTL's port list and to the outline's edges.
$(VIEWS_DIR)/pin_order.rst: $(views_lef) rtl/drayton_amdem.sv scripts/pin_order.py
	python3 scripts/pin_order.py --lef $(views_lef) --rtl rtl/drayton_amdem.sv \
		--source $(VIEWS_ODB) --output $@

# The pin table of the integration notes is refreshed from the views on
# demand, so that a build never edits the documents.
.PHONY: integration-pins
integration-pins: $(views_lef)
	python3 scripts/pin_order.py --lef $(views_lef) --rtl rtl/drayton_amdem.sv \
		--source $(VIEWS_ODB) --update doc/integration.rst
