# Sign-off of every level

SIGNOFF_OUT := build/signoff
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_CHECKS := $(foreach level,rast_tile haro_rast,$(foreach mode,func shift, \
	$(foreach corner,$(CLOCK_SLEW_CORNERS),clock-slew-$(level)-$(mode)-$(corner))))
OWN_CHECKS := $(foreach level,rast_tile haro_rast,vt-mix-$(level) scan-final-$(level)) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner))) xcheck \
	$(CLOCK_SLEW_CHECKS)

.PHONY: signoff signoff-levels signoff-own test-vt-mix test-clock-slew

# Build both levels to GDS and the ECO of release 1.1, run the sign-off command on each, then
# the project's own checks
# Every step runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) BLOCK=rast_tile gds tile-views
	$(MAKE) BLOCK=haro_rast gds
	$(MAKE) eco
	$(MAKE) -k signoff-levels signoff-own eco-signoff-levels eco-signoff-own eco-table

# Run both levels at the release bars, the tile first, since the top's run reads its verdict
# The top runs even when the tile fails. SIGNOFF_FLAGS += --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?= --release
signoff-levels:
	@status=0; for level in rast_tile haro_rast; do \
		signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_OUT)/$$level 2>&1 \
			| tee build/signoff-$$level.log || status=1; \
	done; exit $$status

signoff-own: $(OWN_CHECKS)

# Vt mix of each final layout
vt-mix-%:
	BLOCK=$* CHECK_DB=build/$*/final.odb $(call layout,scripts/vt_mix.tcl) 2>&1 | tee build/$*/logs/vt_mix.log

# The mix check must fail on a layout of SLVT cells alone
test-vt-mix: build/rast_tile/final.odb
	@mkdir -p build/rast_tile/cases
	BLOCK=rast_tile CHECK_DB=$< CASE_DB=build/rast_tile/cases/vt_all_slvt.odb \
		$(call layout,tests/cases/vt_all_slvt.tcl) > build/rast_tile/cases/vt_all_slvt.log 2>&1
	@if BLOCK=rast_tile CHECK_DB=build/rast_tile/cases/vt_all_slvt.odb $(call layout,scripts/vt_mix.tcl) \
		>> build/rast_tile/cases/vt_all_slvt.log 2>&1; then \
		echo "Case vt_all_slvt: the check passed an all-SLVT layout"; exit 1; fi
	@grep -q "^vt_mix: FAIL" build/rast_tile/cases/vt_all_slvt.log
	@echo "Case vt_all_slvt: failed as expected"

# Scan shift through the final netlists
scan-final-%:
	$(MAKE) BLOCK=$* SCAN_STAGE=final scan-check

# Flat timing of the final netlists with sign-off's parasitics
# Each level's sign-off folder may be given apart, for a run kept under another name.
# The ECO's top is given by its own layout and sign-off folders.
FLAT_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/haro_rast
FLAT_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/rast_tile
FLAT_TOP_BUILD ?= build/haro_rast
FLAT_OUT ?= build/flat
flat-%:
	@mkdir -p $(FLAT_OUT)
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		FLAT_TOP_NETLIST=$(FLAT_TOP_BUILD)/final.v FLAT_TILE_NETLIST=build/rast_tile/final.v \
		FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
		FLAT_TILE_SPEF=$(FLAT_TILE_SIGNOFF)/parasitics/$(word 2,$(subst -, ,$*)).spef \
		FLAT_REPORT_DIR=$(FLAT_OUT) $(call layout,scripts/flat_timing.tcl) 2>&1 | tee $(FLAT_OUT)/$*.log

# Clock-tree slew of the final layouts with sign-off's parasitics, every level, mode and corner
# The parasitics folders follow the flat timing's sign-off folders unless given apart.
CLOCK_SLEW_OUT ?= build/clockslew
CLOCK_SLEW_PARASITICS_rast_tile ?= $(FLAT_TILE_SIGNOFF)/parasitics
CLOCK_SLEW_PARASITICS_haro_rast ?= $(FLAT_TOP_SIGNOFF)/parasitics
CLOCK_SLEW_BUILD_rast_tile ?= build/rast_tile
CLOCK_SLEW_BUILD_haro_rast ?= $(FLAT_TOP_BUILD)

# Run the check: $(call clock_slew,LEVEL,MODE,CORNER,SDC,PARASITICS,REPORT_DIR)
clock_slew = CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) \
	CLOCK_SLEW_NETLIST=$(CLOCK_SLEW_BUILD_$(1))/final.v CLOCK_SLEW_SDC=$(4) CLOCK_SLEW_SPEF=$(5)/$(3).spef \
	CLOCK_SLEW_TILE_LIB=$(TILE_VIEWS)/rast_tile_$(subst S,s,$(subst T,t,$(subst F,f,$(3)))).lib \
	CLOCK_SLEW_REPORT_DIR=$(6) $(call layout,scripts/clock_slew.tcl)

clock-slew-%:
	@mkdir -p $(CLOCK_SLEW_OUT)
	$(call clock_slew,$(clock_slew_level),$(clock_slew_mode),$(clock_slew_corner),$(clock_slew_sdc),$(clock_slew_parasitics),$(CLOCK_SLEW_OUT)) \
		2>&1 | tee $(CLOCK_SLEW_OUT)/$*.log

