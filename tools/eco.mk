# ECO tool command lines

ECO_DIR ?= build/eco
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/synth/bega_bse.synth.v
ECO_START ?= build/layout/6_final.odb
ECO_CHAINS ?= build/layout/3_place.chains
ECO_SHIFT_SDC ?= $(ECO_DIR)/src/flow/constraints/bega_bse.shift.sdc
ECO_TOOL_INPUTS := tools/eco.mk tools/eco_hooks.tcl tools/layout_hooks.tcl
LAYOUT_TOOL ?= laypnr
LAYOUT_THREADS ?= 8

.PHONY: eco-synth

# Synthesize the patched RTL with the release's script
eco-synth: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth DESIGN_JSON=$(ECO_DIR)/design.json \
	  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

# $(call run_eco_layout,STAGE,SCRIPT): run one stage script of the ECO in the ECO's folder
define run_eco_layout
	@mkdir -p $(ECO_LAYOUT)
	@echo "== eco $(1): $(2)"
	@start=$$(date +%s); \
	LAYOUT_RESULTS=$(abspath $(ECO_LAYOUT)) \
	LAYOUT_SDC=$(abspath $(FUNC_SDC)) \
	LAYOUT_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
	ECO_TOOL_HOOKS=$(abspath tools/eco_hooks.tcl) \
	ECO_START=$(abspath $(ECO_START)) \
	ECO_SYNTH_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) \
	ECO_CHAINS=$(abspath $(ECO_CHAINS)) \
	ECO_TARGET_NETLIST=$(abspath $(ECO_LAYOUT)/eco_target.v) \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(ECO_LAYOUT)/$(1).log $(2) \
	  > $(ECO_LAYOUT)/$(1).out 2>&1; \
	status=$$?; \
	grep -E '^(ECO|Scan|Macro check|Supply check|Timing|Cells|Clock|Route|Antenna|DRC|Design area|Saved|Error)|ERROR' \
	  $(ECO_LAYOUT)/$(1).out; \
	if [ $$status -ne 0 ]; then tail -25 $(ECO_LAYOUT)/$(1).out; fi; \
	echo "== eco $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(ECO_LAYOUT)/$(1).log"; \
	exit $$status
endef

# $(call run_eco_clock_report,STAGE): check the ECO's clock tree in each mode, one corner a session
define run_eco_clock_report
	@status=0; \
	for mode in func shift; do \
	  sdc=$(abspath $(FUNC_SDC)); [ $$mode = shift ] && sdc=$(abspath $(ECO_SHIFT_SDC)); \
	  for corner in slow typical fast; do \
	    LAYOUT_RESULTS=$(abspath $(ECO_LAYOUT)) LAYOUT_SDC=$$sdc \
	    LAYOUT_CORNERS=$$corner CLOCK_MODE=$$mode \
	    CLOCK_LAYOUT=$(abspath $(ECO_LAYOUT)/$(1).odb) \
	    LAYOUT_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/scripts/clock_report.tcl \
	      > $(ECO_LAYOUT)/$(1)_clock_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^Clock:' $(ECO_LAYOUT)/$(1)_clock_$${mode}_$$corner.log \
	      || { tail -5 $(ECO_LAYOUT)/$(1)_clock_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status
endef

# $(call run_eco_views,SESSION,CORNER,SDC,MODE,SETTINGS): write some views of the ECO in a session of its own
define run_eco_views
	@mkdir -p $(ECO_VIEWS)/work
	@echo "== eco views: $(1), $(2) corner, $(4) mode"
	@start=$$(date +%s); \
	LAYOUT_RESULTS=$(abspath $(ECO_LAYOUT)) \
	LAYOUT_SDC=$(abspath $(3)) \
	LAYOUT_CORNERS=$(2) VIEWS_MODE=$(4) \
	VIEWS_DIR=$(abspath $(ECO_VIEWS)) $(5) \
	LAYOUT_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(ECO_VIEWS)/work/views_$(1).log flow/views.tcl \
	  > $(ECO_VIEWS)/work/views_$(1).out 2>&1; \
	status=$$?; \
	grep -E '^Views:|ERROR' $(ECO_VIEWS)/work/views_$(1).out; \
	if [ $$status -ne 0 ]; then tail -25 $(ECO_VIEWS)/work/views_$(1).out; fi; \
	echo "== eco views: $(1), exit $$status after $$(( $$(date +%s) - start )) s, log $(ECO_VIEWS)/work/views_$(1).log"; \
	exit $$status
endef
