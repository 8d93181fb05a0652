# Bega-BSE build

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan place cts route final eco gds clock_report check_floorplan place_image final_image clean_layout FORCE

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

# Rerun a stage only when the content of its inputs changes
# Each stamp holds the sums of a stage's inputs and is rewritten only when these differ, so dates do not count.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $*: inputs changed"; fi

INPUTS_2_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_3_place = $(PLACE_INPUTS)
INPUTS_4_cts = $(CTS_INPUTS)

$(LAYOUT_DIR)/2_floorplan.inputs: $(FLOORPLAN_INPUTS)
$(LAYOUT_DIR)/3_place.inputs: $(PLACE_INPUTS)
$(LAYOUT_DIR)/4_cts.inputs: $(CTS_INPUTS)

$(LAYOUT_DIR)/2_floorplan.odb $(LAYOUT_DIR)/2_floorplan.def &: $(LAYOUT_DIR)/2_floorplan.inputs
	$(call run_layout,2_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/3_place.odb $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v &: $(LAYOUT_DIR)/3_place.inputs
	$(call run_layout,3_place,flow/place.tcl)

$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/4_cts.def $(LAYOUT_DIR)/4_cts.v &: $(LAYOUT_DIR)/4_cts.inputs
	$(call run_layout,4_cts,flow/cts.tcl)

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb

route gds:
	@echo "$@: not in the flow yet"; exit 1

# Continuous integration: the flow through placement, its floorplan targets and the placed netlist's equivalence
ci: place check_floorplan equiv-place

# Floorplan and scan targets of the placed design
check_floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/2_floorplan.def
	$(PYTHON) flow/scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/2_floorplan.def \
	  --placed $(LAYOUT_DIR)/3_place.def --config flow/config.tcl

# Picture of the placement
place_image: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/3_place.def flow/image.tcl
	LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LAYOUT_DIR)/place_image.log 2>&1

clean_layout:
	rm -rf $(LAYOUT_DIR)/2_* $(LAYOUT_DIR)/3_* $(LAYOUT_DIR)/place.png
