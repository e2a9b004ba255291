# Hand-off views of the routed block

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_TIMER ?= sta
HANDOFF_EXTRACTOR ?= openroad
HANDOFF_SIGNOFF ?= build/signoff/ipr
LAYOUT_BUILD ?= $(FLOW_BUILD)
HANDOFF_VIEWS := views
HANDOFF_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_SEQ_LIBS = $(foreach vt,L R SL,$(foreach corner,$(HANDOFF_CORNERS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),ipr_$(mode)_$(corner).lib))
HANDOFF_INPUTS = $(LAYOUT_BUILD)/final.odb $(LAYOUT_BUILD)/final.def $(LAYOUT_BUILD)/final.gds $(FLOW_BUILD)/scan_chains_final.tsv
HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(LAYOUT_BUILD) HANDOFF_DIR=$(HANDOFF) \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SPEF=$(HANDOFF)/ipr_CORNER.spef

.PHONY: handoff handoff-views handoff-check handoff-check-fault handoff-sdc-check

# $(1) session script, $(2) log name, $(3) variables of the session
define handoff_session
	@echo "handoff: $(2)"
	@$(HANDOFF_ENV) $(3) $(call pnr,$(HANDOFF_THREADS)) flow/$(1).tcl > $(HANDOFF_WORK)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(2).log; echo "handoff: FAIL in $(2), log $(HANDOFF_WORK)/$(2).log"; exit 1; }
	@grep -h "^handoff_" $(HANDOFF_WORK)/$(2).log || true
endef

# stand-alone constraints of both modes at corner $(1)
define handoff_corner_sdc
$(call handoff_session,handoff_arrival,arrival_$(1),HANDOFF_CORNERS=$(1) HANDOFF_SDC=$(FLOW_FUNC_SDC) HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals_$(1).tsv)
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(FLOW_FUNC_SDC) --mode func --corner $(1) \
	  --arrivals $(HANDOFF_WORK)/arrivals_$(1).tsv --output $(HANDOFF)/ipr_func_$(1).sdc
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(FLOW_SHIFT_SDC) --mode shift --corner $(1) \
	  --arrivals $(HANDOFF_WORK)/arrivals_$(1).tsv --output $(HANDOFF)/ipr_shift_$(1).sdc

endef

# timing model of mode $(1) at corner $(2), in a session of its own
define handoff_view
$(call handoff_session,handoff_views,views_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_SDC=$(HANDOFF_WORK)/ipr_$(1)_views.sdc)

endef

