# FLOORPLAN TO GLOBAL PLACEMENT
PNR_DIR ?= build/pnr
# The netlist is synthesis's own target where its fragment is included, so
# that a clean checkout builds it first.
PNR_NETLIST ?= $(or $(synth_netlist),build/synth/drayton_amdem.v)
PNR_SDC ?= constraints/func.sdc
# From the tree on, the flow's constraints leave the scan enable free.
FLOW_SDC ?= constraints/flow.sdc
PNR_SCRIPTS := flow/scripts
PNR_COMMON := $(PNR_SCRIPTS)/setup.tcl
PNR_RUN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	$(THREADS) 4 openroad -exit -no_init -threads 4
FLOW_RUN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(FLOW_SDC) \
	$(THREADS) 4 openroad -exit -no_init -threads 4

.PHONY: floorplan macros scan pins pdn spares place stitch layout_png

floorplan: $(PNR_DIR)/1_1_floorplan.odb
macros: $(PNR_DIR)/1_2_macros.odb
scan: $(PNR_DIR)/2_1_scan.odb
pins: $(PNR_DIR)/2_2_pins.odb
pdn: $(PNR_DIR)/3_pdn.odb
spares: $(PNR_DIR)/3_1_spares.odb
place: $(PNR_DIR)/4_place.odb
stitch: $(PNR_DIR)/5_stitch.odb
layout_png: $(PNR_DIR)/4_place.png

