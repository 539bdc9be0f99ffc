# Spare cells

SPARE_LEVELS ?= rast_tile haro_rast
SPARE_DIR ?= build/spares
SPARE_DB_rast_tile ?= build/rast_tile/final.odb
SPARE_DB_haro_rast ?= build/haro_rast/final.odb
SPARE_DB_haro_rast_eco ?= build/haro_rast_eco/final.odb
SPARE_DB_haro_rast_c ?= build/haro_rast_c/final.odb

# Bound from each unit of the top's own logic to its nearest spare cluster, in um
# Release 2.2's change ran 61 um from the APB block to its cluster and reached 156 of 160 ps of
# slew. 40 um is two thirds of that, and a grid of 60 um leaves no point of a strip-shaped region
# farther from its cluster (30 um along the strip and half its width across).
# A metal-only ECO's top keeps the base layers of the top it started from, so its units are listed
# and not judged.
SPARE_UNIT_REACH ?= 40
spare_reach_haro_rast = $(SPARE_UNIT_REACH)
spare_reach_haro_rast_c = $(SPARE_UNIT_REACH)

.PHONY: spares spares-haro_rast_c test-spares test-check-constrained

# List every spare cell of each level by kind and place, and each top unit's nearest cluster
# An ECO's top is listed with the spares left by SPARE_LEVELS="rast_tile haro_rast haro_rast_eco".
spares:
	@mkdir -p $(SPARE_DIR)
	@for entry in $(foreach level,$(SPARE_LEVELS),$(level):$(SPARE_DB_$(level)):$(spare_reach_$(level))); do \
		IFS=: read -r level database reach <<< "$$entry"; \
		BLOCK=$${level%_eco} CHECK_DB=$$database SPARE_LIST=$(SPARE_DIR)/$$level.csv \
			SPARE_UNIT_REACH=$$reach $(call layout,scripts/spare_list.tcl) > $(SPARE_DIR)/$$level.log 2>&1 \
			|| { cat $(SPARE_DIR)/$$level.log; echo "spares: FAIL $$level"; exit 1; }; \
		grep "^spares:" $(SPARE_DIR)/$$level.log; \
	done

# List the compact top's spares and judge its units, in the same folder
spares-haro_rast_c:
	$(MAKE) --no-print-directory spares SPARE_LEVELS=haro_rast_c

# The spare list must fail on a top whose clusters near the APB block are removed, as release
# 2.1's top stood, and the channel check on the channel stage's spare tie moved into its channel
SPARE_CASE_DB ?= build/haro_rast/4_place.odb
SPARE_CASE_DIR ?= build/haro_rast/cases
test-spares:
	@test -f $(SPARE_CASE_DB) || { echo "test-spares: FAIL $(SPARE_CASE_DB) is missing"; exit 1; }
	@mkdir -p $(SPARE_CASE_DIR)
	@echo "Case spares_far_unit: expecting FAIL unit apb"
	@BLOCK=haro_rast CHECK_DB=$(SPARE_CASE_DB) CASE_DB=$(SPARE_CASE_DIR)/spares_far_unit.odb \
		$(call layout,tests/cases/spares_far_unit.tcl) > $(SPARE_CASE_DIR)/spares_far_unit.log 2>&1 \
		|| { tail -5 $(SPARE_CASE_DIR)/spares_far_unit.log; echo "Case spares_far_unit: the edit failed"; exit 1; }
	@grep "^Removed" $(SPARE_CASE_DIR)/spares_far_unit.log
	@if BLOCK=haro_rast CHECK_DB=$(SPARE_CASE_DIR)/spares_far_unit.odb SPARE_LIST=$(SPARE_CASE_DIR)/spares_far_unit.csv \
		SPARE_UNIT_REACH=$(SPARE_UNIT_REACH) $(call layout,scripts/spare_list.tcl) >> $(SPARE_CASE_DIR)/spares_far_unit.log 2>&1; then \
		echo "Case spares_far_unit: the list passed a top without spares near the APB block"; exit 1; fi
	@grep "^spares: FAIL unit apb (APB block) has its nearest cluster" $(SPARE_CASE_DIR)/spares_far_unit.log \
		|| { grep "^spares:" $(SPARE_CASE_DIR)/spares_far_unit.log; echo "Case spares_far_unit: no FAIL line for the APB block"; exit 1; }
	@echo "Case spares_far_unit: failed as expected"
	@echo "Case channels_spare_tie: expecting FAIL channels"
	@CHECK_DB=$(SPARE_CASE_DB) CASE_DB=$(SPARE_CASE_DIR)/channels_spare_tie.odb \
		$(call layout,tests/cases/channels_spare_tie.tcl) > $(SPARE_CASE_DIR)/channels_spare_tie.log 2>&1 \
		|| { tail -5 $(SPARE_CASE_DIR)/channels_spare_tie.log; echo "Case channels_spare_tie: the edit failed"; exit 1; }
	@if BLOCK=haro_rast CHECK_DB=$(SPARE_CASE_DIR)/channels_spare_tie.odb $(call layout,scripts/check_top_channels.tcl) \
		>> $(SPARE_CASE_DIR)/channels_spare_tie.log 2>&1; then \
		echo "Case channels_spare_tie: the check passed a spare tie in a channel"; exit 1; fi
	@grep "^FAIL channels " $(SPARE_CASE_DIR)/channels_spare_tie.log && grep "spare_stage_.*_tie_lo_.* stands in a channel" \
		$(SPARE_CASE_DIR)/channels_spare_tie.log || { echo "Case channels_spare_tie: no FAIL line for the tie"; exit 1; }
	@echo "Case channels_spare_tie: failed as expected"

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
