SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all model unit bench early check signoff clean test

all: place

# CONTENT STAMPS
# A checkout laid anew has fresh dates, while build/ may come back from a
# cache. Flow stages therefore depend on a stamp of each committed input,
# which is rewritten only when the input's content changes.
STAMPS := build/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(patsubst $(CURDIR)/%,%,$(1)))

$(STAMPS)/%.sha: %
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.tmp; if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# THREADS
# Defined before the included makefiles, whose generated rules expand it.
# make signoff runs up to three recipes side by side. Every recipe that runs
# a tool on several threads first takes them from a pool of 14
# (scripts/threads.sh), so two heavy runs and one single-thread check hold
# at most the machine's 15 cores. The pool holds memory too: each recipe
# names its share (one GB a thread unless given), under 85% of the
# machine's memory.
export THREAD_CAP ?= 14
THREADS := scripts/threads.sh
# Synthesis runs the flow's make under the pool. It is called by name, not
# as $(MAKE), so that a dry run (make -n) prints the line and neither
# starts it nor creates the pool's folder.
FLOW_MAKE := make

# REFERENCE MODEL AND CASES
-include model/model.mk

# UNIT TESTS
-include tests/unit/transform/transform.mk
-include tests/unit/pass/pass.mk
-include tests/unit/front/front.mk
-include tests/unit/arrays/arrays.mk
-include tests/unit/regfile/regfile.mk
-include tests/unit/blanker/blanker.mk
-include tests/fourstate/fourstate.mk
-include tests/bench_init/bench_init.mk

# MUTANT EQUIVALENCE
-include tests/equivalence/equivalence.mk

unit: unit-transform unit-pass unit-front unit-arrays unit-regfile unit-blanker fourstate

# SCAN
-include tests/scan/scan.mk

# FLOW
-include flow/synth.mk
-include flow/pnr.mk
-include flow/views.mk

# SIGN-OFF
# Both revisions: the full run on each routed layout, the flow's figures
# against sign-off's, and the checks that the sign-off command does not
# make: hold buffers, utilization, TopMetal2, the strict antenna check of
# each GDS, four-state and scan shift on each final netlist, and revision
# B's cells, macros and grid against revision A's. Every part runs, and any failure fails the target.
-include scripts/own_checks.mk
-include flow/revb.mk

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
MAKEFLAGS += -j3
endif

# RECORD
# A release run compares its figures with the committed runs/signoff.csv and
# can't write it. The record is renewed only by a run of its own (make
# signoff-record) after a change that moves the figures, and committed with
# the run record that explains the change; make signoff never renews it.
SIGNOFF_FLAGS ?= --release
SIGNOFF_THREADS := 6
# A release run of the full block held 10 GB resident (14.6 GB virtual)
# when the kernel killed it for want of memory, beside a flow stage, a
# second release run and two DRC runs. Each release run therefore counts
# 14 GB, so that the pool's memory cap (85% of the machine's 47 GB) lets at
# most two run beside a flow stage.
SIGNOFF_MEMORY_GB := 14
RECORD_CHECKS := lock,design,bench,size,placement,routing,power,slack,constrained,exceptions
RECORD_RUN = JOB_MEMORY_GB=$(SIGNOFF_MEMORY_GB) $(THREADS) 8 signoff run -j 8 --record
.PHONY: signoff-record signoff-record-reva signoff-record-revb
signoff-record: signoff-record-reva signoff-record-revb
signoff-record-reva: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml
	$(RECORD_RUN) signoff/drayton_amdem.toml --only $(RECORD_CHECKS) --out build/signoff/record_reva
signoff-record-revb: build/revb/final.gds build/revb/final.v signoff/drayton_amdem.power.toml
	$(RECORD_RUN) signoff/drayton_amdem_revb.toml --only $(RECORD_CHECKS),frozen,goals --out build/signoff/record_revb

