# Own checks on bad inputs

FAULTS_BUILD := $(CHECKS_BUILD)/faults
FAULT_EDIT = $(PYTHON) scripts/fault_inputs.py
FAULT_ENV = PLATFORM_DIR=$(PLATFORM_DIR)

# the SPEF that the power reports name, so that the power rows pass where the netlist is unchanged
FAULT_SPEF ?= $(or $(shell sed -n 's/^parasitics: extracted //p' $(CHECKS_BUILD)/power/idle.txt 2>/dev/null),$(CHECK_SPEF))

# the placed layout's own chain order, from before the clock trees, which the floorplan faults need
FAULT_PLACED_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv

FAULTS = fault-floorplan-chain fault-floorplan-pin fault-scan-skip fault-scan-invert fault-scan-lockup-missing \
  fault-scan-lockup-sync fault-scan-gate fault-unchained-flop fault-xprop-reset fault-xprop-rtl fault-bench-clip \
  fault-loop-figure fault-idle-sram fault-slvt fault-gating fault-ir-line fault-ir-nan fault-ir-rail fault-ir-cut \
  fault-power fault-hold-open fault-spare-missing fault-spare-dont-touch reset-window-fault

.PHONY: check-faults $(FAULTS)

# A bad input counts as refused when its check exits non-zero and prints the failure that the fault must
# cause. A check that passes, or fails for another reason, counts against it.
fault_accepted = { echo "check-faults: ACCEPTED: the check passed on the bad input, see $(1)"; exit 1; }
fault_expect = grep -E -m1 -e '$(2)' $(1) | cut -c1-200 | sed 's/^ */check-faults:   refused: /' | grep . \
  || { echo "check-faults: FAIL: the check failed for another reason, see $(1)"; tail -8 $(1); exit 1; }

# every fault, each run even when an earlier one is accepted
check-faults:
	@mkdir -p $(FAULTS_BUILD)
	@failed=""; count=0; SECONDS=0; \
	for fault in $(FAULTS); do \
	  count=$$((count + 1)); \
	  $(MAKE) --no-print-directory $$fault || failed="$$failed $$fault"; \
	done; \
	echo "check-faults: $$count bad inputs in $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	if [ -n "$$failed" ]; then \
	  echo "check-faults: FAIL: $$(echo $$failed | wc -w) of $$count bad inputs not refused:$$failed"; exit 1; fi; \
	echo "check-faults: PASS: $$count of $$count bad inputs refused"

# floorplan check: two neighbours of a scan chain listed in swapped order
fault-floorplan-chain: FAULT_DIR = $(FAULTS_BUILD)/check_floorplan/chain
fault-floorplan-chain:
	@echo "check-faults: $@: floorplan check on a chain description with two flops swapped"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) swap-chain $(FAULT_PLACED_CHAINS) $(FAULT_DIR)/scan_chains.tsv | sed 's/^fault: /check-faults:   /'
	@python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --floorplan-def $(FLOW_BUILD)/scan.def \
	  --chains $(FAULT_DIR)/scan_chains.tsv --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --excluded $(FAULT_DIR)/spares_excluded/check_floorplan.txt > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,FAIL  every chain linked from scan_in to scan_out.*chain 5:)

# floorplan check: a scan input placed on the west edge
fault-floorplan-pin: FAULT_DIR = $(FAULTS_BUILD)/check_floorplan/pin
fault-floorplan-pin:
	@echo "check-faults: $@: floorplan check on a placement with scan_in[3] off the south edge"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) move-pin --pin 'scan_in[3]' $(FLOW_BUILD)/placed.def $(FAULT_DIR)/placed.def | sed 's/^fault: /check-faults:   /'
	@python3 scripts/check_floorplan.py --def $(FAULT_DIR)/placed.def --floorplan-def $(FLOW_BUILD)/scan.def \
	  --chains $(FAULT_PLACED_CHAINS) --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,FAIL  [0-9]+ pins on their sides: scan_in\[3\] .west)

# scan shift: one flop takes its predecessor's scan input, so the chain is one flop short
fault-scan-skip: FAULT_DIR = $(FAULTS_BUILD)/scan_shift/skip
fault-scan-skip:
	@echo "check-faults: $@: scan shift on a netlist whose chain 5 skips a flop"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) skip-scan --chains $(CHECK_CHAINS) $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FAULT_DIR)/final.v --chains $(CHECK_CHAINS) \
	  --work $(FAULT_DIR)/work --threads $(CHECKS_THREADS) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,chain 5: description lists ([0-9]+) flops. the netlist chain has)

