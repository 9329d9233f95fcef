# HAND-OFF VIEWS
# One set for each layout, from its final layout and its own constraints:
# revision A and revision B (its timing ECO), each set in a folder of its
# own with the same file names. A trial writes to another VIEWS_DIR and may
# take a revision's layout from another VIEWS_SOURCE_<revision>.
VIEWS_DIR ?= build/views
VIEWS_REVISIONS := reva revb
VIEWS_THREADS ?= 2

VIEWS_SOURCE_reva ?= build/pnr
VIEWS_SDC_reva_func ?= constraints/func.sdc constraints/scan_ports.sdc
VIEWS_SDC_reva_shift ?= constraints/shift.sdc
VIEWS_SOURCED_reva ?=
VIEWS_TIMING_reva ?= $(VIEWS_SOURCE_reva)/timing

VIEWS_SOURCE_revb ?= build/revb
VIEWS_SDC_revb_func ?= constraints/revb/func.sdc constraints/scan_ports.sdc
VIEWS_SDC_revb_shift ?= constraints/revb/shift.sdc
# Revision B's constraints source revision A's.
VIEWS_SOURCED_revb ?= constraints/func.sdc constraints/shift.sdc
VIEWS_TIMING_revb ?= $(VIEWS_SOURCE_revb)/timing

# CORNERS
# The models' names, and the capacitance scale of each corner's SPEF as
# sign-off applies it to the one extraction (flow/scripts/setup.tcl). The
# final stage writes the scaled copies (final.slow.spef, final.fast.spef)
# with final.spef, which the rules below depend on.
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast
views_library_slow := slow_1p08V_125C
views_library_fast := fast_1p32V_m40C
views_scale_slow := 1.12
views_scale_fast := 0.88

VIEWS_COMMON := flow/scripts/setup.tcl
VIEWS_RUN = PNR_DIR=$(VIEWS_DIR) $(THREADS) $(VIEWS_THREADS) openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_STA = PNR_DIR=$(VIEWS_DIR) $(THREADS) 1 sta -no_init -exit -threads 1

views_files = $(addprefix $(VIEWS_DIR)/$(1)/,drayton_amdem.lef drayton_amdem.v drayton_amdem.spef \
	drayton_amdem.gds pin_order.rst \
	$(foreach corner,$(VIEWS_CORNERS),drayton_amdem_$(views_library_$(corner)).lib) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),drayton_amdem_$(mode)_$(corner).sdc)))

.PHONY: views views-check $(addprefix views-,$(VIEWS_REVISIONS)) $(addprefix views-check-,$(VIEWS_REVISIONS))
views: $(addprefix views-,$(VIEWS_REVISIONS))
views-check: $(addprefix views-check-,$(VIEWS_REVISIONS))

define views_revision
views-$(1): $(call views_files,$(1))

# ABSTRACT
$(VIEWS_DIR)/$(1)/drayton_amdem.lef: $(VIEWS_SOURCE_$(1))/final.odb $(call stamp,flow/scripts/views.tcl $(VIEWS_COMMON))
	mkdir -p $$(@D)/work
	VIEWS_VIEW=lef VIEWS_OUTPUT=$$@ VIEWS_ODB=$$< $(VIEWS_RUN) flow/scripts/views.tcl > $$(@D)/work/lef.log 2>&1 \
		|| { tail -20 $$(@D)/work/lef.log; exit 1; }

# COPIES
$(foreach suffix,v spef gds,$(VIEWS_DIR)/$(1)/drayton_amdem.$(suffix)): $(VIEWS_DIR)/$(1)/drayton_amdem.%: $(VIEWS_SOURCE_$(1))/final.%
	mkdir -p $$(@D)
	cp $$< $$@

# PIN ORDER
# The abstract is held to the RTL's port list and each interface to its edge.
$(VIEWS_DIR)/$(1)/pin_order.rst: $(VIEWS_DIR)/$(1)/drayton_amdem.lef $(call stamp,rtl/drayton_amdem.sv scripts/pin_order.py)
	python3 scripts/pin_order.py --lef $$< --rtl rtl/drayton_amdem.sv \
		--source $(VIEWS_SOURCE_$(1))/final.odb --output $$@

# CHECK
# Each mode and corner in fresh OpenSTA sessions on the views alone, then
# the netlist's figures against the flow's corner timing of the layout.
views-check-$(1): $(VIEWS_DIR)/$(1)/check/summary.rst
$(VIEWS_DIR)/$(1)/check/summary.rst: $(VIEWS_TIMING_$(1))/summary.txt $(call stamp,scripts/views_check.py) \
		$(foreach view,netlist model,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/check/$(view)_$(mode)_$(corner).log)))
	python3 scripts/views_check.py --checks $$(@D) --timing $$< --output $$@

$(VIEWS_DIR)/$(1)/check/wrapper.v: $(call stamp,rtl/drayton_amdem.sv scripts/views_wrapper.py scripts/pin_order.py)
	mkdir -p $$(@D)
	python3 scripts/views_wrapper.py --rtl rtl/drayton_amdem.sv --output $$@
endef

define views_corner
# TIMING MODELS
# Each is timed on the corner's standalone functional constraints without
# set_driving_cell, since write_timing_model would add the clock port's
# driving cell to every arc and make the top's hold look better than flat
# timing.
$(VIEWS_DIR)/$(1)/work/model_$(2).sdc: $(VIEWS_DIR)/$(1)/drayton_amdem_func_$(2).sdc
	mkdir -p $$(@D)
	sed '/^set_driving_cell /d' $$< > $$@

