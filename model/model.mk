# Reference model: self-checks, then the expected results of the top testbench

PYTHON ?= python3

.PHONY: model model-check model-cases

model: model-check model-cases

model-check:
	$(PYTHON) model/gmme_model.py --check

model-cases: model-check
	$(PYTHON) model/gen_cases.py --out tests/cases
	$(PYTHON) tb/listed_cases.py