# every view from the routed layout
# Sign-off times one corner a session, and its port budgets count from the register nearest that
# corner's mean clock arrival, so the stand-alone constraints are written for each mode and corner
# from an arrival session of that corner alone. The timing models' constraints name one register for
# every corner, from a session with all three loaded; the port budgets do not enter the models.
# The parasitics are extracted as sign-off extracts them, so that the views can be built ahead of
# a whole sign-off run, whose check of the committed views needs them. ASAP7 has one set of
# extraction rules, so every corner gets the same parasitics, as in sign-off. The extractor dates
# its file, and the date is cleared so that the hand-off is the same from run to run.
# The timer passes no rising edge through a clock gate whose 'when' condition holds ENA or SE at 1,
# and would leave the registers behind such a gate untimed, so the sessions read a copy of the
# sequential views without that condition.
handoff:
	@missing=""; for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, missing$$missing (run make finish gds first)"; exit 1; fi
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/liberty
	@date +%s > $(HANDOFF_WORK)/start
	@for file in $(HANDOFF_SEQ_LIBS); do \
	  copy=$(HANDOFF_WORK)/liberty/$$(basename $$file); \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$file > $$copy; \
	  [ $$(( $$(wc -l < $$file) - $$(wc -l < $$copy) )) -gt 0 ] \
	    || { echo "handoff: FAIL, no clock gate condition found in $$file"; exit 1; }; \
	done
	@echo "handoff: extraction"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(LAYOUT_BUILD) HANDOFF_SPEF_OUT=$(HANDOFF_WORK)/extracted.spef \
	  $(HANDOFF_EXTRACTOR) -no_splash -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_extract.tcl \
	  > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/extract.log; echo "handoff: FAIL in extraction, log $(HANDOFF_WORK)/extract.log"; exit 1; }
	@grep -h "^handoff_" $(HANDOFF_WORK)/extract.log
	@grep -q '^\*DATE ' $(HANDOFF_WORK)/extracted.spef || { echo "handoff: FAIL, the extraction has no date line"; exit 1; }
	@$(foreach corner,$(HANDOFF_CORNERS),sed '0,/^\*DATE /s/^\*DATE .*/*DATE ""/' $(HANDOFF_WORK)/extracted.spef \
	  > $(HANDOFF)/ipr_$(corner).spef && ) rm $(HANDOFF_WORK)/extracted.spef
	$(call handoff_session,handoff_arrival,arrival,HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_SDC=$(FLOW_FUNC_SDC) HANDOFF_ARRIVALS=$(HANDOFF_WORK)/arrivals.tsv)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_sdc,$(corner)))
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(FLOW_FUNC_SDC) --mode func --arrivals $(HANDOFF_WORK)/arrivals.tsv \
	  --no-driving-cell --output $(HANDOFF_WORK)/ipr_func_views.sdc
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(FLOW_SHIFT_SDC) --mode shift --arrivals $(HANDOFF_WORK)/arrivals.tsv \
	  --no-driving-cell --output $(HANDOFF_WORK)/ipr_shift_views.sdc
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_view,$(mode),$(corner))))
	$(call handoff_session,handoff_netlist,netlist,HANDOFF_CORNER=SS)
	@$(PYTHON) scripts/handoff_lef.py --def $(LAYOUT_BUILD)/final.def --tech-lef $(HANDOFF_TECH_LEF) \
	  --output $(HANDOFF)/ipr.lef
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/handoff_scan.py --netlist $(HANDOFF)/ipr.v \
	  --chains $(FLOW_BUILD)/scan_chains_final.tsv --work $(HANDOFF_WORK)/scan --output $(HANDOFF)/ipr_scan.txt
	@echo "handoff: GDS"
	@cp $(LAYOUT_BUILD)/final.gds $(HANDOFF)/ipr.gds
	@$(PYTHON) scripts/handoff_summary.py --folder $(HANDOFF) --views $(HANDOFF_VIEWS)
	@echo "handoff: done in $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s"

# the LEF and Liberty views that are committed, copied from the last hand-off
handoff-views:
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF)/ipr.lef $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS)) $(HANDOFF_VIEWS)/

# the views against the floorplan, the block's own timing, the source constraints and the
# extraction of the last whole sign-off run
HANDOFF_CHECK_LEF = $(PYTHON) scripts/check_lef.py --def $(LAYOUT_BUILD)/final.def --settings flow/settings.tcl \
  --bumps signoff/ipr.bumps.toml --tech-lef $(HANDOFF_TECH_LEF)
HANDOFF_CHECK_LIB = $(PYTHON) scripts/handoff_lib_check.py --work $(HANDOFF_WORK) --sdc $(HANDOFF_WORK)/ipr_MODE_views.sdc \
  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --timer $(HANDOFF_TIMER)

# the extraction against sign-off's, from the name map on, past the header that names the date
handoff_spef_check = if [ -s $(2) ] && cmp -s <(sed -n '/^\*NAME_MAP/,$$p' $(1)) <(sed -n '/^\*NAME_MAP/,$$p' $(2)); \
  then echo "  ok    $(1) equals $(2) from its name map on"; \
  else echo "  FAIL  $(1) differs from $(2), or that is missing"; false; fi