$(VIEWS_DIR)/$(1)/drayton_amdem_$(views_library_$(2)).lib: $(VIEWS_SOURCE_$(1))/final.odb $(VIEWS_SOURCE_$(1))/final.spef \
		$(VIEWS_DIR)/$(1)/work/model_$(2).sdc $(call stamp,flow/scripts/views.tcl $(VIEWS_COMMON))
	VIEWS_VIEW=$(2) VIEWS_OUTPUT=$$@ VIEWS_ODB=$(VIEWS_SOURCE_$(1))/final.odb \
		VIEWS_SPEF=$(VIEWS_SOURCE_$(1))/final.$(2).spef VIEWS_SDC=$(VIEWS_DIR)/$(1)/work/model_$(2).sdc \
		$(VIEWS_RUN) flow/scripts/views.tcl > $(VIEWS_DIR)/$(1)/work/$(2).lib.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(1)/work/$(2).lib.log; exit 1; }

# The check reads the view's SPEF scaled as sign-off scales it.
$(VIEWS_DIR)/$(1)/check/drayton_amdem.$(2).spef: $(VIEWS_DIR)/$(1)/drayton_amdem.spef
	mkdir -p $$(@D)
	awk 'NR <= 40 && !done && $$$$0 == "*C_UNIT 1 PF" { print "*C_UNIT $(views_scale_$(2)) PF"; done = 1; next } \
		{ print } END { exit !done }' $$< > $$@.tmp || { echo "views: no '*C_UNIT 1 PF' in the header of $$<"; exit 1; }
	mv $$@.tmp $$@
endef

define views_mode
# STANDALONE CONSTRAINTS
# The mean clock arrivals that the port budgets count from are resolved on
# the layout, one mode and corner a session.
$(VIEWS_DIR)/$(1)/drayton_amdem_$(2)_$(3).sdc: $(VIEWS_SOURCE_$(1))/final.odb $(VIEWS_SOURCE_$(1))/final.spef \
		$(call stamp,$(VIEWS_SDC_$(1)_$(2)) $(VIEWS_SOURCED_$(1)) flow/scripts/standalone_sdc.tcl $(VIEWS_COMMON)) \
		/opt/signoff/sdc.tcl
	mkdir -p $$(@D)/work
	VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_SDC="$(VIEWS_SDC_$(1)_$(2))" VIEWS_OUTPUT=$$@ \
		VIEWS_ODB=$(VIEWS_SOURCE_$(1))/final.odb VIEWS_SPEF=$(VIEWS_SOURCE_$(1))/final.$(3).spef \
		$(VIEWS_RUN) flow/scripts/standalone_sdc.tcl > $(VIEWS_DIR)/$(1)/work/$(2)_$(3).sdc.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(1)/work/$(2)_$(3).sdc.log; exit 1; }

# A session fails on any warning or error in its log, such as an object that
# the SDC names and the views lack.
$(VIEWS_DIR)/$(1)/check/netlist_$(2)_$(3).log: $(VIEWS_DIR)/$(1)/drayton_amdem.v \
		$(VIEWS_DIR)/$(1)/check/drayton_amdem.$(3).spef $(VIEWS_DIR)/$(1)/drayton_amdem_$(2)_$(3).sdc \
		$(call stamp,flow/scripts/views_check.tcl scripts/views_check.py $(VIEWS_COMMON))
	CHECK_VIEW=netlist CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$$< \
		CHECK_SPEF=$(VIEWS_DIR)/$(1)/check/drayton_amdem.$(3).spef CHECK_SDC=$(VIEWS_DIR)/$(1)/drayton_amdem_$(2)_$(3).sdc \
		$(VIEWS_STA) flow/scripts/views_check.tcl > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	python3 scripts/views_check.py --log $$@.tmp
	mv $$@.tmp $$@

$(VIEWS_DIR)/$(1)/check/model_$(2)_$(3).log: $(VIEWS_DIR)/$(1)/drayton_amdem_$(views_library_$(3)).lib \
		$(VIEWS_DIR)/$(1)/check/wrapper.v $(VIEWS_DIR)/$(1)/drayton_amdem_$(2)_$(3).sdc \
		$(call stamp,flow/scripts/views_check.tcl scripts/views_check.py $(VIEWS_COMMON))
	CHECK_VIEW=model CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_MODEL=$$< \
		CHECK_WRAPPER=$(VIEWS_DIR)/$(1)/check/wrapper.v CHECK_SDC=$(VIEWS_DIR)/$(1)/drayton_amdem_$(2)_$(3).sdc \
		$(VIEWS_STA) flow/scripts/views_check.tcl > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	python3 scripts/views_check.py --log $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_revision,$(revision))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_corner,$(revision),$(corner)))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_mode,$(revision),$(mode),$(corner))))))

# The pin table of the integration notes is refreshed from revision A's
# views on demand, so that a build never edits the documents. Revision B
# keeps revision A's pins.
.PHONY: integration-pins
integration-pins: $(VIEWS_DIR)/reva/drayton_amdem.lef
	python3 scripts/pin_order.py --lef $< --rtl rtl/drayton_amdem.sv \
		--source $(VIEWS_SOURCE_reva)/final.odb --update doc/integration.rst
