# REFERENCE MODEL AND TEST CASES

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3
MODEL_SOURCES := $(wildcard $(MODEL_DIR)/*.py)
CASES_DIR := tests/cases

.PHONY: cases cases-update model-check

# Regenerate every case and compare with the committed files
cases: $(MODEL_SOURCES)
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	cd $(MODEL_DIR) && $(MODEL_PYTHON) gen_cases.py $(CURDIR)/$(MODEL_BUILD)/cases
	diff -r --exclude=README.rst $(MODEL_BUILD)/cases $(CASES_DIR)
	@echo "cases: committed files match the model"

# Write the cases into the tree
cases-update: $(MODEL_SOURCES)
	find $(CASES_DIR) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	cd $(MODEL_DIR) && $(MODEL_PYTHON) gen_cases.py $(CURDIR)/$(CASES_DIR)

# The claims must hold, and each deliberately broken packing must fail them
model-check: $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	cd $(MODEL_DIR) && $(MODEL_PYTHON) check_model.py > $(CURDIR)/$(MODEL_BUILD)/check.log; \
		status=$$?; cat $(CURDIR)/$(MODEL_BUILD)/check.log; exit $$status
	cd $(MODEL_DIR) && $(MODEL_PYTHON) check_model.py --random 8 --fault i2-conjugate \
		> $(CURDIR)/$(MODEL_BUILD)/check_fault.log; test $$? -eq 1
	grep -q '^FAIL .*packed' $(MODEL_BUILD)/check_fault.log
	cd $(MODEL_DIR) && $(MODEL_PYTHON) check_model.py --random 40 --fault fold-sign \
		> $(CURDIR)/$(MODEL_BUILD)/check_fold.log; test $$? -eq 1
	grep -q '^FAIL .*packed' $(MODEL_BUILD)/check_fold.log
	@echo "model-check: the broken packings were caught"
