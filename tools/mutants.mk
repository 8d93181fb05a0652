# Hand mutants of the derivative's pair logic, outside CI

PAIR_MUTANTS ?= tests/cases/pair_mutants
PAIR_MUTANTS_CONFIG ?= signoff/bega_bse_256x128.toml
PAIR_MUTANTS_JOBS ?= 4

.PHONY: pair-mutants

# Apply each mutant to a copy of the RTL and run every bench of the configuration on it
pair-mutants:
	$(PYTHON) tools/pair_mutants.py --design designs/bega_bse_256x128.json --config $(PAIR_MUTANTS_CONFIG) \
	  --mutants $(PAIR_MUTANTS) --expect $(PAIR_MUTANTS)/expected.tsv --out build/256x128/pair_mutants \
	  --jobs $(PAIR_MUTANTS_JOBS) $(if $(PAIR_MUTANTS_ONLY),--only $(PAIR_MUTANTS_ONLY))
