# Release 1.1: functional ECO on release 1.0's routed top

ECO_PATCH := eco/release-1.1.patch
ECO_ROOT := build/eco
ECO_REPO := $(ECO_ROOT)/repo
ECO_REPO_BUILD := $(ECO_ROOT)/build
ECO_BUILD := build/haro_rast_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PREFIX := eco11_
FROZEN_BUILD := build/haro_rast

.PHONY: eco eco-repo eco-synth eco-frozen test-eco-cones

# Copy the repository and apply the patch
# The copy holds the tracked and new files of the working tree. Its build folder links release
# 1.0's tile, release 1.0's top and the ECO's layout, and keeps the copy's own runs.
ECO_FILES = $(sort $(shell git ls-files --cached --others --exclude-standard))
$(ECO_ROOT)/repo.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_REPO) ]; then rm $@.new; else mv $@.new $@; echo "eco: sources changed"; fi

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
	touch $@

eco-repo: $(ECO_ROOT)/repo.done

# Synthesize the changed RTL with the top's settings
eco-synth: eco-repo
	$(MAKE) BLOCK=haro_rast BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_REPO)/rtl synth

# Build release 1.0's top, the start of the ECO
eco-frozen:
	$(MAKE) BLOCK=rast_tile gds tile-views
	$(MAKE) BLOCK=haro_rast gds

ifneq ($(BUILD),$(ECO_BUILD))

# Compare the netlists and write the new cones
ECO_CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,AO OA SIMPLE,$(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
ECO_MACRO_LIBERTY = $(KIT_VIEWS)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/rast_tile_ss.lib
$(ECO_BUILD)/eco_plan.stamp: eco-synth FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BUILD)/1_synth.v $(FROZEN_BUILD)/1_synth.v scripts/eco_cones.py $(ECO_MACRO_LIBERTY) \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: netlists changed"; fi

$(ECO_BUILD)/eco_plan.tcl: $(ECO_BUILD)/eco_plan.stamp
	@mkdir -p $(ECO_LOGS)
	python3 scripts/eco_cones.py --old $(FROZEN_BUILD)/1_synth.v --new $(ECO_BUILD)/1_synth.v --top haro_rast \
		--liberty $(ECO_CELL_LIBERTY) --macro-liberty $(ECO_MACRO_LIBERTY) --plan $@ 2>&1 | tee $(ECO_LOGS)/eco_plan.log

