# Synthesis and equivalence targets

SYNTH_DIR ?= build/synth
COLUMNS ?= 2
DESIGN_JSON ?= design.json
PLACE_NETLIST ?= build/layout/3_place.v
SYNTH_SDC ?= flow/constraints/bega_bse.func.sdc
EQCHECK_WALL ?= 1800
EQUIV_PLACE_DIR ?= $(SYNTH_DIR)/eqcheck_place

SYNTH_NETLIST ?= $(SYNTH_DIR)/bega_bse.synth.v
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SYNTH_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)
SYNTH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' 2>/dev/null)
SYNTH_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("macros") or []))' 2>/dev/null)

.PHONY: synth equiv-synth equiv-place

synth: $(SYNTH_NETLIST)

# Rebuild when the content of a source, COLUMNS, a define or a macro changes, not its date
SYNTH_INPUTS := $(SYNTH_SOURCES) $(wildcard $(addsuffix /*.svh,$(SYNTH_INCLUDES))) $(DESIGN_JSON) tools/synth.tcl $(SYNTH_SDC)

$(SYNTH_DIR)/synth.inputs: FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ echo "COLUMNS=$(COLUMNS)"; echo "DEFINES=$(SYNTH_DEFINES)"; echo "MACROS=$(SYNTH_MACROS)"; \
	  sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no sources in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(SYNTH_MACROS)" || { echo "synth: no macros in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl -out $(SYNTH_DIR) -columns $(COLUMNS) -sdc $(SYNTH_SDC) \
	  $(addprefix -macro ,$(SYNTH_MACROS)) $(addprefix -define ,$(SYNTH_DEFINES)) \
	  $(addprefix -include ,$(SYNTH_INCLUDES)) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^synth:\|^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# Prove a netlist in a folder of its own; the checker wants the real path, not the build link
define run_eqcheck
	python3 tools/eqcheck/make_job.py --netlist $(1) --stages $(SYNTH_DIR)/stages --work $(2) \
	  --design $(DESIGN_JSON) --columns $(COLUMNS) --wall $(EQCHECK_WALL)
	work=$$(realpath $(2)); cd "$$work" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' "$$work/run.log" | sed 's/.*\[eqcheck\] //'; exit $$status
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(SYNTH_NETLIST),$(SYNTH_DIR)/eqcheck)

equiv-place: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	$(call run_eqcheck,$(PLACE_NETLIST),$(EQUIV_PLACE_DIR))

FORCE:
