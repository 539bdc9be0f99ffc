# Hand-written mutants of release 2.2's register fields

# The mutants change rtl/apb_regs.sv of the patched copy, which holds release 2.2's RTL and bench.
ECO_MUTANTS_ROOT ?= $(ECO_REPO)
ECO_MUTANTS_THREADS ?= 4
ECO_MUTANTS_DIR := build/eco_mutants
eco_mutants = python3 scripts/eco_mutants.py --root $(ECO_MUTANTS_ROOT) --threads $(ECO_MUTANTS_THREADS)

.PHONY: eco-mutants test-eco-mutants

# Every mutant must fail a run of the main testbench
eco-mutants: eco-repo
	@$(eco_mutants) --mutants tests/cases/eco_mutants.txt --work $(ECO_MUTANTS_DIR)/all

# A rewrite that changes nothing must survive, and the check must fail on it
test-eco-mutants: eco-repo
	@mkdir -p $(ECO_MUTANTS_DIR)
	@echo "Case eco_mutants_equivalent: expecting FAIL mutant set_reordered survived"
	@if $(eco_mutants) --mutants tests/cases/eco_mutants_equivalent.txt --work $(ECO_MUTANTS_DIR)/equivalent \
			> $(ECO_MUTANTS_DIR)/equivalent.log 2>&1; then \
		cat $(ECO_MUTANTS_DIR)/equivalent.log; \
		echo "Case eco_mutants_equivalent: the check passed a mutant that changes nothing"; exit 1; \
	fi
	@grep "^eco_mutants:" $(ECO_MUTANTS_DIR)/equivalent.log
	@grep -q "FAIL mutant set_reordered survived" $(ECO_MUTANTS_DIR)/equivalent.log \
		|| { echo "Case eco_mutants_equivalent: failed for another reason"; exit 1; }
	@echo "Case eco_mutants_equivalent: failed as expected"