$(PNR_DIR)/1_1_floorplan.odb: $(PNR_NETLIST) $(call stamp,$(PNR_SCRIPTS)/floorplan.tcl $(PNR_SCRIPTS)/tracks.tcl $(PNR_COMMON))
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) $(PNR_SCRIPTS)/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_1_floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/1_2_macros.odb: $(PNR_DIR)/1_1_floorplan.odb $(call stamp,$(PNR_SCRIPTS)/macros.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/macros.tcl 2>&1 | tee $(PNR_DIR)/1_2_macros.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/2_1_scan.odb: $(PNR_DIR)/1_2_macros.odb $(call stamp,$(PNR_SCRIPTS)/scan.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/scan.tcl 2>&1 | tee $(PNR_DIR)/2_1_scan.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/2_2_pins.odb: $(PNR_DIR)/2_1_scan.odb $(call stamp,$(PNR_SCRIPTS)/pins.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/pins.tcl 2>&1 | tee $(PNR_DIR)/2_2_pins.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_2_pins.odb $(call stamp,$(PNR_SCRIPTS)/pdn.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/pdn.tcl 2>&1 | tee $(PNR_DIR)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# Spare clusters, fixed before global placement.
$(PNR_DIR)/3_1_spares.odb: $(PNR_DIR)/3_pdn.odb $(call stamp,$(PNR_SCRIPTS)/spares.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/spares.tcl 2>&1 | tee $(PNR_DIR)/3_1_spares.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/3_1_spares.odb $(call stamp,$(PNR_SDC) $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/place.tcl 2>&1 | tee $(PNR_DIR)/4_place.log; test $${PIPESTATUS[0]} -eq 0

# The netlist for simulation and the chain tables come from the same run.
$(PNR_DIR)/5_stitch.odb $(PNR_DIR)/5_stitch.v $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/scan_order.txt &: $(PNR_DIR)/4_place.odb $(call stamp,$(PNR_SDC) $(PNR_SCRIPTS)/stitch.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/stitch.tcl 2>&1 | tee $(PNR_DIR)/5_stitch.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.odb $(call stamp,$(PNR_SCRIPTS)/layout_png.py)
	klayout -zz -r $(PNR_SCRIPTS)/layout_png.py -rd def_file=$(PNR_DIR)/4_place.def -rd png_file=$@

# GLOBAL-ROUTE ESTIMATE OF THE PLACEMENT
.PHONY: congestion
congestion: $(PNR_DIR)/4_congestion.log

$(PNR_DIR)/4_congestion.log: $(PNR_DIR)/4_place.odb $(call stamp,$(PNR_SCRIPTS)/congestion.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/congestion.tcl > $@.tmp 2>&1 && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }

# CLOCK TREE
# The tree is built on the stitched database where the stitch stage exists,
# else on the placement.
CTS_INPUT ?= $(if $(wildcard $(PNR_SCRIPTS)/stitch.tcl),$(PNR_DIR)/5_stitch.odb,$(PNR_DIR)/4_place.odb)

.PHONY: cts

cts: $(PNR_DIR)/6_cts.odb

$(PNR_DIR)/6_cts.odb: $(CTS_INPUT) $(call stamp,$(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/cts.tcl $(PNR_COMMON))
	CTS_INPUT=$(CTS_INPUT) $(FLOW_RUN) $(PNR_SCRIPTS)/cts.tcl 2>&1 | tee $(PNR_DIR)/6_cts.log; test $${PIPESTATUS[0]} -eq 0

# CLOCK GATES AND CLOCK NETS
# Each clock gate fires ahead of its registers, by its own delay and its
# subtree's. Before the tree, every gate's enable is timed at the slow corner
# with ideal clocks less that lead, taken as the largest of release 1.0's
# gates (1.932 ns, the pass datapath gate on its final layout); the target
# fails where an enable would miss. After the tree the same report uses
# propagated clocks and measures each gate's lead. On the final layout every
# pin of every clock net must stay under 0.72 ns at the slow corner, so that
# revision B's 0.8 ns holds without touching the tree.
CLOCK_RUN = openroad -exit -no_init -threads 1 $(PNR_SCRIPTS)/clock_report.tcl
GATE_LEAD := 1.932
CLOCK_SLEW_LIMIT := 0.72
.PHONY: gate-enables clock-report clock-nets
gate-enables: $(PNR_DIR)/4_place_gates.rpt
clock-report: $(PNR_DIR)/6_cts_clock.rpt
clock-nets: $(PNR_DIR)/timing/clock.slow.rpt

$(PNR_DIR)/4_place_gates.rpt: $(PNR_DIR)/4_place.odb $(call stamp,$(PNR_SDC) $(PNR_SCRIPTS)/clock_report.tcl)
	CLOCK_ODB=$< CLOCK_SPEF= CLOCK_CORNER=slow_1p08V_125C CLOCK_SDC="$(PNR_SDC)" CLOCK_IDEAL=1 \
		CLOCK_LEAD=$(GATE_LEAD) CLOCK_SLEW_MAX=0 CLOCK_REPORT=$@.tmp $(CLOCK_RUN) > $(PNR_DIR)/4_place_gates.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/4_place_gates.log; exit 1; }
	tail -1 $@.tmp
	grep -q "^gates [1-9][0-9]*, enables failing 0," $@.tmp
	mv $@.tmp $@

# Fault run: with a lead as long as the period every enable must fail.
.PHONY: gate-enables-fault
gate-enables-fault: $(PNR_DIR)/4_place.odb
	CLOCK_ODB=$< CLOCK_SPEF= CLOCK_CORNER=slow_1p08V_125C CLOCK_SDC="$(PNR_SDC)" CLOCK_IDEAL=1 \
		CLOCK_LEAD=11.764 CLOCK_SLEW_MAX=0 CLOCK_REPORT=$(PNR_DIR)/4_place_gates_fault.rpt $(CLOCK_RUN) \
		> $(PNR_DIR)/4_place_gates_fault.log 2>&1 || { tail -5 $(PNR_DIR)/4_place_gates_fault.log; exit 1; }
	tail -1 $(PNR_DIR)/4_place_gates_fault.rpt
	! grep -q "^gates [0-9]*, enables failing 0," $(PNR_DIR)/4_place_gates_fault.rpt

$(PNR_DIR)/6_cts_clock.rpt: $(PNR_DIR)/6_cts.odb $(call stamp,$(PNR_SDC) $(PNR_SCRIPTS)/clock_report.tcl)
	CLOCK_ODB=$< CLOCK_SPEF= CLOCK_CORNER=slow_1p08V_125C CLOCK_SDC="$(PNR_SDC)" CLOCK_IDEAL=0 \
		CLOCK_LEAD=0 CLOCK_SLEW_MAX=$(CLOCK_SLEW_LIMIT) CLOCK_REPORT=$@.tmp $(CLOCK_RUN) > $(PNR_DIR)/6_cts_clock.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/6_cts_clock.log; exit 1; }
	grep "^clock nets\|^clock pins over\|^gates" $@.tmp
	mv $@.tmp $@

# ROUTING
# Global route, repair on its estimate, antenna diodes and filler cells, then
# detailed routing with eight threads. Runs repeat exactly at a fixed count.
ROUTE_RUN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(FLOW_SDC) \
	$(THREADS) 8 openroad -exit -no_init -threads 8

.PHONY: grt route final gds

grt: $(PNR_DIR)/7_grt.odb
route: $(PNR_DIR)/8_route.odb
final: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/7_grt.odb: $(PNR_DIR)/6_cts.odb $(call stamp,$(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/grt.tcl $(PNR_SCRIPTS)/macro_diodes.tcl $(PNR_COMMON))
	$(FLOW_RUN) $(PNR_SCRIPTS)/grt.tcl 2>&1 | tee $(PNR_DIR)/7_grt.log; test $${PIPESTATUS[0]} -eq 0

# The global route's use of each tile, as a picture for the run record.
.PHONY: congestion_png
congestion_png: $(PNR_DIR)/7_congestion.png

$(PNR_DIR)/7_congestion.png: $(PNR_DIR)/7_grt.odb $(call stamp,$(PNR_SCRIPTS)/congestion_map.tcl $(PNR_SCRIPTS)/heatmap_png.py)
	PNR_DIR=$(PNR_DIR) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init $(PNR_SCRIPTS)/congestion_map.tcl > $(PNR_DIR)/7_congestion_map.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/7_congestion_map.log; exit 1; }
	python3 $(PNR_SCRIPTS)/heatmap_png.py $(PNR_DIR)/7_congestion.csv $@

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_grt.odb $(call stamp,$(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/route.tcl $(PNR_COMMON))
	$(ROUTE_RUN) $(PNR_SCRIPTS)/route.tcl 2>&1 | tee $(PNR_DIR)/8_route.log; test $${PIPESTATUS[0]} -eq 0

# Fault run of the SRAM diode check: on the tree's database with the diodes
# placed, one removed and one moved 200 um must fail the check.
.PHONY: macro-diodes-fault
macro-diodes-fault: $(PNR_DIR)/6_cts.odb
	$(PNR_RUN) $(PNR_SCRIPTS)/macro_diodes_fault.tcl > $(PNR_DIR)/macro_diodes_fault.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/macro_diodes_fault.log; exit 1; }
	grep "^macro_diodes" $(PNR_DIR)/macro_diodes_fault.log

# ECO ON THE ROUTED LAYOUT
# The last slew, fanout and hold misses and long clock-pin slews, repaired on
# the extracted layout and routed again incrementally.
.PHONY: eco
eco: $(PNR_DIR)/9_eco.odb

$(PNR_DIR)/8_route.spef: $(PNR_DIR)/8_route.odb $(call stamp,$(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON))
	EXTRACT_STAGE=8_route $(PNR_RUN) $(PNR_SCRIPTS)/extract.tcl > $(PNR_DIR)/8_extract.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/8_extract.log; exit 1; }

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_route.odb $(PNR_DIR)/8_route.spef $(call stamp,$(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/eco.tcl $(PNR_COMMON))
	$(ROUTE_RUN) $(PNR_SCRIPTS)/eco.tcl 2>&1 | tee $(PNR_DIR)/9_eco.log; test $${PIPESTATUS[0]} -eq 0

# MACRO INPUT SLEW AND LAST SETUP
# The ECO stage's own nets, extracted, a buffer in front of each SRAM input
# whose slew comes near its limit, and setup repaired once more where the
# ECO stage's changes took it under its margin.
.PHONY: pin-eco
pin-eco: $(PNR_DIR)/9_2_pins.odb

$(PNR_DIR)/9_eco.spef: $(PNR_DIR)/9_eco.odb $(call stamp,$(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON))
	EXTRACT_STAGE=9_eco $(PNR_RUN) $(PNR_SCRIPTS)/extract.tcl > $(PNR_DIR)/9_extract.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/9_extract.log; exit 1; }

$(PNR_DIR)/9_2_pins.odb: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.spef $(call stamp,$(FLOW_SDC) $(PNR_SDC) $(PNR_SCRIPTS)/pin_eco.tcl $(PNR_SCRIPTS)/macro_diodes.tcl $(PNR_COMMON))
	$(ROUTE_RUN) $(PNR_SCRIPTS)/pin_eco.tcl 2>&1 | tee $(PNR_DIR)/9_2_pins.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v $(PNR_DIR)/final.spef &: $(PNR_DIR)/9_2_pins.odb $(call stamp,$(PNR_SDC) $(PNR_SCRIPTS)/final.tcl $(PNR_COMMON))
	$(PNR_RUN) $(PNR_SCRIPTS)/final.tcl 2>&1 | tee $(PNR_DIR)/10_final.log; test $${PIPESTATUS[0]} -eq 0

# FLOW'S LAST FIGURES
# Setup, hold and the worst slew of the final layout for each mode and
# corner, each in a session of its own on the corner's scaled extraction,
# and their distance from sign-off's figures of the same layout.
.PHONY: corner-timing correlation
corner-timing: $(PNR_DIR)/timing/summary.txt
$(PNR_DIR)/timing/summary.txt: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef \
		$(call stamp,flow/scripts/corner_timing.tcl scripts/corner_timing.sh constraints/func.sdc constraints/scan_ports.sdc constraints/shift.sdc)
	$(THREADS) 6 scripts/corner_timing.sh $(PNR_DIR)/timing $(PNR_DIR)/final.odb $(PNR_DIR)/final \
		"constraints/func.sdc constraints/scan_ports.sdc" constraints/shift.sdc

correlation: $(PNR_DIR)/timing/summary.txt
	python3 scripts/correlation.py $(PNR_DIR)/timing build/signoff/drayton_amdem --rst $(PNR_DIR)/timing/correlation.rst

# One rule for each final layout: $(1) is its folder, $(2) its flow SDC. A
# metal-only fix of a layout is checked by the same rule on its own folder,
# never by pointing PNR_DIR at it, which would rebuild the flow there.
define clock_nets_rule
$(1)/timing/clock.slow.rpt: $(1)/final.odb $(1)/final.spef $(call stamp,$(2) constraints/scan_ports.sdc $(PNR_SCRIPTS)/clock_report.tcl)
	mkdir -p $(1)/timing
	CLOCK_ODB=$(1)/final.odb CLOCK_SPEF=$(1)/final.slow.spef CLOCK_CORNER=slow_1p08V_125C \
		CLOCK_SDC="$(2) constraints/scan_ports.sdc" CLOCK_IDEAL=0 CLOCK_LEAD=0 CLOCK_SLEW_MAX=$(CLOCK_SLEW_LIMIT) \
		CLOCK_REPORT=$$@.tmp $(CLOCK_RUN) > $(1)/timing/clock.slow.log 2>&1 \
		|| { tail -5 $(1)/timing/clock.slow.log; exit 1; }
	grep "^clock nets\|^clock pins over\|^gates" $$@.tmp
	grep -q "^clock nets [1-9][0-9]*, pins [1-9][0-9]*," $$@.tmp
	grep -q "^clock pins over $(CLOCK_SLEW_LIMIT)0 ns: 0$$$$" $$@.tmp
	mv $$@.tmp $$@
endef
$(eval $(call clock_nets_rule,$(PNR_DIR),$(PNR_SDC)))

# Fault run: at a limit of 0.1 ns the clock pins must be reported over it.
.PHONY: clock-nets-fault
clock-nets-fault: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	CLOCK_ODB=$(PNR_DIR)/final.odb CLOCK_SPEF=$(PNR_DIR)/final.slow.spef CLOCK_CORNER=slow_1p08V_125C \
		CLOCK_SDC="$(PNR_SDC) constraints/scan_ports.sdc" CLOCK_IDEAL=0 CLOCK_LEAD=0 CLOCK_SLEW_MAX=0.1 \
		CLOCK_REPORT=$(PNR_DIR)/timing/clock_fault.rpt $(CLOCK_RUN) > $(PNR_DIR)/timing/clock_fault.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/timing/clock_fault.log; exit 1; }
	grep "^clock pins over" $(PNR_DIR)/timing/clock_fault.rpt | tail -1
	! grep -q "^clock pins over 0.100 ns: 0$$" $(PNR_DIR)/timing/clock_fault.rpt

# GDS
# The DEF is streamed with the cells' and the macros' own layouts. KLayout
# reads the LEFs relative to the DEF's folder, so the technology file is
# written into that folder. The SRAMs' bit-cell kit cells are empty in their
# LEF view and are allowed to be.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
	RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

# Pattern rules, so that revision B's folder streams the same way.
%/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
		--lef-files $(GDS_LEFS) --reference-dir $* \
		--map-files $(PLATFORM_DIR)/sg13g2.map

%/final.gds: %/final.def %/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=drayton_amdem -rd in_def=$*/final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@.tmp.gds \
		-rd tech_file=$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $*/11_gds.log; \
		test $${PIPESTATUS[0]} -eq 0 && mv $@.tmp.gds $@

# FEED POINTS
# Where the chip's TopMetal2 crosses the block's TopMetal1, read from the grid.
signoff/drayton_amdem.power.toml: $(PNR_DIR)/3_pdn.odb $(call stamp,scripts/power_sources.py)
	python3 scripts/power_sources.py $< $@

# PICTURE OF THE FINAL LAYOUT
%/final.png: %/final.def $(call stamp,$(PNR_SCRIPTS)/layout_png.py)
	klayout -zz -r $(PNR_SCRIPTS)/layout_png.py -rd routed=1 -rd def_file=$*/final.def -rd png_file=$@

# ESTIMATE MACRO MASK INPUTS
# The bit-mask inputs of the estimate macro are driven from release 1.1 on.
# Their slew and slack beside the data inputs', at the slow and fast corners.
.PHONY: estimate-pins
estimate-pins: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef
	mkdir -p $(PNR_DIR)/timing
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PINS_ODB=$(PNR_DIR)/final.odb PINS_SPEF=$(PNR_DIR)/final.$${corner%%_*}.spef PINS_CORNER=$$corner \
	    PINS_SDC="$(PNR_SDC) constraints/scan_ports.sdc" openroad -exit -no_init -threads 1 \
	    $(PNR_SCRIPTS)/estimate_pins.tcl > $(PNR_DIR)/timing/estimate_pins.$$corner.log 2>&1 || exit 1; \
	  grep -q "^estimate_pins: $$corner mask 64 pins" $(PNR_DIR)/timing/estimate_pins.$$corner.log || exit 1; \
	done
	grep -h "^estimate_pins" $(PNR_DIR)/timing/estimate_pins.*.log
