# Intra prediction and reconstruction unit

.DEFAULT_GOAL := help
SHELL := /bin/bash

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG := signoff/ipr.toml

include flow/flow.mk
include flow/back.mk
-include scripts/checks.mk

.PHONY: help ci test model-test cases cases-check function early signoff ir-maps

help:
	@echo "make ci          what continuous integration runs (the test command)"
	@echo "make function    sign-off function checks: lock, design, bench, coverage, mutants"
	@echo "make place       synthesis, floorplan, grid, scan and placement"
	@echo "make early       sign-off constraint and tap checks on the placed design"
	@echo "make cases       regenerate the bench cases from the reference model"
	@echo "make signoff     the whole layout to GDS, the whole sign-off run and the own checks"
	@echo "make ir-maps     pictures of both rails' static drop from the last whole sign-off run"
	@echo "make check-faults  each own check run on a bad input, which it must refuse"

# reference model and its cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the model writes today.
cases-check:
	@rm -rf build/cases
	@mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases
	@echo "cases: committed cases equal the model's"

# testbench on the RTL, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/placed.def -j $(SIGNOFF_JOBS)

ci: model-test cases-check function flow-ci early
	@echo "ci: all steps passed"

test: ci

# whole layout, whole sign-off and the own checks; outside continuous integration
signoff: layout-signoff
	$(MAKE) ir-maps
	$(MAKE) layout-check
	$(MAKE) checks
	$(MAKE) check-faults

# static drop of both rails, drawn from the sign-off run's solver results
IR_DIR ?= build/signoff/ipr/ir

ir-maps:
	$(PYTHON) scripts/ir_maps.py $(IR_DIR) --vdd doc/ir_vdd.png --vss doc/ir_vss.png
