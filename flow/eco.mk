# Metal-only ECO on the spare cells of the routed base

# The base is built from the frozen RTL in rtl/, the ECO from a copy of it with the patches in eco/
# applied. The base folder and the ECO's sources are expanded once here, because the synthesis and
# equivalence rules below set FLOW_BUILD and FLOW_RTL for their own targets and every prerequisite.
ECO_BUILD ?= build/eco
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE := $(ECO_BASE)
ECO_MAP ?= eco/wake_map.tsv
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(BASE_RTL))
ECO_THREADS ?= 4

.PHONY: eco-rtl eco-rtl-fault eco-synth eco-patch eco-equiv spare-eco eco-clean

# $(1) stage script, $(2) threads
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	  ECO_BASE=$(ECO_BASE)/final.odb ECO_SPARES=$(ECO_BASE)/spares.tsv ECO_MAP=$(ECO_MAP) \
	  $(call pnr,$(2)) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
	@grep -h "^eco [a-z]*: " $(ECO_BUILD)/logs/$(1).log || true
endef

# frozen RTL copied to the ECO's folder and patched, with the design file of the copy
eco-rtl: $(ECO_BUILD)/design.json

$(ECO_BUILD)/rtl.stamp: flow-force
	$(call content_stamp,$(BASE_RTL) design.json $(ECO_PATCHES) scripts/eco_rtl.py)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.stamp
	@rm -f $@
	$(PYTHON) scripts/eco_rtl.py --design design.json --patches $(ECO_PATCHES) --output $(ECO_BUILD)

# a patch whose context no longer matches ipr_parse.v must stop the copy and name that file
ECO_FAULT_DIR = $(ECO_BUILD)/patch_fault

eco-rtl-fault:
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	@echo "eco-rtl-fault: wake patch with one context line of rtl/ipr_parse.v changed"
	@sed '/^+++ b\/rtl\/ipr_parse.v/,$$ s/^ \(  assign coef_busy  = forward \& ~header;\)$$/ \1 \/\/ changed/' eco/wake.patch \
	  > $(ECO_FAULT_DIR)/wake.patch
	@! cmp -s eco/wake.patch $(ECO_FAULT_DIR)/wake.patch || { echo "eco-rtl-fault: FAIL: the bad patch equals the good one"; exit 1; }
	@if $(PYTHON) scripts/eco_rtl.py --design design.json --patches $(ECO_FAULT_DIR)/wake.patch \
	  --output $(ECO_FAULT_DIR)/copy > $(ECO_FAULT_DIR)/eco_rtl.log 2>&1; then \
	  echo "eco-rtl-fault: ACCEPTED: the bad patch applied, see $(ECO_FAULT_DIR)/eco_rtl.log"; exit 1; fi
	@grep -m1 "FAIL: .* does not apply to rtl/ipr_parse.v" $(ECO_FAULT_DIR)/eco_rtl.log \
	  | sed 's/^/eco-rtl-fault: refused: /' | grep . \
	  || { echo "eco-rtl-fault: FAIL: refused for another reason"; cat $(ECO_FAULT_DIR)/eco_rtl.log; exit 1; }
	@echo "eco-rtl-fault: PASS"

# synthesis of the patched RTL, exactly as the base was synthesized
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/design.json flow-force
	$(call content_stamp,$(ECO_RTL) tools/synth.tcl $(FLOW_FUNC_SDC) $(FLOW_SDC_HELPER),LANES=$(LANES) $(SYNTH_VERSION))

$(ECO_BUILD)/synth.v: FLOW_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/synth.v: FLOW_RTL := $(ECO_RTL)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(run_synthesis)

# spare cells joined as the map says, on the base's routed database
eco-patch: $(ECO_BUILD)/patched.def

$(ECO_BUILD)/patch.stamp: flow-force
	$(call content_stamp,$(ECO_BASE)/final.odb $(ECO_MAP) flow/eco_spare_patch.tcl $(FLOW_COMMON),$(PNR_VERSION))

$(ECO_BUILD)/patched.def: $(ECO_BUILD)/patch.stamp
	$(call eco_stage,eco_spare_patch,$(ECO_THREADS))

# patched netlist against the patched RTL
# The unused spare flops and clock gates, whose clocks are tied, kept the equivalence checker from
# pairing any register. They drive nothing, so the proof takes a copy without the unused spares.
eco-equiv: $(ECO_BUILD)/equiv.pass

