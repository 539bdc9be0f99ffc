# Metal-only ECO on the grade's routed top

include tools/eco.mk

# The change comes as a patch, make eco ECO_PATCH=eco/NAME.patch, and there is no default
ECO_PATCH ?=
ECO_ROOT := build/eco
ECO_REPO := $(ECO_ROOT)/repo
ECO_REPO_BUILD := $(ECO_ROOT)/build
ECO_BUILD := build/haro_rast_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PREFIX ?= eco_
FROZEN_BUILD := build/haro_rast

.PHONY: eco eco-patch eco-repo eco-synth eco-frozen test-eco-cones

# Stop at once without a patch
eco-patch:
	@if [ -z "$(ECO_PATCH)" ]; then echo "eco: FAIL no patch given, run make eco ECO_PATCH=eco/NAME.patch"; exit 1; fi
	@if [ ! -f "$(ECO_PATCH)" ]; then echo "eco: FAIL $(ECO_PATCH) does not exist"; exit 1; fi
	@echo "eco: patch $(ECO_PATCH)"

# Copy the repository and apply the patch
# The copy holds the tracked and new files of the working tree. Its build folder links the
# grade's tile, the frozen top and the ECO's layout, and keeps the copy's own runs.
ECO_FILES = $(sort $(shell git ls-files --cached --others --exclude-standard))
$(ECO_ROOT)/repo.stamp: eco-patch FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_PATCH)'; sha256sum $(ECO_FILES) $(ECO_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_REPO) ]; then rm $@.new; else mv $@.new $@; echo "eco: sources or patch changed"; fi

$(ECO_ROOT)/repo.done: $(ECO_ROOT)/repo.stamp
	@echo "eco: copying the repository to $(ECO_REPO) and applying $(ECO_PATCH)"
	rm -rf $(ECO_REPO)
	mkdir -p $(ECO_REPO) $(ECO_REPO_BUILD)
	@printf '%s\n' $(ECO_FILES) | rsync -a --files-from=- ./ $(ECO_REPO)/
	@echo "eco: $(words $(ECO_FILES)) files copied"
	patch -p1 -d $(ECO_REPO) --no-backup-if-mismatch --forward < $(ECO_PATCH)
	ln -sfn ../build $(ECO_REPO)/build
	ln -sfn ../../rast_tile $(ECO_REPO_BUILD)/rast_tile
	ln -sfn ../../haro_rast $(ECO_REPO_BUILD)/haro_rast
	ln -sfn ../../haro_rast_eco $(ECO_REPO_BUILD)/haro_rast_eco
	rm -rf $(ECO_REPO_BUILD)/signoff
	ln -sfn ../../signoff $(ECO_REPO_BUILD)/signoff
	touch $@

eco-repo: $(ECO_ROOT)/repo.done

# Synthesize the changed RTL with the top's settings
eco-synth: eco-repo
	$(MAKE) BLOCK=haro_rast BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_REPO)/rtl synth

# Build the grade's final top, the frozen start of the ECO
eco-frozen:
	$(MAKE) BLOCK=rast_tile gds tile-views
	$(MAKE) BLOCK=haro_rast gds

# Cell and macro views that the netlist comparison reads
ECO_CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
ECO_MACRO_LIBERTY = $(KIT_VIEWS)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/rast_tile_ss.lib

ifneq ($(BUILD),$(ECO_BUILD))

# Compare the frozen layout's netlist with the changed RTL's and write the change
# A new register takes a spare flop on the clock leaf of the reference that ECO_CLOCK_LIKE names,
# by default ERROR.LIST_OVERFLOW's flop on the ungated apb_clk. The scan outputs, which the chains
# rewire, are left out of the comparison.
ECO_CLOCK_LIKE ?= u_apb_regs.error_q
$(ECO_BUILD)/eco_plan.stamp: eco-synth FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_CLOCK_LIKE)'; sha256sum $(ECO_BUILD)/1_synth.v $(FROZEN_BUILD)/final.v scripts/eco_cones.py $(ECO_MACRO_LIBERTY); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: netlists changed"; fi

