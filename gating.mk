# Contribution gating checks

GATING_DIR := build/gating
gating_check = scripts/gating_check.sh

# Runs of the main testbench with the checks: every run that reaches the tiles' stops, resets and
# the sustained workload
GATING_TOP_RUNS := test=(workload|random|early|core_reset|both_reset) \+

.PHONY: gating-check

# Every run of the tile's bench and five of the main testbench, with the checks bound into every tile
gating-check:
	@start=$$(date +%s); \
	$(gating_check) designs/rast_tile.json rtl $(GATING_DIR)/rast_tile 1 '.' && \
	$(gating_check) designs/haro_rast.json rtl $(GATING_DIR)/haro_rast 8 '$(GATING_TOP_RUNS)' && \
	echo "gating-check: PASS in $$(( $$(date +%s) - start )) s"