$(ECO_BUILD)/equiv.stamp: $(ECO_BUILD)/patched.def $(ECO_BUILD)/synth.v flow-force
	$(call content_stamp,$(ECO_BUILD)/patched.v $(ECO_BUILD)/synth.v $(ECO_RTL) flow/eco_spare_netlist.py,LANES=$(LANES) $(EQUIV_VERSION))

$(ECO_BUILD)/equiv.pass: FLOW_BUILD := $(ECO_BUILD)
$(ECO_BUILD)/equiv.pass: FLOW_RTL := $(ECO_RTL)
$(ECO_BUILD)/equiv.pass: $(ECO_BUILD)/equiv.stamp
	@rm -f $@
	$(PYTHON) flow/eco_spare_netlist.py --netlist $(ECO_BUILD)/patched.v --output $(ECO_BUILD)/patched_logic.v
	$(call run_equivalence,$(ECO_BUILD)/patched_logic.v)
	@touch $@

# changed nets routed in a scratch session that holds every other wire, then spliced in
$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/patched.def flow-force
	$(call content_stamp,$< $(ECO_BUILD)/changed_nets.txt flow/eco_spare_route.tcl $(FLOW_COMMON) flow/corners.tcl,$(PNR_VERSION))

$(ECO_BUILD)/scratch.def: $(ECO_BUILD)/route.stamp
	$(call eco_stage,eco_spare_route,$(ECO_THREADS))

$(ECO_BUILD)/splice.stamp: $(ECO_BUILD)/scratch.def flow-force
	$(call content_stamp,$< $(ECO_BUILD)/patched.def $(ECO_BUILD)/changed_nets.txt flow/eco_spare_splice.py)

$(ECO_BUILD)/spliced.def: $(ECO_BUILD)/splice.stamp
	@start=$$(date +%s); \
	$(PYTHON) flow/eco_spare_splice.py --patched $(ECO_BUILD)/patched.def --scratch $(ECO_BUILD)/scratch.def \
	  --nets $(ECO_BUILD)/changed_nets.txt --output $@ && \
	echo "eco_spare_splice $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# final database, DEF, netlist, checks and timing of both modes
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/spliced.def flow-force
	$(call content_stamp,$< $(ECO_BASE)/spares.tsv $(ECO_BUILD)/spares_used.txt flow/eco_spare_finish.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.stamp
	$(call eco_stage,eco_spare_finish,$(ECO_THREADS))

# every other net, the components and the layers above the patch's own, against the base
# The base is read and never made here: a rule for it would rebuild it from the changed RTL.
$(ECO_BUILD)/compare.stamp: $(ECO_BUILD)/final.def flow-force
	$(call content_stamp,$< $(ECO_BASE)/final.def $(ECO_BUILD)/changed_nets.txt $(ECO_BUILD)/spares_used.tsv \
	  $(ECO_BUILD)/route_layer.txt flow/eco_spare_compare.py)

$(ECO_BUILD)/reports/eco_spare_summary.txt: $(ECO_BUILD)/compare.stamp
	@start=$$(date +%s); \
	$(PYTHON) flow/eco_spare_compare.py --base $(ECO_BASE)/final.def --final $(ECO_BUILD)/final.def \
	  --nets $(ECO_BUILD)/changed_nets.txt --spares $(ECO_BUILD)/spares_used.tsv \
	  --route-layer $(ECO_BUILD)/route_layer.txt --output $@ || { rm -f $@; exit 1; }; \
	echo "eco_spare_compare $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# GDS of the final DEF
$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.def flow-force
	$(call content_stamp,$< flow/gds_merge.py)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	@echo "eco: gds_merge"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -r flow/gds_merge.py > $(ECO_BUILD)/logs/gds_merge.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/gds_merge.log; exit 1; }; \
	echo "gds_merge $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
	@grep -h "^gds_merge:" $(ECO_BUILD)/logs/gds_merge.log || true

spare-eco: $(ECO_BUILD)/reports/eco_spare_summary.txt $(ECO_BUILD)/final.gds
	@cat $(ECO_BUILD)/reports/eco_spare_timing.txt

eco-clean:
	rm -rf $(ECO_BUILD)

# map of the spare clusters, with the spares that the ECO used
.PHONY: spare-map
spare-map:
	$(PYTHON) scripts/spare_map.py --table $(FLOW_BUILD)/spares.tsv --used $(ECO_BUILD)/spares_used.tsv --output doc/spare_map.tsv
