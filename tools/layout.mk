# Layout tool command lines

LAYOUT_THREADS ?= 8
LAYOUT_TOOL ?= laypnr

# $(call run_layout,STAGE,SCRIPT): run one stage script, log it and time it
define run_layout
	@mkdir -p $(LAYOUT_DIR)
	@echo "== $(1): $(2)"
	@start=$$(date +%s); \
	LAYOUT_RESULTS=$(abspath $(LAYOUT_DIR)) \
	LAYOUT_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	LAYOUT_SDC=$(abspath $(FUNC_SDC)) \
	$(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	LAYOUT_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/$(1).log $(2) \
	  > $(LAYOUT_DIR)/$(1).out 2>&1; \
	status=$$?; \
	grep -E '^(Floorplan|Scan|Macro check|Supply check|Timing|Constraints|Cells|Clock|Route|Antenna|DRC|Design area|Saved|Error)|ERROR' \
	  $(LAYOUT_DIR)/$(1).out; \
	if [ $$status -ne 0 ]; then tail -25 $(LAYOUT_DIR)/$(1).out; fi; \
	echo "== $(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(LAYOUT_DIR)/$(1).log"; \
	exit $$status
endef

LAYOUT_TOOL_INPUTS := tools/layout.mk tools/layout_hooks.tcl
SHIFT_SDC ?= flow/constraints/bega_bse.shift.sdc

# $(call run_clock_report,STAGE): check the clock tree of one stage in each mode, one corner a session
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow typical fast
define run_clock_report
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    LAYOUT_RESULTS=$(abspath $(LAYOUT_DIR)) \
	    LAYOUT_SDC=$$(case $$mode in (func) echo $(abspath $(FUNC_SDC));; (*) echo $(abspath $(SHIFT_SDC));; esac) \
	    $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	    LAYOUT_CORNERS=$$corner CLOCK_MODE=$$mode \
	    CLOCK_LAYOUT=$(abspath $(LAYOUT_DIR)/$(1).odb) \
	    LAYOUT_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit flow/scripts/clock_report.tcl \
	      > $(LAYOUT_DIR)/$(1)_clock_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^Clock:' $(LAYOUT_DIR)/$(1)_clock_$${mode}_$$corner.log \
	      || { tail -5 $(LAYOUT_DIR)/$(1)_clock_$${mode}_$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status
endef
