# Haro-RAST build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
include ci.mk
include scan.mk
include flow/haro_rast/views.mk
include pictures.mk
include signoff.mk
include handoff.mk
include recovery.mk

BLOCK ?= rast_tile
BUILD := build/$(BLOCK)
LOGS := $(BUILD)/logs
export FLOW_HOME ?= /opt/orfs/flow
export BLOCK

# Synthesis settings by block
# The top maps to RVT and LVT, and layout repair may add SLVT. The tile maps to all three, so
# that its arithmetic cones meet 0.833 ns with SLVT cells rather than larger ones and the
# netlist stays within the tile's outline at 58% utilization.
synth_vts_rast_tile := RVT LVT SLVT
synth_vts_haro_rast := RVT LVT
synth_vts_haro_rast_c := RVT LVT
SYNTH_VTS ?= $(synth_vts_$(BLOCK))
SYNTH_EFFORT := 2
# Clock gate cell for registers with a load enable, which synthesis then clocks through a gate
# The tile takes them; the top keeps the gates of its RTL alone.
synth_clock_gate_rast_tile := ICGx1_ASAP7_75t_R
synth_clock_gate_haro_rast :=
synth_clock_gate_haro_rast_c :=
SYNTH_CLOCK_GATE ?= $(synth_clock_gate_$(BLOCK))
KIT_VIEWS := $(FLOW_HOME)/platforms/asap7
resets_rast_tile := rst_n
resets_haro_rast := core_rst_n apb_rst_n
resets_haro_rast_c := core_rst_n apb_rst_n
# The top sees the tile through its LEF and slow timing view, and the tile's RTL stays unread.
macro_libs_haro_rast := $(KIT_VIEWS)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/rast_tile_ss.lib
macro_lefs_haro_rast := $(KIT_VIEWS)/lef/fakeram_256x128.lef $(TILE_VIEWS)/rast_tile.lef
blackboxes_haro_rast := rast_tile

# The compact part builds the same module on the 256x256 list macros
macro_libs_haro_rast_c := $(KIT_VIEWS)/lib/NLDM/fakeram_256x128.lib $(KIT_VIEWS)/lib/NLDM/fakeram7_256x256.lib \
	$(TILE_VIEWS)/rast_tile_ss.lib
macro_lefs_haro_rast_c := $(KIT_VIEWS)/lef/fakeram_256x128.lef $(KIT_VIEWS)/lef/fakeram7_256x256.lef $(TILE_VIEWS)/rast_tile.lef
blackboxes_haro_rast_c := rast_tile

# Macro layouts merged into the top's GDS
# The kit has no layout for the SRAMs, which stay black boxes there.
macro_gds_haro_rast := $(TILE_BUILD)/final.gds
gds_blackboxes_haro_rast := fakeram_256x128
macro_gds_haro_rast_c := $(TILE_BUILD)/final.gds
gds_blackboxes_haro_rast_c := fakeram_256x128 fakeram7_256x256