# scan shift: one buffer on the link into chain 5 position 10 turned into an inverter
fault-scan-invert: FAULT_DIR = $(FAULTS_BUILD)/scan_shift/invert
fault-scan-invert:
	@echo "check-faults: $@: scan shift on a netlist with an inverter on the link into chain 5 position 10"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_ENV) $(FAULT_EDIT) invert-link --chains $(CHECK_CHAINS) --chain 5 --position 10 \
	  $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FAULT_DIR)/final.v --chains $(CHECK_CHAINS) \
	  --work $(FAULT_DIR)/work --threads $(CHECKS_THREADS) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: inverting link: chain 5 link into position [0-9]+: .* passes [0-9]+ inverters?:); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: error: 1 of [0-9]+ scan links invert)

# scan shift: the first lock-up latch taken out, its load moved to the launching flop's net, and
# the description changed to match, so only the link between clock branches is left without a latch
fault-scan-lockup-missing: FAULT_DIR = $(FAULTS_BUILD)/scan_shift/lockup_missing
fault-scan-lockup-missing:
	@echo "check-faults: $@: scan shift on a netlist with one link between clock branches bypassing its lock-up latch"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) drop-lockup --chains $(CHECK_CHAINS) --chains-output $(FAULT_DIR)/scan_chains.tsv \
	  $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FAULT_DIR)/final.v --chains $(FAULT_DIR)/scan_chains.tsv \
	  --work $(FAULT_DIR)/work --threads $(CHECKS_THREADS) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: refused: chain [0-9]+ link into position [0-9]+: .* crosses clock branches without a lock-up latch); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: error: 1 of [0-9]+ links between clock branches has no lock-up latch$$)

# scan shift: a lock-up latch added behind a first synchronizer stage of the input FIFO, in the
# netlist and the description alike
fault-scan-lockup-sync: FAULT_DIR = $(FAULTS_BUILD)/scan_shift/lockup_sync
fault-scan-lockup-sync:
	@echo "check-faults: $@: scan shift on a netlist with a lock-up latch behind a synchronizer first stage"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) lockup-sync --chains $(CHECK_CHAINS) --chains-output $(FAULT_DIR)/scan_chains.tsv \
	  $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FAULT_DIR)/final.v --chains $(FAULT_DIR)/scan_chains.tsv \
	  --work $(FAULT_DIR)/work --threads $(CHECKS_THREADS) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: refused: .*lock-up latch scan_lockup_[0-9_]+ follows the synchronizer first stage u_afifo\.); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: error: 1 lock-up latch follows a synchronizer first stage$$)

# scan shift: the clock gate of FIFO entry 5 with its test enable tied low
# Every link and scan enable is intact, so the structure is accepted and only the shift can show
# the 128 flops behind the gate holding while prs_valid is low.
fault-scan-gate: FAULT_DIR = $(FAULTS_BUILD)/scan_shift/gate
fault-scan-gate:
	@echo "check-faults: $@: scan shift on a netlist whose FIFO entry 5 clock gate ignores scan_en"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) gate-test-off $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FAULT_DIR)/final.v --chains $(CHECK_CHAINS) \
	  --work $(FAULT_DIR)/work --threads $(CHECKS_THREADS) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  grep -q "^scan: shifting" $(FAULT_DIR)/check.log \
	  || { echo "check-faults: FAIL: the input was refused before the shift, see $(FAULT_DIR)/check.log"; \
	  tail -3 $(FAULT_DIR)/check.log; exit 1; }; \
	  grep "^scan: description matches" $(FAULT_DIR)/check.log | sed 's/^/check-faults:   accepted: /'; \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: mismatch: (scan_out\[[01]\]|flop [0-9]+ .chain [01] )); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: error: simulation ended with \[.SCAN FAIL.\])

