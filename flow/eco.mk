# Metal-only ECO on the spare cells of the routed base

# The base is built from the release RTL (FLOW_RTL), the ECO from the changed RTL in rtl/. The base
# folder and the RTL are expanded once here, because the synthesis and equivalence rules below
# set FLOW_BUILD and FLOW_RTL for their own targets and every prerequisite.
ECO_BUILD ?= build/eco
ECO_BASE ?= $(FLOW_BUILD)
ECO_BASE := $(ECO_BASE)
ECO_MAP ?= eco/wake_map.tsv
ECO_RTL ?= rtl/*.v
override ECO_RTL := $(sort $(wildcard $(ECO_RTL)))
ECO_THREADS ?= 4

.PHONY: eco-synth eco-patch eco-equiv spare-eco eco-clean

# $(1) stage script, $(2) threads
define eco_stage
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_FUNC_SDC) PNR_HOOKS=$(PNR_HOOKS) \
	  ECO_BASE=$(ECO_BASE)/final.odb ECO_MAP=$(ECO_MAP) \
	  $(call pnr,$(2)) flow/$(1).tcl > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
	@grep -h "^eco [a-z]*: " $(ECO_BUILD)/logs/$(1).log || true
endef

# synthesis of the changed RTL, exactly as the base was synthesized
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.stamp: flow-force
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

# patched netlist against the changed RTL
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

$(ECO_BUILD)/spliced.def: $(ECO_BUILD)/scratch.def flow/eco_spare_splice.py
	@start=$$(date +%s); \
	$(PYTHON) flow/eco_spare_splice.py --patched $(ECO_BUILD)/patched.def --scratch $< \
	  --nets $(ECO_BUILD)/changed_nets.txt --output $@ && \
	echo "eco_spare_splice $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# final database, DEF, netlist, checks and timing of both modes
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/spliced.def flow-force
	$(call content_stamp,$< flow/eco_spare_finish.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(ECO_BUILD)/final.def: $(ECO_BUILD)/final.stamp
	$(call eco_stage,eco_spare_finish,$(ECO_THREADS))

# every other net, the components and the layers above the patch's own, against the base
# The base is read and never made here: a rule for it would rebuild it from the changed RTL.
$(ECO_BUILD)/reports/eco_spare_summary.txt: $(ECO_BUILD)/final.def flow/eco_spare_compare.py
	@start=$$(date +%s); \
	$(PYTHON) flow/eco_spare_compare.py --base $(ECO_BASE)/final.def --final $(ECO_BUILD)/final.def \
	  --nets $(ECO_BUILD)/changed_nets.txt --spares $(ECO_BUILD)/spares_used.tsv \
	  --route-layer $(ECO_BUILD)/route_layer.txt --output $@ || { rm -f $@; exit 1; }; \
	echo "eco_spare_compare $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt

# GDS of the final DEF
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds_merge.py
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
