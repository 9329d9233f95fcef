PYTHON ?= python3
MODEL_BUILD := build/model
STUDY_BUILD := build/model_study
STUDIES := bin0 acquisition acquisition_bounds clean_stations tertiary_drift precision white_noise

.PHONY: model model-cases model-check model-study

model: model-cases model-check

model-cases:
	mkdir -p $(MODEL_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py --summary $(MODEL_BUILD)/cases.txt

model-check: model-cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/test_model.py
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/check_slope_branch.py

# Every study runs even after one fails, and the target fails if any did.
model-study:
	mkdir -p $(STUDY_BUILD)
	set -o pipefail; status=0; \
	for study in $(STUDIES); do \
	  echo "== model/study_$$study.py"; \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/study_$$study.py | tee $(STUDY_BUILD)/study_$$study.txt || status=1; \
	done; \
	exit $$status