$(ECO_BUILD)/eco_plan.tcl: $(ECO_BUILD)/eco_plan.stamp
	@mkdir -p $(ECO_LOGS)
	python3 scripts/eco_cones.py --metal-only --old $(FROZEN_BUILD)/final.v --new $(ECO_BUILD)/1_synth.v --top haro_rast \
		--liberty $(ECO_CELL_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --clock-like $(ECO_CLOCK_LIKE) \
		--ignore-ports 'scan_out*' --logic $(ECO_BUILD)/eco_logic.v --plan $@ 2>&1 | tee $(ECO_LOGS)/eco_plan.log

# List the frozen top's spares
$(ECO_BUILD)/spares_frozen.csv: $(FROZEN_BUILD)/final.odb scripts/spare_list.tcl flow/lib/spares.tcl
	@mkdir -p $(ECO_LOGS)
	BLOCK=haro_rast CHECK_DB=$< SPARE_LIST=$@ $(call layout,scripts/spare_list.tcl) > $(ECO_LOGS)/spares_frozen.log 2>&1 \
		|| { cat $(ECO_LOGS)/spares_frozen.log; exit 1; }
	@grep "^spares:" $(ECO_LOGS)/spares_frozen.log

# Map the changed logic onto the spare kinds and fit it to the nearest cluster
# The fit builds the largest table again by exact synthesis on the cells that the cluster has
# left, when synthesis's mapping needs more of a kind than the cluster holds.
ECO_REACH_UM := 80
$(ECO_BUILD)/eco_cells.tcl: $(ECO_BUILD)/eco_plan.tcl $(ECO_BUILD)/spares_frozen.csv tools/spare_map.tcl flow/lib/spares.tcl \
		scripts/spare_fit.py
	SPARE_MAP_INPUT=$(ECO_BUILD)/eco_logic.v SPARE_MAP_OUTPUT=$(ECO_BUILD)/eco_mapped.v $(map_spares) \
		2>&1 | tee $(ECO_LOGS)/eco_map.log
	python3 scripts/spare_fit.py --plan $(ECO_BUILD)/eco_plan.tcl --logic $(ECO_BUILD)/eco_logic.v \
		--mapped $(ECO_BUILD)/eco_mapped.v --spares $(ECO_BUILD)/spares_frozen.csv --def $(FROZEN_BUILD)/final.def \
		--reach $(ECO_REACH_UM) --cells $@ 2>&1 | tee $(ECO_LOGS)/eco_fit.log

# Put the change onto spares of the frozen final top
# The stage's inputs are hashed with the frozen database, so a new frozen top redoes it.
ECO_LAYOUT_INPUTS = $(wildcard flow/lib/*.tcl) $(wildcard flow/haro_rast/*.tcl) $(wildcard constraints/haro_rast/*.sdc) \
	$(SDC_HELPER_DIR)/sdc.tcl tools/tools.mk $(TILE_VIEW_FILES) scripts/def_splice.py
ECO_LAYERS := M2-M5
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/eco_cells.tcl FORCE
	@mkdir -p $(@D)
	@{ echo '$(ECO_LAYERS)'; sha256sum $(ECO_BUILD)/eco_plan.tcl $< $(FROZEN_BUILD)/final.odb $(ECO_LAYOUT_INPUTS); } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: layout inputs changed"; fi

$(ECO_BUILD)/eco_open.odb: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_LOGS)
	@echo "eco: mapping the change onto spares of $(FROZEN_BUILD)/final.odb"
	ECO_PLAN=$(ECO_BUILD)/eco_plan.tcl ECO_CELLS=$(ECO_BUILD)/eco_cells.tcl \
		STAGE_INPUT=$(FROZEN_BUILD)/final.odb STAGE_OUTPUT=$@ STAGE_DIR=$(ECO_BUILD) \
		$(call layout,flow/haro_rast/eco_spares.tcl) 2>&1 | tee $(ECO_LOGS)/8_eco_spares.log

# Route the changed nets with every other net held, and take their wiring into the design
$(ECO_BUILD)/eco_routed.def: $(ECO_BUILD)/eco_open.odb
	ECO_OPEN_DEF=$(ECO_BUILD)/eco_open.def ECO_NETS=$(ECO_BUILD)/eco_nets.txt ECO_LAYERS=$(ECO_LAYERS) \
		ECO_ROUTED_DEF=$@ STAGE_DIR=$(ECO_BUILD) $(call layout,flow/haro_rast/eco_route.tcl) \
		2>&1 | tee $(ECO_LOGS)/9_eco_route.log

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco_routed.def
	python3 scripts/def_splice.py --base $(ECO_BUILD)/eco_open.def --routed $< --nets $(ECO_BUILD)/eco_nets.txt \
		--output $(ECO_BUILD)/eco.def 2>&1 | tee $(ECO_LOGS)/10_eco_join.log
	ECO_DEF=$(ECO_BUILD)/eco.def STAGE_OUTPUT=$@ $(call layout,flow/haro_rast/eco_join.tcl) 2>&1 | tee -a $(ECO_LOGS)/10_eco_join.log

# Fill, final checks, database, DEF, netlist and parasitics, as for the frozen top
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb
	STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_DIR=$(ECO_BUILD) $(call layout,flow/haro_rast/final.tcl) \
		2>&1 | tee $(ECO_LOGS)/11_final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/lib/stream_gds.py $(TILE_BUILD)/final.gds
	$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --def $(ECO_BUILD)/final.def --tech $(KIT_VIEWS)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS) $(macro_lefs_haro_rast)) $(addprefix --gds ,$(KIT_GDS) $(TILE_BUILD)/final.gds) \
		$(addprefix --blackbox ,$(gds_blackboxes_haro_rast)) --output $@ 2>&1 | tee $(ECO_LOGS)/12_gds.log

# Check the patch before the long builds
eco: eco-patch
	$(MAKE) eco-frozen
	$(MAKE) $(ECO_BUILD)/final.gds

endif

# The netlist comparison must fail on equal netlists and on a dropped register, and must find a
# rewired register
# Every case is made from the frozen top's synthesized netlist, so no patch is needed.
ECO_CASES := $(ECO_ROOT)/cases
test-eco-cones:
	$(MAKE) BLOCK=haro_rast synth
	@mkdir -p $(ECO_CASES)
	@compare() { python3 scripts/eco_cones.py --old $(FROZEN_BUILD)/1_synth.v --new $$1 --top haro_rast \
		--liberty $(ECO_CELL_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --plan $(ECO_CASES)/$$2.tcl; }; \
	echo "Case eco_same: expecting FAIL nothing to change"; \
	if compare $(FROZEN_BUILD)/1_synth.v same > $(ECO_CASES)/same.log 2>&1; then \
		echo "Case eco_same: the comparison passed equal netlists"; exit 1; fi; \
	grep -q "FAIL no endpoint differs" $(ECO_CASES)/same.log || { echo "Case eco_same: failed for another reason"; exit 1; }; \
	echo "Case eco_same: failed as expected"; \
	for case in drop_register rewire_register; do \
		python3 tests/cases/eco_netlist_case.py --case $$case --netlist $(FROZEN_BUILD)/1_synth.v \
			--output $(ECO_CASES)/$$case.v; \
	done; \
	echo "Case eco_drop_register: expecting FAIL endpoints only in the frozen netlist"; \
	if compare $(ECO_CASES)/drop_register.v drop_register > $(ECO_CASES)/drop_register.log 2>&1; then \
		echo "Case eco_drop_register: the comparison passed a dropped register"; exit 1; fi; \
	grep -q "endpoints only in the frozen netlist" $(ECO_CASES)/drop_register.log \
		|| { echo "Case eco_drop_register: failed for another reason"; exit 1; }; \
	echo "Case eco_drop_register: failed as expected"; \
	echo "Case eco_rewire_register: expecting u_apb_regs.error_q alone to change"; \
	compare $(ECO_CASES)/rewire_register.v rewire_register > $(ECO_CASES)/rewire_register.log 2>&1 \
		|| { cat $(ECO_CASES)/rewire_register.log; exit 1; }; \
	grep "changed:" $(ECO_CASES)/rewire_register.log; \
	test "$$(grep -c 'changed:' $(ECO_CASES)/rewire_register.log)" = 1 \
		&& grep -q "changed: register u_apb_regs.error_q" $(ECO_CASES)/rewire_register.log \
		|| { echo "Case eco_rewire_register: the comparison did not find the rewired register alone"; exit 1; }; \
	echo "Case eco_rewire_register: found as expected"

# The fit must fail plainly on a change that the nearby spares cannot hold
# The case's patch reads REVISION with each bit inverted, so that eight read-data bits change, each
# needing about two cells, more than the cluster beside the APB block holds. 0xFF changes five bits,
# which that cluster holds. The patch applies to a copy of the RTL, so the test needs no ECO copy of
# the repository.
ECO_FIT_CASE := $(ECO_ROOT)/cases/fit_large
ECO_FIT_PATCH := tests/cases/eco_fit_large.patch
.PHONY: test-eco-fit
test-eco-fit: $(ECO_BUILD)/spares_frozen.csv
	@rm -rf $(ECO_FIT_CASE) && mkdir -p $(ECO_FIT_CASE)/rtl
	cp rtl/*.sv $(ECO_FIT_CASE)/rtl/
	patch -p1 -d $(ECO_FIT_CASE) --no-backup-if-mismatch --forward < $(ECO_FIT_PATCH)
	@if cmp -s rtl/apb_regs.sv $(ECO_FIT_CASE)/rtl/apb_regs.sv; then echo "Case eco_fit_large: the patch changed nothing"; exit 1; fi
	$(MAKE) BLOCK=haro_rast BUILD=$(ECO_FIT_CASE) RTL_DIR=$(ECO_FIT_CASE)/rtl synth > $(ECO_FIT_CASE)/synth.log 2>&1
	python3 scripts/eco_cones.py --metal-only --old $(FROZEN_BUILD)/final.v --new $(ECO_FIT_CASE)/1_synth.v --top haro_rast \
		--liberty $(ECO_CELL_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --clock-like $(ECO_CLOCK_LIKE) \
		--ignore-ports 'scan_out*' --logic $(ECO_FIT_CASE)/eco_logic.v --plan $(ECO_FIT_CASE)/eco_plan.tcl \
		> $(ECO_FIT_CASE)/plan.log 2>&1 || { tail -5 $(ECO_FIT_CASE)/plan.log; exit 1; }
	@grep "changed:" $(ECO_FIT_CASE)/plan.log
	SPARE_MAP_INPUT=$(ECO_FIT_CASE)/eco_logic.v SPARE_MAP_OUTPUT=$(ECO_FIT_CASE)/eco_mapped.v $(map_spares) \
		> $(ECO_FIT_CASE)/map.log 2>&1
	@echo "Case eco_fit_large: expecting FAIL the nearby spares cannot hold this change"
	@if python3 scripts/spare_fit.py --plan $(ECO_FIT_CASE)/eco_plan.tcl --logic $(ECO_FIT_CASE)/eco_logic.v \
			--mapped $(ECO_FIT_CASE)/eco_mapped.v --spares $(ECO_BUILD)/spares_frozen.csv --def $(FROZEN_BUILD)/final.def \
			--reach $(ECO_REACH_UM) --cells $(ECO_FIT_CASE)/eco_cells.tcl > $(ECO_FIT_CASE)/fit.log 2>&1; then \
		cat $(ECO_FIT_CASE)/fit.log; echo "Case eco_fit_large: the fit placed a change that the cluster cannot hold"; exit 1; \
	fi
	@grep "^spare_fit" $(ECO_FIT_CASE)/fit.log | tail -3
	@grep -q "FAIL .*the nearby spares cannot hold this change" $(ECO_FIT_CASE)/fit.log \
		|| { echo "Case eco_fit_large: the fit failed for another reason"; exit 1; }
	@echo "Case eco_fit_large: failed as expected"
