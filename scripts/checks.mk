# Project checks beyond sign-off: scan shift, unknown outputs, power and the other targets

CHECKS_BUILD := build/checks
CHECKS_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
LAYOUT_BUILD ?= $(FLOW_BUILD)

# final views of the layout, the flow's own files, and sign-off's extraction at its SS corner
SIGNOFF_BUILD ?= build/signoff/ipr
CHECK_NETLIST ?= $(LAYOUT_BUILD)/final.v
CHECK_SPEF ?= $(SIGNOFF_BUILD)/parasitics/SS.spef
CHECK_DEF ?=
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains_final.tsv
CHECK_FLOORPLAN_DEF ?= $(FLOW_BUILD)/scan.def
CHECK_SYNTH ?= $(LAYOUT_BUILD)/synth.v
CHECK_SDC ?= constraints/ipr_func.sdc

# the RTL of the layout: rtl/ for the base, the patched copy for an ECO
LAYOUT_RTL_DIR ?= rtl
LAYOUT_RTL_TARGET ?=
CHECK_RTL ?= $(patsubst rtl/%,$(LAYOUT_RTL_DIR)/%,$(sort $(wildcard rtl/*.v)))

# counts of the spare cells that each check passes over, for the spare census
SPARES_EXCLUDED ?= $(CHECKS_BUILD)/spares_excluded

# four-state simulator from tools.mk, with placeholders that the scripts fill in
CHECK_SIM = $(call sim_four_state,{files},{top})

CHECKS_SIM = scan-check xprop-check loop-run activity-runs
CHECKS_POWER = power-runs target-check
CHECKS = $(CHECKS_SIM) $(CHECKS_POWER)

.PHONY: checks checks-sim checks-power $(CHECKS) refusal-check

# run each check of $(2), even when an earlier one fails, and report under the name $(1)
define run_checks
	@failed=""; \
	for check in $(2); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
	echo "$(1): PASS"
endef

# every check
checks:
	$(call run_checks,checks,$(CHECKS))

# the simulations, which need only the routed netlist, and the power checks, which need
# sign-off's extraction as well
checks-sim:
	$(call run_checks,checks-sim,$(CHECKS_SIM))

checks-power:
	$(call run_checks,checks-power,$(CHECKS_POWER))

# shift through every chain of the final netlist
scan-check:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(SPARES_EXCLUDED)/scan_shift.txt
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) \
	  --chains $(CHECK_CHAINS) --work $(CHECKS_BUILD)/scan --threads $(CHECKS_THREADS) \
	  --excluded $(SPARES_EXCLUDED)/scan_shift.txt

# no unknown control output after reset, on the RTL and the synthesized netlist
xprop-check: $(LAYOUT_RTL_TARGET)
	@mkdir -p $(CHECKS_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/xprop.py --sim '$(CHECK_SIM)' --netlist $(CHECK_SYNTH) \
	  --rtl $(CHECK_RTL) --work $(CHECKS_BUILD)/xprop

# reconstruction loop from the bench's chain4 run
loop-run: $(LAYOUT_RTL_TARGET)
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/activity_runs.py --sim '$(CHECK_SIM)' --work $(CHECKS_BUILD)/bench bench --test chain4 \
	  --rtl $(CHECK_RTL)

# idle, 40% and full-load activity of the final netlist, and the SRAM enables at idle
activity-runs:
	@mkdir -p $(CHECKS_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/activity_runs.py --sim '$(CHECK_SIM)' \
	  --work $(CHECKS_BUILD)/activity power --netlist $(CHECK_NETLIST)

# power of each run at the slow corner, with sign-off's parasitics
# CHECK_SPEF= CHECK_DEF=placed.def estimates the wires from a placement, which the target check refuses.
power-runs:
	@mkdir -p $(CHECKS_BUILD)/power
	@rm -f $(CHECKS_BUILD)/power/*.txt
	PLATFORM_DIR=$(PLATFORM_DIR) POWER_OUT=$(CHECKS_BUILD)/power POWER_NETLIST=$(CHECK_NETLIST) \
	  POWER_SDC=$(CHECK_SDC) POWER_SCOPE=dut POWER_SPEF=$(CHECK_SPEF) POWER_DEF=$(CHECK_DEF) \
	  POWER_RUNS="$(foreach run,idle load40 workload,$(run) $(CHECKS_BUILD)/activity/$(run).saif)" \
	  openroad -exit -no_splash -threads $(CHECKS_THREADS) scripts/power_runs.tcl \
	  > $(CHECKS_BUILD)/power/power.log 2>&1 || { tail -20 $(CHECKS_BUILD)/power/power.log; exit 1; }
	@grep "^power:" $(CHECKS_BUILD)/power/power.log | grep -v "^power: liberty"
	@# a SPEF of another layout names nets that this netlist lacks, so its reports are dropped
	@if grep -E "\.spef line [0-9]+, .*not found" $(CHECKS_BUILD)/power/power.log | head -5 | grep .; then \
	  rm -f $(CHECKS_BUILD)/power/*.txt; echo "power-runs: FAIL: the SPEF does not fit the netlist"; exit 1; fi

# clock edges that each branch gate passes while its units stay still, counted on the RTL in the
# power testbench's idle and 40% runs, and their cost from the clock power of the layout's trees
# The router's timing engine prices the trees, because OpenROAD 26Q2 crashed in report_power once
# the leaf gates were held closed by case analysis.
BRANCH_BUILD ?= $(CHECKS_BUILD)/branch_idle
BRANCH_REPORT ?= $(BRANCH_BUILD)/branch_idle.txt
BRANCH_RTL ?= rtl

.PHONY: branch-idle
branch-idle: $(LAYOUT_RTL_TARGET)
	@mkdir -p $(BRANCH_BUILD)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/branch_idle.py --sim '$(CHECK_SIM)' \
	  --sta '$(call pnr,$(CHECKS_THREADS))' --netlist $(CHECK_NETLIST) \
	  --spef $(CHECK_SPEF) --sdc $(CHECK_SDC) --rtl $(BRANCH_RTL) --work $(BRANCH_BUILD) --report $(BRANCH_REPORT)

# a reset port that falls between two clock edges, with a share of the pins that it reaches seeing
# it one edge of their clock later, on the bench's reset_window case
RESET_WINDOW_NETLIST ?= $(FLOW_BUILD)/synth.v
RESET_WINDOW_RUNS ?= --late decoder=u_parse,u_afifo@clk_core --late transform=u_itx,u_branch_itx --random 1 2
reset_window_check = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/reset_window.py \
  --sim '$(CHECK_SIM)' --netlist $(1) --work $(2) $(RESET_WINDOW_RUNS)

.PHONY: reset-window
reset-window:
	@mkdir -p $(CHECKS_BUILD)
	$(call reset_window_check,$(RESET_WINDOW_NETLIST),$(CHECKS_BUILD)/reset_window)

# The bench on rtl/ with the reset_held case: resets while the packet decoder holds a coded unit
# command for its coefficient packet, each followed first by that packet, which must be skipped.
# The fault run takes a copy of rtl/ whose decoder keeps the held command through a reset, in a
# tree of links because the bench reads its cases by relative path, and must end in a mismatch.
RESET_HELD_BUILD := $(CHECKS_BUILD)/reset_held
RESET_HELD_PATCH := tests/cases/held_valid_reset.patch
reset_held_run = $(PYTHON) $(CURDIR)/scripts/activity_runs.py --sim '$(CHECK_SIM)' --work $(1) bench --test reset_held

.PHONY: reset-held reset-held-fault
reset-held:
	@mkdir -p $(RESET_HELD_BUILD)
	$(call reset_held_run,$(RESET_HELD_BUILD)/rtl)

reset-held-fault: FAULT_DIR = $(RESET_HELD_BUILD)/fault
reset-held-fault:
	@echo "reset-held-fault: reset_held bench run on rtl/ patched with $(RESET_HELD_PATCH)"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/tree/rtl
	@cp rtl/*.v $(FAULT_DIR)/tree/rtl/
	@for folder in tb models tests; do ln -s $(CURDIR)/$$folder $(FAULT_DIR)/tree/$$folder; done
	@patch -p1 --forward --batch --fuzz=0 -d $(FAULT_DIR)/tree < $(RESET_HELD_PATCH) > $(FAULT_DIR)/patch.log 2>&1 \
	  || { cat $(FAULT_DIR)/patch.log; echo "reset-held-fault: FAIL: $(RESET_HELD_PATCH) does not apply to rtl/"; exit 1; }
	@if (cd $(FAULT_DIR)/tree && $(call reset_held_run,../work)) > $(FAULT_DIR)/check.log 2>&1; then \
	  echo "reset-held-fault: FAIL: the bench passed on the bad RTL, see $(FAULT_DIR)/check.log"; exit 1; fi
	@grep -E -m1 "reset_held: error: (beat mismatch|.*extra beat)" $(FAULT_DIR)/check.log | cut -c1-200 \
	  | sed 's/^/reset-held-fault: refused: /' | grep . \
	  || { echo "reset-held-fault: FAIL: the bench failed for another reason, see $(FAULT_DIR)/check.log"; \
	  tail -8 $(FAULT_DIR)/check.log; exit 1; }
	@echo "reset-held-fault: PASS: the bench refused the bad RTL"

# targets of the statement of work that sign-off does not judge
target-check:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(SPARES_EXCLUDED)/check_targets.txt
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --netlist $(CHECK_NETLIST) \
	  --spef '$(CHECK_SPEF)' --floorplan-def $(CHECK_FLOORPLAN_DEF) --power-dir $(CHECKS_BUILD)/power \
	  --idle-log $(CHECKS_BUILD)/activity/idle.log --loop-log $(CHECKS_BUILD)/bench/chain4.log \
	  --work $(CHECKS_BUILD)/targets --summary $(CHECKS_BUILD)/targets.tsv \
	  --excluded $(SPARES_EXCLUDED)/check_targets.txt

# hold buffers by class and by clock relation of their scan links, against the aims of release 1.1
HOLD_AIM_SCAN ?= 1500
HOLD_AIM_TOTAL ?= 5500
HOLD_BUILD = $(CHECKS_BUILD)/hold

.PHONY: hold-check
hold-check:
	@mkdir -p $(HOLD_BUILD)
	@rm -f $(HOLD_BUILD)/hold_buffers.txt $(HOLD_BUILD)/hold_buffers.tsv $(SPARES_EXCLUDED)/hold_buffers.txt
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py --netlist $(CHECK_NETLIST) \
	  --def $(LAYOUT_BUILD)/final.def --work $(HOLD_BUILD) --report $(HOLD_BUILD)/hold_buffers.txt \
	  --tsv $(HOLD_BUILD)/hold_buffers.tsv --aim-scan $(HOLD_AIM_SCAN) --aim-total $(HOLD_AIM_TOTAL) \
	  --excluded $(SPARES_EXCLUDED)/hold_buffers.txt

# spare cell clusters of the final layout, and the spare cells that every other step passed over
# The layout check writes its count beside the DEF that it reads, and the scan description in its
# own work folder. SPARE_USED names a file of the spares that an ECO has used, one a line.
# The DEF carries no dont_touch, so a session on the final database writes each spare's flag
# into a table for the census.
SPARE_DEF ?= $(LAYOUT_BUILD)/final.def
SPARE_ODB ?= $(LAYOUT_BUILD)/final.odb
SPARE_TABLE ?= $(FLOW_BUILD)/spares.tsv
SPARE_USED ?=
SPARE_DONT_TOUCH ?= $(CHECKS_BUILD)/spares_dont_touch.tsv
SPARE_EXCLUSIONS = $(FLOW_BUILD)/spares_excluded/scan_stitch.txt $(FLOW_BUILD)/spares_excluded/scan_order.txt \
  $(LAYOUT_BUILD)/spares_excluded/check_floorplan.txt $(SPARES_EXCLUDED)/scan_shift.txt \
  $(HANDOFF_WORK)/scan/spares_excluded/handoff_scan.txt $(SPARES_EXCLUDED)/hold_buffers.txt \
  $(SPARES_EXCLUDED)/check_targets.txt
SPARE_CENSUS = $(PYTHON) scripts/spare_census.py --settings flow/settings.tcl --table $(SPARE_TABLE) \
  --platform $(PLATFORM_DIR) $(if $(SPARE_USED),--used $(SPARE_USED)) --dont-touch $(SPARE_DONT_TOUCH) \
  --exclusions $(SPARE_EXCLUSIONS)

# dont_touch table of the spares in database $(1), written to $(2), with the session's log in $(3)
spare_dont_touch = SPARE_ODB=$(1) SPARE_DONT_TOUCH=$(2) \
  $(call pnr,$(CHECKS_THREADS)) flow/spare_dont_touch.tcl > $(3) 2>&1

# A session that fails leaves no table, which the census then refuses.
.PHONY: spare-check
spare-check:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(SPARE_DONT_TOUCH)
	@echo "spare-check: dont_touch of the spares in $(SPARE_ODB)"
	@$(call spare_dont_touch,$(SPARE_ODB),$(SPARE_DONT_TOUCH),$(CHECKS_BUILD)/spares_dont_touch.log) \
	  && grep -h "^spare dont_touch:" $(CHECKS_BUILD)/spares_dont_touch.log \
	  || { tail -5 $(CHECKS_BUILD)/spares_dont_touch.log; echo "spare-check: the dont_touch session failed"; }
	$(SPARE_CENSUS) --def $(SPARE_DEF) --report $(CHECKS_BUILD)/spares.txt

# the power checks must refuse a missing SPEF and power from estimated wires
# Run after power-runs. It passes only when both bad inputs are refused.
REFUSAL_BUILD = $(CHECKS_BUILD)/refusal
refusal-check:
	@rm -rf $(REFUSAL_BUILD)
	@mkdir -p $(REFUSAL_BUILD)/power
	@echo "refusal: power runs with a missing SPEF"
	@if $(MAKE) --no-print-directory power-runs CHECKS_BUILD=$(REFUSAL_BUILD) \
	  CHECK_SPEF=$(REFUSAL_BUILD)/missing.spef > $(REFUSAL_BUILD)/missing_spef.log 2>&1; then \
	  echo "refusal-check: FAIL: power runs passed without a SPEF"; exit 1; fi
	@grep -q "power: error: missing parasitics" $(REFUSAL_BUILD)/power/power.log \
	  || { echo "refusal-check: FAIL: power runs failed for another reason"; tail -5 $(REFUSAL_BUILD)/power/power.log; exit 1; }
	@echo "refusal: target check on power reports from estimated wires"
	@for run in idle load40 workload; do \
	  sed 's|^parasitics: .*|parasitics: estimated from placement placed.def|' $(CHECKS_BUILD)/power/$$run.txt \
	    > $(REFUSAL_BUILD)/power/$$run.txt || exit 1; \
	done
	@if PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_targets.py --netlist $(CHECK_NETLIST) \
	  --spef '$(CHECK_SPEF)' --floorplan-def $(CHECK_FLOORPLAN_DEF) --power-dir $(REFUSAL_BUILD)/power \
	  --idle-log $(CHECKS_BUILD)/activity/idle.log --loop-log $(CHECKS_BUILD)/bench/chain4.log \
	  --work $(CHECKS_BUILD)/targets --summary $(REFUSAL_BUILD)/targets.tsv --only power \
	  > $(REFUSAL_BUILD)/estimated.log 2>&1; then \
	  echo "refusal-check: FAIL: the target check passed power from estimated wires"; exit 1; fi
	@grep -E "^(idle|load40)_power_pct" $(REFUSAL_BUILD)/targets.tsv | grep -c "FAIL.*estimated" | grep -qx 2 \
	  || { echo "refusal-check: FAIL: the target check failed for another reason"; cat $(REFUSAL_BUILD)/estimated.log; exit 1; }
	@grep -E "^targets: (idle|load40)_power_pct" $(REFUSAL_BUILD)/estimated.log | cut -c1-160
	@echo "refusal-check: PASS: a missing SPEF and estimated wires are both refused"
-include scripts/check_faults.mk
