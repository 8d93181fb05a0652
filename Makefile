# Bega-BSE build

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place cts route final eco gds clock_report check_floorplan place_image final_image clean_layout \
  model-test signoff-function signoff-early cell-report signoff readme_image floorplan_image fixed-paths \
  eco-clock-report FORCE

SYNTH_NETLIST ?= build/synth/bega_bse.synth.v
FUNC_SDC := flow/constraints/bega_bse.func.sdc
LAYOUT_DIR := build/layout
PYTHON ?= python3

all: place

# Synthesis
ifeq ($(wildcard tools/synth.mk),)
synth:
	@echo "synth: tools/synth.mk is missing"; exit 1
else
include tools/synth.mk
endif

# Layout
include tools/layout.mk

LAYOUT_COMMON := flow/config.tcl flow/setup.tcl flow/scan.tcl $(FUNC_SDC) $(LAYOUT_TOOL_INPUTS)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_COMMON)
PLACE_INPUTS := $(LAYOUT_DIR)/2_floorplan.odb flow/place.tcl $(LAYOUT_COMMON)
CTS_INPUTS := $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_COMMON)
ROUTE_INPUTS := $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(LAYOUT_COMMON)
ECO_INPUTS := $(LAYOUT_DIR)/5_route.odb flow/eco.tcl $(LAYOUT_COMMON)
FINAL_INPUTS := $(LAYOUT_DIR)/5_eco.odb flow/final.tcl $(LAYOUT_COMMON)
GDS_INPUTS := $(LAYOUT_DIR)/6_final.def flow/scripts/merge_gds.py

# Rerun a stage only when the content of its inputs changes
# Each stamp holds the sums of a stage's inputs and is rewritten only when these differ, so dates do not count.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $*: inputs changed"; fi

INPUTS_2_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_3_place = $(PLACE_INPUTS)
INPUTS_4_cts = $(CTS_INPUTS)
INPUTS_5_route = $(ROUTE_INPUTS)
INPUTS_5_eco = $(ECO_INPUTS)
INPUTS_6_final = $(FINAL_INPUTS)
INPUTS_6_final_gds = $(GDS_INPUTS)

$(LAYOUT_DIR)/2_floorplan.inputs: $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/3_place.inputs: $(PLACE_INPUTS)
$(LAYOUT_DIR)/4_cts.inputs: $(CTS_INPUTS)
$(LAYOUT_DIR)/5_route.inputs: $(ROUTE_INPUTS)
$(LAYOUT_DIR)/5_eco.inputs: $(ECO_INPUTS)
$(LAYOUT_DIR)/6_final.inputs: $(FINAL_INPUTS)
$(LAYOUT_DIR)/6_final_gds.inputs: $(GDS_INPUTS)

$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(LAYOUT_DIR)/2_floorplan.inputs
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/3_place.inputs
	$(call run_layout,3_place,flow/place.tcl)

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def $(LAYOUT_DIR)/4_cts.v &: $(LAYOUT_DIR)/4_cts.inputs
	$(call run_layout,4_cts,flow/cts.tcl)

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def $(LAYOUT_DIR)/5_route.v &: $(LAYOUT_DIR)/5_route.inputs
	$(call run_layout,5_route,flow/route.tcl)

$(LAYOUT_DIR)/5_eco.odb $(LAYOUT_DIR)/5_eco.def $(LAYOUT_DIR)/5_eco.v &: $(LAYOUT_DIR)/5_eco.inputs
	$(call run_layout,5_eco,flow/eco.tcl)

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.spef &: $(LAYOUT_DIR)/6_final.inputs
	$(call run_layout,6_final,flow/final.tcl)

# Merge the cells' layouts into the routed design; the macros have none and stay empty cells
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_FLAVOURS := L R SL
# $(call merge_gds,FOLDER): merge the cell layouts into FOLDER/6_final.def and write FOLDER/6_final.gds
define merge_gds
	$(KLAYOUT_PYTHON) flow/scripts/merge_gds.py --def $(1)/6_final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach flavour,$(CELL_FLAVOURS),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty 'fakeram.*|fakeregfile.*' --out $(1)/6_final.gds > $(1)/6_final_gds.log 2>&1 \
	  || { tail -20 $(1)/6_final_gds.log; exit 1; }
	@grep '^GDS:' $(1)/6_final_gds.log
endef

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final_gds.inputs
	$(call merge_gds,$(LAYOUT_DIR))

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
	$(call run_clock_report,4_cts)
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_eco.odb
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds
	$(call run_clock_report,6_final)
gds: $(LAYOUT_DIR)/6_final.gds

# Clock insertion, skew and slew of a saved stage
CLOCK_STAGE ?= 6_final
clock_report:
	$(call run_clock_report,$(CLOCK_STAGE))

# Continuous integration
# The function checks, the flow through placement with its targets, the placed netlist's proof, the early sign-off
# and the function checks of the ECO of release 1.1.
SIGNOFF_CONFIG := signoff/bega_bse.toml
CI_JOBS ?= 8

ci: model-test signoff-function place check_floorplan equiv-place signoff-early eco-signoff-function

model-test:
	$(PYTHON) model/test_model.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out build/signoff/function

signoff-early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def -j $(CI_JOBS) --out build/signoff/early

# Scan shift and four-state simulations
include tools/checks.mk

# Hand-off views: LEF, Liberty at SS and FF, netlist, SDC, GDS and SPEF in build/views
include tools/views.mk

# Functional ECO of release 1.1 on the released layout
# The patches in eco/ apply to a copy of the sources under build/eco/src, so that the released RTL, bench and
# constraints stay as they are and make still rebuilds the released layout.
ECO_DIR := build/eco
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_VIEWS := $(ECO_DIR)/views
ECO_CONFIG := signoff/bega_bse_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
include tools/eco.mk

.PHONY: eco-sources eco-layout eco-views eco-signoff-function eco-signoff

$(ECO_DIR)/sources.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) design.json flow/scripts/eco_design.py $$(find rtl tb flow/constraints -type f | sort) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== eco sources: inputs changed"; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.inputs
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src/flow
	cp -r rtl tb $(ECO_DIR)/src/
	cp -r flow/constraints $(ECO_DIR)/src/flow/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/src < $$patch || exit 1; \
	done
	$(PYTHON) flow/scripts/eco_design.py --design design.json --tree $(ECO_DIR)/src --out $@

eco-sources: $(ECO_DIR)/design.json

# Synthesize the patched RTL whenever make looks at it; the synthesis stamp decides whether it runs
# The inner make names the ECO's netlist as its own SYNTH_NETLIST, whose rule synthesis supplies.
ifneq ($(SYNTH_NETLIST),$(ECO_SYNTH_NETLIST))
$(ECO_SYNTH_NETLIST): $(ECO_DIR)/design.json FORCE
	@$(MAKE) --no-print-directory eco-synth
endif

# Rerun an ECO stage only when the content of its inputs changes
$(ECO_LAYOUT)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== eco $*: inputs changed"; fi

ECO_COMMON := flow/config.tcl flow/setup.tcl flow/scan.tcl $(FUNC_SDC) $(ECO_TOOL_INPUTS)
INPUTS_eco_eco_target = $(ECO_SYNTH_NETLIST) $(ECO_CHAINS) flow/eco_netlist.tcl $(ECO_COMMON)
INPUTS_eco_5_eco = $(ECO_START) $(ECO_LAYOUT)/eco_target.v flow/functional_eco.tcl $(ECO_COMMON)
INPUTS_eco_6_final = $(ECO_LAYOUT)/5_eco.odb flow/final.tcl $(ECO_COMMON)
INPUTS_eco_6_final_gds = $(ECO_LAYOUT)/6_final.def flow/scripts/merge_gds.py

$(ECO_LAYOUT)/eco_target.inputs: $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/3_place.odb
$(ECO_LAYOUT)/5_eco.inputs: $(ECO_LAYOUT)/eco_target.v $(LAYOUT_DIR)/6_final.odb
$(ECO_LAYOUT)/6_final.inputs: $(ECO_LAYOUT)/5_eco.odb
$(ECO_LAYOUT)/6_final_gds.inputs: $(ECO_LAYOUT)/6_final.def

# Write the target netlist: the patched RTL's synthesis with the released scan chains
$(ECO_LAYOUT)/eco_target.v: $(ECO_LAYOUT)/eco_target.inputs
	$(call run_eco_layout,eco_target,flow/eco_netlist.tcl)

