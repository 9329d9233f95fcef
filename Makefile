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

# REFERENCE MODEL AND CASES
-include model/model.mk

# UNIT TESTS
-include tests/unit/transform/transform.mk
-include tests/unit/pass/pass.mk
-include tests/unit/front/front.mk
-include tests/fourstate/fourstate.mk

# MUTANT EQUIVALENCE
-include tests/equivalence/equivalence.mk

unit: unit-transform unit-pass unit-front fourstate

# SCAN
-include tests/scan/scan.mk

# FLOW
-include flow/synth.mk
-include flow/pnr.mk
-include flow/views.mk

# SIGN-OFF
# Both revisions: the full run on each routed layout, the flow's figures
# against sign-off's, and the checks that the sign-off command does not
# make: hold buffers, utilization, TopMetal2, four-state and scan shift on
# each final netlist, and revision B's cells, macros and grid against
# revision A's. Every part runs, and any failure fails the target.
-include scripts/own_checks.mk
-include flow/revb.mk

# A release run compares its figures with runs/signoff.csv and can't write
# it, so the record is renewed in runs of its own (make signoff-record), from
# the checks that give the main figures. Revision B's comes first, since it
# has no rows before, and includes its frozen check, which gives the
# changed-cell goal.
SIGNOFF_FLAGS ?= --release
RECORD_CHECKS := lock,design,bench,size,placement,routing,power,slack,constrained,exceptions
.PHONY: signoff-reva signoff-revb signoff-record signoff-record-reva signoff-record-revb
signoff: signoff-reva signoff-revb
signoff-revb: signoff-record-revb

signoff-record: signoff-record-reva signoff-record-revb
signoff-record-reva: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml
	signoff run signoff/drayton_amdem.toml -j 8 --record --only $(RECORD_CHECKS) --out build/signoff/record_reva
signoff-record-revb: build/revb/final.gds build/revb/final.v signoff/drayton_amdem.power.toml
	signoff run signoff/drayton_amdem_revb.toml -j 8 --record --only $(RECORD_CHECKS),frozen,goals --out build/signoff/record_revb

signoff-reva: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml build/pnr/timing/summary.txt
	status=0; \
	signoff run signoff/drayton_amdem.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=build/pnr/final.v || status=1; \
	exit $$status

signoff-revb: build/revb/final.gds build/revb/final.v signoff/drayton_amdem.power.toml build/revb/timing/summary.txt
	status=0; \
	signoff run signoff/drayton_amdem_revb.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) revb-correlation || status=1; \
	$(MAKE) revb-compare || status=1; \
	$(MAKE) own-checks FINAL_ODB=build/revb/final.odb FINAL_GDS=build/revb/final.gds OWN_CHECKS_DIR=build/own_checks_revb || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=build/revb/final.v SCAN_BUILD=build/scan_revb || status=1; \
	exit $$status

bench:
	signoff run signoff/drayton_amdem.toml --only lock,design,bench --out build/signoff/bench

early: build/pnr/4_place.odb
	signoff run signoff/drayton_amdem.toml --early build/pnr/4_place.odb

check: build/pnr/4_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py build/pnr/4_place.odb

clean:
	rm -rf build/*

test:
	scripts/run_tests.sh

# DRC WITH THE KIT'S EXTRA RULES
# A release run leaves them out over 10,000 cells, so they run on revision
# A's layout in a run of their own.
.PHONY: drc-extra-rules
drc-extra-rules: build/pnr/final.gds
	signoff run signoff/drayton_amdem_extra_rules.toml --only drc -j 4 --out build/signoff/drc_extra_rules
