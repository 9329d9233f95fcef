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
-include tests/unit/arrays/arrays.mk
-include tests/fourstate/fourstate.mk

# MUTANT EQUIVALENCE
-include tests/equivalence/equivalence.mk

unit: unit-transform unit-pass unit-front unit-arrays fourstate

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

# A release run compares its figures with the committed runs/signoff.csv and
# can't write it. The record is renewed only by a run of its own (make
# signoff-record) after a change that moves the figures, and committed with
# the run record that explains the change; make signoff never renews it.
SIGNOFF_FLAGS ?= --release
RECORD_CHECKS := lock,design,bench,size,placement,routing,power,slack,constrained,exceptions
.PHONY: signoff-record signoff-record-reva signoff-record-revb
signoff-record: signoff-record-reva signoff-record-revb
signoff-record-reva: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml
	signoff run signoff/drayton_amdem.toml -j 8 --record --only $(RECORD_CHECKS) --out build/signoff/record_reva
signoff-record-revb: build/revb/final.gds build/revb/final.v signoff/drayton_amdem.power.toml
	signoff run signoff/drayton_amdem_revb.toml -j 8 --record --only $(RECORD_CHECKS),frozen,goals --out build/signoff/record_revb

# SIGN-OFF OF BOTH REVISIONS
# Each part is a target of its own: the release run on each layout, and the
# project's own checks (flow against sign-off, hold buffers, utilization,
# revision A's clock-net slew at the slow corner, TopMetal2, four-state,
# scan shift, and revision B's cells, macros and grid against revision A's).
# A part that fails leaves a mark in build/signoff/status and the others
# still run; make signoff fails at the end when any part has failed. No
# recipe line holds both a sign-off run and a call of make, so a dry run
# (make -n signoff) starts nothing. The parts run one after another in the
# order listed, since each release run takes 8 threads, and each own check
# can also be run alone (make checks-own-reva).
SIGNOFF_STATUS := build/signoff/status
mark_failed = mkdir -p $(SIGNOFF_STATUS); touch $(SIGNOFF_STATUS)/$@.failed
clear_mark = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$@.failed
SIGNOFF_PARTS_A := signoff-release-reva checks-correlation-reva checks-own-reva checks-clock-reva checks-fourstate checks-scan-reva
SIGNOFF_PARTS_B := signoff-release-revb checks-correlation-revb checks-compare-revb checks-own-revb checks-scan-revb
.PHONY: signoff signoff-reva signoff-revb $(SIGNOFF_PARTS_A) $(SIGNOFF_PARTS_B)
.NOTPARALLEL: signoff signoff-reva signoff-revb
signoff: signoff-reva signoff-revb
signoff-reva: $(SIGNOFF_PARTS_A)
	@test -z "$$(ls $(SIGNOFF_STATUS)/*reva.failed $(SIGNOFF_STATUS)/checks-fourstate.failed 2>/dev/null)" || \
		{ echo "revision A: failed parts:"; ls $(SIGNOFF_STATUS)/*reva.failed $(SIGNOFF_STATUS)/checks-fourstate.failed 2>/dev/null; exit 1; }
signoff-revb: $(SIGNOFF_PARTS_B)
	@test -z "$$(ls $(SIGNOFF_STATUS)/*revb.failed 2>/dev/null)" || \
		{ echo "revision B: failed parts:"; ls $(SIGNOFF_STATUS)/*revb.failed; exit 1; }

signoff-release-reva: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml build/pnr/timing/summary.txt
	@$(clear_mark)
	signoff run signoff/drayton_amdem.toml -j 8 $(SIGNOFF_FLAGS) || { $(mark_failed); }
checks-correlation-reva:
	@$(clear_mark)
	$(MAKE) correlation || { $(mark_failed); }
checks-own-reva:
	@$(clear_mark)
	$(MAKE) own-checks || { $(mark_failed); }
checks-clock-reva:
	@$(clear_mark)
	$(MAKE) clock-nets || { $(mark_failed); }
checks-fourstate:
	@$(clear_mark)
	$(MAKE) fourstate || { $(mark_failed); }
checks-scan-reva:
	@$(clear_mark)
	$(MAKE) scan-shift SCAN_NETLIST=build/pnr/final.v || { $(mark_failed); }

signoff-release-revb: build/revb/final.gds build/revb/final.v signoff/drayton_amdem.power.toml build/revb/timing/summary.txt
	@$(clear_mark)
	signoff run signoff/drayton_amdem_revb.toml -j 8 $(SIGNOFF_FLAGS) || { $(mark_failed); }
checks-correlation-revb:
	@$(clear_mark)
	$(MAKE) revb-correlation || { $(mark_failed); }
checks-compare-revb:
	@$(clear_mark)
	$(MAKE) revb-compare || { $(mark_failed); }
checks-own-revb:
	@$(clear_mark)
	$(MAKE) own-checks FINAL_ODB=build/revb/final.odb FINAL_GDS=build/revb/final.gds OWN_CHECKS_DIR=build/own_checks_revb || { $(mark_failed); }
checks-scan-revb:
	@$(clear_mark)
	$(MAKE) scan-shift SCAN_NETLIST=build/revb/final.v SCAN_BUILD=build/scan_revb || { $(mark_failed); }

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
# A release run leaves them out over 10,000 cells, so they run on each
# revision's layout in runs of their own (about 2.5 hours each at 4 threads).
.PHONY: drc-extra-rules drc-extra-rules-reva drc-extra-rules-revb
drc-extra-rules: drc-extra-rules-reva drc-extra-rules-revb
drc-extra-rules-reva: build/pnr/final.gds
	signoff run signoff/drayton_amdem_extra_rules.toml --only drc -j 4 --out build/signoff/drc_extra_rules
drc-extra-rules-revb: build/revb/final.gds
	signoff run signoff/drayton_amdem_revb_extra_rules.toml --only drc -j 4 --out build/signoff/drc_extra_rules_revb
