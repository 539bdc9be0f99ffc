# Checks run on every landing

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := build/ci
LEVELS := rast_tile haro_rast

.PHONY: ci ci-rest ci-function ci-early

# Run the function checks of one level
# A run that fails exits non-zero; a partial verdict is the expected outcome of --only.
ci-function-%:
	@mkdir -p $(CI_OUT)
	@echo "ci: $* function checks ($(SIGNOFF_CI_CHECKS))"
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) -j 4 --out $(CI_OUT)/$*-function 2>&1 | tee $(CI_OUT)/$*-function.log
	@tail -1 $(CI_OUT)/$*-function.log | grep -q "^SIGNOFF PARTIAL"

ci-function: $(addprefix ci-function-,$(LEVELS))

# Judge constraints and taps before routing
# The tile is judged on its placed layout, the top on its synthesized netlist.
ci-early: ci-flow
	$(MAKE) BLOCK=haro_rast synth
	@mkdir -p $(CI_OUT)
	signoff run signoff/rast_tile.toml --early build/rast_tile/4_place.def --out $(CI_OUT)/rast_tile-early 2>&1 | tee $(CI_OUT)/rast_tile-early.log
	@tail -1 $(CI_OUT)/rast_tile-early.log | grep -q "^SIGNOFF PARTIAL"
	signoff run signoff/haro_rast.toml --early build/haro_rast/1_synth.v --out $(CI_OUT)/haro_rast-early 2>&1 | tee $(CI_OUT)/haro_rast-early.log
	@tail -1 $(CI_OUT)/haro_rast-early.log | grep -q "^SIGNOFF PARTIAL"

# Run both levels' function checks, and those of release 1.1 in its patched copy, beside the flow
# Each sign-off run takes 4 cores; the flow and the simulations take the rest.
ci:
	$(MAKE) -j 4 --output-sync=target ci-function-rast_tile ci-function-haro_rast ci-function-eco ci-rest

ci-rest:
	$(MAKE) -j 1 THREADS=4 xcheck sim-tiles ci-flow check-tile-band test-check-tile-band ci-early

# Own simulation checks
.PHONY: xcheck sim-tiles
xcheck:
	scripts/xcheck

sim-tiles:
	scripts/sim_tiles.sh