# scan shift: a flop that is no spare left out of chain 5, in the netlist and the description alike
# The chain stays valid, so only the rule that every register but the spares is scanned can refuse it.
fault-unchained-flop: FAULT_DIR = $(FAULTS_BUILD)/scan_shift/unchained
fault-unchained-flop:
	@echo "check-faults: $@: scan shift on a netlist with a flop left out of chain 5"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_ENV) $(FAULT_EDIT) unchain-flop --chains $(CHECK_CHAINS) --chains-output $(FAULT_DIR)/scan_chains.tsv \
	  $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/scan_shift.py --netlist $(FAULT_DIR)/final.v --chains $(FAULT_DIR)/scan_chains.tsv \
	  --work $(FAULT_DIR)/work --threads $(CHECKS_THREADS) \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  grep -q "^scan: description matches" $(FAULT_DIR)/check.log \
	  || { echo "check-faults: FAIL: the description was refused, see $(FAULT_DIR)/check.log"; \
	  tail -3 $(FAULT_DIR)/check.log; exit 1; }; \
	  grep "^spares excluded: scan_shift [0-9]*$$" $(FAULT_DIR)/check.log | sed 's/^/check-faults:   /' | grep . \
	  || { echo "check-faults: FAIL: the check counted no spare flops, see $(FAULT_DIR)/check.log"; exit 1; }; \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^scan: error: 1 flop is in no chain. for example [^ ]+ .SDFH)

# unknown outputs: the core reset synchronizer with its first stage's clear tied inactive
fault-xprop-reset: FAULT_DIR = $(FAULTS_BUILD)/xprop/reset
fault-xprop-reset:
	@echo "check-faults: $@: unknown-output check on a netlist whose core reset never asserts"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) drop-reset $(CHECK_SYNTH) $(FAULT_DIR)/synth.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/xprop.py --sim '$(CHECK_SIM)' --netlist $(FAULT_DIR)/synth.v \
	  --work $(FAULT_DIR)/work > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^xprop: netlist: unknown: dbk_valid)

# unknown outputs: the RTL with the reset of the flop behind dbk_valid taken out
# The RTL comes from a commit, so that edits in progress in rtl/ leave the bad input as it is.
FAULT_RTL_COMMIT ?= HEAD

fault-xprop-rtl: FAULT_DIR = $(FAULTS_BUILD)/xprop/rtl_reset
fault-xprop-rtl:
	@echo "check-faults: $@: unknown-output check on RTL whose output stage head_valid has no reset"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; git archive $(FAULT_RTL_COMMIT) rtl | tar -x -C $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) drop-rtl-reset --register head_valid $(FAULT_DIR)/rtl/ipr_out.v \
	  $(FAULT_DIR)/rtl/ipr_out.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/xprop.py --sim '$(CHECK_SIM)' --rtl $(FAULT_DIR)/rtl/*.v --netlist $(CHECK_SYNTH) \
	  --work $(FAULT_DIR)/work > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^xprop: rtl: unknown: dbk_valid)

# reset window: the reset synchronizers as they were before their stages lost the asynchronous clear,
# synthesized from a patched copy of rtl/ into a folder of their own
# The synthesis rule sets FLOW_BUILD and FLOW_RTL for its target and every prerequisite, so the
# folder and the sources are expanded once here.
RESET_FAULT_BUILD := $(FAULTS_BUILD)/reset_window
RESET_FAULT_PATCH := tests/cases/reset_sync_async.patch
RESET_FAULT_RTL := $(patsubst rtl/%,$(RESET_FAULT_BUILD)/rtl/%,$(BASE_RTL))

.PHONY: reset-window-fault

$(RESET_FAULT_BUILD)/rtl.stamp: flow-force
	$(call content_stamp,$(BASE_RTL) $(RESET_FAULT_PATCH))

$(RESET_FAULT_BUILD)/rtl/ipr_rst_sync.v: $(RESET_FAULT_BUILD)/rtl.stamp
	@echo "check-faults: reset-window-fault: rtl/ copied and patched with $(RESET_FAULT_PATCH)"
	@rm -rf $(RESET_FAULT_BUILD)/rtl && mkdir -p $(RESET_FAULT_BUILD)/rtl
	@cp $(BASE_RTL) $(RESET_FAULT_BUILD)/rtl/
	@patch -p1 --forward --batch --fuzz=0 -d $(RESET_FAULT_BUILD) < $(RESET_FAULT_PATCH) > $(RESET_FAULT_BUILD)/patch.log 2>&1 \
	  || { cat $(RESET_FAULT_BUILD)/patch.log; echo "check-faults: FAIL: $(RESET_FAULT_PATCH) does not apply to rtl/"; \
	  rm -f $@; exit 1; }

$(RESET_FAULT_BUILD)/synth.stamp: $(RESET_FAULT_BUILD)/rtl/ipr_rst_sync.v flow-force
	$(call content_stamp,$(RESET_FAULT_RTL) tools/synth.tcl $(FLOW_FUNC_SDC) $(FLOW_SDC_HELPER),LANES=$(LANES) $(SYNTH_VERSION))

$(RESET_FAULT_BUILD)/synth.v: FLOW_BUILD := $(RESET_FAULT_BUILD)
$(RESET_FAULT_BUILD)/synth.v: FLOW_RTL := $(RESET_FAULT_RTL)
$(RESET_FAULT_BUILD)/synth.v: $(RESET_FAULT_BUILD)/synth.stamp
	$(run_synthesis)

reset-window-fault: FAULT_DIR = $(RESET_FAULT_BUILD)
reset-window-fault: $(RESET_FAULT_BUILD)/synth.v
	@echo "check-faults: $@: reset window check on a netlist whose reset synchronizers clear asynchronously"
	@$(call reset_window_check,$(FAULT_DIR)/synth.v,$(FAULT_DIR)/work) > $(FAULT_DIR)/check.log 2>&1 \
	  && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  grep -E "^reset-window: (rst_|capture pins by domain|run [a-z0-9-]+: FAIL)" $(FAULT_DIR)/check.log \
	  | sed 's/^/check-faults:   /'; \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^reset-window: run [a-z0-9-]+: FAIL .*: (the unit at \([0-9]+.[0-9]+\) came out|the stream stopped))

# bench run: the RTL clips reconstructed samples at 2047 instead of 1023
# The run needs the bench's relative paths, so it starts in a tree of links with a copy of the RTL.
fault-bench-clip: FAULT_DIR = $(FAULTS_BUILD)/activity_runs/clip
fault-bench-clip:
	@echo "check-faults: $@: chain4 bench run on RTL with the upper clip one bit too wide"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/tree/rtl
	@cp rtl/*.v $(FAULT_DIR)/tree/rtl/
	@for folder in tb models tests; do ln -s $(CURDIR)/$$folder $(FAULT_DIR)/tree/$$folder; done
	@sed -i 's/(|total\[15:10\])/(|total[15:11])/' $(FAULT_DIR)/tree/rtl/ipr_recon.v
	@grep "(|total\[15:11\])" $(FAULT_DIR)/tree/rtl/ipr_recon.v | sed 's/^ */check-faults:   /' | grep . \
	  || { echo "check-faults: FAIL: the clip in ipr_recon.v was not found"; exit 1; }
	@(cd $(FAULT_DIR)/tree && $(PYTHON) $(CURDIR)/scripts/activity_runs.py --sim '$(CHECK_SIM)' --work ../bench \
	  bench --test chain4) > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,chain4: error: beat mismatch)

