# Tool commands of the flow

TOOLS_MK := 1

# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)

# place and route, driven by OpenROAD commands
PNR_TOOL ?= laypnr
PNR_THREADS ?= 4
PLACE_THREADS ?= 8
PNR_VERSION = $(shell $(PNR_TOOL) --version 2>&1 | head -1)
pnr = $(PNR_TOOL) -exit -no_splash -threads $(1)

# the router's own commands, which the layout stages call through procedures
PNR_HOOKS := tools/pnr_hooks.tcl

# warnings of the constraint reader for a name that matches nothing or an exception left empty
PNR_UNMATCHED := STA-03[56][0-9]|STA-04[67][0-9]|STA-3294

# four-state simulation, for the project's own checks
SIM_TOOL ?= poppy
SIM_VERSION = $(shell $(SIM_TOOL) --version 2>&1 | head -1)
sim_four_state = $(SIM_TOOL) sim -nospecify --threads 4 --build-threads 4 -f $(1) --top $(2)

# equivalence
EQUIV_TOOL ?= eqcheck
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)
EQUIV_WALL_SECONDS ?= 1800

# slow-corner Liberty of the three thresholds, SRAM views last
TOOL_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TOOL_LIBS = $(foreach vt,L R SL,$(filter-out %250407.lib.gz,$(wildcard \
  $(TOOL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_*.lib.gz \
  $(TOOL_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_*.lib.gz \
  $(TOOL_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_*.lib.gz \
  $(TOOL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_*.lib.gz \
  $(TOOL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib))) \
  $(TOOL_LIB_DIR)/fakeram_256x128.lib $(TOOL_LIB_DIR)/fakeram7_128x64.lib

# synthesis of the RTL into $(FLOW_BUILD)/synth.v, with stages for the equivalence checker
define run_synthesis
	@mkdir -p $(FLOW_BUILD)/logs
	@echo "flow: synthesis"
	@rm -rf $(FLOW_BUILD)/synth_stages
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT_DIR=$(FLOW_BUILD) LANES=$(LANES) SYNTH_SDC=$(FLOW_FUNC_SDC) \
	  SYNTH_RTL="$(FLOW_RTL)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt
	@grep -h "FLOW-040" $(FLOW_BUILD)/logs/synth.log || true
endef

# proof of $(1) against the RTL, with scan held off and the scan outputs taken off both sides
# The checker refuses links and inputs in its own folder, so it runs in the real build folder
# with its inputs one level down. Where the reference holds an x (a read past the end of a
# word, say), an x may stand for any value, since the netlist is free to choose one there.
define run_equivalence
	@echo "flow: equivalence of $(1)"
	@rm -rf $(FLOW_BUILD)/equiv
	@mkdir -p $(FLOW_BUILD)/equiv/golden $(FLOW_BUILD)/equiv/revised $(FLOW_BUILD)/logs
	@$(SYNTH_TOOL) ref --top ipr $(addprefix --lib ,$(TOOL_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  --findings $(FLOW_BUILD)/equiv/golden/findings.txt -o $(FLOW_BUILD)/equiv/golden/ref.v $(FLOW_RTL) \
	  > $(FLOW_BUILD)/logs/equiv_ref.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/equiv_ref.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\);/);/; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' $(1) \
	  > $(FLOW_BUILD)/equiv/revised/netlist.v
	@cp -r $(FLOW_BUILD)/synth_stages $(FLOW_BUILD)/equiv/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(FLOW_BUILD)/equiv/golden/findings.txt; then \
	  golden_x=dont_care; grep -E '^(x|undriven|full_case|parallel_case) ' $(FLOW_BUILD)/equiv/golden/findings.txt; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['golden/ref.v', 'golden/ref.v.boxes']"; \
	  echo "  - ['revised/netlist.v', 'golden/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ipr'"; \
	  echo "verilog_design2_top: 'ipr'"; \
	  echo "liberty_files: [$(subst $(tools_space),$(tools_comma) ,$(strip $(foreach lib,$(TOOL_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_prs']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(PNR_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(FLOW_BUILD)/equiv/job.yaml
	@start=$$(date +%s); \
	cd $$(realpath $(FLOW_BUILD)/equiv) && $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1; \
	status=$$?; tail -2 run.txt; \
	echo "equiv $$(( $$(date +%s) - start )) s" >> $(abspath $(FLOW_BUILD))/logs/times.txt; \
	exit $$status
endef

tools_comma := ,
tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
