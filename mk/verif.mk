PYTHON ?= python3
CASES_DIR := tests/cases
CASES_BUILD := build/model/cases

.PHONY: cases model-test

# with CHECK=1 the committed cases are compared with a fresh copy and left alone
ifeq ($(CHECK),1)
cases:
	rm -rf $(CASES_BUILD)
	$(PYTHON) model/gen_cases.py --out $(CASES_BUILD)
	$(PYTHON) model/edge_cases.py --out $(CASES_BUILD)
	$(PYTHON) tests/log2k_cases.py --out $(CASES_BUILD)
	for run in $$(ls $(CASES_BUILD)); do diff -r $(CASES_DIR)/$$run $(CASES_BUILD)/$$run || exit 1; done
else
cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)
	$(PYTHON) model/edge_cases.py --out $(CASES_DIR)
	$(PYTHON) tests/log2k_cases.py --out $(CASES_DIR)
endif

model-test:
	$(PYTHON) -m pytest -q model/test_model.py
