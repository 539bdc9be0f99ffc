# Hand-off views of the tile and both tops

HANDOFF_DIR ?= build/handoff
# The standard top and the compact part; make handoff HANDOFF_TOPS=haro_rast hands off the first alone
HANDOFF_TOPS ?= haro_rast haro_rast_c
HANDOFF_LEVELS = rast_tile $(HANDOFF_TOPS)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
# The standard top's build folder; make handoff HANDOFF_TOP_BUILD=build/haro_rast_eco hands off a metal-only ECO's top
HANDOFF_TOP_BUILD ?= build/haro_rast
HANDOFF_COMPACT_BUILD ?= build/haro_rast_c
HANDOFF_RELEASE ?= 3.0
handoff_build_rast_tile := build/rast_tile
handoff_build_haro_rast = $(HANDOFF_TOP_BUILD)
handoff_build_haro_rast_c = $(HANDOFF_COMPACT_BUILD)

# Cell inside each part's views
# The compact part keeps the module haro_rast, so its files carry the part's name and its views
# the standard top's cell and ports.
handoff_cell_rast_tile := rast_tile
handoff_cell_haro_rast := haro_rast
handoff_cell_haro_rast_c := haro_rast

# Sign-off runs whose extraction the hand-off carries
# Each must have timed the current layout. A run kept under another name is given by its folder.
HANDOFF_TILE_SIGNOFF ?= $(call signoff_dir,rast_tile)
HANDOFF_TOP_SIGNOFF ?= $(call signoff_dir,haro_rast)
HANDOFF_COMPACT_SIGNOFF ?= $(SIGNOFF_OUT)/haro_rast_c_1200
signoff_of_rast_tile = $(HANDOFF_TILE_SIGNOFF)
signoff_of_haro_rast = $(HANDOFF_TOP_SIGNOFF)
signoff_of_haro_rast_c = $(HANDOFF_COMPACT_SIGNOFF)

.PHONY: handoff top-views check-handoff test-check-handoff handoff-sums $(addprefix top-views-,$(HANDOFF_TOPS))

# Write one corner's timing view of a top, and its LEF with the slow one
# $(1) part, $(2) corner. The abstract step reads the part's name from BLOCK.
define top_view
	@mkdir -p $(handoff_build_$(1))/logs
	BLOCK=$(1) ABSTRACT_CORNER=$(2) STAGE_INPUT=$(handoff_build_$(1))/final.odb STAGE_DIR=$(handoff_build_$(1)) \
		$(call layout,flow/haro_rast/abstract.tcl) 2>&1 | tee $(handoff_build_$(1))/logs/9_abstract_$(2).log
endef