# SIGN-OFF OF BOTH LAYOUTS
# Each part is a target of its own: the release run on each layout, and the
# project's own checks (flow against sign-off, hold buffers, utilization,
# the strict antenna check, the clock-net slew at the slow corner,
# TopMetal2, four-state, scan shift, revision B's cells, macros and grid
# against revision A's). A part that
# fails leaves a mark in build/signoff/status and the others still run; make
# signoff fails at the end when any part has failed. No recipe line holds both a sign-off run and
# a call of make, so a dry run (make -n signoff) starts nothing.
#
# Each part names the files that it reads, so make starts it as soon as they
# exist: revision A's release run beside revision B's stage, and the own
# checks in between, all under the thread pool above. Each part can also be
# run alone (make checks-own-reva).
SIGNOFF_STATUS := build/signoff/status
mark_failed = mkdir -p $(SIGNOFF_STATUS); touch $(SIGNOFF_STATUS)/$@.failed
clear_mark = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$@.failed
SIGNOFF_PARTS_A := signoff-release-reva checks-correlation-reva checks-own-reva checks-antenna-reva checks-clock-reva checks-fourstate checks-scan-reva
SIGNOFF_PARTS_B := signoff-release-revb checks-correlation-revb checks-compare-revb checks-own-revb checks-antenna-revb checks-scan-revb
.PHONY: signoff signoff-reva signoff-revb $(SIGNOFF_PARTS_A) $(SIGNOFF_PARTS_B)
signoff: signoff-reva signoff-revb
signoff-reva: $(SIGNOFF_PARTS_A)
	@test -z "$$(ls $(SIGNOFF_STATUS)/*-reva.failed $(SIGNOFF_STATUS)/checks-fourstate.failed 2>/dev/null)" || \
		{ echo "revision A: failed parts:"; ls $(SIGNOFF_STATUS)/*-reva.failed $(SIGNOFF_STATUS)/checks-fourstate.failed 2>/dev/null; exit 1; }
signoff-revb: $(SIGNOFF_PARTS_B)
	@test -z "$$(ls $(SIGNOFF_STATUS)/*-revb.failed 2>/dev/null)" || \
		{ echo "revision B: failed parts:"; ls $(SIGNOFF_STATUS)/*-revb.failed; exit 1; }

# REVISION A
signoff-release-reva: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml build/pnr/timing/summary.txt
	@$(clear_mark)
	JOB_MEMORY_GB=$(SIGNOFF_MEMORY_GB) $(THREADS) $(SIGNOFF_THREADS) signoff run signoff/drayton_amdem.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || { $(mark_failed); }
checks-correlation-reva: signoff-release-reva
	@$(clear_mark)
	$(MAKE) correlation || { $(mark_failed); }
checks-own-reva: build/pnr/final.odb build/pnr/final.gds
	@$(clear_mark)
	$(MAKE) own-checks || { $(mark_failed); }
checks-antenna-reva: build/pnr/final.gds
	@$(clear_mark)
	$(MAKE) antenna-strict || { $(mark_failed); }
checks-clock-reva: build/pnr/final.odb build/pnr/final.spef
	@$(clear_mark)
	$(MAKE) clock-nets || { $(mark_failed); }
checks-fourstate:
	@$(clear_mark)
	$(MAKE) fourstate || { $(mark_failed); }
checks-scan-reva: build/pnr/final.v build/pnr/scan_chains.txt
	@$(clear_mark)
	$(MAKE) scan-shift SCAN_NETLIST=build/pnr/final.v || { $(mark_failed); }

# REVISION B
signoff-release-revb: build/revb/final.gds build/revb/final.v signoff/drayton_amdem.power.toml build/revb/timing/summary.txt
	@$(clear_mark)
	JOB_MEMORY_GB=$(SIGNOFF_MEMORY_GB) $(THREADS) $(SIGNOFF_THREADS) signoff run signoff/drayton_amdem_revb.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || { $(mark_failed); }
checks-correlation-revb: signoff-release-revb
	@$(clear_mark)
	$(MAKE) revb-correlation || { $(mark_failed); }
checks-compare-revb: build/revb/final.odb build/pnr/final.odb
	@$(clear_mark)
	$(MAKE) revb-compare || { $(mark_failed); }
checks-own-revb: build/revb/final.odb build/revb/final.gds
	@$(clear_mark)
	$(MAKE) own-checks FINAL_ODB=build/revb/final.odb FINAL_GDS=build/revb/final.gds OWN_CHECKS_DIR=build/own_checks_revb || { $(mark_failed); }
checks-antenna-revb: build/revb/final.gds
	@$(clear_mark)
	$(MAKE) antenna-strict ANTENNA_GDS=build/revb/final.gds ANTENNA_DIR=build/antenna_revb || { $(mark_failed); }
checks-scan-revb: build/revb/final.v build/pnr/scan_chains.txt
	@$(clear_mark)
	$(MAKE) scan-shift SCAN_NETLIST=build/revb/final.v SCAN_BUILD=build/scan_revb || { $(mark_failed); }

bench:
	signoff run signoff/drayton_amdem.toml --only lock,design,bench --out build/signoff/bench

early: build/pnr/4_place.odb
	signoff run signoff/drayton_amdem.toml --early build/pnr/4_place.odb

check: build/pnr/4_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py build/pnr/4_place.odb

# Fault run: a copy of the placement in which one cluster has lost its buf_4
# and one spare is neither fixed nor untouchable. The check must fail on
# both.
SPARES_FAULT_DIR ?= build/check_fault_spares
.PHONY: check-fault-spares
check-fault-spares: build/pnr/4_place.odb
	mkdir -p $(SPARES_FAULT_DIR)
	printf '%s\n' 'read_db build/pnr/4_place.odb' 'set block [ord::get_db_block]' \
		'set tie [$$block findNet spare_001_high]' '$$tie setDoNotTouch 0' \
		'set lost [$$block findInst spare_001_buf_4_0]' '$$lost setDoNotTouch 0' 'odb::dbInst_destroy $$lost' '$$tie setDoNotTouch 1' \
		'set loose [$$block findInst spare_000_xor2_1_0]' '$$loose setDoNotTouch 0' '$$loose setPlacementStatus PLACED' \
		'write_db $(SPARES_FAULT_DIR)/4_place.odb' > $(SPARES_FAULT_DIR)/fault.tcl
	openroad -exit -no_init $(SPARES_FAULT_DIR)/fault.tcl > $(SPARES_FAULT_DIR)/fault.log 2>&1 \
		|| { tail -5 $(SPARES_FAULT_DIR)/fault.log; exit 1; }
	if $(PYTHON_EXE) scripts/check_floorplan.py $(SPARES_FAULT_DIR)/4_place.odb > $(SPARES_FAULT_DIR)/check.log 2>&1; then \
		echo "spare faults not detected"; exit 1; fi
	grep "^FAIL\|^check_floorplan" $(SPARES_FAULT_DIR)/check.log
	grep -q "^FAIL cluster spare_001 holds 0 buf_4, planned 1$$" $(SPARES_FAULT_DIR)/check.log
	grep -q "^FAIL spare spare_000_xor2_1_0 is PLACED, not fixed$$" $(SPARES_FAULT_DIR)/check.log
	grep -q "^FAIL spare spare_000_xor2_1_0 is not do-not-touch$$" $(SPARES_FAULT_DIR)/check.log

clean:
	rm -rf build/*

test:
	scripts/run_tests.sh

# DRC WITH THE KIT'S EXTRA RULES
# A release run leaves them out over 10,000 cells, so they run on each of
# both layouts in runs of their own (about 2.5 hours each at 4 threads).
# DRC_EXTRA_THREADS sets the threads of each run.
DRC_EXTRA_THREADS ?= 4
.PHONY: drc-extra-rules drc-extra-rules-reva drc-extra-rules-revb
drc-extra-rules: drc-extra-rules-reva drc-extra-rules-revb
drc-extra-rules-reva: build/pnr/final.gds
	$(THREADS) $(DRC_EXTRA_THREADS) signoff run signoff/drayton_amdem_extra_rules.toml --only drc -j $(DRC_EXTRA_THREADS) --out build/signoff/drc_extra_rules
drc-extra-rules-revb: build/revb/final.gds
	$(THREADS) $(DRC_EXTRA_THREADS) signoff run signoff/drayton_amdem_revb_extra_rules.toml --only drc -j $(DRC_EXTRA_THREADS) --out build/signoff/drc_extra_rules_revb