# target check: a chain4 log whose loop takes 13 cycles
fault-loop-figure: FAULT_DIR = $(FAULTS_BUILD)/check_targets/loop
fault-loop-figure:
	@echo "check-faults: $@: target check on a chain4 log with a 13-cycle loop"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@sed 's/^FIGURE loop_cycles .*/FIGURE loop_cycles 13/' $(CHECKS_BUILD)/bench/chain4.log > $(FAULT_DIR)/chain4.log
	@grep -q "^FIGURE loop_cycles 13$$" $(FAULT_DIR)/chain4.log
	@$(FAULT_ENV) $(PYTHON) scripts/check_targets.py --netlist $(CHECK_NETLIST) --spef '$(FAULT_SPEF)' \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --power-dir $(CHECKS_BUILD)/power \
	  --idle-log $(CHECKS_BUILD)/activity/idle.log --loop-log $(FAULT_DIR)/chain4.log \
	  --work $(FAULTS_BUILD)/targets --summary $(FAULT_DIR)/targets.tsv \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^targets: loop_cycles: 13 \(limit <= 12\) FAIL)
	@grep "^TARGETS" $(FAULT_DIR)/check.log | sed 's/^/check-faults:   /'

# idle run and target check: one SRAM macro with its chip enable tied on
fault-idle-sram: FAULT_DIR = $(FAULTS_BUILD)/activity_runs/sram
fault-idle-sram:
	@echo "check-faults: $@: idle activity run and target check on a netlist with an SRAM always enabled"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) sram-enable $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/activity_runs.py --sim '$(CHECK_SIM)' --work $(FAULT_DIR)/activity \
	  power --netlist $(FAULT_DIR)/final.v --runs idle > $(FAULT_DIR)/activity.log 2>&1 \
	  || { echo "check-faults: FAIL: the idle run did not finish, see $(FAULT_DIR)/activity.log"; exit 1; }
	@grep -m1 "SRAM macros" $(FAULT_DIR)/activity.log | sed 's/^/check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/check_targets.py --netlist $(FAULT_DIR)/final.v --spef '$(FAULT_SPEF)' \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --power-dir $(CHECKS_BUILD)/power \
	  --idle-log $(FAULT_DIR)/activity/idle.log --loop-log $(CHECKS_BUILD)/bench/chain4.log \
	  --work $(FAULTS_BUILD)/targets --summary $(FAULT_DIR)/targets.tsv \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^targets: idle_sram_enables: [1-9][0-9]* \(limit 0\) FAIL)

