# Sign-off of every level

SIGNOFF_OUT := build/signoff
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
OWN_CHECKS := $(foreach level,rast_tile haro_rast,vt-mix-$(level) scan-final-$(level)) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner))) xcheck

.PHONY: signoff signoff-levels signoff-own test-vt-mix

# Build both levels to GDS, run the sign-off command on each, then the project's own checks
# Every step runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) BLOCK=rast_tile gds tile-views
	$(MAKE) BLOCK=haro_rast gds
	$(MAKE) -k signoff-levels signoff-own

signoff-levels:
	signoff run signoff/rast_tile.toml -j 8 --out $(SIGNOFF_OUT)/rast_tile 2>&1 | tee build/signoff-rast_tile.log
	signoff run signoff/haro_rast.toml -j 8 --out $(SIGNOFF_OUT)/haro_rast 2>&1 | tee build/signoff-haro_rast.log

signoff-own: $(OWN_CHECKS)

# Vt mix of each final layout
vt-mix-%:
	BLOCK=$* CHECK_DB=build/$*/final.odb $(call layout,scripts/vt_mix.tcl) 2>&1 | tee build/$*/logs/vt_mix.log

# The mix check must fail on a layout of SLVT cells alone
test-vt-mix: build/rast_tile/final.odb
	@mkdir -p build/rast_tile/cases
	BLOCK=rast_tile CHECK_DB=$< CASE_DB=build/rast_tile/cases/vt_all_slvt.odb \
		$(call layout,tests/cases/vt_all_slvt.tcl) > build/rast_tile/cases/vt_all_slvt.log 2>&1
	@if BLOCK=rast_tile CHECK_DB=build/rast_tile/cases/vt_all_slvt.odb $(call layout,scripts/vt_mix.tcl) \
		>> build/rast_tile/cases/vt_all_slvt.log 2>&1; then \
		echo "Case vt_all_slvt: the check passed an all-SLVT layout"; exit 1; fi
	@grep -q "^vt_mix: FAIL" build/rast_tile/cases/vt_all_slvt.log
	@echo "Case vt_all_slvt: failed as expected"

# Scan shift through the final netlists
scan-final-%:
	$(MAKE) BLOCK=$* SCAN_STAGE=final scan-check

# Flat timing of the final netlists with sign-off's parasitics
# Each level's sign-off folder may be given apart, for a run kept under another name.
FLAT_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/haro_rast
FLAT_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/rast_tile
flat-%:
	@mkdir -p build/flat
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		FLAT_TOP_NETLIST=build/haro_rast/final.v FLAT_TILE_NETLIST=build/rast_tile/final.v \
		FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
		FLAT_TILE_SPEF=$(FLAT_TILE_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
		FLAT_REPORT_DIR=build/flat $(call layout,scripts/flat_timing.tcl) 2>&1 | tee build/flat/$*.log
