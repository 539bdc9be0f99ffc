# Tile views and the top's own checks

TILE_BUILD := build/rast_tile
TILE_VIEWS := $(TILE_BUILD)/abstract
TILE_VIEW_FILES := $(TILE_VIEWS)/rast_tile.lef $(addprefix $(TILE_VIEWS)/rast_tile_,ss.lib tt.lib ff.lib ss_layout.lib ff_layout.lib \
	ss.clock ff.clock)
TILE_VIEW_INPUTS := $(TILE_BUILD)/final.odb flow/rast_tile/abstract.tcl flow/haro_rast/view_latency.tcl flow/lib/kit.tcl flow/lib/checks.tcl \
	scripts/check_tile_pins.tcl $(wildcard constraints/rast_tile/*.sdc) $(SDC_HELPER_DIR)/sdc.tcl tools/tools.mk
# The top's build folder follows the part that BLOCK names, the standard part by default
TOP_BLOCKS := haro_rast haro_rast_c
TOP_BUILD := build/$(or $(filter $(BLOCK),$(TOP_BLOCKS)),haro_rast)

.PHONY: tile-views check-tile-band test-check-tile-band check-tile-pins test-check-tile-pins check-channels \
	test-check-channels

# Build the routed tile and its GDS from the top's make
ifneq ($(BLOCK),rast_tile)
$(TILE_BUILD)/final.odb: FORCE
	$(MAKE) BLOCK=rast_tile final

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb
	$(MAKE) BLOCK=rast_tile gds
endif

# Write one corner's timing view of the tile, and the LEF with the slow one
# Each corner has a session of its own, so no view takes another corner's delays.
define tile_view
	@mkdir -p $(TILE_BUILD)/logs
	ABSTRACT_CORNER=$(1) STAGE_INPUT=$(TILE_BUILD)/final.odb STAGE_DIR=$(TILE_BUILD) \
		$(call layout,flow/rast_tile/abstract.tcl) 2>&1 | tee $(TILE_BUILD)/logs/8_abstract_$(1).log
endef

# The LEF is judged at once, so that the top never routes against obstructions that crowd the pins.
$(TILE_VIEWS)/rast_tile.lef $(TILE_VIEWS)/rast_tile_ss.lib $(TILE_VIEWS)/rast_tile_ss_layout.lib $(TILE_VIEWS)/rast_tile_ss.clock &: $(TILE_VIEW_INPUTS)
	$(call tile_view,slow)
	ABSTRACT_LEF=$(TILE_VIEWS)/rast_tile.lef $(call layout,scripts/check_tile_pins.tcl) 2>&1 | \
		tee $(TILE_BUILD)/logs/check_tile_pins.log

$(TILE_VIEWS)/rast_tile_tt.lib $(TILE_VIEWS)/rast_tile_tt.clock &: $(TILE_VIEW_INPUTS)
	$(call tile_view,typical)

$(TILE_VIEWS)/rast_tile_ff.lib $(TILE_VIEWS)/rast_tile_ff_layout.lib $(TILE_VIEWS)/rast_tile_ff.clock &: $(TILE_VIEW_INPUTS)
	$(call tile_view,fast)

tile-views: $(TILE_VIEW_FILES)

# The top reads the tile's views from synthesis on
$(foreach top,$(TOP_BLOCKS),build/$(top)/1_synth.stamp build/$(top)/2_floorplan.stamp): | $(TILE_VIEW_FILES)

# The band of M6 over the tile stays open in its LEF
check-tile-band: $(TILE_VIEWS)/rast_tile.lef
	ABSTRACT_LEF=$< $(call layout,scripts/check_tile_band.tcl) 2>&1 | tee $(TILE_BUILD)/logs/check_tile_band.log

# The band check must fail on a bloated abstract
test-check-tile-band: $(TILE_BUILD)/final.odb
	@mkdir -p $(TILE_BUILD)/cases
	CHECK_DB=$< CASE_LEF=$(TILE_BUILD)/cases/bloated.lef $(call layout,tests/cases/band_bloated.tcl) \
		> $(TILE_BUILD)/cases/band_bloated.log 2>&1
	@if ABSTRACT_LEF=$(TILE_BUILD)/cases/bloated.lef $(call layout,scripts/check_tile_band.tcl) \
		>> $(TILE_BUILD)/cases/band_bloated.log 2>&1; then \
		echo "Case band_bloated: the check passed a bloated abstract"; exit 1; fi
	@grep -q "^FAIL band " $(TILE_BUILD)/cases/band_bloated.log
	@echo "Case band_bloated: failed as expected"

# The tile's obstructions keep off the pin layer's tracks beside its edge pins
check-tile-pins: $(TILE_VIEWS)/rast_tile.lef
	ABSTRACT_LEF=$< $(call layout,scripts/check_tile_pins.tcl) 2>&1 | tee $(TILE_BUILD)/logs/check_tile_pins.log

# The pin check must fail on release 2.0's obstruction beside rec_data[55]
test-check-tile-pins: $(TILE_VIEWS)/rast_tile.lef
	@mkdir -p $(TILE_BUILD)/cases
	sed -f tests/cases/tile_pins_crowded.sed $< > $(TILE_BUILD)/cases/pins_crowded.lef
	@if cmp -s $< $(TILE_BUILD)/cases/pins_crowded.lef; then echo "Case pins_crowded: the edit changed nothing"; exit 1; fi
	@if ABSTRACT_LEF=$(TILE_BUILD)/cases/pins_crowded.lef $(call layout,scripts/check_tile_pins.tcl) \
		> $(TILE_BUILD)/cases/pins_crowded.log 2>&1; then \
		echo "Case pins_crowded: the check passed a crowded abstract"; exit 1; fi
	@grep -q "^FAIL tile pins " $(TILE_BUILD)/cases/pins_crowded.log
	@grep "36.048 um off" $(TILE_BUILD)/cases/pins_crowded.log
	@echo "Case pins_crowded: failed as expected"

# The tile channels hold only repeaters, clock buffers and the channel stage
CHANNEL_STAGE ?= 4_place
check-channels: $(TOP_BUILD)/$(CHANNEL_STAGE).odb
	@mkdir -p $(TOP_BUILD)/logs
	CHECK_DB=$< $(call layout,scripts/check_top_channels.tcl) 2>&1 | tee $(TOP_BUILD)/logs/check_channels.log

# The channel check must fail on a register moved into a channel and on a widened channel
test-check-channels: $(TOP_BUILD)/4_place.odb
	@mkdir -p $(TOP_BUILD)/cases
	@for name in channels_logic channels_wide; do \
		echo "Case $$name: expecting FAIL channels"; \
		CHECK_DB=$< CASE_DB=$(TOP_BUILD)/cases/$$name.odb $(call layout,tests/cases/$$name.tcl) \
			> $(TOP_BUILD)/cases/$$name.log 2>&1; \
		if CHECK_DB=$(TOP_BUILD)/cases/$$name.odb $(call layout,scripts/check_top_channels.tcl) \
			>> $(TOP_BUILD)/cases/$$name.log 2>&1; then \
			echo "Case $$name: the check passed a bad layout"; exit 1; fi; \
		grep -q "^FAIL channels " $(TOP_BUILD)/cases/$$name.log || { echo "Case $$name: no FAIL line"; exit 1; }; \
		grep "over 10.0 um\|stands in a channel" $(TOP_BUILD)/cases/$$name.log | head -1; \
		echo "Case $$name: failed as expected"; \
	done

# Write the bump feed points of a top's grid into its sign-off configuration
# Each part is fed under the bumps of its own die, so each configuration holds its own points.
.PHONY: power-sources
power-sources: $(TOP_BUILD)/3_pdn.odb
	CHECK_DB=$< SOURCES_CONFIG=signoff/$(BLOCK)_1200.toml $(call layout,scripts/power_sources.tcl)
