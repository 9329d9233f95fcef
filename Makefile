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

unit: unit-transform unit-pass unit-front fourstate

# SCAN
-include tests/scan/scan.mk

# FLOW
-include flow/synth.mk
-include flow/pnr.mk
-include flow/views.mk

# SIGN-OFF
# The full run on the routed layout, then the checks that the sign-off command
# does not make: hold buffers, utilization, TopMetal2, four-state and scan
# shift on the final netlist. Every part runs, and any failure fails the target.
-include scripts/own_checks.mk

# SIGNOFF_FLAGS: --release for a release; --release --record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?= --release
signoff: build/pnr/final.gds build/pnr/final.v signoff/drayton_amdem.power.toml build/pnr/timing/summary.txt
	status=0; \
	signoff run signoff/drayton_amdem.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) correlation || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=build/pnr/final.v || status=1; \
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
