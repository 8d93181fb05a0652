# Scan shift and four-state simulations

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600
LAYOUT_DIR ?= build/layout
SYNTH_NETLIST ?= build/synth/bega_bse.synth.v
DESIGN_JSON ?= design.json
PYTHON ?= python3
SIMULATOR ?= poppy

CELL_MODEL_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CLOCK_GATE_MODEL := tb/cells/ICGx1_ASAP7_75t_L.v

# Take the level's macros and defines from its design file
CHECK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("macros") or []))' 2>/dev/null)
CHECK_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))' 2>/dev/null)
MACRO_MODELS := $(foreach macro,$(CHECK_MACROS),tb/macros/$(macro).v)
MISSING_MODELS := $(filter-out $(wildcard $(MACRO_MODELS)),$(MACRO_MODELS))

SCAN_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_FALLBACK ?= no
SCAN_CHAINS ?= $(LAYOUT_DIR)/4_cts.chains
SCAN_SEED ?= 1
SCAN_SIM_OPTIONS ?=

XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_STIMULUS ?= tests/cases/occasions/stimulus.hex
XPROP_BEATS ?= 0
XPROP_RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
XPROP_RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)

.PHONY: scan-sim xprop-sim pair-sim

# $(call check_models,WORD): stop unless every macro of the design file has its model
define check_models
	@test -n "$(CHECK_MACROS)" || { echo "$(1) FAIL: no macros in $(DESIGN_JSON)"; exit 1; }
	@test -z "$(MISSING_MODELS)" || { echo "$(1) FAIL: no macro model $(MISSING_MODELS)"; exit 1; }
endef

# $(call copy_netlist,SOURCE,FOLDER): snapshot a netlist and write the cell models that it needs
define copy_netlist
	cp $(1) $(2)/netlist.v; \
	echo "$(3): $(1), $$(grep -c '_ASAP7_75t_' $(2)/netlist.v) cell instances, sha256 $$(sha256sum $(2)/netlist.v | cut -c1-16)"; \
	$(PYTHON) tb/cell_models.py --kit $(CELL_MODEL_KIT) --clock-gate $(CLOCK_GATE_MODEL) \
	  --netlist $(2)/netlist.v $(foreach model,$(MACRO_MODELS),--ignore $(basename $(notdir $(model)))) \
	  --out $(2)/cells.v || { echo "$(3): FAIL, no cell models for $(1)"; exit 1; }
endef

# $(call simulate,LOG,FILE_LIST,TOP,WORD,OPTIONS[,SHOWN]): run the simulator, show its progress, demand WORD PASS
# SHOWN is the pattern of the log lines to show, the scan and four-state lines by default.
# The kit's cell models time their paths in specify blocks, so netlists run with -nospecify.
define simulate
	start=$$(date +%s); \
	{ timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim -f $(2) --top $(3) --threads $(CHECK_THREADS) $(5); \
	  echo $$? > $(1).status; } 2>&1 | tee $(1) | grep --line-buffered -E '$(or $(6),^(scan|xprop|SCAN|XPROP)|error)'; \
	sim_status=$$(cat $(1).status); \
	echo "$(3): exit $$sim_status after $$(( $$(date +%s) - start )) s, log $(1)"; \
	grep -q '^$(4) PASS' $(1) && [ "$$sim_status" -eq 0 ]
endef

# Shift a pattern through every scan chain of a layout netlist
scan-sim:
	$(call check_models,SCAN)
	@mkdir -p $(CHECKS_DIR)/scan
	@netlist="$(SCAN_NETLIST)"; \
	if [ ! -f "$$netlist" ] && [ "$(SCAN_FALLBACK)" = yes ]; then \
	  netlist=$$(ls -t $(foreach stage,5_route 4_cts 3_place,$(LAYOUT_DIR)/$(stage).v) 2>/dev/null | head -n 1); \
	  echo "scan-sim: $(SCAN_NETLIST) is missing, taking the newest stage netlist $$netlist"; \
	fi; \
	if [ -z "$$netlist" ] || [ ! -f "$$netlist" ] || [ ! -f "$(SCAN_CHAINS)" ]; then \
	  echo "SCAN FAIL: missing $${netlist:-$(SCAN_NETLIST)} or $(SCAN_CHAINS)"; exit 1; \
	fi; \
	$(call copy_netlist,$$netlist,$(CHECKS_DIR)/scan,scan-sim); \
	cp $(SCAN_CHAINS) $(CHECKS_DIR)/scan/netlist.chains; \
	$(PYTHON) tb/scan_positions.py --chains $(CHECKS_DIR)/scan/netlist.chains \
	  --out $(CHECKS_DIR)/scan/scan_positions.svh || { echo "SCAN FAIL: unreadable $(SCAN_CHAINS)"; exit 1; }; \
	printf '%s\n' +define+SCAN_POSITIONS $(addprefix +define+,$(CHECK_DEFINES)) +incdir+$(CHECKS_DIR)/scan \
	  $(CHECKS_DIR)/scan/cells.v $(MACRO_MODELS) \
	  $(CHECKS_DIR)/scan/netlist.v tb/scan_shift_tb.sv > $(CHECKS_DIR)/scan/files.f; \
	$(call simulate,$(CHECKS_DIR)/scan/sim.log,$(CHECKS_DIR)/scan/files.f,scan_shift_tb,SCAN, \
	  -nospecify +chains=$(CHECKS_DIR)/scan/netlist.chains +seed=$(SCAN_SEED) $(SCAN_SIM_OPTIONS))

