# Hand-off views of both levels

HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := rast_tile haro_rast
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
# The top's build folder; make handoff HANDOFF_TOP_BUILD=build/haro_rast_eco hands off a metal-only ECO's top
HANDOFF_TOP_BUILD ?= build/haro_rast
HANDOFF_RELEASE ?= 2.1
handoff_build_rast_tile := build/rast_tile
handoff_build_haro_rast = $(HANDOFF_TOP_BUILD)
handoff_build = $$( [ $$level = rast_tile ] && echo build/rast_tile || echo $(HANDOFF_TOP_BUILD) )
TOP_VIEWS = $(HANDOFF_TOP_BUILD)/abstract
TOP_VIEW_INPUTS = $(HANDOFF_TOP_BUILD)/final.odb flow/haro_rast/abstract.tcl flow/lib/kit.tcl flow/lib/checks.tcl \
	$(wildcard constraints/haro_rast/*.sdc) $(TILE_VIEW_FILES)

# Sign-off runs whose extraction the hand-off carries
# Each must have timed the current layout. A run kept under another name is given by its folder.
HANDOFF_TILE_SIGNOFF ?= $(call signoff_dir,rast_tile)
HANDOFF_TOP_SIGNOFF ?= $(call signoff_dir,haro_rast)
signoff_of_rast_tile = $(HANDOFF_TILE_SIGNOFF)
signoff_of_haro_rast = $(HANDOFF_TOP_SIGNOFF)

.PHONY: handoff top-views check-handoff test-check-handoff

# Write one corner's timing view of the top, and its LEF with the slow one
define top_view
	@mkdir -p $(HANDOFF_TOP_BUILD)/logs
	ABSTRACT_CORNER=$(1) STAGE_INPUT=$(HANDOFF_TOP_BUILD)/final.odb STAGE_DIR=$(HANDOFF_TOP_BUILD) \
		$(call layout,flow/haro_rast/abstract.tcl) 2>&1 | tee $(HANDOFF_TOP_BUILD)/logs/9_abstract_$(1).log
endef

$(TOP_VIEWS)/haro_rast.lef $(TOP_VIEWS)/haro_rast_ss.lib &: $(TOP_VIEW_INPUTS)
	$(call top_view,slow)

$(TOP_VIEWS)/haro_rast_tt.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,typical)

$(TOP_VIEWS)/haro_rast_ff.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,fast)

top-views: $(TOP_VIEWS)/haro_rast.lef $(addprefix $(TOP_VIEWS)/haro_rast_,ss.lib tt.lib ff.lib)

# Resolve each level's constraints in each mode
# The port delays' reference pins are chosen on the final layout with sign-off's parasitics, at
# every corner at once.
HANDOFF_SDC_DIR ?= build/handoff-sdc
sdc_inputs_rast_tile := constraints/rast_tile/interface.sdc
sdc_inputs_haro_rast := $(TILE_VIEW_FILES)
define handoff_sdc
$(HANDOFF_SDC_DIR)/$(1)_$(2).sdc: $(handoff_build_$(1))/final.odb constraints/$(1)/$(2).sdc $(sdc_inputs_$(1)) \
		$(SDC_HELPER_DIR)/sdc.tcl scripts/handoff_sdc.tcl $$(signoff_of_$(1))/report.json
	@mkdir -p $(HANDOFF_SDC_DIR)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_SIGNOFF=$$(signoff_of_$(1)) HANDOFF_SDC=$$@ \
		HANDOFF_LAYOUT=$(handoff_build_$(1))/final \
		$$(call layout,scripts/handoff_sdc.tcl) 2>&1 | tee $(HANDOFF_SDC_DIR)/$(1)_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))

# Name the kit's files and the runs in the hand-off's README
handoff_commit = $(shell git describe --always --dirty)
handoff_verdict = $(shell sed -n 's/^ *"verdict": "\([A-Z]*\)".*/\1/p' $(1)/report.json)
define handoff_readme
Haro-RAST hand-off views, 1.2 GHz grade (release $(HANDOFF_RELEASE))

Written by make handoff at commit $(handoff_commit). The integration notes of that commit
(doc/integration.rst) describe each view and how the macro is integrated.

Each level's folder (rast_tile, haro_rast) holds:

  NAME.gds                    layout (the top's holds the tiles' layouts, not the SRAMs')
  NAME.lef                    abstract
  NAME_ss.lib, _tt.lib, _ff.lib   timing views, each written in a session of its own corner
  NAME.v                      final netlist, with the fill, decap and tap cells
  NAME_ss.spef, _tt.spef, _ff.spef   parasitics of the sign-off run's extraction
  NAME_func.sdc, NAME_shift.sdc   constraints of each mode, every value resolved

The parasitics come from these sign-off runs:

  rast_tile   $(HANDOFF_TILE_SIGNOFF) (verdict $(call handoff_verdict,$(HANDOFF_TILE_SIGNOFF)))
  haro_rast   $(HANDOFF_TOP_SIGNOFF) (verdict $(call handoff_verdict,$(HANDOFF_TOP_SIGNOFF)))

The kit's views are not copied. They are in the ASAP7 platform of the flow scripts,
$(KIT_VIEWS):

  SRAM fakeram_256x128 LEF        lef/fakeram_256x128.lef
  SRAM fakeram_256x128 Liberty    lib/NLDM/fakeram_256x128.lib (typical only)
  standard cells, Liberty         lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*
  standard cells, LEF and GDS     lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef, gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds
  technology LEF                  lef/asap7_tech_1x_201209.lef

The SRAM's Liberty has typical figures only. The top's constraints derate its cells by 10%
(early 0.90, late 1.10) at every corner, so every figure through an SRAM is an estimate.

To time the shift mode in OpenSTA, drop the line when : "(ENA) + (!ENA * SE)"; from the
combinational_fall groups of the ICG cells in a copy of the kit's SEQ Liberty files. With scan_en
at 1 that condition holds, and the timer then drops the clock gate's rising arc with it.

make check-handoff times each level from this folder and the kit alone and compares with the
sign-off runs above.
endef

# Gather GDS, LEF, Liberty, netlist, SPEF and SDC of each level
# Each level's folder is written anew, so no view of an earlier layout stays behind.
handoff: top-views tile-views $(HANDOFF_SDC_FILES)
	@for level in $(HANDOFF_LEVELS); do \
		signoff_dir=$$( [ $$level = rast_tile ] && echo $(HANDOFF_TILE_SIGNOFF) || echo $(HANDOFF_TOP_SIGNOFF) ); \
		for corner in $(HANDOFF_CORNERS); do \
			if [ ! -s $$signoff_dir/parasitics/$$corner.spef ]; then \
				echo "handoff: FAIL $$signoff_dir/parasitics/$$corner.spef is missing"; exit 1; fi; \
		done; \
		rm -rf $(HANDOFF_DIR)/$$level; \
		mkdir -p $(HANDOFF_DIR)/$$level; \
		build=$(handoff_build); \
		cp $$build/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
		cp $$build/abstract/$$level.lef $(foreach corner,ss tt ff,$$build/abstract/$$level\_$(corner).lib) \
			$(HANDOFF_DIR)/$$level/; \
		cp $$build/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
		for corner in $(HANDOFF_CORNERS); do \
			suffix=$$(echo $$corner | tr A-Z a-z); \
			cp $$signoff_dir/parasitics/$$corner.spef $(HANDOFF_DIR)/$$level/$$level\_$$suffix.spef; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			cp $(HANDOFF_SDC_DIR)/$$level\_$$mode.sdc $(HANDOFF_DIR)/$$level/; \
		done; \
		echo "handoff: $$level views in $(HANDOFF_DIR)/$$level, parasitics of $$signoff_dir"; \
	done
	@$(MAKE) --no-print-directory handoff-readme

# Write the README once the views are in place
# Make expands a whole recipe before its first line runs, so the README has a target of its own.
.PHONY: handoff-readme
handoff-readme:
	$(file >$(HANDOFF_DIR)/README,$(handoff_readme))
	@echo "handoff: README in $(HANDOFF_DIR)"

# Check a hand-off folder in clean timer sessions
# OpenSTA, the timer inside sign-off's sessions, times each level in each mode and corner. The
# router's own timer differs from it by up to 2 ps on these layouts (top, functional, fast corner),
# which would use up most of the bound.
# $(1) hand-off folder, $(2) log folder. CHECK_LEVELS, CHECK_MODES and CHECK_CORNERS narrow it.
TIMER := sta -no_init -no_splash -exit
HANDOFF_CHECK_DIR ?= build/handoff-check
CHECK_LEVELS ?= $(HANDOFF_LEVELS)
CHECK_MODES ?= $(HANDOFF_MODES)
CHECK_CORNERS ?= $(HANDOFF_CORNERS)
define check_views
	@mkdir -p $(2)
	@failed=0; \
	for level in $(CHECK_LEVELS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		signoff_dir=$$( [ $$level = rast_tile ] && echo $(HANDOFF_TILE_SIGNOFF) || echo $(HANDOFF_TOP_SIGNOFF) ); \
		log=$(2)/$$level\_$$mode\_$$corner.log; \
		status=0; \
		HANDOFF_DIR=$(1) CHECK_LEVEL=$$level CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF=$$signoff_dir \
			CHECK_KIT_COPY=$(HANDOFF_CHECK_DIR)/kit \
			$(TIMER) scripts/check_handoff.tcl > $$log 2>&1 || status=$$?; \
		grep "^check_handoff: .* ps apart: " $$log || true; \
		if [ $$status -ne 0 ] || ! grep -q "^check_handoff: PASS" $$log; then \
			failed=1; \
			grep "^check_handoff: FAIL" $$log || echo "check_handoff: FAIL error $$level $$mode $$corner: stopped with status $$status, see $$log"; \
		fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "check_handoff: FAIL $(1)"; exit 1; fi; \
	echo "check_handoff: PASS $(1), every view read and every figure within 3 ps of sign-off"
endef

check-handoff: handoff
	$(call check_views,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

# The check must fail on each damaged copy, for the reason that the case names
# The copy is a tree of links to the hand-off, and a case replaces the links that it damages, so
# the hand-off itself stays as it is. A case names the one session that must fail.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*.tcl)
test-check-handoff: handoff
	@for case in $(HANDOFF_CASES); do \
		name=$$(basename $$case .tcl); \
		copy=$(HANDOFF_CHECK_DIR)/cases/$$name; \
		expected=$$(sed -n 's/^# Fails: //p' $$case); \
		read level mode corner <<< "$$(sed -n 's/^# Session: //p' $$case)"; \
		echo "Case $$name: expecting FAIL $$expected in $$level $$mode $$corner"; \
		rm -rf $$copy $$copy-logs; \
		mkdir -p $$(dirname $$copy); \
		cp -rs $(abspath $(HANDOFF_DIR)) $$copy; \
		CASE_COPY=$$copy tclsh $$case > $$copy.log 2>&1 || { cat $$copy.log; exit 1; }; \
		if $(MAKE) --no-print-directory check-handoff-copy CHECKED_DIR=$$copy CHECK_LEVELS=$$level \
				CHECK_MODES=$$mode CHECK_CORNERS=$$corner >> $$copy.log 2>&1; then \
			echo "Case $$name: the check passed a damaged hand-off"; exit 1; \
		fi; \
		if ! grep -q "^check_handoff: FAIL $$expected $$level $$mode $$corner" $$copy.log; then \
			echo "Case $$name: the check failed, but not on $$expected"; exit 1; \
		fi; \
		grep "^check_handoff: FAIL $$expected" $$copy.log; \
		echo "Case $$name: failed as expected"; \
	done

# Check a copy without rebuilding the hand-off
.PHONY: check-handoff-copy
check-handoff-copy:
	$(call check_views,$(CHECKED_DIR),$(CHECKED_DIR)-logs)
