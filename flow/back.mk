# Clock tree, routing, fill and GDS

ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
PICTURE_TOOL ?= openroad
LAYOUT_SIGNOFF_JOBS ?= 8
FLOW_BACK_COMMON := $(FLOW_COMMON) flow/corners.tcl $(PNR_HOOKS) $(FLOW_FUNC_SDC) $(FLOW_SHIFT_SDC) $(FLOW_SDC_HELPER)
FLOW_PICTURES := $(FLOW_BUILD)/pictures

.PHONY: clock-tree scan-order cts route-global route-detail eco finish gds pictures doc-picture layout-check layout-signoff base-fingerprint

# clock trees of both clocks
clock-tree: $(FLOW_BUILD)/clock_tree.odb

$(FLOW_BUILD)/clock_tree.stamp: $(FLOW_BUILD)/placed.odb flow-force
	$(call content_stamp,$< flow/cts.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/clock_tree.odb: $(FLOW_BUILD)/clock_tree.stamp
	$(call layout_stage,cts,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@cat $(FLOW_BUILD)/reports/cts_tree_timing.txt

# scan chains ordered along the built trees, with lock-up latches between branches
scan-order: $(FLOW_BUILD)/scan_order.odb

$(FLOW_BUILD)/scan_order.stamp: $(FLOW_BUILD)/clock_tree.odb flow-force
	$(call content_stamp,$< flow/scan_order.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/scan_order.odb: $(FLOW_BUILD)/scan_order.stamp
	$(call layout_stage,scan_order,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@grep -h "^scan order:.*chains\|^scan order: FAIL" $(FLOW_BUILD)/logs/scan_order.log || true

# setup and hold repair at both corners
cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/scan_order.odb flow-force
	$(call content_stamp,$< flow/cts_repair.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call layout_stage,cts_repair,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@cat $(FLOW_BUILD)/reports/cts_timing.txt

# global route, repair on its wires, congestion
route-global: $(FLOW_BUILD)/route_global.odb

$(FLOW_BUILD)/route_global.stamp: $(FLOW_BUILD)/cts.odb flow-force
	$(call content_stamp,$< flow/route_global.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/route_global.odb: $(FLOW_BUILD)/route_global.stamp
	$(call layout_stage,route_global,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@grep -h "^route_global:" $(FLOW_BUILD)/logs/route_global.log || true
	@cat $(FLOW_BUILD)/reports/route_global_timing.txt

# fill, decap and detailed route
route-detail: $(FLOW_BUILD)/route_detail.odb

$(FLOW_BUILD)/route_detail.stamp: $(FLOW_BUILD)/route_global.odb flow-force
	$(call content_stamp,$< flow/route_detail.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/route_detail.odb: $(FLOW_BUILD)/route_detail.stamp
	$(call layout_stage,route_detail,$(ROUTE_THREADS),$(FLOW_FUNC_SDC))
	@grep -h "^route_detail:" $(FLOW_BUILD)/logs/route_detail.log || true

# last timing fixes on the routed database
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route_detail.odb flow-force
	$(call content_stamp,$< flow/eco.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call layout_stage,eco,$(ROUTE_THREADS),$(FLOW_FUNC_SDC))
	@grep -h "^eco:" $(FLOW_BUILD)/logs/eco.log || true

# final database, DEF and netlist
finish: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.odb flow-force
	$(call content_stamp,$< flow/finish.tcl $(FLOW_BACK_COMMON),$(PNR_VERSION))

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.stamp
	$(call layout_stage,finish,$(PNR_THREADS),$(FLOW_FUNC_SDC))
	@grep -h "^finish:" $(FLOW_BUILD)/logs/finish.log || true

# GDS of the final DEF, with the cells' layouts as instances
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.def flow-force
	$(call content_stamp,$< flow/gds_merge.py)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	@echo "flow: gds_merge"
	@start=$$(date +%s); \
	$(KLAYOUT) -zz -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ -rd platform_dir=$(PLATFORM_DIR) \
	  -r flow/gds_merge.py > $(FLOW_BUILD)/logs/gds_merge.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/gds_merge.log; exit 1; }; \
	echo "gds_merge $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt
	@grep -h "^gds_merge:" $(FLOW_BUILD)/logs/gds_merge.log || true

# pictures of the placed, globally routed and routed layout
pictures:
	@mkdir -p $(FLOW_PICTURES)
	PICTURE_DEF=$(FLOW_BUILD)/placed.def PICTURE_KIND=placed PICTURE_OUT=$(FLOW_PICTURES)/placed.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture_placed.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/route_global.def PICTURE_KIND=congestion PICTURE_OUT=$(FLOW_PICTURES)/congestion.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture_congestion.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_KIND=routed PICTURE_OUT=$(FLOW_PICTURES)/routed.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture_routed.log 2>&1

# the README's picture of the placed cells and named macros, drawn at its own width and reduced to 256 colours
doc-picture:
	PICTURE_DEF=$(LAYOUT_BUILD)/final.def PICTURE_USED=$(SPARE_USED) PICTURE_KIND=overview PICTURE_OUT=doc/layout.png PICTURE_WIDTH=560 \
	  PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_TOOL) -exit -no_splash -threads $(PNR_THREADS) scripts/layout_picture.tcl > $(FLOW_BUILD)/logs/picture_doc.log 2>&1
	convert doc/layout.png -colors 256 PNG8:doc/layout.png

# floorplan, pin, layer and scan targets held against the routed layout
layout-check: $(LAYOUT_BUILD)/final.def
	@rm -f $(LAYOUT_BUILD)/spares_excluded/check_floorplan.txt
	python3 scripts/check_floorplan.py --def $(LAYOUT_BUILD)/final.def --floorplan-def $(FLOW_BUILD)/scan.def \
	  --chains $(FLOW_BUILD)/scan_chains_final.tsv --settings flow/settings.tcl --platform $(PLATFORM_DIR)

# whole sign-off of the routed layout, alone on the machine
layout-signoff: $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/final.gds
	$(SIGNOFF) run $(CONFIG) -j $(LAYOUT_SIGNOFF_JOBS)

# fingerprint of the routed base, which an ECO's sign-off compares with the committed one
base-fingerprint: $(FLOW_BUILD)/base_fingerprint.txt

$(FLOW_BUILD)/fingerprint.stamp: $(FLOW_BUILD)/final.def flow-force
	$(call content_stamp,$< scripts/base_fingerprint.py)

$(FLOW_BUILD)/base_fingerprint.txt: $(FLOW_BUILD)/fingerprint.stamp
	python3 scripts/base_fingerprint.py --def $(FLOW_BUILD)/final.def --output $@

# map of the spare clusters of the layout, for the integration notes
.PHONY: spare-map
spare-map:
	python3 scripts/spare_map.py --table $(FLOW_BUILD)/spares.tsv --output doc/spare_map.tsv