# Views of each top, in its build folder's abstract folder
top_views = $(handoff_build_$(1))/abstract
top_view_inputs = $(handoff_build_$(1))/final.odb flow/haro_rast/abstract.tcl flow/lib/kit.tcl flow/lib/checks.tcl \
	$(wildcard flow/$(1)/setup.tcl constraints/$(1)/*.sdc) $(TILE_VIEW_FILES)
top_view_files = $(call top_views,$(1))/$(1).lef $(addprefix $(call top_views,$(1))/$(1)_,ss.lib tt.lib ff.lib)
define top_view_rules
$(call top_views,$(1))/$(1).lef $(call top_views,$(1))/$(1)_ss.lib &: $(call top_view_inputs,$(1))
	$$(call top_view,$(1),slow)

$(call top_views,$(1))/$(1)_tt.lib: $(call top_view_inputs,$(1))
	$$(call top_view,$(1),typical)

$(call top_views,$(1))/$(1)_ff.lib: $(call top_view_inputs,$(1))
	$$(call top_view,$(1),fast)

top-views-$(1): $(call top_view_files,$(1))
endef
$(foreach top,$(sort haro_rast haro_rast_c $(HANDOFF_TOPS)),$(eval $(call top_view_rules,$(top))))
TOP_VIEWS = $(call top_views,haro_rast)

top-views: top-views-haro_rast

# Resolve each level's constraints in each mode
# The port delays' reference pins are chosen on the final layout with sign-off's parasitics, at
# every corner at once.
HANDOFF_SDC_DIR ?= build/handoff-sdc
sdc_inputs_rast_tile := constraints/rast_tile/interface.sdc
sdc_inputs_haro_rast := $(TILE_VIEW_FILES)
sdc_inputs_haro_rast_c := $(TILE_VIEW_FILES)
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
# Each top's SRAM masters are the fakeram cells of its hand-off netlist.
define newline


endef
handoff_commit = $(shell git describe --always --dirty)
handoff_verdict = $(shell sed -n 's/^ *"verdict": "\([A-Z]*\)".*/\1/p' $(1)/report.json)
handoff_srams = $(sort $(shell sed -n 's/^ *\(fakeram[A-Za-z0-9_]*\) .*/\1/p' $(HANDOFF_DIR)/$(1)/$(1).v))
handoff_sram_parts = $(subst $() ,$(comma) ,$(strip $(foreach top,$(HANDOFF_TOPS),$(if $(filter $(1),$(call handoff_srams,$(top))),$(top)))))
# Join blocks of lines that foreach gave, each marked with a leading ~
handoff_lines = $(subst ~,,$(subst $() ~,,$(1)))
define handoff_sram_view
  SRAM $(1), in $(call handoff_sram_parts,$(1))
    LEF                           lef/$(1).lef
    Liberty                       lib/NLDM/$(1).lib (typical only)

endef
handoff_sram_views = $(call handoff_lines,$(foreach master,$(sort $(foreach top,$(HANDOFF_TOPS),$(call handoff_srams,$(top)))),~$(call handoff_sram_view,$(master))))
define handoff_run
  $(1)   $(signoff_of_$(1)) (verdict $(call handoff_verdict,$(signoff_of_$(1))))

endef
handoff_runs = $(call handoff_lines,$(foreach level,$(HANDOFF_LEVELS),~$(call handoff_run,$(level))))
comma := ,
define handoff_compact_note

The compact part Haro-RAST C (haro_rast_c) keeps the standard top's module, so the cell inside its
files is haro_rast, with the same ports. Its files carry the part's name. Tell the parts' files
apart by name and by their sha256 (make handoff-sums).

endef
define handoff_readme
Haro-RAST hand-off views, 1.2 GHz grade (release $(HANDOFF_RELEASE))

Written by make handoff at commit $(handoff_commit). The integration notes of that commit
(doc/integration.rst) describe each view and how the macro is integrated.

Each level's folder ($(subst $() ,$(comma) ,$(HANDOFF_LEVELS))) holds:

  NAME.gds                    layout (a top's holds the tiles' layouts, not the SRAMs')
  NAME.lef                    abstract
  NAME_ss.lib, _tt.lib, _ff.lib   timing views, each written in a session of its own corner
  NAME.v                      final netlist, with the fill, decap and tap cells
  NAME_ss.spef, _tt.spef, _ff.spef   parasitics of the sign-off run's extraction
  NAME_func.sdc, NAME_shift.sdc   constraints of each mode, every value resolved
$(if $(filter haro_rast_c,$(HANDOFF_TOPS)),$(handoff_compact_note))
The parasitics come from these sign-off runs:

$(handoff_runs)
The kit's views are not copied. They are in the ASAP7 platform of the flow scripts,
$(KIT_VIEWS):

$(handoff_sram_views)  standard cells, Liberty         lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*
  standard cells, LEF and GDS     lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef, gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds
  technology LEF                  lef/asap7_tech_1x_201209.lef

The SRAMs' Liberty files have typical figures only. The tops' constraints derate their cells by
10% (early 0.90, late 1.10) at every corner, so every figure through an SRAM is an estimate.

To time the shift mode in OpenSTA, drop the line when : "(ENA) + (!ENA * SE)"; from the
combinational_fall groups of the ICG cells in a copy of the kit's SEQ Liberty files. With scan_en
at 1 that condition holds, and the timer then drops the clock gate's rising arc with it.

make check-handoff times each level from this folder and the kit alone and compares with the
sign-off runs above.
endef

# Gather GDS, LEF, Liberty, netlist, SPEF and SDC of each level
# Each level's folder is written anew, so no view of an earlier layout stays behind. The files of
# a level take its name, whatever the cell inside them.
handoff: $(addprefix top-views-,$(HANDOFF_TOPS)) tile-views $(HANDOFF_SDC_FILES)
	@for entry in $(foreach level,$(HANDOFF_LEVELS),$(level):$(handoff_build_$(level)):$(signoff_of_$(level))); do \
		IFS=: read -r level build signoff_dir <<< "$$entry"; \
		for corner in $(HANDOFF_CORNERS); do \
			if [ ! -s $$signoff_dir/parasitics/$$corner.spef ]; then \
				echo "handoff: FAIL $$signoff_dir/parasitics/$$corner.spef is missing"; exit 1; fi; \
		done; \
		rm -rf $(HANDOFF_DIR)/$$level; \
		mkdir -p $(HANDOFF_DIR)/$$level; \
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

# Write the sha256 of every hand-off view of each level, as a table for the integration notes
# The table reads the hand-off folder as it stands and fails on a level without its views.
HANDOFF_SUMS ?= $(HANDOFF_DIR)/sha256.rst
handoff_files = $(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v $(1)_ss.spef $(1)_tt.spef $(1)_ff.spef \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff-sums:
	@{ echo ".. list-table::"; echo "   :header-rows: 1"; echo; \
		echo "   * - part"; echo "     - file"; echo "     - sha256"; \
		for entry in $(foreach level,$(HANDOFF_LEVELS),$(level):$(subst $() ,$(comma),$(strip $(call handoff_files,$(level))))); do \
			level=$${entry%%:*}; files=$$(echo $${entry#*:} | tr , ' '); \
			for file in $$files; do \
				test -s $(HANDOFF_DIR)/$$level/$$file || { echo "handoff-sums: FAIL $(HANDOFF_DIR)/$$level/$$file is missing" >&2; exit 1; }; \
				echo "   * - $$level"; echo "     - \`\`$$file\`\`"; \
				echo "     - \`\`$$(sha256sum $(HANDOFF_DIR)/$$level/$$file | cut -d' ' -f1)\`\`"; \
			done; \
			echo "handoff-sums: $$level, $$(echo $$files | wc -w) views" >&2; \
		done; } > $(HANDOFF_SUMS).part
	@mv $(HANDOFF_SUMS).part $(HANDOFF_SUMS)
	@echo "handoff-sums: table in $(HANDOFF_SUMS)"

# Check a hand-off folder in clean timer sessions
# OpenSTA, the timer inside sign-off's sessions, times each level in each mode and corner. The
# router's own timer differs from it by up to 2 ps on these layouts (top, functional, fast corner),
# which would use up most of the bound.
# $(1) hand-off folder, $(2) log folder. CHECK_LEVELS, CHECK_MODES and CHECK_CORNERS narrow it.
# Each level is compared with its own sign-off run, the compact part with haro_rast_c_1200.
TIMER := sta -no_init -no_splash -exit
HANDOFF_CHECK_DIR ?= build/handoff-check
CHECK_LEVELS ?= $(HANDOFF_LEVELS)
CHECK_MODES ?= $(HANDOFF_MODES)
CHECK_CORNERS ?= $(HANDOFF_CORNERS)
define check_views
	@mkdir -p $(2)
	@failed=0; \
	for entry in $(foreach level,$(CHECK_LEVELS),$(level):$(signoff_of_$(level)):$(handoff_cell_$(level))); do \
	IFS=: read -r level signoff_dir cell <<< "$$entry"; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		log=$(2)/$$level\_$$mode\_$$corner.log; \
		status=0; \
		HANDOFF_DIR=$(1) CHECK_LEVEL=$$level CHECK_CELL=$$cell CHECK_MODE=$$mode CHECK_CORNER=$$corner \
			CHECK_SIGNOFF=$$signoff_dir CHECK_KIT_COPY=$(HANDOFF_CHECK_DIR)/kit \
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
