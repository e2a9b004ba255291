# Synthesis and layout through detailed placement

ifndef TOOLS_MK
include tools/tools.mk
endif

FLOW_BUILD := build/flow
LANES ?= 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BASE_RTL := $(sort $(wildcard rtl/*.v))
FLOW_RTL = $(BASE_RTL)
FLOW_FUNC_SDC := constraints/ipr_func.sdc
FLOW_SHIFT_SDC := constraints/ipr_shift.sdc
FLOW_SDC_HELPER := /opt/signoff/sdc.tcl
FLOW_COMMON := flow/common.tcl flow/settings.tcl

.PHONY: synth floorplan place flow-gate flow-equiv flow-check flow-ci flow-congestion bumps flow-clean flow-force

# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a
# stage runs again for new content and never for a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# $(1) stage script, $(2) threads, $(3) constraints
define layout_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(3) PNR_HOOKS=$(PNR_HOOKS) \
	  $(call pnr,$(2)) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt
endef

# synthesis
synth: $(FLOW_BUILD)/synth.v

$(FLOW_BUILD)/synth.stamp: flow-force
	$(call content_stamp,$(FLOW_RTL) tools/synth.tcl $(FLOW_FUNC_SDC) $(FLOW_SDC_HELPER),LANES=$(LANES) $(SYNTH_VERSION))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	$(run_synthesis)
	@cp $(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC) $(FLOW_BUILD)/

# floorplan, taps and power grid
floorplan: $(FLOW_BUILD)/pdn.odb signoff/ipr.bumps.toml

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.v flow-force
	$(call content_stamp,$< flow/floorplan.tcl flow/pins.tsv $(FLOW_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call layout_stage,floorplan,$(PNR_THREADS),$(FLOW_FUNC_SDC))

$(FLOW_BUILD)/pdn.stamp: $(FLOW_BUILD)/floorplan.odb flow-force
	$(call content_stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(call layout_stage,pdn,$(PNR_THREADS),$(FLOW_FUNC_SDC))

# supply sources under the bumps
bumps: signoff/ipr.bumps.toml

$(FLOW_BUILD)/bumps.stamp: $(FLOW_BUILD)/pdn.odb flow-force
	$(call content_stamp,$(FLOW_BUILD)/pdn.def scripts/gen_bumps.py flow/settings.tcl)

signoff/ipr.bumps.toml: $(FLOW_BUILD)/bumps.stamp
	python3 scripts/gen_bumps.py --def $(FLOW_BUILD)/pdn.def --settings flow/settings.tcl --output $@

# scan swap, global placement, spare cells, chain stitching, detailed placement
place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/scan.stamp: $(FLOW_BUILD)/pdn.odb flow-force
	$(call content_stamp,$< flow/scan_swap.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.stamp
	$(call layout_stage,scan_swap,$(PNR_THREADS),$(FLOW_FUNC_SDC))

$(FLOW_BUILD)/place_global.stamp: $(FLOW_BUILD)/scan.odb flow-force
	$(call content_stamp,$< flow/place_global.tcl $(FLOW_COMMON) $(FLOW_FUNC_SDC) $(FLOW_SDC_HELPER),$(PNR_VERSION))

$(FLOW_BUILD)/place_global.odb: $(FLOW_BUILD)/place_global.stamp
	$(call layout_stage,place_global,$(PLACE_THREADS),$(FLOW_FUNC_SDC))

$(FLOW_BUILD)/spares.stamp: $(FLOW_BUILD)/place_global.odb flow-force
	$(call content_stamp,$< flow/spares.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/spares.odb: $(FLOW_BUILD)/spares.stamp
	$(call layout_stage,spares,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@grep -h "^spares:" $(FLOW_BUILD)/logs/spares.log

$(FLOW_BUILD)/stitched.stamp: $(FLOW_BUILD)/spares.odb flow-force
	$(call content_stamp,$< flow/scan_stitch.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/stitched.odb: $(FLOW_BUILD)/stitched.stamp
	$(call layout_stage,scan_stitch,$(PNR_THREADS),$(FLOW_FUNC_SDC))

$(FLOW_BUILD)/placed.stamp: $(FLOW_BUILD)/stitched.odb flow-force
	$(call content_stamp,$< flow/place_detail.tcl $(FLOW_COMMON) $(FLOW_FUNC_SDC) $(FLOW_SDC_HELPER),$(PNR_VERSION))

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.stamp
	$(call layout_stage,place_detail,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@grep "^placed:" $(FLOW_BUILD)/logs/place_detail.log

# CI gate: every endpoint timed and every name matched in both modes, legal macros, supplies joined
flow-gate: $(FLOW_BUILD)/gate.pass

$(FLOW_BUILD)/gate.stamp: $(FLOW_BUILD)/placed.odb flow-force
	$(call content_stamp,$< flow/gate.tcl $(FLOW_COMMON) $(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC) $(FLOW_SDC_HELPER),$(PNR_VERSION))

$(FLOW_BUILD)/gate.pass: $(FLOW_BUILD)/gate.stamp
	@rm -f $@
	$(call layout_stage,gate,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@mv $(FLOW_BUILD)/logs/gate.log $(FLOW_BUILD)/logs/gate_func.log
	$(call layout_stage,gate,$(PNR_THREADS),$(FLOW_SHIFT_SDC))
	@mv $(FLOW_BUILD)/logs/gate.log $(FLOW_BUILD)/logs/gate_shift.log
	@if grep -E "$(PNR_UNMATCHED)" $(FLOW_BUILD)/logs/gate_func.log $(FLOW_BUILD)/logs/gate_shift.log; then \
	  echo "flow-gate: FAIL, a constraint names nothing"; exit 1; fi
	@grep -h "^gate:" $(FLOW_BUILD)/logs/gate_func.log $(FLOW_BUILD)/logs/gate_shift.log
	@touch $@

# floorplan and scan targets held against the placed design
flow-check: $(FLOW_BUILD)/check.pass

$(FLOW_BUILD)/check.stamp: $(FLOW_BUILD)/placed.odb flow-force
	$(call content_stamp,$(FLOW_BUILD)/placed.def $(FLOW_BUILD)/scan.def $(FLOW_BUILD)/scan_chains.tsv scripts/check_floorplan.py flow/settings.tcl)

$(FLOW_BUILD)/check.pass: $(FLOW_BUILD)/check.stamp
	@rm -f $@
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --floorplan-def $(FLOW_BUILD)/scan.def \
	  --chains $(FLOW_BUILD)/scan_chains.tsv --settings flow/settings.tcl --platform $(PLATFORM_DIR)
	@touch $@

# placed, scan-stitched netlist against the RTL
flow-equiv: $(FLOW_BUILD)/equiv.pass

$(FLOW_BUILD)/equiv.stamp: $(FLOW_BUILD)/placed.odb flow-force
	$(call content_stamp,$(FLOW_BUILD)/placed.v $(FLOW_RTL),LANES=$(LANES) $(EQUIV_VERSION))

$(FLOW_BUILD)/equiv.pass: $(FLOW_BUILD)/equiv.stamp
	@rm -f $@
	$(call run_equivalence,$(FLOW_BUILD)/placed.v)
	@touch $@

flow-ci: flow-gate flow-check flow-equiv

# trial global route of the placed design, for its congestion
flow-congestion: $(FLOW_BUILD)/placed.odb
	$(call layout_stage,congestion,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@grep -A9 "Final congestion report" $(FLOW_BUILD)/logs/congestion.log

flow-clean:
	rm -rf $(FLOW_BUILD)

flow-force:
