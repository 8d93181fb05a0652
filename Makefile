# Bega-BSE build

.DELETE_ON_ERROR:

.PHONY: all ci macro-accesses ci-chain-main ci-chain-fast ci-chain-256x128 ci-level signoff-level layout-checksum build-checksums design-inputs power-sources hold-breakdown-cts congestion-map trial-paths synth floorplan place cts route recover final eco gds clock_report check_floorplan place_image final_image clean_layout \
  model-test signoff-function signoff-early cell-report signoff readme_image floorplan_image fixed-paths \
  delay-cells delay_cell_image cell-power hold-breakdown endpoint-classes slvt-hops FORCE

# Levels
# bega_bse is the 1.0 GHz grade of release 1.2; bega_bse_fast lays out the same RTL at 1.1 GHz behind the same LEF;
# bega_bse_wide lays it out at 1.0 GHz in the die of bega_bse turned, with its own LEF; bega_bse_256x128 holds the
# filtered power in two 256 x 128 macros, behind the LEF of bega_bse.
LEVELS := bega_bse bega_bse_fast bega_bse_wide bega_bse_256x128
RELEASED_LEVELS := bega_bse bega_bse_fast bega_bse_wide bega_bse_256x128
LEVEL ?= bega_bse
ifeq ($(LEVEL),bega_bse)
BUILD_DIR := build
DESIGN_JSON := design.json
FUNC_SDC := flow/constraints/bega_bse.func.sdc
LEVEL_SETTINGS :=
else ifeq ($(LEVEL),bega_bse_fast)
BUILD_DIR := build/fast
DESIGN_JSON := designs/bega_bse_fast.json
FUNC_SDC := flow/constraints/bega_bse_fast.func.sdc
LEVEL_SETTINGS := flow/config_fast.tcl
else ifeq ($(LEVEL),bega_bse_wide)
BUILD_DIR := build/wide
FUNC_SDC := flow/constraints/bega_bse.func.sdc
LEVEL_SETTINGS := flow/config_wide.tcl
# While the level's design file equals design.json (no define, the same sources, constraints and bench), it takes
# bega_bse's synthesized netlist and bench results; any difference gives it its own. make design-inputs shows which.
LEVEL_DESIGN_JSON := designs/bega_bse_wide.json
ifeq ($(shell python3 flow/scripts/same_design.py design.json $(LEVEL_DESIGN_JSON) > /dev/null 2>&1 && echo same),same)
DESIGN_JSON := design.json
SYNTH_BUILD := build
EQUIV_PLACE_DIR := $(BUILD_DIR)/equiv_place
else
DESIGN_JSON := $(LEVEL_DESIGN_JSON)
endif
else ifeq ($(LEVEL),bega_bse_256x128)
BUILD_DIR := build/256x128
DESIGN_JSON := designs/bega_bse_256x128.json
FUNC_SDC := flow/constraints/bega_bse.func.sdc
LEVEL_SETTINGS := flow/config_256x128.tcl
else
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
SHIFT_SDC := flow/constraints/bega_bse.shift.sdc
VIEW_NAME := $(LEVEL)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_DIR := build/signoff/$(LEVEL)
LEVEL_DESIGN_JSON ?= $(DESIGN_JSON)
SYNTH_BUILD ?= $(BUILD_DIR)
SYNTH_DIR := $(SYNTH_BUILD)/synth
SYNTH_SDC := $(FUNC_SDC)
SYNTH_NETLIST := $(SYNTH_DIR)/bega_bse.synth.v
LAYOUT_DIR := $(BUILD_DIR)/layout
PLACE_NETLIST := $(LAYOUT_DIR)/3_place.v
VIEWS_DIR := $(BUILD_DIR)/views
CHECKS_DIR := $(BUILD_DIR)/checks
REPORTS_DIR := $(BUILD_DIR)/reports
SETTINGS_FILES := flow/config.tcl $(LEVEL_SETTINGS)
MACRO_MASTERS := fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
ifeq ($(LEVEL),bega_bse_256x128)
MACRO_MASTERS := fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
endif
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