handoff-check:
	@failed=""; \
	echo "handoff-check: abstract"; \
	$(HANDOFF_CHECK_LEF) --lef $(HANDOFF)/ipr.lef || failed="$$failed lef"; \
	echo "handoff-check: timing models"; \
	$(HANDOFF_CHECK_LIB) --views $(HANDOFF) || failed="$$failed liberty"; \
	echo "handoff-check: stand-alone constraints"; \
	$(MAKE) --no-print-directory handoff-sdc-check || failed="$$failed sdc"; \
	echo "handoff-check: extraction"; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_spef_check,$(HANDOFF)/ipr_$$corner.spef,$(HANDOFF_SIGNOFF)/parasitics/$$corner.spef) \
	    || failed="$$failed spef"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-check: PASS"

# port slacks under the stand-alone constraints and under the source, at the slow and fast corners
handoff-sdc-check:
	@for mode in func shift; do for corner in $(HANDOFF_CORNERS); do for kind in handoff source; do \
	  sdc=$(HANDOFF)/ipr_$${mode}_$$corner.sdc; \
	  if [ $$kind = source ]; then sdc=$(FLOW_FUNC_SDC); [ $$mode = shift ] && sdc=$(FLOW_SHIFT_SDC); fi; \
	  name=sdc_$${kind}_$${mode}_$$corner; \
	  echo "handoff-sdc-check: $$mode at $$corner under $$sdc"; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$$name.tsv \
	    $(call pnr,$(HANDOFF_THREADS)) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$$name.log; echo "handoff-sdc-check: FAIL in $$name"; exit 1; }; \
	done; done; done
	@$(PYTHON) scripts/handoff_sdc_check.py --work $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS)

# Each check above must refuse a bad copy of its view. A check that accepts one fails this target.
# The constraints' fault reads the source's slacks of the last make handoff-check.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
handoff_refused = status=$$?; if [ $$status -eq 0 ]; then echo "handoff-check-fault: ACCEPTED $(1), see $(2)"; exit 1; fi; \
  grep -E -m1 -e '$(3)' $(2) | sed 's/^ */handoff-check-fault:   refused: /' | grep . \
  || { echo "handoff-check-fault: FAIL, $(1) failed for another reason, see $(2)"; tail -5 $(2); exit 1; }

