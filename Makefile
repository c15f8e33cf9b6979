# Urson-BRU build and check targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/urson_bru.toml

.PHONY: help lock test bench model-test stamps-test cases ci early signoff release

help:
	@echo "make test        bench, model and sign-off function checks (as CI)"
	@echo "make ci          everything CI runs, through global placement"
	@echo "make place       the flow through global placement"
	@echo "make eco         the routed block after the timing ECO and leakage recovery"
	@echo "make signoff     every result from a clean checkout to GDS, then sign-off"
	@echo "make release     make signoff with the release bars"
	@echo "make views       hand-off views of the layout after the ECO, and their check"

# Locked limits
lock:
	signoff lock

# Reference model and stimulus
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# Stage stamps on a copy of their inputs in a temporary folder
stamps-test:
	$(PYTHON) flow/scripts/stage_stamps.py --self-test --root . --config flow/config.mk --rtl rtl

# Testbench on RTL
bench:
	bash scripts/run_bench.sh

test: stamps-test model-test bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/flow.mk
include flow/views.mk

PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Constraints and taps on the placed database
early: report-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

ci: test report-place early

# Every result from a clean checkout to GDS, then sign-off
# Every check runs, and the target fails at the end if any of them failed
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/full

signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --routed $(ECO_RESULTS)/6_final.odb flow/config.mk || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory layout-report LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb \
	  LAYOUT_SPEF=$(FLOW_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory layout-report LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb \
	  LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# The same with the release bars, where nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/release

# Project checks beside sign-off, each followed by its bad inputs
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
LAYOUT_ODB ?= $(PLACED_ODB)
LAYOUT_SPEF ?=

.PHONY: xcheck scan-shift layout-report power-shares

# Four-state reset check on RTL with Icarus
xcheck:
	$(PYTHON) scripts/xcheck.py
	$(PYTHON) scripts/xcheck.py --self-test

# Shift through every chain of the stitched netlist
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --self-test

# Vt mix, TT leakage, cell budget by class and port-register clocks by side
# (on extracted parasitics where LAYOUT_SPEF names them)
layout_spef = $(if $(LAYOUT_SPEF),--spef $(LAYOUT_SPEF))
layout-report:
	$(PYTHON) scripts/layout_report.py $(LAYOUT_ODB) $(layout_spef)
	$(PYTHON) scripts/layout_report.py $(LAYOUT_ODB) $(layout_spef) --self-test

# Sign-off's power at TT on the workload by cell class (macros, flops, clock
# tree, hold buffers, other logic), from its table of power by instance; the
# macros' 3.5 mW each is the one that the limits add to their Liberty power
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
power-shares:
	openroad -python -exit scripts/power_shares.py $(ECO_RESULTS)/6_final.odb $(POWER_TABLE) 3.5
