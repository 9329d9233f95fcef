SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all model unit bench early check signoff clean test

all: place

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

# SIGN-OFF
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