# Bring the change into the released layout, then check it and extract it as the release was
$(ECO_LAYOUT)/5_eco.odb $(ECO_LAYOUT)/5_eco.def $(ECO_LAYOUT)/5_eco.v &: $(ECO_LAYOUT)/5_eco.inputs
	$(call run_eco_layout,5_eco,flow/functional_eco.tcl)

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef &: \
  $(ECO_LAYOUT)/6_final.inputs
	$(call run_eco_layout,6_final,flow/final.tcl)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final_gds.inputs
	$(call merge_gds,$(ECO_LAYOUT))

eco-layout: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.gds

# Hand-off views of release 1.1
$(ECO_VIEWS)/views.inputs: $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.spef FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.spef flow/views.tcl flow/setup.tcl flow/config.tcl \
	  flow/scan.tcl $(FUNC_SDC) $(ECO_SHIFT_SDC) $(ECO_TOOL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== eco views: inputs changed"; fi

$(ECO_VIEWS)/bega_bse_ss.lib $(ECO_VIEWS)/bega_bse.lef $(ECO_VIEWS)/bega_bse.v &: $(ECO_VIEWS)/views.inputs
	$(call run_eco_views,slow,slow,$(FUNC_SDC),func)

$(ECO_VIEWS)/bega_bse_ff.lib: $(ECO_VIEWS)/views.inputs
	$(call run_eco_views,fast,fast,$(FUNC_SDC),func,VIEWS_LIBERTY_ONLY=1)

$(ECO_VIEWS)/bega_bse.func.sdc: $(ECO_VIEWS)/views.inputs
	$(call run_eco_views,func_sdc,slow,$(FUNC_SDC),func,VIEWS_SDC_ONLY=1)

$(ECO_VIEWS)/bega_bse.shift.sdc: $(ECO_VIEWS)/views.inputs
	$(call run_eco_views,shift_sdc,slow,$(ECO_SHIFT_SDC),shift,VIEWS_SDC_ONLY=1)

$(ECO_VIEWS)/bega_bse.gds: $(ECO_LAYOUT)/6_final.gds
	cp $< $@

$(ECO_VIEWS)/bega_bse.spef: $(ECO_LAYOUT)/6_final.spef
	cp $< $@

eco-views: $(addprefix $(ECO_VIEWS)/bega_bse,.lef _ss.lib _ff.lib .v .func.sdc .shift.sdc .gds .spef)
	@ls -l $^

# The ECO's function checks for continuous integration
eco-signoff-function: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/eco_function

# Cell count, SLVT share and utilization of saved layouts
CELL_REPORT_STAGES ?= 6_final
CELL_REPORT_DIR ?= $(LAYOUT_DIR)
cell-report:
	@status=0; \
	for stage in $(CELL_REPORT_STAGES); do \
	  $(PYTHON) flow/scripts/cell_report.py $(CELL_REPORT_DIR)/$$stage.def --config flow/config.tcl || status=1; \
	done; \
	exit $$status

# Clock insertion, skew and slew of the ECO's final layout
eco-clock-report:
	$(call run_eco_clock_report,6_final)

# Sign-off: every level from a clean checkout to GDS, the whole sign-off runs and the project's own checks
# The released design comes first, then its ECO. Each part runs even when an earlier one fails, and make fails
# if any did. SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
signoff: final views eco-layout eco-views
	@status=0; summary=""; start=$$(date +%s); \
	part() { name=$$1; shift; if "$$@"; then summary="$$summary|PASS $$name"; else status=1; summary="$$summary|FAIL $$name"; fi; }; \
	part "1.0 sign-off run" signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(CI_JOBS) --out build/signoff/bega_bse; \
	part "1.0 scan shift" $(MAKE) --no-print-directory scan-sim; \
	part "1.0 four-state reset" $(MAKE) --no-print-directory xprop-sim \
	  XPROP_NETLISTS="$(SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v"; \
	part "1.0 cell report" $(MAKE) --no-print-directory cell-report CELL_REPORT_STAGES=6_final; \
	part "1.0 clock report" $(MAKE) --no-print-directory clock_report CLOCK_STAGE=6_final; \
	part "1.0 fixed paths" $(MAKE) --no-print-directory fixed-paths; \
	part "1.1 sign-off run" signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(CI_JOBS) --out build/signoff/bega_bse_eco; \
	part "1.1 scan shift" $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v \
	  CHECKS_DIR=$(ECO_DIR)/checks; \
	part "1.1 four-state reset" $(MAKE) --no-print-directory xprop-sim DESIGN_JSON=$(ECO_DIR)/design.json \
	  XPROP_BENCH=$(ECO_DIR)/src/tb/xprop_tb.sv XPROP_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/6_final.v" \
	  CHECKS_DIR=$(ECO_DIR)/checks; \
	part "1.1 cell report" $(MAKE) --no-print-directory cell-report CELL_REPORT_DIR=$(ECO_LAYOUT); \
	part "1.1 clock report" $(MAKE) --no-print-directory eco-clock-report; \
	part "1.1 fixed paths" $(MAKE) --no-print-directory fixed-paths FIXED_DEF=$(ECO_LAYOUT)/6_final.def \
	  FIXED_SPEF=build/signoff/bega_bse_eco/parasitics/SS.spef FIXED_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	  FIXED_RESULTS=$(ECO_DIR)/checks/fixed_paths; \
	echo "Sign-off summary, $$(( $$(date +%s) - start )) s after the views:"; \
	echo "$$summary" | tr '|' '\n' | sed '/^$$/d; s/^/  /'; \
	exit $$status

# Fixed paths of the specification on the final layout, with the sign-off's parasitics
# No prerequisite: the SPEF comes from the sign-off run, and a layout remade here would not match it.
FIXED_DEF ?= $(LAYOUT_DIR)/6_final.def
FIXED_SPEF ?= build/signoff/bega_bse/parasitics/SS.spef
FIXED_RESULTS ?= build/checks/fixed_paths
FIXED_SHIFT_SDC ?= flow/constraints/bega_bse.shift.sdc

fixed-paths:
	@mkdir -p $(FIXED_RESULTS)
	@FIXED_DEF=$(abspath $(FIXED_DEF)) FIXED_SPEF=$(abspath $(FIXED_SPEF)) \
	FIXED_SDC_FUNC=$(abspath $(FUNC_SDC)) FIXED_SDC_SHIFT=$(abspath $(FIXED_SHIFT_SDC)) \
	FIXED_RESULTS=$(abspath $(FIXED_RESULTS)) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/fixed_paths.tcl > $(FIXED_RESULTS)/fixed_paths.log 2>&1; \
	status=$$?; \
	grep '^Fixed paths:' $(FIXED_RESULTS)/fixed_paths.log; \
	grep -q '^Fixed paths: PASS$$' $(FIXED_RESULTS)/fixed_paths.log || status=1; \
	if [ $$status -ne 0 ] && ! grep -q '^Fixed paths: FAIL' $(FIXED_RESULTS)/fixed_paths.log; then \
	  tail -5 $(FIXED_RESULTS)/fixed_paths.log; echo "Fixed paths: FAIL, openroad exited with $$status"; \
	fi; \
	exit $$status

# Floorplan and scan targets of the placed design
check_floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/2_floorplan.def
	$(PYTHON) flow/scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_floorplan.def \
	  --placed $(LAYOUT_DIR)/3_place.def --config flow/config.tcl

# Picture of the placement
place_image: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.def flow/image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/place_image.log 2>&1

# Picture of the final layout
final_image: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/6_final.def flow/image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/final_image.log 2>&1

# Picture of the routed layout for the README, committed with this rule as its generator
readme_image: $(LAYOUT_DIR)/6_final.def flow/readme_image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath doc/images/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/readme_image.tcl > $(LAYOUT_DIR)/readme_image.log 2>&1

# Floorplan picture for the README, committed with this rule as its generator
floorplan_image: $(LAYOUT_DIR)/6_final.def flow/scripts/floorplan_image.py
	$(KLAYOUT_PYTHON) flow/scripts/floorplan_image.py --def $< \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --out doc/images/floorplan.png > $(LAYOUT_DIR)/floorplan_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/floorplan_image.log; exit 1; }
	@grep '^Floorplan image:' $(LAYOUT_DIR)/floorplan_image.log

clean_layout:
	rm -rf $(LAYOUT_DIR)/[2-6]_* $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/final.png