# Run the RTL and each netlist from an unknown state through reset and traffic
# XPROP_NETLISTS names the netlists, the synthesized one by default; a routed one runs with scan_en held low.
XPROP_NETLISTS ?= $(XPROP_NETLIST)
XPROP_BENCH ?= tb/xprop_tb.sv

xprop-sim:
	$(call check_models,XPROP)
	@mkdir -p $(CHECKS_DIR)/xprop/rtl
	@test -n "$(XPROP_RTL_SOURCES)" || { echo "XPROP FAIL: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@for netlist in $(XPROP_NETLISTS); do \
	  test -f "$$netlist" || { echo "XPROP FAIL: missing $$netlist"; exit 1; }; \
	done
	@failed=0; \
	echo "xprop-sim: RTL of $(DESIGN_JSON), defines $(or $(CHECK_DEFINES),none), macros $(CHECK_MACROS)"; \
	printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(addprefix +incdir+,$(XPROP_RTL_INCLUDES)) \
	  $(XPROP_RTL_SOURCES) $(CLOCK_GATE_MODEL) \
	  $(MACRO_MODELS) $(XPROP_BENCH) > $(CHECKS_DIR)/xprop/rtl/files.f; \
	{ $(call simulate,$(CHECKS_DIR)/xprop/rtl/sim.log,$(CHECKS_DIR)/xprop/rtl/files.f,xprop_tb,XPROP, \
	  +stimulus=$(XPROP_STIMULUS) +beats=$(XPROP_BEATS)); } || failed=1; \
	index=0; \
	for netlist in $(XPROP_NETLISTS); do \
	  index=$$((index + 1)); folder=$(CHECKS_DIR)/xprop/netlist_$$index; mkdir -p $$folder; \
	  $(call copy_netlist,$$netlist,$$folder,xprop-sim); \
	  printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $$folder/cells.v $(MACRO_MODELS) $$folder/netlist.v \
	    $(XPROP_BENCH) > $$folder/files.f; \
	  { $(call simulate,$$folder/sim.log,$$folder/files.f,xprop_tb,XPROP, \
	    -nospecify +stimulus=$(XPROP_STIMULUS) +beats=$(XPROP_BEATS)); } || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "xprop-sim: PASS on the RTL and $(XPROP_NETLISTS)"; \
	else echo "xprop-sim: FAIL"; fi; \
	exit $$failed

# Run the filtered-power macro access bench on the RTL and each netlist, for each case in PAIR_RUNS
# PAIR_NETLISTS names the netlists, the synthesized one by default. The bench's monitor is bound to the
# macro model, so the same bench runs on every hierarchy.
PAIR_NETLISTS ?= $(SYNTH_NETLIST)
PAIR_RUNS ?= reset_beats table_blocks
PAIR_BENCH ?= tests/pair_access_tb.sv
PAIR_SHOWN := ^(BENCH|ACCESS|pair monitor)| beats taken|macro [01] enabled|error

pair-sim:
	$(call check_models,PAIR)
	@mkdir -p $(CHECKS_DIR)/pair/rtl
	@test -n "$(XPROP_RTL_SOURCES)" || { echo "PAIR FAIL: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(PAIR_RUNS)" || { echo "PAIR FAIL: no runs in PAIR_RUNS"; exit 1; }
	@for netlist in $(PAIR_NETLISTS); do \
	  test -f "$$netlist" || { echo "PAIR FAIL: missing $$netlist"; exit 1; }; \
	done
	@failed=0; \
	echo "pair-sim: RTL of $(DESIGN_JSON), defines $(or $(CHECK_DEFINES),none), runs $(PAIR_RUNS)"; \
	printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $(addprefix +incdir+,$(XPROP_RTL_INCLUDES)) \
	  $(XPROP_RTL_SOURCES) $(CLOCK_GATE_MODEL) \
	  $(MACRO_MODELS) $(PAIR_BENCH) > $(CHECKS_DIR)/pair/rtl/files.f; \
	for run in $(PAIR_RUNS); do \
	  { $(call simulate,$(CHECKS_DIR)/pair/rtl/$$run.log,$(CHECKS_DIR)/pair/rtl/files.f,bega_bse_pair_tb,BENCH, \
	    +test=$$run +period_ns=1,$(PAIR_SHOWN)); } || { echo "pair-sim: FAIL $$run on the RTL"; failed=1; }; \
	done; \
	index=0; \
	for netlist in $(PAIR_NETLISTS); do \
	  index=$$((index + 1)); folder=$(CHECKS_DIR)/pair/netlist_$$index; mkdir -p $$folder; \
	  $(call copy_netlist,$$netlist,$$folder,pair-sim); \
	  printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) $$folder/cells.v $(MACRO_MODELS) $$folder/netlist.v \
	    $(PAIR_BENCH) > $$folder/files.f; \
	  for run in $(PAIR_RUNS); do \
	    { $(call simulate,$$folder/$$run.log,$$folder/files.f,bega_bse_pair_tb,BENCH, \
	      -nospecify +test=$$run +period_ns=1,$(PAIR_SHOWN)); } || { echo "pair-sim: FAIL $$run on $$netlist"; failed=1; }; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "pair-sim: PASS, $(PAIR_RUNS) on the RTL and $(PAIR_NETLISTS)"; \
	else echo "pair-sim: FAIL"; fi; \
	exit $$failed

# Replay one long case on the RTL of the design file, outside CI (the accumulate unit's saturation at bit 51)
# The case plays about 1.9 x 10^8 beats, so only this run raises the replay bench's beat limit. The thread count
# is pinned, and the bench's progress lines show as it runs. LONG_RTL_DIR runs a copy of the RTL instead.
LONG_CASE ?= long_saturation
LONG_BEAT_LIMIT ?= 268435456
LONG_THREADS ?= 4
LONG_TIMEOUT ?= 5400
LONG_RTL_DIR ?= rtl
LONG_DIR ?= $(CHECKS_DIR)/long
LONG_BENCH ?= tests/table_blocks_tb.sv
LONG_SHOWN := ^(BENCH|MISMATCH|EXTRA|  expected|  observed)|beats taken|stimulus lines|error
LONG_MUTANT ?= tests/cases/long_mutants/28_normalized_51.diff
LONG_MUTANT_MISMATCH ?= MISMATCH segment 0 report 0 (expected.hex line 1)

.PHONY: long-sim long-mutant

long-sim: CHECK_THREADS = $(LONG_THREADS)
long-sim: CHECK_TIMEOUT = $(LONG_TIMEOUT)
long-sim:
	$(call check_models,LONG)
	@test -n "$(XPROP_RTL_SOURCES)" || { echo "LONG FAIL: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@for file in $(patsubst rtl/%,$(LONG_RTL_DIR)/%,$(XPROP_RTL_SOURCES)) tests/cases/$(LONG_CASE)/count.hex; do \
	  test -f "$$file" || { echo "LONG FAIL: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(LONG_DIR)
	@echo "long-sim: $(LONG_CASE) on the RTL in $(LONG_RTL_DIR) of $(DESIGN_JSON), defines $(or $(CHECK_DEFINES),none), $(CHECK_THREADS) threads, beat limit $(LONG_BEAT_LIMIT)"
	@printf '%s\n' $(addprefix +define+,$(CHECK_DEFINES)) \
	  $(addprefix +incdir+,$(patsubst rtl%,$(LONG_RTL_DIR)%,$(XPROP_RTL_INCLUDES))) \
	  $(patsubst rtl/%,$(LONG_RTL_DIR)/%,$(XPROP_RTL_SOURCES)) $(CLOCK_GATE_MODEL) \
	  $(MACRO_MODELS) $(LONG_BENCH) > $(LONG_DIR)/files.f
	@$(call simulate,$(LONG_DIR)/sim.log,$(LONG_DIR)/files.f,bega_bse_table_tb,BENCH, \
	  +test=$(LONG_CASE) +beat_limit=$(LONG_BEAT_LIMIT) +period_ns=1,$(LONG_SHOWN)) \
	  && echo "long-sim: PASS, $(LONG_CASE) on $(LONG_RTL_DIR)" || { echo "long-sim: FAIL, $(LONG_CASE) on $(LONG_RTL_DIR)"; exit 1; }

# Write the mutant into a copy of the RTL and demand that the long case fails on the long occasion's report
long-mutant:
	@rm -rf $(LONG_DIR)/mutant; mkdir -p $(LONG_DIR)/mutant
	@cp -r rtl $(LONG_DIR)/mutant/rtl
	@patch -p1 --quiet --forward -d $(LONG_DIR)/mutant -i $(abspath $(LONG_MUTANT)) \
	  || { echo "long-mutant: FAIL, $(LONG_MUTANT) does not apply"; exit 1; }
	@echo "long-mutant: $(LONG_MUTANT) written into $(LONG_DIR)/mutant/rtl"
	@if $(MAKE) --no-print-directory long-sim LONG_RTL_DIR=$(LONG_DIR)/mutant/rtl LONG_DIR=$(LONG_DIR)/mutant; then \
	  echo "long-mutant: FAIL, the mutant passes $(LONG_CASE)"; exit 1; \
	elif grep -q '^$(LONG_MUTANT_MISMATCH)' $(LONG_DIR)/mutant/sim.log && grep -q '^BENCH FAIL' $(LONG_DIR)/mutant/sim.log; then \
	  echo "long-mutant: PASS, the mutant fails $(LONG_CASE) at '$(LONG_MUTANT_MISMATCH)'"; \
	else \
	  echo "long-mutant: FAIL, the mutant's run ended without '$(LONG_MUTANT_MISMATCH)'"; exit 1; \
	fi