LAYOUT_COMMON := $(SETTINGS_FILES) flow/setup.tcl flow/scan.tcl $(FUNC_SDC) $(LAYOUT_TOOL_INPUTS)
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/pdn.tcl views/bega_bse.lef $(LAYOUT_COMMON)
PLACE_INPUTS := $(LAYOUT_DIR)/2_floorplan.odb flow/place.tcl $(LAYOUT_COMMON)
CTS_INPUTS := $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_COMMON)
ROUTE_INPUTS := $(LAYOUT_DIR)/4_cts.odb flow/route.tcl $(LAYOUT_COMMON)
RECOVER_INPUTS := $(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.spef flow/recover.tcl $(LAYOUT_COMMON)
ECO_INPUTS := $(LAYOUT_DIR)/5_recover.odb flow/eco.tcl $(LAYOUT_COMMON)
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
INPUTS_5_recover = $(RECOVER_INPUTS)
INPUTS_5_eco = $(ECO_INPUTS)
INPUTS_6_final = $(FINAL_INPUTS)
INPUTS_6_final_gds = $(GDS_INPUTS)

$(LAYOUT_DIR)/2_floorplan.inputs: $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/3_place.inputs: $(PLACE_INPUTS)
$(LAYOUT_DIR)/4_cts.inputs: $(CTS_INPUTS)
$(LAYOUT_DIR)/5_route.inputs: $(ROUTE_INPUTS)
$(LAYOUT_DIR)/5_recover.inputs: $(RECOVER_INPUTS)
$(LAYOUT_DIR)/5_eco.inputs: $(ECO_INPUTS)
$(LAYOUT_DIR)/6_final.inputs: $(FINAL_INPUTS)
$(LAYOUT_DIR)/6_final_gds.inputs: $(GDS_INPUTS)

$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(LAYOUT_DIR)/2_floorplan.inputs
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/3_place.inputs
	$(call run_layout,3_place,flow/place.tcl)

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def $(LAYOUT_DIR)/4_cts.v $(LAYOUT_DIR)/4_cts.chains &: $(LAYOUT_DIR)/4_cts.inputs
	$(call run_layout,4_cts,flow/cts.tcl)

$(LAYOUT_DIR)/5_route.odb $(LAYOUT_DIR)/5_route.def $(LAYOUT_DIR)/5_route.v $(LAYOUT_DIR)/5_route.spef &: \
  $(LAYOUT_DIR)/5_route.inputs
	$(call run_layout,5_route,flow/route.tcl)

$(LAYOUT_DIR)/5_recover.odb $(LAYOUT_DIR)/5_recover.def $(LAYOUT_DIR)/5_recover.v &: $(LAYOUT_DIR)/5_recover.inputs
	$(call run_layout,5_recover,flow/recover.tcl)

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
	  $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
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
recover: $(LAYOUT_DIR)/5_recover.odb
eco: $(LAYOUT_DIR)/5_eco.odb
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds
	$(call run_clock_report,6_final)
gds: $(LAYOUT_DIR)/6_final.gds

# Clock insertion, skew and slew of a saved stage
CLOCK_STAGE ?= 6_final
clock_report:
	$(call run_clock_report,$(CLOCK_STAGE))

# Continuous integration
# The model, then for each level the function checks, the flow through placement with its targets, the placed
# netlist's proof and the early sign-off. bega_bse and the derivative, whose define changes the RTL, run the
# mutants and coverage; the fast level shares bega_bse's RTL, and the wide level also its netlist and bench results
# while its design file is the same design. The released levels' synthesized netlists and placed DEFs are compared
# with the checksums of their releases, and the derivative's synthesized netlist runs the macro-access bench. Three chains run side by side, each check at CI_JOBS jobs: bega_bse and then
# the wide level, which takes its netlist, beside the fast level and the derivative.
CI_JOBS ?= 8
ifneq ($(filter $(LEVEL),bega_bse bega_bse_256x128),)
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
else ifeq ($(DESIGN_JSON)-$(LEVEL),design.json-bega_bse_wide)
FUNCTION_CHECKS ?= lock,design
else
FUNCTION_CHECKS ?= lock,design,bench
endif
ifneq ($(filter $(LEVEL),$(RELEASED_LEVELS)),)
CI_CHECKSUMS := build-checksums
endif
ifeq ($(LEVEL),bega_bse_256x128)
CI_PAIR := pair-sim
endif

CI_CHAIN_JOBS ?= 4

ci: model-test
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-chain-main ci-chain-fast ci-chain-256x128; status=$$?; \
	echo "ci: three chains, exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

ci-chain-main:
	$(MAKE) --no-print-directory ci-level LEVEL=bega_bse CI_JOBS=$(CI_CHAIN_JOBS)
	$(MAKE) --no-print-directory ci-level LEVEL=bega_bse_wide CI_JOBS=$(CI_CHAIN_JOBS)

ci-chain-fast:
	$(MAKE) --no-print-directory ci-level LEVEL=bega_bse_fast CI_JOBS=$(CI_CHAIN_JOBS)

ci-chain-256x128:
	$(MAKE) --no-print-directory ci-level LEVEL=bega_bse_256x128 CI_JOBS=$(CI_CHAIN_JOBS)

ci-level: design-inputs signoff-function place $(CI_CHECKSUMS) $(CI_PAIR) check_floorplan power-sources equiv-place \
  signoff-early

# Which design file and netlist the level uses
# A level whose design file equals design.json takes bega_bse's netlist, and its sign-off configuration must name it.
design-inputs:
	@if [ "$(LEVEL_DESIGN_JSON)" = "design.json" ]; then \
	  echo "Design inputs: $(LEVEL) is built from design.json"; \
	else \
	  python3 flow/scripts/same_design.py design.json $(LEVEL_DESIGN_JSON); test $$? -le 1 || exit 1; \
	  echo "Design inputs: $(LEVEL) synthesizes $(DESIGN_JSON) into $(SYNTH_NETLIST)"; \
	fi
	@grep -q '^synth = "$(SYNTH_NETLIST)"$$' $(SIGNOFF_CONFIG) \
	  || { echo "Design inputs: FAIL, $(SIGNOFF_CONFIG) does not name $(SYNTH_NETLIST) as its netlist"; exit 1; }

# The model's self-test, the long cases that the model writes with its shortcut regenerated, and the derivative's
# macro-access data regenerated from the committed cases
PAIR_DATA_CASES := reset_beats table_blocks
PAIR_DATA_FILES := macro_accesses.hex filtered_power.hex
SHORTCUT_CASES := long_saturation
CASE_FILES := stimulus.hex expected.hex count.hex

model-test:
	$(PYTHON) model/test_model.py
	@rm -rf build/model/cases; mkdir -p build/model/cases
	$(PYTHON) model/generate_cases.py --output build/model/cases $(SHORTCUT_CASES)
	@for case in $(SHORTCUT_CASES); do for file in $(CASE_FILES); do \
	  cmp -s tests/cases/$$case/$$file build/model/cases/$$case/$$file \
	    || { echo "Model test: FAIL, tests/cases/$$case/$$file differs from what the generator writes"; exit 1; }; \
	done; done; echo "Model test: each of $(SHORTCUT_CASES) regenerates equal"
	@rm -rf build/model/pair_data; mkdir -p build/model/pair_data
	@cp -r $(addprefix tests/cases/,$(PAIR_DATA_CASES)) build/model/pair_data/
	$(PYTHON) model/generate_pair_access.py --cases build/model/pair_data $(PAIR_DATA_CASES)
	@for case in $(PAIR_DATA_CASES); do for file in $(PAIR_DATA_FILES); do \
	  cmp -s tests/cases/$$case/$$file build/model/pair_data/$$case/$$file \
	    || { echo "Model test: FAIL, tests/cases/$$case/$$file differs from what the generator writes"; exit 1; }; \
	done; done; echo "Model test: the macro-access data of $(PAIR_DATA_CASES) regenerate equal"

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out build/signoff/$(LEVEL)_function

signoff-early: $(LAYOUT_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def -j $(CI_JOBS) --out build/signoff/$(LEVEL)_early

# Scan shift, four-state and macro-access simulations
include tools/checks.mk

# The macro-access bench waits for the netlists that it runs, also inside a parallel CI chain
pair-sim: $(PAIR_NETLISTS)

# Hand-off views: LEF, Liberty at SS and FF, netlist, SDC, GDS and SPEF in the level's views folder
include tools/views.mk

# Hand mutants of the derivative's pair logic, outside CI
include tools/mutants.mk

# The long saturation case on the RTL of bega_bse (which the fast and wide levels share) and of the derivative,
# and its mutant, outside CI; make signoff runs long-sim for both
LONG_LEVELS := bega_bse bega_bse_256x128
.PHONY: long-runs
long-runs:
	@status=0; \
	for level in $(LONG_LEVELS); do \
	  $(MAKE) --no-print-directory long-sim LEVEL=$$level || status=1; \
	  $(MAKE) --no-print-directory long-mutant LEVEL=$$level || status=1; \
	done; \
	echo "long-runs: $$([ $$status -eq 0 ] && echo PASS || echo FAIL) on $(LONG_LEVELS)"; exit $$status

# Cell count, SLVT share and utilization of saved layouts
CELL_REPORT_STAGES ?= 6_final
CELL_REPORT_DIR ?= $(LAYOUT_DIR)
cell-report:
	@status=0; \
	for stage in $(CELL_REPORT_STAGES); do \
	  $(PYTHON) flow/scripts/cell_report.py $(CELL_REPORT_DIR)/$$stage.def $(addprefix --config ,$(SETTINGS_FILES)) \
	    || status=1; \
	done; \
	exit $$status

# Sign-off: every level from a clean checkout to GDS, the whole sign-off run and the project's own checks
# The levels run one after the other. Each part runs even when an earlier one fails, and make fails if any did.
# SIGNOFF_FLAGS=--release runs the release bars.
# A level listed in OPEN_LEVELS has a target left open: it is judged without --release, with its pending list.
SIGNOFF_FLAGS ?=
OPEN_LEVELS ?=
LEVEL_SIGNOFF_FLAGS := $(if $(filter $(LEVEL),$(OPEN_LEVELS)),$(filter-out --release,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))
ifeq ($(LEVEL),bega_bse)
LEVEL_PARTS := cell-power layout-checksum long-sim
else ifeq ($(LEVEL),bega_bse_fast)
LEVEL_PARTS := cell-power slvt-hops layout-checksum
else ifeq ($(LEVEL),bega_bse_256x128)
LEVEL_PARTS := cell-power layout-checksum macro-accesses long-sim
else
LEVEL_PARTS := cell-power layout-checksum
endif

signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== sign-off of $$level"; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

signoff-level: final views
	@status=0; summary=""; start=$$(date +%s); \
	part() { name=$$1; shift; if "$$@"; then summary="$$summary|PASS $$name"; else status=1; summary="$$summary|FAIL $$name"; fi; }; \
	part "sign-off run" signoff run $(SIGNOFF_CONFIG) $(LEVEL_SIGNOFF_FLAGS) -j $(CI_JOBS) --out $(SIGNOFF_DIR); \
	part "scan shift" $(MAKE) --no-print-directory scan-sim LEVEL=$(LEVEL); \
	part "four-state reset" $(MAKE) --no-print-directory xprop-sim LEVEL=$(LEVEL) \
	  XPROP_NETLISTS="$(SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v"; \
	part "cell report" $(MAKE) --no-print-directory cell-report LEVEL=$(LEVEL) CELL_REPORT_STAGES=6_final; \
	part "clock report" $(MAKE) --no-print-directory clock_report LEVEL=$(LEVEL) CLOCK_STAGE=6_final; \
	part "fixed paths" $(MAKE) --no-print-directory fixed-paths LEVEL=$(LEVEL); \
	part "delay cells" $(MAKE) --no-print-directory delay-cells LEVEL=$(LEVEL); \
	for target in $(LEVEL_PARTS); do \
	  part "$$target" $(MAKE) --no-print-directory $$target LEVEL=$(LEVEL); \
	done; \
	echo "Sign-off summary of $(LEVEL), $$(( $$(date +%s) - start )) s after the views:"; \
	echo "$$summary" | tr '|' '\n' | sed '/^$$/d; s/^/  /'; \
	exit $$status

# The derivative's macro-access bench on the RTL, the synthesized and the routed netlist
macro-accesses:
	$(MAKE) --no-print-directory pair-sim LEVEL=$(LEVEL) PAIR_NETLISTS="$(SYNTH_NETLIST) $(LAYOUT_DIR)/6_final.v"

# A released level's final layout against the checksum of its release (the derivative's release 1.5 layout is
# that of its --record run of 4f8139e, which the release run of 54561c5 showed)
# A landing that changes that layout on purpose renews the checksum with the views and the record.
LAYOUT_CHECKSUM ?= views/$(LEVEL).def.sha256
CHECKSUM_DEF ?= $(LAYOUT_DIR)/6_final.def

layout-checksum:
	@test -f $(CHECKSUM_DEF) || { echo "Layout checksum: FAIL, $(CHECKSUM_DEF) is missing"; exit 1; }
	@expected=$$(cut -d' ' -f1 $(LAYOUT_CHECKSUM)); actual=$$(sha256sum < $(CHECKSUM_DEF) | cut -d' ' -f1); \
	if [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]; then \
	  echo "Layout checksum: PASS, $(CHECKSUM_DEF) is the released layout ($$(echo $$actual | cut -c1-16))"; \
	else \
	  echo "Layout checksum: FAIL, $(CHECKSUM_DEF) has sha256 $$actual, the released layout $$expected"; exit 1; \
	fi

# A released level's synthesized netlist and placed DEF against the checksums of its release
# Each line of the file holds a sha256, a path from the project's root and where the figure comes from.
BUILD_CHECKSUMS ?= views/$(LEVEL).build.sha256

build-checksums: $(SYNTH_NETLIST) $(LAYOUT_DIR)/3_place.def
	@test -s $(BUILD_CHECKSUMS) || { echo "Build checksums: FAIL, $(BUILD_CHECKSUMS) is missing"; exit 1; }
	@status=0; count=0; \
	while read -r expected path origin; do \
	  count=$$((count + 1)); \
	  case " $(SYNTH_NETLIST) $(LAYOUT_DIR)/3_place.def " in \
	    (*" $$path "*) ;; \
	    (*) echo "Build checksums: FAIL, $$path is neither $(SYNTH_NETLIST) nor $(LAYOUT_DIR)/3_place.def"; status=1; continue;; \
	  esac; \
	  if [ ! -f "$$path" ]; then \
	    echo "Build checksums: FAIL, $$path is missing"; status=1; continue; \
	  fi; \
	  actual=$$(sha256sum < "$$path" | cut -d' ' -f1); \
	  if [ "$$expected" = "$$actual" ]; then \
	    echo "Build checksums: PASS, $$path is that of $$origin ($$(echo $$actual | cut -c1-16))"; \
	  else \
	    echo "Build checksums: FAIL, $$path has sha256 $$actual, $$origin had $$expected"; status=1; \
	  fi; \
	done < $(BUILD_CHECKSUMS); \
	test $$count -eq 2 || { echo "Build checksums: FAIL, $(BUILD_CHECKSUMS) holds $$count lines, not 2"; status=1; }; \
	exit $$status

# Fixed paths of the specification on the final layout, with the sign-off's parasitics
# No prerequisite: the SPEF comes from the sign-off run, and a layout remade here would not match it.
FIXED_DEF ?= $(LAYOUT_DIR)/6_final.def
FIXED_SPEF ?= $(SIGNOFF_DIR)/parasitics/SS.spef
FIXED_RESULTS ?= $(CHECKS_DIR)/fixed_paths
FIXED_SHIFT_SDC ?= $(SHIFT_SDC)

fixed-paths:
	@mkdir -p $(FIXED_RESULTS)
	@FIXED_DEF=$(abspath $(FIXED_DEF)) FIXED_SPEF=$(abspath $(FIXED_SPEF)) \
	FIXED_SDC_FUNC=$(abspath $(FUNC_SDC)) FIXED_SDC_SHIFT=$(abspath $(FIXED_SHIFT_SDC)) \
	FIXED_RESULTS=$(abspath $(FIXED_RESULTS)) $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/fixed_paths.tcl > $(FIXED_RESULTS)/fixed_paths.log 2>&1; \
	status=$$?; \
	grep '^Fixed paths:' $(FIXED_RESULTS)/fixed_paths.log; \
	grep -q '^Fixed paths: PASS$$' $(FIXED_RESULTS)/fixed_paths.log || status=1; \
	if [ $$status -ne 0 ] && ! grep -q '^Fixed paths: FAIL' $(FIXED_RESULTS)/fixed_paths.log; then \
	  tail -5 $(FIXED_RESULTS)/fixed_paths.log; echo "Fixed paths: FAIL, openroad exited with $$status"; \
	fi; \
	exit $$status

# Release 1.2 targets that the sign-off does not measure
# Delay cells by the check that they serve, held to the release's target, and their picture
DELAY_CELL_MAX ?= 2000
DELAY_DEF ?= $(LAYOUT_DIR)/6_final.def
REPORT_LEFS := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)

delay-cells:
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) flow/scripts/delay_cells.py --def $(DELAY_DEF) --lef $(REPORT_LEFS) --max $(DELAY_CELL_MAX) \
	  --out $(REPORTS_DIR)/delay_cells.tsv

delay_cell_image:
	$(KLAYOUT_PYTHON) flow/scripts/delay_cell_image.py --def $(DELAY_DEF) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(REPORT_LEFS) --out $(DELAY_IMAGE)

# The cells' power on the workload at the typical corner, by group and kind, from the sign-off run's power report
# The 1.0 GHz target is the first 1.2 layout's 16.959 mW less the cuts that its report names
# (runs/2026-12-24-baseline-1.2.rst). Both derivatives keep it, because their chips budget the same power per
# instance. The 1.1 GHz grade's power has no limit and is only reported.
ifneq ($(filter $(LEVEL),bega_bse bega_bse_wide bega_bse_256x128),)
CELL_POWER_TARGET ?= 12.97
endif
POWER_INSTANCES ?= $(SIGNOFF_DIR)/power/instances.tsv

cell-power:
	@mkdir -p $(REPORTS_DIR)
	$(PYTHON) flow/scripts/power_groups.py --instances $(POWER_INSTANCES) --def $(DELAY_DEF) --limits signoff/$(LEVEL).limits.toml \
	  $(if $(CELL_POWER_TARGET),--target-mw $(CELL_POWER_TARGET)) --out $(REPORTS_DIR)/power_groups.tsv

# Hold at the macro inputs at the fast corner, term by term, on the sign-off run's parasitics
HOLD_SIGNOFF ?= $(SIGNOFF_DIR)

hold-breakdown:
	@mkdir -p $(REPORTS_DIR)/hold
	HOLD_DEF=$(abspath $(DELAY_DEF)) HOLD_SPEF_FF=$(abspath $(HOLD_SIGNOFF)/parasitics/FF.spef) \
	HOLD_SPEF_SS=$(abspath $(HOLD_SIGNOFF)/parasitics/SS.spef) HOLD_SDC=$(abspath $(FUNC_SDC)) \
	HOLD_RESULTS=$(abspath $(REPORTS_DIR)/hold) $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/hold_breakdown.tcl > $(REPORTS_DIR)/hold/hold_breakdown.log 2>&1 \
	  || { tail -5 $(REPORTS_DIR)/hold/hold_breakdown.log; exit 1; }
	@tail -1 $(REPORTS_DIR)/hold/hold_breakdown.log

# The same breakdown at the clock-tree stage, on the tree as built before any repair, with estimated parasitics
# The clock terms exist only once the tree is built, and hold is repaired at the routing stage.
HOLD_CTS_DEF ?= $(LAYOUT_DIR)/4_cts_tree.def

hold-breakdown-cts:
	@mkdir -p $(REPORTS_DIR)/hold_cts
	HOLD_PARASITICS=placement HOLD_DEF=$(abspath $(HOLD_CTS_DEF)) HOLD_SDC=$(abspath $(FUNC_SDC)) \
	HOLD_RESULTS=$(abspath $(REPORTS_DIR)/hold_cts) $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/hold_breakdown.tcl > $(REPORTS_DIR)/hold_cts/hold_breakdown.log 2>&1 \
	  || { tail -5 $(REPORTS_DIR)/hold_cts/hold_breakdown.log; exit 1; }
	@tail -1 $(REPORTS_DIR)/hold_cts/hold_breakdown.log

# Hold at the scan hops and macro inputs that SLVT flops launch, at the fast corner on the sign-off's parasitics
HOPS_RESULTS ?= $(REPORTS_DIR)/slvt_hops

slvt-hops:
	@mkdir -p $(HOPS_RESULTS)
	@HOPS_DEF=$(abspath $(DELAY_DEF)) HOPS_SPEF=$(abspath $(SIGNOFF_DIR)/parasitics/FF.spef) \
	HOPS_RESULTS=$(abspath $(HOPS_RESULTS)) $(if $(HOPS_MARGIN),HOPS_MARGIN=$(HOPS_MARGIN)) \
	LAYOUT_SDC=$(abspath $(FUNC_SDC)) $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/slvt_hops.tcl > $(HOPS_RESULTS)/slvt_hops.log 2>&1; \
	status=$$?; grep '^SLVT hops' $(HOPS_RESULTS)/slvt_hops.log; \
	grep -q '^SLVT hops: PASS' $(HOPS_RESULTS)/slvt_hops.log || status=1; \
	exit $$status

# Setup or hold endpoints of a saved stage by unit and cause, with a histogram of the slack
CLASS_STAGE ?= 4_cts
CLASS_DEF ?= $(LAYOUT_DIR)/$(CLASS_STAGE).def
CLASS_CHECK ?= setup
CLASS_WINDOW ?= 100
CLASS_RESULTS ?= $(REPORTS_DIR)/classes_$(CLASS_STAGE)

endpoint-classes:
	@mkdir -p $(CLASS_RESULTS)
	@CLASS_LAYOUT=$(abspath $(CLASS_DEF)) CLASS_RESULTS=$(abspath $(CLASS_RESULTS)) CLASS_CHECK=$(CLASS_CHECK) \
	CLASS_WINDOW=$(CLASS_WINDOW) $(if $(CLASS_SPEF),CLASS_SPEF=$(abspath $(CLASS_SPEF))) \
	LAYOUT_SDC=$(abspath $(FUNC_SDC)) $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/endpoint_classes.tcl \
	  > $(CLASS_RESULTS)/endpoint_classes_$(CLASS_CHECK).log 2>&1; status=$$?; \
	grep '^Endpoint classes' $(CLASS_RESULTS)/endpoint_classes_$(CLASS_CHECK).log; \
	grep -q '^Endpoint classes: PASS' $(CLASS_RESULTS)/endpoint_classes_$(CLASS_CHECK).log || status=1; \
	exit $$status

# Floorplan and scan targets of the placed design
check_floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/2_floorplan.def
	$(PYTHON) flow/scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_floorplan.def \
	  --placed $(LAYOUT_DIR)/3_place.def $(addprefix --config ,$(SETTINGS_FILES))

# The sign-off configuration's IR-drop sources against the M9 straps of the level's floorplan
power-sources: $(LAYOUT_DIR)/2_floorplan.def
	@$(PYTHON) flow/scripts/power_sources.py --def $< --config $(SIGNOFF_CONFIG) > $(LAYOUT_DIR)/power_sources.log; \
	status=$$?; grep '^Power sources' $(LAYOUT_DIR)/power_sources.log; exit $$status

# Named path classes of a placed or clock-tree stage, on wires estimated from the placement: the two fixed paths,
# the codebook write, the filter's reads and writes, the PRB power transfer and the beam-sum hop of each column,
# with the distance each path runs
TRIAL_STAGE ?= 3_place
TRIAL_DEF ?= $(LAYOUT_DIR)/$(TRIAL_STAGE).def
TRIAL_RESULTS ?= $(REPORTS_DIR)/trial_paths_$(TRIAL_STAGE)

trial-paths:
	@mkdir -p $(TRIAL_RESULTS)
	@TRIAL_DEF=$(abspath $(TRIAL_DEF)) TRIAL_SDC=$(abspath $(FUNC_SDC)) TRIAL_RESULTS=$(abspath $(TRIAL_RESULTS)) \
	$(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	openroad -threads 4 -no_init -no_splash -exit flow/scripts/trial_paths.tcl > $(TRIAL_RESULTS)/trial_paths.log 2>&1; \
	status=$$?; grep '^Trial paths: [a-z_0-9]*:\|^Trial paths: PASS\|^Trial paths: FAIL' $(TRIAL_RESULTS)/trial_paths.log; \
	grep -q '^Trial paths: PASS$$' $(TRIAL_RESULTS)/trial_paths.log || status=1; \
	exit $$status

# Congestion map of a saved stage: the router's table, its map for each routing cell and a picture of the map
CONGESTION_STAGE ?= 3_place
CONGESTION_RESULTS ?= $(REPORTS_DIR)/congestion_$(CONGESTION_STAGE)

congestion-map: $(LAYOUT_DIR)/$(CONGESTION_STAGE).def
	@mkdir -p $(CONGESTION_RESULTS)
	@CONGESTION_DEF=$(abspath $<) CONGESTION_REPORT=$(abspath $(CONGESTION_RESULTS))/congestion.rpt \
	$(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) QT_QPA_PLATFORM=offscreen \
	openroad -gui -threads 4 -no_init -no_splash -exit flow/scripts/congestion_map.tcl \
	  > $(CONGESTION_RESULTS)/congestion.log 2>&1; status=$$?; \
	grep '^Congestion: \(Total\|map\|FAIL\)' $(CONGESTION_RESULTS)/congestion.log; \
	grep -q '^Congestion: map written' $(CONGESTION_RESULTS)/congestion.log || status=1; \
	test $$status -eq 0 && $(PYTHON) flow/scripts/congestion_image.py --map $(CONGESTION_RESULTS)/congestion.rpt.csv \
	  --out $(CONGESTION_RESULTS)/congestion.png

# Picture of the placement
place_image: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.def flow/image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/place_image.log 2>&1

# Picture of the final layout
final_image: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/6_final.def flow/image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/final_image.log 2>&1

# Picture of each level's routed layout (doc/images), committed with this rule as its generator
ifeq ($(LEVEL),bega_bse)
LAYOUT_PICTURE ?= doc/images/layout.png
else ifeq ($(LEVEL),bega_bse_fast)
LAYOUT_PICTURE ?= doc/images/layout_fast.png
else ifeq ($(LEVEL),bega_bse_wide)
LAYOUT_PICTURE ?= doc/images/layout_wide.png
else
LAYOUT_PICTURE ?= doc/images/layout_256x128.png
endif

readme_image: $(LAYOUT_DIR)/6_final.def flow/readme_image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $(LAYOUT_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  $(if $(LEVEL_SETTINGS),LAYOUT_SETTINGS=$(abspath $(LEVEL_SETTINGS))) \
	  openroad -no_init -no_splash -exit flow/readme_image.tcl > $(LAYOUT_DIR)/readme_image.log 2>&1

# Floorplan picture of bega_bse (doc/images/floorplan.png), committed with this rule as its generator
floorplan_image: $(LAYOUT_DIR)/6_final.def flow/scripts/floorplan_image.py
	$(KLAYOUT_PYTHON) flow/scripts/floorplan_image.py --def $< \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,$(CELL_FLAVOURS),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --out doc/images/floorplan.png > $(LAYOUT_DIR)/floorplan_image.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/floorplan_image.log; exit 1; }
	@grep '^Floorplan image:' $(LAYOUT_DIR)/floorplan_image.log

clean_layout:
	rm -rf $(LAYOUT_DIR)/[2-6]_* $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/final.png