# Module and sources of each block
# Packages are read first; the modules below the top are found by name in RTL_DIR. The compact
# part names its own list buffer, which takes the place of the standard one of the same name.
RTL_DIR ?= rtl
synth_top_haro_rast_c := haro_rast
SYNTH_TOP := $(or $(synth_top_$(BLOCK)),$(BLOCK))
part_sources_haro_rast_c := $(RTL_DIR)/compact/list_buf.sv
SYNTH_SOURCES := $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(part_sources_$(BLOCK)) $(RTL_DIR)/$(SYNTH_TOP).sv
SYNTH_SETTINGS := $(SYNTH_VTS) $(SYNTH_EFFORT) gate=$(SYNTH_CLOCK_GATE) $(resets_$(BLOCK)) $(blackboxes_$(BLOCK)) $(SYNTH_SOURCES)
SYNTH_INPUTS := $(sort $(wildcard $(RTL_DIR)/*.sv)) $(part_sources_$(BLOCK)) $(wildcard constraints/$(BLOCK)/*.sdc) \
	tools/synth.tcl tools/tools.mk flow/lib/kit.tcl $(SDC_HELPER_DIR)/sdc.tcl $(macro_libs_$(BLOCK)) $(macro_lefs_$(BLOCK))

# Inputs of every layout stage
# The top's stages also read its channel procedures and the tile's views. The compact part's
# stages run the standard top's scripts with its own settings, floorplan and grid.
layout_inputs_haro_rast := flow/haro_rast/channels.tcl flow/haro_rast/spares.tcl flow/haro_rast/view_latency.tcl \
	flow/haro_rast/floorplan_lib.tcl flow/haro_rast/pins_release_1.1.tcl $(TILE_VIEW_FILES)
layout_inputs_haro_rast_c := $(sort $(wildcard flow/haro_rast/*.tcl) flow/haro_rast_c/pins.tcl) $(TILE_VIEW_FILES)
LAYOUT_COMMON := $(wildcard flow/lib/*.tcl) flow/$(BLOCK)/setup.tcl $(SDC_HELPER_DIR)/sdc.tcl \
	$(wildcard constraints/$(BLOCK)/*.sdc) tools/tools.mk $(layout_inputs_$(BLOCK))
stage_name = $(word 2,$(subst _, ,$(1)))
TOOL_VERSIONS := $(shell $(tool_versions) 2>&1 | sha256sum)

.PHONY: FORCE synth floorplan pdn place cts route recover size final gds equiv vt-shares unit-paths check-floorplan \
	test-check-floorplan test-floorplan-spares ci-flow clean-block

# Stamp a stage's inputs by content
# The stamp is rewritten only when the hash of the inputs' contents, the settings and the
# tool versions changes, so a stage is redone for a changed input and not for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(BLOCK) $(basename $(@F)): inputs changed"; fi
endef

# Run a stage with its log and time
# $(1) stage, $(2) input, $(3) command
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(BLOCK) $(1): running"
	@start=$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$@ STAGE_DIR=$(BUILD) $(3) 2>&1 | tee $(LOGS)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# Synthesis
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run_stage,1_synth,,SYNTH_VTS="$(SYNTH_VTS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
		SYNTH_TOP=$(SYNTH_TOP) SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_LIBRARY_DIR=$(RTL_DIR) SYNTH_SDC=constraints/$(BLOCK)/func.sdc \
		SYNTH_RESETS="$(resets_$(BLOCK))" SYNTH_BLACKBOXES="$(blackboxes_$(BLOCK))" \
		SYNTH_MACRO_LIBS="$(macro_libs_$(BLOCK))" SYNTH_MACRO_LEFS="$(macro_lefs_$(BLOCK))" \
		SDC_HELPER_DIR=$(SDC_HELPER_DIR) $(call synthesize,$(THREADS)))

# Layout stages, generic for every block
define layout_stage
$(BUILD)/$(1).stamp: $(2) FORCE
	$$(call stamp,$(2) flow/$(BLOCK)/$(call stage_name,$(1)).tcl $(LAYOUT_COMMON))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(call run_stage,$(1),$(2),$$(call layout,flow/$(BLOCK)/$(call stage_name,$(1)).tcl))
endef
$(eval $(call layout_stage,2_floorplan,$(BUILD)/1_synth.v))
$(eval $(call layout_stage,3_pdn,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_place,$(BUILD)/3_pdn.odb))
$(eval $(call layout_stage,5_cts,$(BUILD)/4_place.odb))
$(eval $(call layout_stage,6_route,$(BUILD)/5_cts.odb))
$(eval $(call layout_stage,7_recover,$(BUILD)/6_route.odb))

# Power sizing after Vt recovery, at the levels that have a script for it
ifneq ($(wildcard flow/$(BLOCK)/size.tcl),)
$(eval $(call layout_stage,7_size,$(BUILD)/7_recover.odb))
ROUTED := $(BUILD)/7_size.odb
else
ROUTED := $(BUILD)/7_recover.odb
endif

# Fill, final checks, database, DEF, netlist and parasitics
$(BUILD)/final.stamp: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) flow/$(BLOCK)/final.tcl $(LAYOUT_COMMON))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run_stage,8_final,$(ROUTED),$(call layout,flow/$(BLOCK)/final.tcl))

# GDS from the final DEF and the kit's cell layouts
# The cells stay instances of the kit's layouts, and the platform's layer map places the pins.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(KIT_VIEWS)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_VIEWS)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT_VIEWS)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/final.odb flow/lib/stream_gds.py $(macro_gds_$(BLOCK))
	@$(KLAYOUT_PYTHON) flow/lib/stream_gds.py --def $(BUILD)/final.def --tech $(KIT_VIEWS)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(KIT_LEFS) $(macro_lefs_$(BLOCK))) $(addprefix --gds ,$(KIT_GDS) $(macro_gds_$(BLOCK))) \
		$(addprefix --blackbox ,$(gds_blackboxes_$(BLOCK))) --output $@ \
		2>&1 | tee $(LOGS)/9_gds.log

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
recover: $(BUILD)/7_recover.odb
size: $(ROUTED)
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# Equivalence of the placed, scan-stitched netlist with the RTL
# Functional mode holds scan_en low; the scan outputs, which the RTL ties off, and the taps,
# which have no pins, are left out of both sides. Where synthesis inferred clock gates, a gate
# may stand for a register's load enable.
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF AO OA SIMPLE, \
	$(wildcard $(KIT_VIEWS)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
equiv: $(BUILD)/4_place.odb
	@EQUIV_TOP=$(BLOCK) EQUIV_NETLIST=$(BUILD)/4_place.v EQUIV_DIR=$(BUILD)/equiv \
		EQUIV_STAGES=$(BUILD)/synth_stages EQUIV_CLOCKS="core_clk" EQUIV_CONSTANTS="scan_en=0" \
		EQUIV_REMOVED_PORTS="scan_out" EQUIV_PINLESS_CELLS="TAPCELL_*" EQUIV_LIBERTY="$(EQUIV_LIBERTY)" \
		EQUIV_GATES_AS_ENABLES=$(if $(SYNTH_CLOCK_GATE),1) \
		EQUIV_SOURCES="$(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))" \
		$(prove_equivalence) 2>&1 | tee $(LOGS)/equiv.log

# Vt shares of a stage's database
VT_STAGE ?= 4_place
vt-shares: $(BUILD)/$(VT_STAGE).odb
	CHECK_DB=$< $(call layout,scripts/vt_shares.tcl)

# Worst setup path of each unit at a stage, on placement estimates
UNIT_STAGE ?= 4_place
unit-paths: $(BUILD)/$(UNIT_STAGE).odb
	BLOCK=$(BLOCK) CHECK_DB=$< CHECK_ESTIMATE=-placement $(call layout,scripts/unit_paths.tcl) 2>&1 | tee $(LOGS)/unit_paths.log

# Floorplan and scan check of the placed database
# SPARES_USED names the list of spare cells that a metal-only fix used, which the check excuses.
floorplan_check = CHECK_DB=$(1) SPARES_USED=$(2) $(call layout,scripts/check_floorplan.tcl)
check-floorplan: $(BUILD)/4_place.odb
	$(call floorplan_check,$<,$(SPARES_USED)) 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on each bad case of the level, for the reason that the case names
# A case that writes the list CASE_SPARES is checked with that list.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)
FLOORPLAN_CASE_DIR ?= $(BUILD)/cases
test-check-floorplan: $(BUILD)/4_place.odb
	@mkdir -p $(FLOORPLAN_CASE_DIR)
	@for case in $(FLOORPLAN_CASES); do \
		name=$$(basename $$case .tcl); \
		expected=$$(sed -n 's/^# Fails: //p' $$case); \
		if ! grep -q "^# Levels: .*\b$(BLOCK)\b" $$case; then echo "Case $$name: not a case of $(BLOCK)"; continue; fi; \
		echo "Case $$name: expecting FAIL $$expected"; \
		log=$(FLOORPLAN_CASE_DIR)/$$name.log; \
		spares=$(FLOORPLAN_CASE_DIR)/$$name.csv; \
		rm -f $$spares; \
		CHECK_DB=$< CASE_DB=$(FLOORPLAN_CASE_DIR)/$$name.odb CASE_SPARES=$$spares $(call layout,$$case) > $$log 2>&1; \
		if [ ! -f $$spares ]; then spares=$(SPARES_USED); fi; \
		if $(call floorplan_check,$(FLOORPLAN_CASE_DIR)/$$name.odb,$$spares) >> $$log 2>&1; then \
			echo "Case $$name: the check passed a bad database"; exit 1; \
		fi; \
		if ! grep -q "^FAIL $$expected " $$log; then \
			echo "Case $$name: the check failed, but not on $$expected"; exit 1; \
		fi; \
		echo "Case $$name: failed as expected"; \
	done

# The check on a copy of the final top with a spare flop joined to the APB chain, as a metal-only
# fix of the APB block would join it
# It must pass with both spares listed, with one chain one flop longer than on the top as built,
# and fail with either spare left out of the list, with a list that names a missing instance or a
# flop that is not a spare, and with no list at all. The names that the messages give are the
# ones that the case chose.
FLOORPLAN_SPARES_DB ?= build/haro_rast/final.odb
FLOORPLAN_SPARES_DIR ?= build/floorplan-spares
test-floorplan-spares:
	@test -f $(FLOORPLAN_SPARES_DB) || { echo "test-floorplan-spares: FAIL $(FLOORPLAN_SPARES_DB) is missing"; exit 1; }
	@mkdir -p $(FLOORPLAN_SPARES_DIR)
	@dir=$(FLOORPLAN_SPARES_DIR); \
	run_case() { \
		name=$$1; shift; \
		env "$$@" BLOCK=haro_rast CHECK_DB=$(FLOORPLAN_SPARES_DB) CASE_DB=$$dir/$$name.odb CASE_SPARES=$$dir/$$name.csv \
			CASE_FACTS=$$dir/$$name.facts $(call layout,tests/cases/floorplan_spare_unlisted.tcl) > $$dir/$$name.log 2>&1 \
			|| { tail -5 $$dir/$$name.log; echo "Case $$name: the edit failed"; exit 1; }; \
		grep "^Joined\|^Listed" $$dir/$$name.log; \
	}; \
	check() { \
		BLOCK=haro_rast $(call floorplan_check,$$dir/$$1.odb,$$2) >> $$dir/$$1.log 2>&1; \
	}; \
	lengths() { sed -n 's/^pass chains ([0-9]* chains of \([0-9, ]*\) flops.*/\1/p' $$1 | tr -d ' ' | tr ',' '\n'; }; \
	echo "Case spares_none: the top as built, expecting PASS"; \
	BLOCK=haro_rast $(call floorplan_check,$(FLOORPLAN_SPARES_DB),) > $$dir/spares_none.log 2>&1 \
		|| { grep "^FAIL" $$dir/spares_none.log; echo "Case spares_none: the check failed on the top as built"; exit 1; }; \
	grep "^pass chains" $$dir/spares_none.log; \
	echo "Case spares_listed: expecting PASS with one chain one flop longer"; \
	run_case spares_listed CASE_LISTED=both; \
	check spares_listed $$dir/spares_listed.csv \
		|| { grep -v '^\[\|^read' $$dir/spares_listed.log; echo "Case spares_listed: the check failed"; exit 1; }; \
	grep "^pass chains" $$dir/spares_listed.log; \
	paste -d ' ' <(lengths $$dir/spares_none.log) <(lengths $$dir/spares_listed.log) \
		| awk 'NF != 2 { bad = 1 } $$1 != $$2 { longer++; if ($$2 != $$1 + 1) bad = 1 } END { exit !(NR > 0 && longer == 1 && !bad) }' \
		|| { echo "Case spares_listed: the chains are not those of the top as built with one flop more on one chain"; exit 1; }; \
	echo "Case spares_listed: passed as expected"; \
	flop=$$(sed -n 's/^flop //p' $$dir/spares_listed.facts); \
	inverter=$$(sed -n 's/^inverter //p' $$dir/spares_listed.facts); \
	chained=$$(sed -n 's/^chained //p' $$dir/spares_listed.facts); \
	[ -n "$$flop" ] && [ -n "$$inverter" ] && [ -n "$$chained" ] || { echo "Case spares_listed: the case named no spares"; exit 1; }; \
	for name in unlisted_flop unlisted_inverter missing_instance not_spare no_list; do \
		list=$$dir/$$name.csv; \
		case $$name in \
		unlisted_flop) edit=CASE_LISTED=inverter; section=chains; \
			message="passes the spare $$flop, which no list of used spares names";; \
		unlisted_inverter) edit=CASE_LISTED=flop; section=spares; \
			message="spare $$inverter has A off its cluster's ties";; \
		missing_instance) edit="CASE_LISTED=both CASE_ADD_ENTRY=spare_apb_9_9_inv_0,INVx1_ASAP7_75t_R"; section=spares; \
			message="names spare_apb_9_9_inv_0, which the database does not hold";; \
		not_spare) edit="CASE_LISTED=both CASE_LIST_CHAINED=1"; section=spares; \
			message="names $$chained, which is not a spare";; \
		no_list) edit=CASE_LISTED=both; list=; section=scan_flops; \
			message="spare $$flop has CLK off its cluster's ties";; \
		esac; \
		echo "Case spares_$$name: expecting FAIL $$section"; \
		run_case $$name $$edit; \
		if check $$name "$$list"; then echo "Case spares_$$name: the check passed a bad list"; exit 1; fi; \
		grep -q "^FAIL $$section " $$dir/$$name.log && grep -qF -- "$$message" $$dir/$$name.log \
			|| { echo "Case spares_$$name: the check failed, but not on $$section with \"$$message\""; exit 1; }; \
		grep -F -- "$$message" $$dir/$$name.log; \
		echo "Case spares_$$name: failed as expected"; \
	done

# Flow through placement for CI
ci-flow:
	$(MAKE) BLOCK=rast_tile place
	$(MAKE) BLOCK=rast_tile check-floorplan
	$(MAKE) BLOCK=rast_tile test-check-floorplan
	$(MAKE) BLOCK=rast_tile test-check-constrained
	$(MAKE) BLOCK=rast_tile equiv
	$(MAKE) BLOCK=rast_tile scan-check SCAN_STAGE=4_place
	$(MAKE) BLOCK=rast_tile test-scan-check SCAN_STAGE=4_place

clean-block:
	rm -rf $(BUILD)
include eco.mk
include rate.mk
include sram.mk
include releases.mk
include pins.mk
include spares.mk
include mutants.mk
include power.mk
include gating.mk

# Own checks of make signoff, listed once every include has named its targets
signoff-own: $(OWN_CHECKS)
