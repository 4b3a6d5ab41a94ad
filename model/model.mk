PYTHON ?= python3

.PHONY: model-test cases

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
