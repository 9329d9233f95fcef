PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model model-cases model-check model-study

model: model-cases model-check

model-cases:
	mkdir -p $(MODEL_BUILD)
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/make_cases.py --summary $(MODEL_BUILD)/cases.txt

model-check: model-cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/test_model.py

model-study:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/study_bin0.py | tee $(MODEL_BUILD)/study_bin0.txt