# Change release 1.0's final top
ECO_LAYOUT_INPUTS = $(wildcard flow/lib/*.tcl) $(wildcard flow/haro_rast/*.tcl) $(wildcard constraints/haro_rast/*.sdc) \
	$(SDC_HELPER_DIR)/sdc.tcl tools/tools.mk $(TILE_VIEW_FILES)
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/eco_plan.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BUILD)/eco_plan.tcl $(FROZEN_BUILD)/final.odb $(ECO_LAYOUT_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: layout inputs changed"; fi

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	@mkdir -p $(ECO_LOGS)
	@echo "eco: running the ECO stage on $(FROZEN_BUILD)/final.odb"
	ECO_PLAN=$(ECO_BUILD)/eco_plan.tcl ECO_PREFIX=$(ECO_PREFIX) STAGE_INPUT=$(FROZEN_BUILD)/final.odb \
		STAGE_OUTPUT=$@ STAGE_DIR=$(ECO_BUILD) $(call layout,flow/haro_rast/eco.tcl) 2>&1 | tee $(ECO_LOGS)/8_eco.log

# Fill, final checks, database, DEF, netlist and parasitics, as for the release
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb
	STAGE_INPUT=$< STAGE_OUTPUT=$@ STAGE_DIR=$(ECO_BUILD) $(call layout,flow/haro_rast/final.tcl) \
		2>&1 | tee $(ECO_LOGS)/9_final.log

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/lib/stream_gds.py $(TILE_BUILD)/final.gds
	$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --def $(ECO_BUILD)/final.def --tech $(KIT_VIEWS)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS) $(macro_lefs_haro_rast)) $(addprefix --gds ,$(KIT_GDS) $(TILE_BUILD)/final.gds) \
		$(addprefix --blackbox ,$(gds_blackboxes_haro_rast)) --output $@ 2>&1 | tee $(ECO_LOGS)/10_gds.log

eco: eco-frozen
	$(MAKE) $(ECO_BUILD)/final.gds

endif

# Sign-off of release 1.1, in the patched copy
# The tile run tests release 1.0's tile with the release 1.1 testbench; the top's levels check
# reads its verdict.
ECO_SIGNOFF := $(ECO_REPO_BUILD)/signoff
ECO_CONFIGS := rast_tile_eco haro_rast_eco
.PHONY: eco-signoff-levels eco-signoff-own eco-vt-mix eco-scan-final eco-xcheck

eco-signoff-levels: eco-repo
	@status=0; for config in $(ECO_CONFIGS); do \
		(cd $(ECO_REPO) && signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j 8 --out build/signoff/$$config) 2>&1 \
			| tee build/signoff-$$config.log || status=1; \
	done; exit $$status

# Own checks of the changed top
ECO_FLAT_CHECKS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),eco-flat-$(mode)-$(corner)))
ECO_CLOCK_SLEW_CHECKS := $(foreach mode,func shift,$(foreach corner,$(CLOCK_SLEW_CORNERS),eco-clock-slew-$(mode)-$(corner)))
ECO_OWN_CHECKS := eco-vt-mix eco-scan-final eco-xcheck $(ECO_FLAT_CHECKS) $(ECO_CLOCK_SLEW_CHECKS)
eco-signoff-own: $(ECO_OWN_CHECKS)

eco-vt-mix:
	@mkdir -p $(ECO_LOGS)
	BLOCK=haro_rast CHECK_DB=$(ECO_BUILD)/final.odb $(call layout,scripts/vt_mix.tcl) 2>&1 | tee $(ECO_LOGS)/vt_mix.log

eco-scan-final:
	$(MAKE) BLOCK=haro_rast SCAN_STAGE=final SCAN_DIR=build/scan/haro_rast_eco \
		scan_netlists_haro_rast="$(ECO_BUILD)/final.v build/rast_tile/final.v sim/fakeram_256x128.v" scan-check

eco-xcheck: eco-repo
	cd $(ECO_REPO) && scripts/xcheck

eco-flat-%:
	$(MAKE) flat-$* FLAT_TOP_BUILD=$(ECO_BUILD) FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF)/haro_rast_eco \
		FLAT_TILE_SIGNOFF=$(ECO_SIGNOFF)/rast_tile_eco FLAT_OUT=build/flat-eco

eco-clock-slew-%:
	$(MAKE) clock-slew-haro_rast-$* CLOCK_SLEW_BUILD_haro_rast=$(ECO_BUILD) \
		CLOCK_SLEW_PARASITICS_haro_rast=$(ECO_SIGNOFF)/haro_rast_eco/parasitics CLOCK_SLEW_OUT=build/clockslew-eco

# Function checks of the changed RTL and testbench, for CI
ci-function-eco: eco-repo
	@mkdir -p $(CI_OUT)
	@echo "ci: release 1.1 function checks ($(SIGNOFF_CI_CHECKS))"
	(cd $(ECO_REPO) && signoff run signoff/haro_rast_eco.toml --only $(SIGNOFF_CI_CHECKS) -j 4 \
		--out build/signoff/ci-haro_rast_eco) 2>&1 | tee $(CI_OUT)/haro_rast_eco-function.log
	@tail -1 $(CI_OUT)/haro_rast_eco-function.log | grep -q "^SIGNOFF PARTIAL"

# Hand-off views of release 1.1
# The top's views come from the ECO's layout and sign-off run. The tile folder links release
# 1.0's, since the tile did not change.
ECO_HANDOFF_DIR := $(HANDOFF_DIR)/release-1.1
ECO_VIEWS := $(ECO_BUILD)/abstract
ECO_VIEW_INPUTS := $(ECO_BUILD)/final.odb flow/haro_rast/abstract.tcl flow/lib/kit.tcl flow/lib/checks.tcl \
	$(wildcard constraints/haro_rast/*.sdc) $(TILE_VIEW_FILES)
ECO_TOP_SIGNOFF := $(ECO_SIGNOFF)/haro_rast_eco
.PHONY: eco-handoff eco-handoff-readme eco-check-handoff

define eco_view
	@mkdir -p $(ECO_LOGS)
	ABSTRACT_CORNER=$(1) STAGE_INPUT=$(ECO_BUILD)/final.odb STAGE_DIR=$(ECO_BUILD) \
		$(call layout,flow/haro_rast/abstract.tcl) 2>&1 | tee $(ECO_LOGS)/11_abstract_$(1).log
endef

$(ECO_VIEWS)/haro_rast.lef $(ECO_VIEWS)/haro_rast_ss.lib &: $(ECO_VIEW_INPUTS)
	$(call eco_view,slow)

$(ECO_VIEWS)/haro_rast_tt.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view,typical)

$(ECO_VIEWS)/haro_rast_ff.lib: $(ECO_VIEW_INPUTS)
	$(call eco_view,fast)

$(HANDOFF_SDC_DIR)/release-1.1/haro_rast_%.sdc: $(ECO_BUILD)/final.odb constraints/haro_rast/%.sdc $(TILE_VIEW_FILES) \
		$(SDC_HELPER_DIR)/sdc.tcl scripts/handoff_sdc.tcl $(ECO_TOP_SIGNOFF)/report.json
	@mkdir -p $(@D)
	HANDOFF_LEVEL=haro_rast HANDOFF_MODE=$* HANDOFF_SIGNOFF=$(ECO_TOP_SIGNOFF) HANDOFF_SDC=$@ \
		HANDOFF_LAYOUT=$(ECO_BUILD)/final $(call layout,scripts/handoff_sdc.tcl) 2>&1 | tee $(@D)/haro_rast_$*.log

ECO_HANDOFF_INPUTS := $(ECO_VIEWS)/haro_rast.lef $(addprefix $(ECO_VIEWS)/haro_rast_,ss.lib tt.lib ff.lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/release-1.1/haro_rast_$(mode).sdc)
eco-handoff: $(ECO_HANDOFF_INPUTS)
	@for corner in $(HANDOFF_CORNERS); do \
		if [ ! -s $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef ]; then \
			echo "handoff: FAIL $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef is missing"; exit 1; fi; \
	done
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)/haro_rast
	ln -s ../rast_tile $(ECO_HANDOFF_DIR)/rast_tile
	cp $(ECO_BUILD)/final.gds $(ECO_HANDOFF_DIR)/haro_rast/haro_rast.gds
	cp $(ECO_VIEWS)/haro_rast.lef $(ECO_VIEWS)/haro_rast_*.lib $(ECO_HANDOFF_DIR)/haro_rast/
	cp $(ECO_BUILD)/final.v $(ECO_HANDOFF_DIR)/haro_rast/haro_rast.v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef $(ECO_HANDOFF_DIR)/haro_rast/haro_rast_$$(echo $$corner | tr A-Z a-z).spef; \
	done
	cp $(HANDOFF_SDC_DIR)/release-1.1/haro_rast_*.sdc $(ECO_HANDOFF_DIR)/haro_rast/
	@$(MAKE) --no-print-directory eco-handoff-readme
	@echo "handoff: release 1.1 top views in $(ECO_HANDOFF_DIR)/haro_rast, parasitics of $(ECO_TOP_SIGNOFF)"

define eco_handoff_readme
Haro-RAST release 1.1 hand-off views

Written by make handoff at commit $(handoff_commit). Release 1.1 is release 1.0 with the
functional ECO of eco/release-1.1.patch on the routed top: CTRL.ENABLE is 0 after an APB
reset. The integration notes of that commit (doc/integration.rst) say what changed.

  haro_rast/    the top's views, from the ECO's layout, as listed in the README one folder up
  rast_tile/    a link to release 1.0's tile folder, which the ECO does not change

The parasitics come from the sign-off run $(ECO_TOP_SIGNOFF)
(verdict $(call handoff_verdict,$(ECO_TOP_SIGNOFF))).
endef

eco-handoff-readme:
	$(file >$(ECO_HANDOFF_DIR)/README,$(eco_handoff_readme))
	@echo "handoff: README in $(ECO_HANDOFF_DIR)"

eco-check-handoff:
	$(MAKE) --no-print-directory check-handoff-copy CHECKED_DIR=$(ECO_HANDOFF_DIR) CHECK_LEVELS=haro_rast \
		HANDOFF_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)

# The netlist comparison must fail on equal netlists and on a dropped register, and must find a
# rewired register
ECO_CASES := $(ECO_BUILD)/cases
test-eco-cones: $(ECO_BUILD)/eco_plan.tcl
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

# Table of release 1.0's top against release 1.1's, from their sign-off runs
.PHONY: eco-table
eco-table:
	python3 scripts/recovery_table.py --title "Top, release 1.0 and release 1.1" \
		--columns "release 1.0" "release 1.1" --with-ir \
		--before $(SIGNOFF_OUT)/haro_rast --before-shares build/haro_rast/logs/vt_mix.log \
		--after $(ECO_TOP_SIGNOFF) --after-shares $(ECO_LOGS)/vt_mix.log --after-layout $(ECO_BUILD)/final.def \
		--source "the sign-off runs in build/signoff/haro_rast and $(ECO_TOP_SIGNOFF) (make eco-table)" \
		--output $(ECO_BUILD)/eco_table.rst
