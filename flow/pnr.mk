# FLOORPLAN TO GLOBAL PLACEMENT
PNR_DIR ?= build/pnr
# The netlist is synthesis's own target where its fragment is included, so
# that a clean checkout builds it first.
PNR_NETLIST ?= $(or $(synth_netlist),build/synth/drayton_amdem.v)
PNR_SDC ?= constraints/func.sdc
PNR_SCRIPTS := flow/scripts
PNR_COMMON := $(PNR_SCRIPTS)/setup.tcl
PNR_RUN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	openroad -exit -no_init -threads 4

.PHONY: floorplan macros scan pins pdn place stitch layout_png

floorplan: $(PNR_DIR)/1_1_floorplan.odb
macros: $(PNR_DIR)/1_2_macros.odb
scan: $(PNR_DIR)/2_1_scan.odb
pins: $(PNR_DIR)/2_2_pins.odb
pdn: $(PNR_DIR)/3_pdn.odb
place: $(PNR_DIR)/4_place.odb
stitch: $(PNR_DIR)/5_stitch.odb
layout_png: $(PNR_DIR)/4_place.png

$(PNR_DIR)/1_1_floorplan.odb: $(PNR_NETLIST) $(PNR_SCRIPTS)/floorplan.tcl $(PNR_SCRIPTS)/tracks.tcl $(PNR_COMMON)
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) $(PNR_SCRIPTS)/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_1_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/1_2_macros.odb: $(PNR_DIR)/1_1_floorplan.odb $(PNR_SCRIPTS)/macros.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/macros.tcl 2>&1 | tee $(PNR_DIR)/1_2_macros.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/2_1_scan.odb: $(PNR_DIR)/1_2_macros.odb $(PNR_SCRIPTS)/scan.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/scan.tcl 2>&1 | tee $(PNR_DIR)/2_1_scan.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/2_2_pins.odb: $(PNR_DIR)/2_1_scan.odb $(PNR_SCRIPTS)/pins.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/pins.tcl 2>&1 | tee $(PNR_DIR)/2_2_pins.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_2_pins.odb $(PNR_SCRIPTS)/pdn.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/pdn.tcl 2>&1 | tee $(PNR_DIR)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_pdn.odb $(PNR_SDC) $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/place.tcl 2>&1 | tee $(PNR_DIR)/4_place.log; test $${PIPESTATUS[0]} -eq 0

# The netlist for simulation and the chain tables come from the same run.
$(PNR_DIR)/5_stitch.odb $(PNR_DIR)/5_stitch.v $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/scan_order.txt &: $(PNR_DIR)/4_place.odb $(PNR_SDC) $(PNR_SCRIPTS)/stitch.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/stitch.tcl 2>&1 | tee $(PNR_DIR)/5_stitch.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.odb $(PNR_SCRIPTS)/layout_png.py
	klayout -zz -r $(PNR_SCRIPTS)/layout_png.py -rd def_file=$(PNR_DIR)/4_place.def -rd png_file=$@

# GLOBAL-ROUTE ESTIMATE OF THE PLACEMENT
.PHONY: congestion
congestion: $(PNR_DIR)/4_congestion.log

$(PNR_DIR)/4_congestion.log: $(PNR_DIR)/4_place.odb $(PNR_SCRIPTS)/congestion.tcl $(PNR_COMMON)
	$(PNR_RUN) $(PNR_SCRIPTS)/congestion.tcl > $@.tmp 2>&1 && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }

# CLOCK TREE
# The tree is built on the stitched database where the stitch stage exists,
# else on the placement.
CTS_INPUT ?= $(if $(wildcard $(PNR_SCRIPTS)/stitch.tcl),$(PNR_DIR)/5_stitch.odb,$(PNR_DIR)/4_place.odb)

.PHONY: cts

cts: $(PNR_DIR)/6_cts.odb

$(PNR_DIR)/6_cts.odb: $(CTS_INPUT) $(PNR_SDC) $(PNR_SCRIPTS)/cts.tcl $(PNR_COMMON)
	CTS_INPUT=$(CTS_INPUT) $(PNR_RUN) $(PNR_SCRIPTS)/cts.tcl 2>&1 | tee $(PNR_DIR)/6_cts.log; test $${PIPESTATUS[0]} -eq 0
