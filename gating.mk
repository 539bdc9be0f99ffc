# Contribution gating checks

GATING_DIR := build/gating
gating_check = scripts/gating_check.sh

.PHONY: gating-check test-gating-check

# Every run of the tile's bench and of the main testbench, with the checks bound into every tile
gating-check:
	@start=$$(date +%s); \
	$(gating_check) designs/rast_tile.json rtl $(GATING_DIR)/rast_tile 1 '.' && \
	$(gating_check) designs/haro_rast.json rtl $(GATING_DIR)/haro_rast 8 '.' && \
	echo "gating-check: PASS in $$(( $$(date +%s) - start )) s"

# Apply a bad case to a copy of the RTL: $(1) case name, $(2) the failure that the checks must print
define gating_bad_case
rm -rf $(GATING_DIR)/copies/$(1); \
mkdir -p $(GATING_DIR)/copies/$(1); \
cp -r rtl $(GATING_DIR)/copies/$(1)/; \
patch -s -p1 -d $(GATING_DIR)/copies/$(1) < tests/cases/gating_$(1).patch \
	|| { echo "test-gating-check: $(1): the patch does not apply"; exit 1; }; \
$(gating_check) designs/rast_tile.json $(GATING_DIR)/copies/$(1)/rtl $(GATING_DIR)/bad_$(1) 1 \
	'test=traffic \+seed=1 ' '$(2)'
endef

# The checks must fail on a start pair held like any other, on one that leaves the sums, on a stop
# flag that gates the Gaussian before it is current, on gates that ignore the alpha test and the stop
# flag, on a T read and a sum select loaded late, on a valid bit that the checker's pipeline does not
# follow, and on a tile that issues no pair
test-gating-check:
	@start=$$(date +%s); \
	$(call gating_bad_case,start_held,start_reads_full_transmittance failed at) && \
	$(call gating_bad_case,start_keeps_sums,start_clears_pixel_sums failed at) && \
	$(call gating_bad_case,stop_gates_gauss,t_update_uses_own_products failed at) && \
	$(call gating_bad_case,ignores_tests,gate_opens_only_on_tests failed at) && \
	$(call gating_bad_case,current_late,t_update_uses_own_products failed at) && \
	$(call gating_bad_case,select_late,sum_adds_own_products failed at) && \
	$(call gating_bad_case,valid_live_only,shadow_matches_valid failed at) && \
	$(call gating_bad_case,no_pairs,a count is zero) && \
	echo "test-gating-check: PASS in $$(( $$(date +%s) - start )) s, the checks failed on every bad case"
