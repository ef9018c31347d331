# Sequential equivalence of the top's surviving mutants with the RTL from reset, and of the
# control mutants that must differ (tests/cases/mutants/h3.toml). The table path's check rests
# on the read-latency rule, so the rule's proof runs first (mk/formal.mk).

# Read before the Makefile's first target, so the default goal is put back at the end
mutants_default_goal := $(.DEFAULT_GOAL)

MUTANT_DIR ?= build/mutants
MUTANT_JOBS ?= 4
MUTANT_TIMEOUT ?= 1800
MUTANT_ONLY ?=

.PHONY: mutant-equiv

mutant-equiv: $(TABLE_LATENCY_STAMP)
	python3 scripts/mutant_equiv.py --out $(MUTANT_DIR) --first "$(mutant_equiv_first)" --jobs $(MUTANT_JOBS) \
	  --timeout $(MUTANT_TIMEOUT) --proofs $(FORMAL_DIR) $(foreach item,$(MUTANT_ONLY),--only $(item))

.DEFAULT_GOAL := $(mutants_default_goal)
