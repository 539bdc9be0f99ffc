# Checks run on every landing

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := build/ci
CI_LEVELS := rast_tile haro_rast

.PHONY: ci ci-rest ci-function ci-early ci-function-eco ci-rest-eco

# Run the function checks of one level at the 1.2 GHz grade
# A run that fails exits non-zero; a partial verdict is the expected outcome of --only.
ci-function-%:
	@mkdir -p $(CI_OUT)
	@echo "ci: $(signoff_config_$*) function checks ($(SIGNOFF_CI_CHECKS))"
	signoff run signoff/$(signoff_config_$*).toml --only $(SIGNOFF_CI_CHECKS) -j 4 \
		--out $(CI_OUT)/$(signoff_config_$*)-function 2>&1 | tee $(CI_OUT)/$(signoff_config_$*)-function.log
	@tail -1 $(CI_OUT)/$(signoff_config_$*)-function.log | grep -q "^SIGNOFF PARTIAL"

ci-function: $(addprefix ci-function-,$(CI_LEVELS))

# Run release 2.2's function checks in the ECO's patched copy
# The copy's build folder is another one, so the run writes by absolute path into this build/ci.
CI_ECO_CONFIG := haro_rast_eco
CI_ECO_OUT = $(CURDIR)/$(CI_OUT)/$(CI_ECO_CONFIG)-function
ci-function-eco: eco-repo
	@mkdir -p $(CI_OUT)
	@echo "ci: $(CI_ECO_CONFIG) function checks ($(SIGNOFF_CI_CHECKS)) in $(ECO_REPO)"
	cd $(ECO_REPO) && signoff run signoff/$(CI_ECO_CONFIG).toml --only $(SIGNOFF_CI_CHECKS) -j 4 \
		--out $(CI_ECO_OUT) 2>&1 | tee $(CI_ECO_OUT).log
	@tail -1 $(CI_ECO_OUT).log | grep -q "^SIGNOFF PARTIAL"

# Judge constraints and taps before routing
# The tile is judged on its placed layout, the top on its synthesized netlist.
ci-early: ci-flow
	$(MAKE) BLOCK=haro_rast synth
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(signoff_config_rast_tile).toml --early build/rast_tile/4_place.def \
		--out $(CI_OUT)/$(signoff_config_rast_tile)-early 2>&1 | tee $(CI_OUT)/$(signoff_config_rast_tile)-early.log
	@tail -1 $(CI_OUT)/$(signoff_config_rast_tile)-early.log | grep -q "^SIGNOFF PARTIAL"
	signoff run signoff/$(signoff_config_haro_rast).toml --early build/haro_rast/1_synth.v \
		--out $(CI_OUT)/$(signoff_config_haro_rast)-early 2>&1 | tee $(CI_OUT)/$(signoff_config_haro_rast)-early.log
	@tail -1 $(CI_OUT)/$(signoff_config_haro_rast)-early.log | grep -q "^SIGNOFF PARTIAL"

# Run both levels' function checks beside the flow, and release 2.2's after the shorter ones
# Each sign-off run takes 4 cores and the flow and the simulations 4 more, 12 in all. Three
# jobs run at a time, so release 2.2's sign-off run starts when the tile's ends, and its
# simulations when the flow's checks end.
ci:
	$(MAKE) -j 3 --output-sync=target ci-function-rast_tile ci-function-haro_rast ci-rest \
		ci-function-eco ci-rest-eco

ci-rest:
	$(MAKE) -j 1 THREADS=4 xcheck sim-tiles rate-short ci-flow check-tile-band test-check-tile-band test-check-tile-pins ci-early

# Run release 2.2's own simulation checks in the patched copy
ci-rest-eco: eco-repo
	$(MAKE) -j 1 -C $(ECO_REPO) xcheck
	$(MAKE) -j 1 -C $(ECO_REPO) rate-short SIMULATE_THREADS=4
	$(MAKE) -j 1 test-eco-mutants eco-mutants ECO_MUTANTS_THREADS=4

# Own simulation checks
.PHONY: xcheck sim-tiles
xcheck:
	scripts/xcheck

sim-tiles:
	scripts/sim_tiles.sh