# Split the stem LEVEL-MODE-CORNER
clock_slew_level = $(word 1,$(subst -, ,$*))
clock_slew_mode = $(word 2,$(subst -, ,$*))
clock_slew_corner = $(word 3,$(subst -, ,$*))
clock_slew_sdc = constraints/$(clock_slew_level)/$(clock_slew_mode).sdc
clock_slew_parasitics = $(CLOCK_SLEW_PARASITICS_$(clock_slew_level))

# The slew check must fail on a tight limit, a missing limit, a clock gate cut by a constraint, a
# missing SPEF, a SPEF without the tree, a SPEF older than the netlist and one of another design
# Each case runs on the tile at SS in the functional mode and must end on its own reason.
CLOCK_SLEW_CASES := $(CLOCK_SLEW_OUT)/cases
CLOCK_SLEW_TILE_SDC := constraints/rast_tile/func.sdc
test-clock-slew:
	@mkdir -p $(CLOCK_SLEW_CASES)/no_clock_nets $(CLOCK_SLEW_CASES)/stale $(CLOCK_SLEW_CASES)/other_design
	awk -f tests/cases/clock_slew_strip_clock_nets.awk $(CLOCK_SLEW_PARASITICS_rast_tile)/SS.spef \
		> $(CLOCK_SLEW_CASES)/no_clock_nets/SS.spef
	cp $(CLOCK_SLEW_PARASITICS_rast_tile)/SS.spef $(CLOCK_SLEW_CASES)/stale/SS.spef
	touch -d 2000-01-01 $(CLOCK_SLEW_CASES)/stale/SS.spef
	sed '1,10s/^\*DESIGN "rast_tile"/*DESIGN "haro_rast"/' $(CLOCK_SLEW_PARASITICS_rast_tile)/SS.spef \
		> $(CLOCK_SLEW_CASES)/other_design/SS.spef
	@for case in tight no_limit cut_gate no_spef no_clock_nets stale other_design; do \
		sdc=$(CLOCK_SLEW_TILE_SDC); parasitics=$(CLOCK_SLEW_PARASITICS_rast_tile); \
		case $$case in \
		tight) sdc=tests/cases/clock_slew_tight.sdc; reason="over: FAIL";; \
		no_limit) sdc=tests/cases/clock_slew_no_limit.sdc; reason="sets no set_max_transition -clock_path";; \
		cut_gate) sdc=tests/cases/clock_slew_cut_gate.sdc; reason="gives no slew";; \
		no_spef) parasitics=$(CLOCK_SLEW_CASES)/no_spef; reason="missing input .*/SS.spef";; \
		no_clock_nets) parasitics=$(CLOCK_SLEW_CASES)/no_clock_nets; reason="without parasitics";; \
		stale) parasitics=$(CLOCK_SLEW_CASES)/stale; reason="is older than";; \
		other_design) parasitics=$(CLOCK_SLEW_CASES)/other_design; reason="is not a SPEF of rast_tile";; \
		esac; \
		log=$(CLOCK_SLEW_CASES)/$$case.log; \
		echo "Case clock_slew_$$case: running"; \
		if $(call clock_slew,rast_tile,func,SS,$$sdc,$$parasitics,$(CLOCK_SLEW_CASES)/$$case) > $$log 2>&1; then \
			echo "Case clock_slew_$$case: the check passed, see $$log"; exit 1; fi; \
		grep -q "^clock_slew: .*$$reason" $$log || { echo "Case clock_slew_$$case: failed for another reason, see $$log"; exit 1; }; \
		grep "^clock_slew: .*FAIL" $$log | tail -1; \
		echo "Case clock_slew_$$case: failed as expected"; \
	done

# Excerpts of both sign-off logs for review
# The build folder is a link to a cache outside the checkout, whose path each log names; the
# excerpt gives the folder relative to the repository instead.
# Release 1.1's configurations ran in the patched copy, whose path the excerpt names.
.PHONY: report-excerpts
report-excerpts:
	@for level in rast_tile haro_rast rast_tile_eco haro_rast_eco; do \
		log=build/signoff-$$level.log; \
		where=""; drop=""; case $$level in *_eco) where=" in the patched copy build/eco/repo"; drop="N/A   lock ";; esac; \
		test -s $$log || { echo "report-excerpts: $$log is missing"; exit 1; }; \
		tail -1 $$log | grep -q "^SIGNOFF " || { echo "report-excerpts: $$log has no verdict"; exit 1; }; \
		{ echo "Sign-off of $$level on commit $$(git rev-parse --short HEAD): signoff run signoff/$$level.toml $(SIGNOFF_FLAGS)$$where."; \
		  echo "Excerpt of the run log, written by make report-excerpts (signoff.mk)."; \
		  case $$level in *_eco) echo "The lock line is left out: the copy has no locked files beside it, and the checkout's runs compare them.";; esac; \
		  echo; sed -e "s|$$(readlink -f build)/|build/|g" -e "s|$(CURDIR)/||g" $$log \
			| awk -v drop="$$drop" '!(drop != "" && index($$0, drop) == 1)'; } > signoff/reports/$$level.txt; \
		echo "report-excerpts: signoff/reports/$$level.txt"; \
	done
