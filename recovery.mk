# Vt recovery figures

RECOVERY_OUT := build/recovery
RECOVERY_LEVELS := rast_tile haro_rast haro_rast_c
RECOVERY_CHECKS := corners,parasitics,slack,clocks,electrical,power
recovery_title_rast_tile := Tile, sign-off figures before and after Vt recovery
recovery_title_haro_rast := Top, sign-off figures before and after Vt recovery
recovery_title_haro_rast_c := Compact top, sign-off figures before and after Vt recovery
recovery_config = $(or $(signoff_config_$(1)),$(1)_1200)

# Memory a level's sign-off run needs free, in GB
recovery_memory_rast_tile := 8
recovery_memory_haro_rast := 20
recovery_memory_haro_rast_c := 20

.PHONY: recovery test-recovery-table $(addprefix recovery-,$(RECOVERY_LEVELS))

# Run the levels one after the other, so that one sign-off run goes at a time
# The compact part has a target of its own, make recovery-haro_rast_c.
recovery:
	$(MAKE) recovery-rast_tile
	$(MAKE) recovery-haro_rast

# Judge a layout with sign-off's timing and power checks
# $(1) level, $(2) before or after, $(3) layout path without .def
# A run whose checks fail still leaves its figures, which the table shows with the verdict,
# so only a run that gives no verdict, or an error, stops the target.
define recovery_signoff
	@available=$$(free -g | awk '/^Mem:/ {print $$7}'); \
	if [ "$$available" -le $(recovery_memory_$(1)) ]; then \
		echo "recovery: $$available GB available, more than $(recovery_memory_$(1)) needed for the $(1) run"; exit 1; \
	fi
	@echo "recovery: $(1) $(2), sign-off on $(3).def"
	signoff run signoff/$(call recovery_config,$(1)).toml --only $(RECOVERY_CHECKS) -j 4 -D layout=$(3) --out $(RECOVERY_OUT)/$(1)-$(2) \
		2>&1 | tee $(RECOVERY_OUT)/$(1)-$(2).log || true
	@tail -1 $(RECOVERY_OUT)/$(1)-$(2).log | grep -Eq "^SIGNOFF (PARTIAL|FAIL) " || \
		{ echo "recovery: the $(1) $(2) run gave no verdict"; exit 1; }
endef

# Write the routed layout before recovery as DEF, judge it and the final layout, and tabulate
# The layouts are not rebuilt here: make BLOCK=NAME gds brings them up to date first.
$(addprefix recovery-,$(RECOVERY_LEVELS)): THREADS := 4
$(addprefix recovery-,$(RECOVERY_LEVELS)): recovery-%:
	@for file in build/$*/6_route.odb build/$*/final.odb build/$*/final.def; do \
		test -f $$file || { echo "recovery: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(RECOVERY_OUT)/$*
	@echo "recovery: $* before, writing the DEF of build/$*/6_route.odb"
	CHECK_DB=build/$*/6_route.odb DEF_OUTPUT=$(RECOVERY_OUT)/$*/6_route.def \
		$(call layout,scripts/write_def.tcl) > $(RECOVERY_OUT)/$*/write_def.log 2>&1
	BLOCK=$* CHECK_DB=build/$*/6_route.odb $(call layout,scripts/vt_shares.tcl) 2>&1 | tee $(RECOVERY_OUT)/$*/before_shares.log
	BLOCK=$* CHECK_DB=build/$*/final.odb $(call layout,scripts/vt_shares.tcl) 2>&1 | tee $(RECOVERY_OUT)/$*/after_shares.log
	$(call recovery_signoff,$*,before,$(RECOVERY_OUT)/$*/6_route)
	$(call recovery_signoff,$*,after,build/$*/final)
	python3 scripts/recovery_table.py --title "$(recovery_title_$*)" \
		--before $(RECOVERY_OUT)/$*-before --before-shares $(RECOVERY_OUT)/$*/before_shares.log \
		--after $(RECOVERY_OUT)/$*-after --after-shares $(RECOVERY_OUT)/$*/after_shares.log \
		--output $(RECOVERY_OUT)/$*.rst

# The table must fail on a report without one of its figures
# The case is the tile's after run with the fast hold figure of shift mode removed.
RECOVERY_CASE := $(RECOVERY_OUT)/cases/missing_figure
test-recovery-table:
	@test -f $(RECOVERY_OUT)/rast_tile-after/report.json || { echo "Case missing_figure: run make recovery-rast_tile first"; exit 1; }
	@rm -rf $(RECOVERY_CASE) && mkdir -p $(RECOVERY_CASE)
	@ln -s $(abspath $(RECOVERY_OUT)/rast_tile-after/timing) $(abspath $(RECOVERY_OUT)/rast_tile-after/power) $(RECOVERY_CASE)/
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["hold_slack_shift_FF_ns"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(RECOVERY_OUT)/rast_tile-after/report.json $(RECOVERY_CASE)/report.json
	@echo "Case missing_figure: expecting FAIL missing figure hold_slack_shift_FF_ns"
	@if python3 scripts/recovery_table.py --title case --before $(RECOVERY_CASE) --after $(RECOVERY_OUT)/rast_tile-after \
		--before-shares $(RECOVERY_OUT)/rast_tile/before_shares.log --after-shares $(RECOVERY_OUT)/rast_tile/after_shares.log \
		--output $(RECOVERY_CASE)/table.rst > $(RECOVERY_CASE)/table.log 2>&1; then \
		echo "Case missing_figure: the table was written without the figure"; exit 1; fi
	@grep -q "^recovery_table: FAIL missing figure hold_slack_shift_FF_ns" $(RECOVERY_CASE)/table.log || \
		{ echo "Case missing_figure: the table failed, but not on the missing figure"; cat $(RECOVERY_CASE)/table.log; exit 1; }
	@echo "Case missing_figure: failed as expected"
