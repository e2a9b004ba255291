# Intra prediction and reconstruction unit

.DEFAULT_GOAL := help
SHELL := /bin/bash

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

# The delivered layout is built from rtl/ to GDS in build/flow, and signoff/ipr.toml judges it.
# The metal-only ECO of releases 1.2 and 1.3 (eco/, flow/eco.mk and the scripts they name) is
# kept in the tree but no longer builds the delivered layout.
CONFIG := signoff/ipr.toml
SIGNOFF_NAME := ipr
LAYOUT_BUILD := build/flow
LAYOUT_TARGETS := finish gds
LAYOUT_RTL_DIR := rtl
LAYOUT_RTL_TARGET :=
BRANCH_RTL := rtl
SIGNOFF_BUILD := build/signoff/$(SIGNOFF_NAME)
HANDOFF_SIGNOFF := $(SIGNOFF_BUILD)

include flow/flow.mk
include flow/back.mk

include flow/handoff.mk
-include scripts/checks.mk
include scripts/proofs.mk

.PHONY: help ci ci-function ci-layout test model-test cases cases-check function early signoff signoff-parallel signoff-own signoff-own-scan signoff-own-rest signoff-own-last signoff-run ir-maps

help:
	@echo "make ci          what continuous integration runs (the test command)"
	@echo "make function    sign-off function checks: lock, design, bench, coverage, mutants"
	@echo "make place       synthesis, floorplan, grid, scan and placement"
	@echo "make early       sign-off constraint and tap checks on the placed design"
	@echo "make cases       regenerate the bench cases from the reference model"
	@echo "make signoff     the whole layout to GDS, the whole sign-off run and the own checks"
	@echo "make ir-maps     pictures of both rails' static drop from the last whole sign-off run"
	@echo "make check-faults  each own check run on a bad input, which it must refuse"
	@echo "make reset-window  late reset assertion on the synthesized netlist (and reset-window-fault)"
	@echo "make reset-held  bench on rtl/ with resets that meet a held coded command (and reset-held-fault)"
	@echo "make mutant-proofs  property proofs of the mutants that no port can show (and mutant-proofs-fault)"
	@echo "make wake-proof  proof of the sequencer and store branch lead (and wake-proof-fault)"
	@echo "make handoff     GDS, netlists, SPEF, LEF, Liberty, SDC and scan description in build/handoff"
	@echo "make handoff-views  copy the built LEF and Liberty into views/ for commit"

# reference model and its cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be what the model writes today. The patches beside them are bad RTL
# inputs of the own checks, which the model does not write.
cases-check:
	@rm -rf build/cases
	@mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q -x '*.patch' tests/cases build/cases
	@echo "cases: committed cases equal the model's"

# testbench on the RTL, coverage and mutants
function: $(LAYOUT_RTL_TARGET)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/placed.def -j $(SIGNOFF_JOBS)

# Continuous integration runs two groups side by side: the function checks, and the layout to
# placement with its checks. Each group runs its steps in order, every step even when an earlier
# one fails, and the target fails if any step did.
CI_FUNCTION_STEPS = model-test cases-check function wake-proof wake-proof-fault reset-held reset-held-fault
CI_LAYOUT_STEPS = flow-ci early reset-window

ci:
	@SECONDS=0; $(MAKE) --no-print-directory -j 2 ci-function ci-layout; status=$$?; \
	echo "ci: took $$((SECONDS / 60)) min"; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: all steps passed"

ci-function:
	$(call run_steps,ci-function,$(CI_FUNCTION_STEPS))

ci-layout:
	$(call run_steps,ci-layout,$(CI_LAYOUT_STEPS))

test: ci

# whole layout, whole sign-off and the own checks; outside continuous integration
# Once the layout and its hand-off views stand, the sign-off run and the own checks run side by
# side. The own power checks read the hand-off's SS extraction, which make handoff-check then
# proves equal to sign-off's. Every step after the layout runs even when an earlier one fails,
# and the target fails if any did.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := build/logs/signoff_run.log
SIGNOFF_STEPS = handoff signoff-parallel handoff-check ir-maps doc-picture handoff-check-fault
SIGNOFF_OWN_SCAN_STEPS = scan-check
SIGNOFF_OWN_STEPS = xprop-check reset-window loop-run activity-runs power-runs target-check branch-idle layout-check \
  hold-check
SIGNOFF_OWN_LAST_STEPS = spare-check check-faults
SIGNOFF_OWN_VARIABLES = CHECK_SPEF=build/handoff/ipr_SS.spef

signoff:
	$(MAKE) --no-print-directory $(LAYOUT_TARGETS)
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

signoff-parallel:
	$(MAKE) --no-print-directory -j 2 signoff-run signoff-own

# The scan shift simulation, the longest own check, runs beside the others. The spare census and
# the bad inputs read what both groups wrote, so they come last.
signoff-own:
	@SECONDS=0; status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-own-scan signoff-own-rest || status=1; \
	$(MAKE) --no-print-directory signoff-own-last || status=1; \
	echo "signoff-own: took $$((SECONDS / 60)) min"; \
	if [ $$status -ne 0 ]; then echo "signoff-own: FAIL"; exit 1; fi; \
	echo "signoff-own: every step passed"

signoff-own-scan:
	$(call run_steps,signoff-own-scan,$(SIGNOFF_OWN_SCAN_STEPS),$(SIGNOFF_OWN_VARIABLES))

signoff-own-rest:
	$(call run_steps,signoff-own-rest,$(SIGNOFF_OWN_STEPS),$(SIGNOFF_OWN_VARIABLES))

signoff-own-last:
	$(call run_steps,signoff-own-last,$(SIGNOFF_OWN_LAST_STEPS),$(SIGNOFF_OWN_VARIABLES))

# run each step of $(2) with the variables $(3), even when an earlier one fails
define run_steps
	@failed=""; SECONDS=0; \
	for step in $(2); do \
	  echo "$(1): $$step"; \
	  $(MAKE) --no-print-directory $$step $(3) || failed="$$failed $$step"; \
	done; \
	echo "$(1): took $$((SECONDS / 60)) min"; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): every step passed"
endef

# whole sign-off run of the routed layout; make signoff SIGNOFF_FLAGS=--record writes the record
signoff-run: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/final.gds
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@echo "signoff-run: $(SIGNOFF) run $(CONFIG) -j $(LAYOUT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS), log in $(SIGNOFF_LOG)"
	@$(SIGNOFF) run $(CONFIG) -j $(LAYOUT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; status=$$?; \
	  grep -E "^(FAIL|OPEN|ERROR)|SIGNOFF" $(SIGNOFF_LOG) | tail -40; exit $$status

# static drop of both rails, drawn from the sign-off run's solver results
IR_DIR ?= $(SIGNOFF_BUILD)/ir

ir-maps:
	$(PYTHON) scripts/ir_maps.py $(IR_DIR) --vdd doc/ir_vdd.png --vss doc/ir_vss.png
