# Line coverage of the RTL, outside CI

.PHONY: coverage coverage-report coverage-units

COVERAGE_THRESHOLD ?= 90
COVERAGE_JOBS ?= 2
COVERAGE_EXTRA ?=
COVERAGE_DIR = $(BUILD)/coverage

# The CI runs of the top-level testbench and COVERAGE_EXTRA, merged over the variants
coverage: model
	L1T_BUILD=$(abspath $(BUILD)) L1T_JOBS=$(COVERAGE_JOBS) COVERAGE_JOBS=$(COVERAGE_JOBS) \
	  tb/coverage/run_top.sh $(COVERAGE_EXTRA)
	$(MAKE) coverage-report

coverage-report:
	python3 tb/coverage/report.py --rtl-files $(RTL_FILES) --data-list $(COVERAGE_DIR)/data.txt \
	  --out $(COVERAGE_DIR)/top --threshold $(COVERAGE_THRESHOLD) --title "Top-level testbench"

# Unit testbenches, each reported alone and never merged into the figure above
coverage-units: model
	L1T_BUILD=$(abspath $(BUILD)) L1T_JOBS=$(COVERAGE_JOBS) tb/coverage/run_units.sh