# target check: every LVT cell turned into SLVT
fault-slvt: FAULT_DIR = $(FAULTS_BUILD)/check_targets/slvt
fault-slvt:
	@echo "check-faults: $@: target check on a netlist with SLVT in place of LVT"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) slvt $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/check_targets.py --netlist $(FAULT_DIR)/final.v --spef '$(FAULT_SPEF)' \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --power-dir $(CHECKS_BUILD)/power \
	  --idle-log $(CHECKS_BUILD)/activity/idle.log --loop-log $(CHECKS_BUILD)/bench/chain4.log \
	  --work $(FAULTS_BUILD)/targets --summary $(FAULT_DIR)/targets.tsv \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^targets: slvt_share_pct: [0-9.]+ \(limit <= 25\) FAIL)

# target check: clock gates replaced by buffers
fault-gating: FAULT_DIR = $(FAULTS_BUILD)/check_targets/gating
fault-gating:
	@echo "check-faults: $@: target check on a netlist without clock gates"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) ungate $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/check_targets.py --netlist $(FAULT_DIR)/final.v --spef '$(FAULT_SPEF)' \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --power-dir $(CHECKS_BUILD)/power \
	  --idle-log $(CHECKS_BUILD)/activity/idle.log --loop-log $(CHECKS_BUILD)/bench/chain4.log \
	  --work $(FAULTS_BUILD)/targets --summary $(FAULT_DIR)/targets.tsv \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^targets: gated_flops_pct: [0-9.]+ \(limit >= 90\) FAIL)

# IR maps: a VDD table cut short on one line, one with a nan voltage, and one without the VSS table
# Both rails are read before any picture is drawn, so a refused table must leave no picture.
fault_ir_maps = $(PYTHON) scripts/ir_maps.py $(1) --def $(SIGNOFF_BUILD)/layout/final.def \
  --vdd $(1)/ir_vdd.png --vss $(1)/ir_vss.png > $(1)/check.log 2>&1
