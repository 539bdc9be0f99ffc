# Spare cells

SPARE_LEVELS := rast_tile haro_rast
SPARE_DIR := build/spares

.PHONY: spares test-check-constrained

# List every spare cell of each level by kind and place
# Release 2.2's top, the ECO of release 2.1's, is listed as haro_rast_eco with the spares left.
spares:
	@mkdir -p $(SPARE_DIR)
	@for level in $(SPARE_LEVELS) haro_rast_eco; do \
		BLOCK=$${level%_eco} CHECK_DB=build/$$level/final.odb SPARE_LIST=$(SPARE_DIR)/$$level.csv \
			$(call layout,scripts/spare_list.tcl) > $(SPARE_DIR)/$$level.log 2>&1 \
			|| { cat $(SPARE_DIR)/$$level.log; echo "spares: FAIL $$level"; exit 1; }; \
		grep "^spares:" $(SPARE_DIR)/$$level.log; \
	done

# The flow's constraint check must fail on each bad case, with the lines that the case names
CONSTRAINED_CASES := $(wildcard tests/cases/constrained_*.tcl)
test-check-constrained: $(BUILD)/4_place.odb
	@if [ -z "$(CONSTRAINED_CASES)" ]; then echo "test-check-constrained: no cases in tests/cases"; exit 1; fi
	@mkdir -p $(BUILD)/cases
	@for case in $(CONSTRAINED_CASES); do \
		name=$$(basename $$case .tcl); \
		log=$(BUILD)/cases/$$name.log; \
		echo "Case $$name: expecting FAIL"; \
		if CHECK_DB=$< $(call layout,$$case) > $$log 2>&1; then \
			cat $$log; echo "Case $$name: the check passed a bad database"; exit 1; \
		fi; \
		sed -n 's/^# Fails: //p' $$case > $(BUILD)/cases/$$name.expected; \
		while IFS= read -r expected; do \
			if ! grep -qF -- "$$expected" $$log; then \
				echo "Case $$name: the check failed, but without \"$$expected\""; exit 1; \
			fi; \
		done < $(BUILD)/cases/$$name.expected; \
		echo "Case $$name: failed as expected"; \
	done
