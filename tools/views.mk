# Hand-off view command lines

.PHONY: views
.DELETE_ON_ERROR:

LAYOUT_DIR ?= build/layout
FUNC_SDC ?= flow/constraints/bega_bse.func.sdc
LAYOUT_THREADS ?= 8
LAYOUT_TOOL ?= laypnr
VIEWS_DIR ?= build/views
SHIFT_SDC ?= flow/constraints/bega_bse.shift.sdc
VIEW_NAME ?= bega_bse
SETTINGS_FILES ?= flow/config.tcl
VIEWS_INPUTS := $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.spef flow/views.tcl flow/setup.tcl $(SETTINGS_FILES) \
  flow/scan.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/views.mk tools/layout_hooks.tcl

# $(call run_views,SESSION,CORNER,MODE,SETTINGS): write some views of one corner and mode in a session of its own
define run_views
	@mkdir -p $(VIEWS_DIR)/work
	@echo "== views: $(1), $(2) corner, $(3) mode"
	@start=$$(date +%s); \
	LAYOUT_RESULTS=$(abspath $(LAYOUT_DIR)) \
	LAYOUT_SDC=$(abspath $(if $(filter func,$(3)),$(FUNC_SDC),$(SHIFT_SDC))) \
	$(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	LAYOUT_CORNERS=$(2) VIEWS_MODE=$(3) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(4) \
	LAYOUT_TOOL_HOOKS=$(abspath tools/layout_hooks.tcl) \
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(VIEWS_DIR)/work/views_$(1).log flow/views.tcl \
	  > $(VIEWS_DIR)/work/views_$(1).out 2>&1; \
	status=$$?; \
	grep -E '^Views:|ERROR' $(VIEWS_DIR)/work/views_$(1).out; \
	if [ $$status -ne 0 ]; then tail -25 $(VIEWS_DIR)/work/views_$(1).out; fi; \
	echo "== views: $(1), exit $$status after $$(( $$(date +%s) - start )) s, log $(VIEWS_DIR)/work/views_$(1).log"; \
	exit $$status
endef

# Rerun the views when the content of an input changes, not its date
$(VIEWS_DIR)/views.inputs: $(VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== views: inputs changed"; fi

# The slow session also writes the views that do not depend on the corner
$(VIEWS_DIR)/$(VIEW_NAME)_ss.lib $(VIEWS_DIR)/bega_bse.lef $(VIEWS_DIR)/bega_bse.v &: $(VIEWS_DIR)/views.inputs
	$(call run_views,slow,slow,func)

$(VIEWS_DIR)/$(VIEW_NAME)_ff.lib: $(VIEWS_DIR)/views.inputs
	$(call run_views,fast,fast,func,VIEWS_LIBERTY_ONLY=1)

$(VIEWS_DIR)/bega_bse.%.sdc: $(VIEWS_DIR)/views.inputs
	$(call run_views,$*_sdc,slow,$*,VIEWS_SDC_ONLY=1)

$(VIEWS_DIR)/bega_bse.gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/bega_bse.spef: $(LAYOUT_DIR)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

FORCE:

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_NAME)_ss.lib $(VIEW_NAME)_ff.lib $(addprefix bega_bse,.lef .v .func.sdc .shift.sdc .gds .spef))
	@ls -l $^