fault_no_picture = ! ls $(1)/*.png 2>/dev/null | grep . || { echo "check-faults: FAIL: a picture was drawn"; exit 1; }

fault-ir-line: FAULT_DIR = $(FAULTS_BUILD)/ir_maps/line
fault-ir-line:
	@echo "check-faults: $@: IR maps from a VDD table with line 1000 cut short"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@sed '1000s/,[^,]*,[^,]*$$//' $(IR_DIR)/VDD.voltage.csv > $(FAULT_DIR)/VDD.voltage.csv
	@ln -s $(abspath $(IR_DIR))/VSS.voltage.csv $(FAULT_DIR)/VSS.voltage.csv
	@$(call fault_ir_maps,$(FAULT_DIR)) && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,ir_maps: FAIL: .*VDD.voltage.csv:1000: cannot parse)
	@$(call fault_no_picture,$(FAULT_DIR))

fault-ir-nan: FAULT_DIR = $(FAULTS_BUILD)/ir_maps/nan
fault-ir-nan:
	@echo "check-faults: $@: IR maps from a VDD table with a nan voltage on line 1000"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@sed '1000s/,[^,]*$$/,nan/' $(IR_DIR)/VDD.voltage.csv > $(FAULT_DIR)/VDD.voltage.csv
	@ln -s $(abspath $(IR_DIR))/VSS.voltage.csv $(FAULT_DIR)/VSS.voltage.csv
	@$(call fault_ir_maps,$(FAULT_DIR)) && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,ir_maps: FAIL: .*VDD.voltage.csv:1000: cannot parse .*nan)
	@$(call fault_no_picture,$(FAULT_DIR))

fault-ir-rail: FAULT_DIR = $(FAULTS_BUILD)/ir_maps/rail
fault-ir-rail:
	@echo "check-faults: $@: IR maps from a folder without the VSS table"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@ln -s $(abspath $(IR_DIR))/VDD.voltage.csv $(FAULT_DIR)/VDD.voltage.csv
	@$(call fault_ir_maps,$(FAULT_DIR)) && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,ir_maps: FAIL: no table for rail VSS)
	@$(call fault_no_picture,$(FAULT_DIR))

fault-ir-cut: FAULT_DIR = $(FAULTS_BUILD)/ir_maps/cut
fault-ir-cut:
	@echo "check-faults: $@: IR maps from a VDD table cut after 100000 lines, with the solver's logs"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@head -100000 $(IR_DIR)/VDD.voltage.csv > $(FAULT_DIR)/VDD.voltage.csv
	@ln -s $(abspath $(IR_DIR))/VSS.voltage.csv $(FAULT_DIR)/VSS.voltage.csv
	@ln -s $(abspath $(IR_DIR))/VDD.log $(FAULT_DIR)/VDD.log
	@ln -s $(abspath $(IR_DIR))/VSS.log $(FAULT_DIR)/VSS.log
	@$(call fault_ir_maps,$(FAULT_DIR)) && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,ir_maps: FAIL: VDD: the table.s worst drop .* differs from the solver log)
	@$(call fault_no_picture,$(FAULT_DIR))

# power runs without a SPEF, and power reports from estimated wires
fault-power: FAULT_DIR = $(FAULTS_BUILD)/power_runs
fault-power:
	@echo "check-faults: $@: power runs without a SPEF and target check on estimated wires"
	@$(MAKE) --no-print-directory refusal-check REFUSAL_BUILD=$(FAULT_DIR) | sed 's/^/check-faults:   /'; \
	  exit $${PIPESTATUS[0]}

# hold census: the first hold buffer drives a net that nothing reads, and its loads are left undriven
fault-hold-open: FAULT_DIR = $(FAULTS_BUILD)/hold_buffers/open
fault-hold-open:
	@echo "check-faults: $@: hold census on a netlist with one hold buffer cut off from its loads"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(PYTHON) scripts/hold_fault.py $(CHECK_NETLIST) $(FAULT_DIR)/final.v | sed 's/^fault: /check-faults:   /'
	@$(FAULT_ENV) $(PYTHON) scripts/hold_buffers.py --netlist $(FAULT_DIR)/final.v --work $(FAULT_DIR)/work \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^hold: error: buffer hold[0-9]+ .[A-Za-z0-9_]+. drives nothing)

# spare census: one spare taken out of its cluster in a copy of the final DEF
fault-spare-missing: FAULT_DIR = $(FAULTS_BUILD)/spare_census/missing
fault-spare-missing:
	@echo "check-faults: $@: spare census on a layout with a spare NAND2 taken out of a grid cluster"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) drop-spare $(SPARE_DEF) $(FAULT_DIR)/final.def | sed 's/^fault: /check-faults:   /'
	@$(SPARE_CENSUS) --def $(FAULT_DIR)/final.def --report $(FAULT_DIR)/census.txt \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^spares: refused: cluster g[0-9]+_[0-9]+ misses nand2 ); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^SPARES FAIL: .*1 spare missing from its cluster)

# spare census: one unused spare gate with its dont_touch cleared in a copy of the final database
fault-spare-dont-touch: FAULT_DIR = $(FAULTS_BUILD)/spare_census/dont_touch
fault-spare-dont-touch: SPARE_DONT_TOUCH = $(FAULT_DIR)/spares_dont_touch.tsv
fault-spare-dont-touch:
	@echo "check-faults: $@: spare census on a final database with one unused spare NAND2 no longer dont_touch"
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@set -o pipefail; $(FAULT_EDIT) clear-dont-touch --pnr '$(call pnr,$(CHECKS_THREADS))' --table $(SPARE_TABLE) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) $(SPARE_ODB) $(FAULT_DIR)/final.odb | sed 's/^fault: /check-faults:   /'
	@$(call spare_dont_touch,$(FAULT_DIR)/final.odb,$(SPARE_DONT_TOUCH),$(FAULT_DIR)/dont_touch.log) \
	  || { echo "check-faults: FAIL: no dont_touch table of the bad copy, see $(FAULT_DIR)/dont_touch.log"; exit 1; }
	@$(SPARE_CENSUS) --def $(SPARE_DEF) --report $(FAULT_DIR)/census.txt \
	  > $(FAULT_DIR)/check.log 2>&1 && $(call fault_accepted,$(FAULT_DIR)/check.log); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^spares: refused: spare_g[0-9]+_[0-9]+_nand2 is an unused spare gate without dont_touch$$); \
	  $(call fault_expect,$(FAULT_DIR)/check.log,^SPARES FAIL: (.*, )?1 unused spare gate without dont_touch)
