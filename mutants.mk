# Hand-written mutants of the register fields ID.REVISION and ERROR.ACCESS_ERROR

# The mutants change rtl/apb_regs.sv and run the main testbench of this checkout.
REGISTER_MUTANTS_THREADS ?= 4
REGISTER_MUTANTS_DIR ?= build/register_mutants
register_mutants = python3 scripts/register_mutants.py --threads $(REGISTER_MUTANTS_THREADS)

.PHONY: register-mutants test-register-mutants

# Every mutant must fail a run of the main testbench
register-mutants:
	@$(register_mutants) --mutants tests/cases/register_mutants.txt --work $(REGISTER_MUTANTS_DIR)/all

# A rewrite that changes nothing must survive, and the check must fail on it
test-register-mutants:
	@mkdir -p $(REGISTER_MUTANTS_DIR)
	@echo "Case register_mutants_equivalent: expecting FAIL mutant set_reordered survived"
	@if $(register_mutants) --mutants tests/cases/register_mutants_equivalent.txt --work $(REGISTER_MUTANTS_DIR)/equivalent \
			> $(REGISTER_MUTANTS_DIR)/equivalent.log 2>&1; then \
		cat $(REGISTER_MUTANTS_DIR)/equivalent.log; \
		echo "Case register_mutants_equivalent: the check passed a mutant that changes nothing"; exit 1; \
	fi
	@grep "^register_mutants:" $(REGISTER_MUTANTS_DIR)/equivalent.log
	@grep -q "FAIL mutant set_reordered survived" $(REGISTER_MUTANTS_DIR)/equivalent.log \
		|| { echo "Case register_mutants_equivalent: failed for another reason"; exit 1; }
	@echo "Case register_mutants_equivalent: failed as expected"
