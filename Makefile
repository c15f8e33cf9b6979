# Urson-BRU build and check targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/urson_bru.toml

.PHONY: help lock test bench model-test cases ci early signoff

help:
	@echo "make test        bench, model and sign-off function checks (as CI)"
	@echo "make ci          everything CI runs, through global placement"
	@echo "make place       the flow through global placement"
	@echo "make signoff     every result from a clean checkout to GDS, then sign-off"

# Locked limits
lock:
	signoff lock

# Reference model and stimulus
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# Testbench on RTL
bench:
	bash scripts/run_bench.sh

test: model-test bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

include flow/flow.mk

PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Constraints and taps on the placed database
early: report-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci: test report-place early
