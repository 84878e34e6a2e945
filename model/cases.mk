# Testbench cases from the reference model

PYTHON ?= python3

.PHONY: cases cases-check schedule-check abort-model-check walk-search

cases:
	$(PYTHON) model/generate_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/generate_cases.py --out tests/cases --check

schedule-check:
	$(PYTHON) model/schedule.py

abort-model-check:
	$(PYTHON) model/initializer.py

walk-search:
	$(PYTHON) model/walk_overrun.py