handoff-check-fault:
	@rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)/views
	@echo "handoff-check-fault: abstract with one channel closed"
	@$(PYTHON) scripts/handoff_fault.py close-channel --settings flow/settings.tcl --channel 5 \
	  $(HANDOFF)/ipr.lef $(HANDOFF_FAULTS)/ipr.lef
	@$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_FAULTS)/ipr.lef > $(HANDOFF_FAULTS)/lef.log 2>&1; \
	  $(call handoff_refused,the abstract,$(HANDOFF_FAULTS)/lef.log,FAIL .*channel 5 closed)
	@echo "handoff-check-fault: timing model without the hold arc of prs_valid"
	@cp $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS)) $(HANDOFF_FAULTS)/views/
	@$(PYTHON) scripts/handoff_fault.py drop-arc --pin prs_valid --kind hold_rising \
	  $(HANDOFF)/ipr_func_TT.lib $(HANDOFF_FAULTS)/views/ipr_func_TT.lib
	@$(HANDOFF_CHECK_LIB) --views $(HANDOFF_FAULTS)/views > $(HANDOFF_FAULTS)/lib.log 2>&1; \
	  $(call handoff_refused,the timing model,$(HANDOFF_FAULTS)/lib.log,FAIL .*prs_valid has)
	@echo "handoff-check-fault: functional timing model in the place of the shift model at TT"
	@mkdir -p $(HANDOFF_FAULTS)/views_mode
	@cp $(addprefix $(HANDOFF)/,$(HANDOFF_LIBS)) $(HANDOFF_FAULTS)/views_mode/
	@cp $(HANDOFF)/ipr_func_TT.lib $(HANDOFF_FAULTS)/views_mode/ipr_shift_TT.lib
	@$(HANDOFF_CHECK_LIB) --views $(HANDOFF_FAULTS)/views_mode > $(HANDOFF_FAULTS)/lib_mode.log 2>&1; \
	  $(call handoff_refused,the shift timing model,$(HANDOFF_FAULTS)/lib_mode.log,FAIL .*rst_core_n has)
	@echo "handoff-check-fault: scan description from a chain order with two flops swapped"
	@$(PYTHON) scripts/handoff_fault.py swap-chain --chain 5 --position 100 \
	  $(FLOW_BUILD)/scan_chains_final.tsv $(HANDOFF_FAULTS)/scan_chains.tsv
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/handoff_scan.py --netlist $(HANDOFF)/ipr.v \
	  --chains $(HANDOFF_FAULTS)/scan_chains.tsv --work $(HANDOFF_WORK)/scan --output $(HANDOFF_FAULTS)/ipr_scan.txt \
	  > $(HANDOFF_FAULTS)/scan.log 2>&1; \
	  $(call handoff_refused,the scan description,$(HANDOFF_FAULTS)/scan.log,chain 5 position 100)
	@echo "handoff-check-fault: scan description from a netlist with one clock gate deaf to scan_en"
	@$(PYTHON) scripts/handoff_fault.py deaf-gate --instance 'g_lane[0].u_lane.u_cg_b.u_icg' \
	  $(HANDOFF)/ipr.v $(HANDOFF_FAULTS)/ipr.v
	@PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/handoff_scan.py --netlist $(HANDOFF_FAULTS)/ipr.v \
	  --chains $(FLOW_BUILD)/scan_chains_final.tsv --work $(HANDOFF_WORK)/scan_fault --output $(HANDOFF_FAULTS)/ipr_scan_gate.txt \
	  > $(HANDOFF_FAULTS)/scan_gate.log 2>&1; \
	  $(call handoff_refused,the scan description,$(HANDOFF_FAULTS)/scan_gate.log,do not take scan_en.*u_cg_b)
	@echo "handoff-check-fault: extraction with one net's capacitance raised"
	@$(PYTHON) scripts/handoff_fault.py alter-spef $(HANDOFF)/ipr_TT.spef $(HANDOFF_FAULTS)/ipr_TT.spef
	@{ $(call handoff_spef_check,$(HANDOFF_FAULTS)/ipr_TT.spef,$(HANDOFF_SIGNOFF)/parasitics/TT.spef); } \
	  > $(HANDOFF_FAULTS)/spef.log 2>&1; \
	  $(call handoff_refused,the extraction,$(HANDOFF_FAULTS)/spef.log,FAIL .*ipr_TT.spef differs)
	@echo "handoff-check-fault: stand-alone constraints with one input budget cut by 50 ps"
	@$(PYTHON) scripts/handoff_fault.py alter-budget --cut 50 $(HANDOFF)/ipr_func_SS.sdc $(HANDOFF_FAULTS)/ipr_func_SS.sdc
	@$(HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_FAULTS)/ipr_func_SS.sdc \
	  HANDOFF_SLACKS=$(HANDOFF_FAULTS)/sdc_handoff_func_SS.tsv $(call pnr,$(HANDOFF_THREADS)) flow/handoff_sdc_check.tcl \
	  > $(HANDOFF_FAULTS)/sdc_session.log 2>&1 || { tail -5 $(HANDOFF_FAULTS)/sdc_session.log; exit 1; }
	@cp $(HANDOFF_WORK)/sdc_source_func_SS.tsv $(HANDOFF_FAULTS)/
	@$(PYTHON) scripts/handoff_sdc_check.py --work $(HANDOFF_FAULTS) --modes func --corners SS \
	  > $(HANDOFF_FAULTS)/sdc.log 2>&1; \
	  $(call handoff_refused,the constraints,$(HANDOFF_FAULTS)/sdc.log,FAIL .*func SS)
	@echo "handoff-check-fault: PASS, 7 of 7 bad copies refused"
