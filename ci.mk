# Checks run on every landing

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_OUT := build/ci
CI_LEVELS := rast_tile haro_rast haro_rast_c

.PHONY: ci ci-rest ci-function ci-early ci-registers

# Run the function checks of one level at the 1.2 GHz grade
# A run that fails exits non-zero; a partial verdict is the expected outcome of --only.
ci-function-%:
	@mkdir -p $(CI_OUT)
	@echo "ci: $(signoff_config_$*) function checks ($(SIGNOFF_CI_CHECKS))"
	signoff run signoff/$(signoff_config_$*).toml --only $(SIGNOFF_CI_CHECKS) -j 4 \
		--out $(CI_OUT)/$(signoff_config_$*)-function 2>&1 | tee $(CI_OUT)/$(signoff_config_$*)-function.log
	@tail -1 $(CI_OUT)/$(signoff_config_$*)-function.log | grep -q "^SIGNOFF PARTIAL"

ci-function: $(addprefix ci-function-,$(CI_LEVELS))

# Judge constraints and taps before routing
# The tile is judged on its placed layout, each top on its synthesized netlist.
ci-early: ci-flow
	$(MAKE) BLOCK=haro_rast synth
	$(MAKE) BLOCK=haro_rast_c synth
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(signoff_config_rast_tile).toml --early build/rast_tile/4_place.def \
		--out $(CI_OUT)/$(signoff_config_rast_tile)-early 2>&1 | tee $(CI_OUT)/$(signoff_config_rast_tile)-early.log
	@tail -1 $(CI_OUT)/$(signoff_config_rast_tile)-early.log | grep -q "^SIGNOFF PARTIAL"
	signoff run signoff/$(signoff_config_haro_rast).toml --early build/haro_rast/1_synth.v \
		--out $(CI_OUT)/$(signoff_config_haro_rast)-early 2>&1 | tee $(CI_OUT)/$(signoff_config_haro_rast)-early.log
	@tail -1 $(CI_OUT)/$(signoff_config_haro_rast)-early.log | grep -q "^SIGNOFF PARTIAL"
	signoff run signoff/$(signoff_config_haro_rast_c).toml --early build/haro_rast_c/1_synth.v \
		--out $(CI_OUT)/$(signoff_config_haro_rast_c)-early 2>&1 | tee $(CI_OUT)/$(signoff_config_haro_rast_c)-early.log
	@tail -1 $(CI_OUT)/$(signoff_config_haro_rast_c)-early.log | grep -q "^SIGNOFF PARTIAL"

# Run every level's function checks beside the flow, and the register mutants after the shorter ones
# Each sign-off run takes 4 cores and the flow and the simulations 4 more, 16 in all for a short
# while. Four jobs run at a time, so the register mutants start when the tile's sign-off run ends.
ci:
	$(MAKE) -j 4 --output-sync=target ci-function-rast_tile ci-function-haro_rast ci-function-haro_rast_c ci-rest \
		ci-registers

ci-rest:
	$(MAKE) -j 1 THREADS=4 xcheck xcheck-haro_rast_c sim-tiles rate-short rate-short-haro_rast_c sram-model test-sram-model ci-flow \
		check-tile-band test-check-tile-band test-check-tile-pins ci-early gating-check test-gating-check

# Run the hand-written mutants of the register fields, after their bad case
ci-registers:
	$(MAKE) -j 1 test-register-mutants register-mutants REGISTER_MUTANTS_THREADS=4

# Own simulation checks
.PHONY: xcheck xcheck-haro_rast_c sim-tiles
xcheck:
	scripts/xcheck

xcheck-haro_rast_c:
	scripts/xcheck rtl haro_rast_c

sim-tiles:
	scripts/sim_tiles.sh
