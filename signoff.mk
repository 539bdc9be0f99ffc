# Sign-off of every level

SIGNOFF_OUT := build/signoff
SIGNOFF_LEVELS := rast_tile haro_rast haro_rast_c
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
CLOCK_SLEW_CORNERS := SS TT FF

# Configuration and run folder of each level at the 1.2 GHz grade
# The top's configuration reads the tile's verdict from the tile's run folder.
signoff_config_rast_tile := rast_tile_1200
signoff_config_haro_rast := haro_rast_1200
signoff_config_haro_rast_c := haro_rast_c_1200
signoff_dir = $(SIGNOFF_OUT)/$(signoff_config_$(1))
SIGNOFF_CONFIGS := $(foreach level,$(SIGNOFF_LEVELS),$(signoff_config_$(level)))

# Own checks of every final layout
# The sustained rate at short lists and the top's pins against release 1.1 have targets of
# their own (rate-short, check-pins). The bad cases of the pin check, the flat timing and the
# clock alignment edit the same layout's files (test-check-pins, test-flat-timing,
# test-clock-alignment), so that every run shows each check failing on them. The compact part's
# checks follow the standard part's; the bad cases of the scripts that both tops share run on the
# standard part, and those of the compact part's own pin table, pin check and SRAM model on it.
CLOCK_SLEW_CHECKS := $(foreach level,rast_tile haro_rast,$(foreach mode,func shift, \
	$(foreach corner,$(CLOCK_SLEW_CORNERS),clock-slew-$(level)-$(mode)-$(corner))))
OWN_CHECKS = $(foreach level,rast_tile haro_rast,vt-mix-$(level) scan-final-$(level) floorplan-$(level)) \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner))) test-flat-timing \
	clock-alignment-SS clock-alignment-FF test-clock-alignment xcheck \
	$(CLOCK_SLEW_CHECKS) rate-short check-pins test-check-pins test-view-limit spares test-spares test-scan-table \
	register-mutants test-register-mutants test-eco-cones test-eco-fit test-scan-spares test-floorplan-spares \
	gating-check test-gating-check power-table test-power-table sram-timing-haro_rast test-sram-timing \
	$(OWN_CHECKS_haro_rast_c) $(OWN_TIMING_CHECKS_haro_rast_c) $(PINS_COMPACT_CHECKS) rate-short-haro_rast_c xcheck-haro_rast_c \
	sram-model test-sram-model

.PHONY: signoff signoff-levels signoff-own test-vt-mix test-clock-slew test-view-limit $(addprefix floorplan-,$(SIGNOFF_LEVELS))

# Build every level to GDS with their views, run the sign-off command on each, then the
# project's own checks
# A level that fails to build stops the target, since every later step reads its layout. From
# there every step runs even when an earlier one fails, and the target fails if any did. The
# top's views are built here because check-pins and test-check-pins read its LEF as it stands.
signoff:
	$(MAKE) BLOCK=rast_tile gds tile-views
	$(MAKE) BLOCK=haro_rast gds top-views
	$(MAKE) BLOCK=haro_rast_c gds top-views-haro_rast_c
	$(MAKE) -k signoff-levels signoff-own

# The short-list rate bench on the compact part's RTL
.PHONY: rate-short-haro_rast_c
rate-short-haro_rast_c:
	$(MAKE) rate-short RATE_DESIGN=designs/haro_rast_c.json

# The top's sign-off must judge the tile pins by the views' edge limit
# Views whose data inputs allow 30 ps instead of 55 ps must make the top's electrical check fail
# at tile pins, which shows that it reads the limit from the views.
VIEW_LIMIT_CASE := build/cases/view_limit
test-view-limit:
	@mkdir -p $(VIEW_LIMIT_CASE)/views
	@for corner in ss tt ff; do \
		sed -f tests/cases/view_tight_limit.sed $(TILE_VIEWS)/rast_tile_$$corner.lib > $(VIEW_LIMIT_CASE)/views/rast_tile_$$corner.lib; \
		if cmp -s $(TILE_VIEWS)/rast_tile_$$corner.lib $(VIEW_LIMIT_CASE)/views/rast_tile_$$corner.lib; then \
			echo "Case view_tight_limit: the edit changed nothing in the $$corner view"; exit 1; fi; \
	done
	@echo "Case view_tight_limit: expecting FAIL electrical at tile pins"
	@if signoff run signoff/$(signoff_config_haro_rast).toml --only electrical -j 4 -D tile_views=$(VIEW_LIMIT_CASE)/views \
		--out $(VIEW_LIMIT_CASE)/signoff > $(VIEW_LIMIT_CASE)/signoff.log 2>&1; then \
		echo "Case view_tight_limit: the top's sign-off passed views with a 30 ps limit"; exit 1; fi
	@grep -q "^FAIL  electrical" $(VIEW_LIMIT_CASE)/signoff.log || { echo "Case view_tight_limit: no FAIL of electrical, see $(VIEW_LIMIT_CASE)/signoff.log"; exit 1; }
	@grep "fail slew/func/SS" $(VIEW_LIMIT_CASE)/signoff.log | grep -q "u_tile/" || \
		{ echo "Case view_tight_limit: the slew failure names no tile pin, see $(VIEW_LIMIT_CASE)/signoff.log"; exit 1; }
	@grep "fail slew/func/SS" $(VIEW_LIMIT_CASE)/signoff.log
	@echo "Case view_tight_limit: failed as expected"

# Run every level at the release bars, the tile first, since each top's run reads its verdict
# The tops run even when the tile fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?= --release
signoff-levels:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
		echo "signoff: $$config, $(SIGNOFF_FLAGS)"; \
		signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_OUT)/$$config 2>&1 \
			| tee build/signoff-$$config.log || status=1; \
	done; exit $$status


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

# Floorplan of each level
# The tile's placed database is held to its outline, its utilization at the floorplan and
# after placement, its band, pins, chains and layers; the top's channels to their contents, and
# its macros, scan flops, spares, chains and layers as the tile's.
floorplan-rast_tile:
	$(MAKE) BLOCK=rast_tile check-floorplan

floorplan-haro_rast:
	$(MAKE) BLOCK=haro_rast check-channels
	$(MAKE) BLOCK=haro_rast check-floorplan

# Flat timing of the final netlists with sign-off's parasitics
# Each level's sign-off folder may be given apart, for a run kept under another name. Another top,
# such as a metal-only fix's, is timed with FLAT_TOP_BUILD and FLAT_TOP_SIGNOFF, which the clock
# alignment and the top's clock-tree slew follow too. The top's constraints are first resolved on the top alone with the tiles' views, as
# its sign-off reads them, so that its port budgets count from its own registers and not from the
# tiles'. That session also reports the worst edge at each group of tile data inputs.
FLAT_TOP_SIGNOFF ?= $(call signoff_dir,haro_rast)
FLAT_TILE_SIGNOFF ?= $(call signoff_dir,rast_tile)
FLAT_TOP_BUILD ?= build/haro_rast
FLAT_TILE_BUILD ?= build/rast_tile
FLAT_TILE_BUDGETS ?= constraints/rast_tile/interface.sdc
FLAT_TOP_CONSTRAINTS ?= constraints/haro_rast
FLAT_OUT ?= build/flat

# Resolve the top's constraints: $(call flat_reference,MODE,CORNER,OUTPUT)
flat_reference = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_MODE_SDC=$(FLAT_TOP_CONSTRAINTS)/$(1).sdc \
	FLAT_TOP_NETLIST=$(FLAT_TOP_BUILD)/final.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(2).spef \
	FLAT_TILE_LIB=$(TILE_VIEWS)/rast_tile_$(subst S,s,$(subst F,f,$(2))).lib \
	FLAT_TOP_SDC=$(3) $(call layout,scripts/flat_reference.tcl)

# Time both levels flat: $(call flat_timing,MODE,CORNER,TOP_SDC,BUDGETS,REPORT_DIR[,TOP_NETLIST,TOP_SPEF,TILE_NETLIST])
# The last three default to the final netlists and sign-off's parasitics of each level.
flat_timing = FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_TOP_NETLIST=$(or $(6),$(FLAT_TOP_BUILD)/final.v) FLAT_TILE_NETLIST=$(or $(8),$(FLAT_TILE_BUILD)/final.v) \
	FLAT_TOP_SPEF=$(or $(7),$(FLAT_TOP_SIGNOFF)/parasitics/$(2).spef) FLAT_TILE_SPEF=$(FLAT_TILE_SIGNOFF)/parasitics/$(2).spef \
	FLAT_TOP_SDC=$(3) FLAT_TILE_BUDGETS=$(4) FLAT_TIMER_SETTINGS=$(TIMER_SETTINGS) \
	FLAT_REPORT_DIR=$(5) $(call layout,scripts/flat_timing.tcl)

flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

# The compact part's flat timing, clock alignment and tile budgets
# Its top keeps the module name haro_rast and the tile is the standard part's, so the same targets
# run on its own build, sign-off run and constraints, each writing to a folder of its own:
# flat-haro_rast_c-MODE-CORNER, clock-alignment-haro_rast_c-CORNER and tile-budgets-haro_rast_c.
COMPACT_TOP_BUILD ?= build/haro_rast_c
COMPACT_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/haro_rast_c_1200
COMPACT_TOP_CONSTRAINTS ?= constraints/haro_rast_c
compact_timing = FLAT_TOP_BUILD=$(COMPACT_TOP_BUILD) FLAT_TOP_SIGNOFF=$(COMPACT_TOP_SIGNOFF) \
	FLAT_TOP_CONSTRAINTS=$(COMPACT_TOP_CONSTRAINTS) FLAT_OUT=$(FLAT_OUT)/haro_rast_c ALIGN_OUT=$(ALIGN_OUT)/haro_rast_c \
	TILE_BUDGETS_OUT=$(TILE_BUDGETS_OUT)/haro_rast_c

flat-haro_rast_c-%:
	$(MAKE) $(compact_timing) flat-$*

clock-alignment-haro_rast_c-%:
	$(MAKE) $(compact_timing) clock-alignment-$*

.PHONY: tile-budgets-haro_rast_c
tile-budgets-haro_rast_c:
	$(MAKE) $(compact_timing) tile-budgets

# Own timing checks of the compact part, for make signoff
OWN_TIMING_CHECKS_haro_rast_c := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-haro_rast_c-$(mode)-$(corner))) \
	clock-alignment-haro_rast_c-SS clock-alignment-haro_rast_c-FF \
	$(foreach mode,func shift,$(foreach corner,$(CLOCK_SLEW_CORNERS),clock-slew-haro_rast_c-$(mode)-$(corner))) \
	sram-timing-haro_rast_c

flat-%:
	@mkdir -p $(FLAT_OUT)
	$(call flat_reference,$(flat_mode),$(flat_corner),$(FLAT_OUT)/haro_rast_$(flat_mode)_$(flat_corner).sdc) \
		2>&1 | tee $(FLAT_OUT)/$*.log
	$(call flat_timing,$(flat_mode),$(flat_corner),$(FLAT_OUT)/haro_rast_$(flat_mode)_$(flat_corner).sdc,$(FLAT_TILE_BUDGETS),$(FLAT_OUT)) \
		2>&1 | tee -a $(FLAT_OUT)/$*.log

# The flat check must fail on the top's own constraints read flat, which count the top's port
# budgets from a tile's register, on a reference pin moved off the top's mean, on a tile budget that
# its broadcast paths exceed inside the tile, on one that the top's broadcast exceeds outside it, on
# a minimum that the top's result data paths fall short of at hold, on a budget line that it cannot
# read, on a top netlist whose result buffers name an SRAM master that the kit has no view of, and
# on a SPEF that does not belong to its netlist: a tile netlist with one net renamed, a top netlist
# with one instance removed, and the tile's SPEF named as the top's. It must read the
# top's own SPEF dated before its netlist, since a new checkout or copy dates files at random, and
# reach its figures there; any failure on that SPEF must be one of the figures' own.
# Each case runs in the functional mode at SS and must end on its own reason, but the short hold
# budget, which runs at FF, where the top's part is judged at hold. One more runs in the
# shift mode at SS with the top's scan inputs 9.9 ns outside: it must fail on the scan_in group's
# whole path and not on the top's part, which that mode does not judge.
FLAT_CASES := $(FLAT_OUT)/cases
FLAT_REMOVED_INSTANCE := _08818_
.PHONY: test-flat-timing
test-flat-timing:
	@mkdir -p $(FLAT_CASES)/swapped_dates
	$(call flat_reference,func,SS,$(FLAT_CASES)/haro_rast_func_SS.sdc) > $(FLAT_CASES)/reference.log 2>&1
	$(call flat_reference,shift,SS,$(FLAT_CASES)/haro_rast_shift_SS.sdc) > $(FLAT_CASES)/reference_shift.log 2>&1
	$(call flat_reference,func,FF,$(FLAT_CASES)/haro_rast_func_FF.sdc) > $(FLAT_CASES)/reference_FF.log 2>&1
	sed -f tests/cases/flat_shift_late_scan.sed $(FLAT_CASES)/haro_rast_shift_SS.sdc > $(FLAT_CASES)/shift_late_scan.sdc
	@cmp -s $(FLAT_CASES)/haro_rast_shift_SS.sdc $(FLAT_CASES)/shift_late_scan.sdc && { echo "Case flat_shift_late_scan: no delay raised"; exit 1; } || true
	sed -f tests/cases/flat_late_reference.sed $(FLAT_CASES)/haro_rast_func_SS.sdc > $(FLAT_CASES)/late_reference.sdc
	sed -f tests/cases/flat_tight_budget.sed $(FLAT_TILE_BUDGETS) > $(FLAT_CASES)/tight_budget.sdc
	sed -f tests/cases/flat_top_over_budget.sed $(FLAT_TILE_BUDGETS) > $(FLAT_CASES)/top_over_budget.sdc
	sed -f tests/cases/flat_top_short_hold.sed $(FLAT_TILE_BUDGETS) > $(FLAT_CASES)/top_short_hold.sdc
	sed -f tests/cases/flat_unparsed_budget.sed $(FLAT_TILE_BUDGETS) > $(FLAT_CASES)/unparsed_budget.sdc
	sed -f tests/cases/flat_renamed_net.sed $(FLAT_TILE_BUILD)/final.v > $(FLAT_CASES)/renamed_net.v
	awk -v instance='$(FLAT_REMOVED_INSTANCE)' -f tests/cases/flat_removed_instance.awk $(FLAT_TOP_BUILD)/final.v \
		> $(FLAT_CASES)/removed_instance.v
	sed -f tests/cases/flat_unknown_sram.sed $(FLAT_TOP_BUILD)/final.v > $(FLAT_CASES)/unknown_sram.v
	@for case in tight_budget top_over_budget top_short_hold; do \
		cmp -s $(FLAT_TILE_BUDGETS) $(FLAT_CASES)/$$case.sdc && { echo "Case flat_$$case: no budget changed"; exit 1; } || true; \
	done
	@cmp -s $(FLAT_TILE_BUILD)/final.v $(FLAT_CASES)/renamed_net.v && { echo "Case flat_renamed_net: no net renamed"; exit 1; } || true
	@cmp -s $(FLAT_TOP_BUILD)/final.v $(FLAT_CASES)/removed_instance.v && { echo "Case flat_removed_instance: no instance removed"; exit 1; } || true
	@cmp -s $(FLAT_TOP_BUILD)/final.v $(FLAT_CASES)/unknown_sram.v && { echo "Case flat_unknown_sram: no SRAM master renamed"; exit 1; } || true
	sed '1,10s/^\*DESIGN "rast_tile"/*DESIGN "haro_rast"/' $(FLAT_TILE_SIGNOFF)/parasitics/SS.spef > $(FLAT_CASES)/tile_spef_as_top.spef
	cp $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef $(FLAT_CASES)/swapped_dates/SS.spef
	touch -d 2000-01-01 $(FLAT_CASES)/swapped_dates/SS.spef
	@echo "Case flat_swapped_dates: running"
	@log=$(FLAT_CASES)/swapped_dates.log; \
	test $(FLAT_CASES)/swapped_dates/SS.spef -ot $(FLAT_TOP_BUILD)/final.v || { echo "Case flat_swapped_dates: the SPEF is not older"; exit 1; }; \
	$(call flat_timing,func,SS,$(FLAT_CASES)/haro_rast_func_SS.sdc,$(FLAT_TILE_BUDGETS),$(FLAT_CASES)/swapped_dates,,$(FLAT_CASES)/swapped_dates/SS.spef) \
		> $$log 2>&1 || true; \
	grep -q "^flat_timing: .*swapped_dates/SS.spef matches" $$log || { echo "Case flat_swapped_dates: no match line, see $$log"; exit 1; }; \
	grep -q "^FLAT func SS " $$log || { echo "Case flat_swapped_dates: no figures, see $$log"; exit 1; }; \
	if grep "^flat_timing: FAIL" $$log | grep -v -e ": the tile's part" -e ": the top's part" -e ": the whole path" \
		-e "group checks" -e ": negative slack" | grep .; then \
		echo "Case flat_swapped_dates: failed on another reason than a figure, see $$log"; exit 1; fi; \
	grep -e "^flat_timing: PASS" -e "^flat_timing: FAIL .*group checks failed" -e "^flat_timing: FAIL .*negative slack" $$log \
		|| { echo "Case flat_swapped_dates: no verdict, see $$log"; exit 1; }; \
	echo "Case flat_swapped_dates: read and judged as expected"
	@for case in tile_reference late_reference tight_budget top_over_budget unparsed_budget unknown_sram renamed_net removed_instance tile_spef_as_top; do \
		sdc=$(FLAT_CASES)/haro_rast_func_SS.sdc; budgets=$(FLAT_TILE_BUDGETS); top_netlist=$(FLAT_TOP_BUILD)/final.v; \
		top_spef=$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef; tile_netlist=$(FLAT_TILE_BUILD)/final.v; \
		case $$case in \
		tile_reference) sdc=$(FLAT_TOP_CONSTRAINTS)/func.sdc; reason="count from tile.*not of the top";; \
		late_reference) sdc=$(FLAT_CASES)/late_reference.sdc; reason="not within 5 ps of the top's mean";; \
		tight_budget) budgets=$(FLAT_CASES)/tight_budget.sdc; reason="func SS: setup broadcast: the tile's part in [^ ]* takes [0-9.]* ps against its budget 43 ps";; \
		top_over_budget) budgets=$(FLAT_CASES)/top_over_budget.sdc; reason="func SS: setup broadcast: the top's part to [^ ]* takes [0-9.]* ps against the tile's budget 400 ps";; \
		unparsed_budget) budgets=$(FLAT_CASES)/unparsed_budget.sdc; reason="unparsed budget";; \
		unknown_sram) top_netlist=$(FLAT_CASES)/unknown_sram.v; reason="places fakeram_256x999, which has no lib view";; \
		renamed_net) tile_netlist=$(FLAT_CASES)/renamed_net.v; reason="does not match .*net _00100_ of the SPEF is not in the netlist";; \
		removed_instance) top_netlist=$(FLAT_CASES)/removed_instance.v; reason="does not match .*$(FLAT_REMOVED_INSTANCE)";; \
		tile_spef_as_top) top_spef=$(FLAT_CASES)/tile_spef_as_top.spef; reason="tile_spef_as_top.spef does not match";; \
		esac; \
		log=$(FLAT_CASES)/$$case.log; \
		echo "Case flat_$$case: running"; \
		if $(call flat_timing,func,SS,$$sdc,$$budgets,$(FLAT_CASES)/$$case,$$top_netlist,$$top_spef,$$tile_netlist) > $$log 2>&1; then \
			echo "Case flat_$$case: the check passed, see $$log"; exit 1; fi; \
		grep -q "^flat_timing: FAIL .*$$reason" $$log || { echo "Case flat_$$case: failed for another reason, see $$log"; exit 1; }; \
		grep "^flat_timing: FAIL .*$$reason" $$log | tail -1; \
		echo "Case flat_$$case: failed as expected"; \
	done
	@if grep -q "^flat_timing: FAIL .*setup broadcast: the tile's part" $(FLAT_CASES)/top_over_budget.log; then \
		echo "Case flat_top_over_budget: the tile's part failed too, so the case does not isolate the top's part"; exit 1; fi
	@echo "Case flat_top_short_hold: running at FF, where the top's part is judged at hold"
	@log=$(FLAT_CASES)/top_short_hold.log; \
	if $(call flat_timing,func,FF,$(FLAT_CASES)/haro_rast_func_FF.sdc,$(FLAT_CASES)/top_short_hold.sdc,$(FLAT_CASES)/top_short_hold,,$(FLAT_TOP_SIGNOFF)/parasitics/FF.spef) \
		> $$log 2>&1; then echo "Case flat_top_short_hold: the check passed, see $$log"; exit 1; fi; \
	grep -q "^flat_timing: FAIL func FF: hold results: the top's part to [^ ]*/res_[a-z]*[^ ]* takes [-0-9.]* ps against the tile's budget 40 ps" $$log \
		|| { echo "Case flat_top_short_hold: failed for another reason, see $$log"; exit 1; }; \
	if grep -q "^flat_timing: FAIL .*hold results: the tile's part" $$log; then \
		echo "Case flat_top_short_hold: the tile's part failed too, so the case does not isolate the top's part"; exit 1; fi; \
	grep "^flat_timing: FAIL func FF: hold results: the top's part" $$log; \
	echo "Case flat_top_short_hold: failed as expected"
	@echo "Case flat_shift_late_scan: running"
	@log=$(FLAT_CASES)/shift_late_scan.log; \
	if $(call flat_timing,shift,SS,$(FLAT_CASES)/shift_late_scan.sdc,$(FLAT_TILE_BUDGETS),$(FLAT_CASES)/shift_late_scan) > $$log 2>&1; then \
		echo "Case flat_shift_late_scan: the check passed, see $$log"; exit 1; fi; \
	grep -q "^flat_timing: FAIL shift SS: setup scan: the whole path through [^ ]*/scan_in[^ ]* has -[0-9.]* ps of slack" $$log \
		|| { echo "Case flat_shift_late_scan: failed for another reason, see $$log"; exit 1; }; \
	if grep -q "^flat_timing: FAIL .*the top's part" $$log; then \
		echo "Case flat_shift_late_scan: the top's part was judged in the shift mode, see $$log"; exit 1; fi; \
	grep "^flat_timing: FAIL shift SS: setup scan: the whole path" $$log; \
	echo "Case flat_shift_late_scan: failed as expected"

# Clock arrival at both levels' registers, each tile's offset from the top's registers, and the
# register paths between them, one corner
# The check fails where a tile's registers lie more than 10 ps from the top's own on average. The
# report reads the same netlists and parasitics as the flat timing, so FLAT_TOP_BUILD and
# FLAT_TOP_SIGNOFF point it at another top. Once both corners have run on the same netlists, it
# also writes the mid-point of each tile's SS and FF offsets (tile_midpoints.tsv), which the
# compact part's layout aims at; the mid-point is not judged.
ALIGN_OUT ?= build/clockalign
ALIGN_TOP_SDC ?= $(FLAT_TOP_CONSTRAINTS)/func.sdc
align_view = $(TILE_VIEWS)/rast_tile_$(subst S,s,$(subst T,t,$(subst F,f,$(1)))).lib

# Run the check: $(call clock_alignment,CORNER,REPORT_DIR[,TOP_NETLIST,TOP_SPEF])
# The last two default to the top's final netlist and sign-off's parasitics of the corner.
clock_alignment = ALIGN_CORNER=$(1) ALIGN_TOP_NETLIST=$(or $(3),$(FLAT_TOP_BUILD)/final.v) \
	ALIGN_TILE_NETLIST=$(FLAT_TILE_BUILD)/final.v ALIGN_TOP_SPEF=$(or $(4),$(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef) \
	ALIGN_TILE_SPEF=$(FLAT_TILE_SIGNOFF)/parasitics/$(1).spef ALIGN_TILE_LIB=$(call align_view,$(1)) \
	ALIGN_TOP_SDC=$(ALIGN_TOP_SDC) ALIGN_REPORT_DIR=$(2) $(call layout,scripts/clock_alignment.tcl)

clock-alignment-%:
	@mkdir -p $(ALIGN_OUT)
	$(call clock_alignment,$*,$(ALIGN_OUT)) 2>&1 | tee $(ALIGN_OUT)/$*.log

# The alignment check must fail on a top whose tile clock buffer is swapped for the kit's weakest
# hold buffer, and on a missing SPEF
# The weak buffer stands in for a resize by a later repair or a metal-only change: the netlist
# and the SPEF name the new cell, and the wires stay as extracted. Each case runs at SS and must
# end on its own reason, the weak buffer's on a line that names the tile it clocks late.
ALIGN_CASES := $(ALIGN_OUT)/cases
ALIGN_CASE_BUFFER := tile_clock_buffer_1
ALIGN_CASE_CELL := HB1xp67_ASAP7_75t_R
.PHONY: test-clock-alignment
test-clock-alignment:
	@mkdir -p $(ALIGN_CASES)
	awk -v instance=$(ALIGN_CASE_BUFFER) -v cell=$(ALIGN_CASE_CELL) -f tests/cases/align_weak_buffer_netlist.awk \
		$(FLAT_TOP_BUILD)/final.v > $(ALIGN_CASES)/weak_buffer.v
	awk -v instance=$(ALIGN_CASE_BUFFER) -v cell=$(ALIGN_CASE_CELL) -f tests/cases/align_weak_buffer_spef.awk \
		$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef > $(ALIGN_CASES)/weak_buffer.spef
	@cmp -s $(FLAT_TOP_BUILD)/final.v $(ALIGN_CASES)/weak_buffer.v && { echo "Case align_weak_buffer: no cell swapped in the netlist"; exit 1; } || true
	@cmp -s $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef $(ALIGN_CASES)/weak_buffer.spef && { echo "Case align_weak_buffer: no cell swapped in the SPEF"; exit 1; } || true
	@for case in weak_buffer missing_spef; do \
		netlist=$(FLAT_TOP_BUILD)/final.v; spef=$(FLAT_TOP_SIGNOFF)/parasitics/SS.spef; \
		case $$case in \
		weak_buffer) netlist=$(ALIGN_CASES)/weak_buffer.v; spef=$(ALIGN_CASES)/weak_buffer.spef; \
			reason="SS: the registers of [^ ]* lie +[0-9.]* ps from the top's on average.* driven by $(ALIGN_CASE_BUFFER) ($(ALIGN_CASE_CELL))";; \
		missing_spef) spef=$(ALIGN_CASES)/missing/SS.spef; reason="SS: missing input .*missing/SS.spef";; \
		esac; \
		log=$(ALIGN_CASES)/$$case.log; \
		echo "Case align_$$case: running"; \
		if $(call clock_alignment,SS,$(ALIGN_CASES)/$$case,$$netlist,$$spef) > $$log 2>&1; then \
			echo "Case align_$$case: the check passed, see $$log"; exit 1; fi; \
		grep -q "^clock_alignment: FAIL $$reason" $$log || { echo "Case align_$$case: failed for another reason, see $$log"; exit 1; }; \
		grep "^clock_alignment: FAIL $$reason" $$log | tail -1; \
		echo "Case align_$$case: failed as expected"; \
	done

# Tile port budgets derived from the flat split of the functional mode and the tiles' clock offsets
# The target reads what make flat-func-SS, flat-func-FF, clock-alignment-SS and clock-alignment-FF
# wrote, and runs none of them, since those fail on a layout whose budgets are to be derived again.
# It fails where a derived budget leaves the tile less than its own part.
TILE_BUDGETS_OUT ?= build/tilebudgets
tile_budgets = python3 scripts/tile_budgets.py --setup-split $(or $(1),$(FLAT_OUT)/ports_func_SS.tsv) \
	--hold-split $(FLAT_OUT)/ports_func_FF.tsv --setup-offsets $(or $(2),$(ALIGN_OUT)/tile_offsets_SS.tsv) \
	--hold-offsets $(ALIGN_OUT)/tile_offsets_FF.tsv --budgets $(FLAT_TILE_BUDGETS) --out $(3)

.PHONY: tile-budgets test-tile-budgets
tile-budgets:
	@mkdir -p $(TILE_BUDGETS_OUT)
	$(call tile_budgets,,,$(TILE_BUDGETS_OUT)) 2>&1 | tee $(TILE_BUDGETS_OUT)/tile_budgets.log

# The derivation must fail on a split whose res_ready paths take 300 ps more in the top, which
# leaves the tile less than its own part, and on missing clock offsets
TILE_BUDGETS_CASES := $(TILE_BUDGETS_OUT)/cases
test-tile-budgets:
	@mkdir -p $(TILE_BUDGETS_CASES)
	awk -v ports='res_ready' -v longer=300 -f tests/cases/flat_budgets_long_top.awk $(FLAT_OUT)/ports_func_SS.tsv \
		> $(TILE_BUDGETS_CASES)/long_top.tsv
	@for case in long_top missing_offsets; do \
		split=$(FLAT_OUT)/ports_func_SS.tsv; offsets=$(ALIGN_OUT)/tile_offsets_SS.tsv; \
		case $$case in \
		long_top) split=$(TILE_BUDGETS_CASES)/long_top.tsv; reason="setup res_ready: the derived budget [0-9]* ps leaves the tile at most";; \
		missing_offsets) offsets=$(TILE_BUDGETS_CASES)/missing/tile_offsets_SS.tsv; reason="missing clock offsets at SS";; \
		esac; \
		log=$(TILE_BUDGETS_CASES)/$$case.log; \
		echo "Case tile_budgets_$$case: running"; \
		if $(call tile_budgets,$$split,$$offsets,$(TILE_BUDGETS_CASES)/$$case) > $$log 2>&1; then \
			echo "Case tile_budgets_$$case: the derivation passed, see $$log"; exit 1; fi; \
		grep -q "^tile_budgets: FAIL $$reason" $$log || { echo "Case tile_budgets_$$case: failed for another reason, see $$log"; exit 1; }; \
		grep "^tile_budgets: FAIL $$reason" $$log | tail -1; \
		echo "Case tile_budgets_$$case: failed as expected"; \
	done

# Clock-tree slew of the final layouts with sign-off's parasitics, every level, mode and corner
# The parasitics folders follow the flat timing's sign-off folders unless given apart.
CLOCK_SLEW_OUT ?= build/clockslew
CLOCK_SLEW_PARASITICS_rast_tile ?= $(FLAT_TILE_SIGNOFF)/parasitics
CLOCK_SLEW_PARASITICS_haro_rast ?= $(FLAT_TOP_SIGNOFF)/parasitics
CLOCK_SLEW_BUILD_rast_tile ?= build/rast_tile
CLOCK_SLEW_BUILD_haro_rast ?= $(FLAT_TOP_BUILD)

# The compact part's top, module haro_rast, with its own constraints
CLOCK_SLEW_PARASITICS_haro_rast_c ?= $(COMPACT_TOP_SIGNOFF)/parasitics
CLOCK_SLEW_BUILD_haro_rast_c ?= $(COMPACT_TOP_BUILD)
clock_slew_design_haro_rast_c := haro_rast
clock_slew_constraints_haro_rast_c = $(COMPACT_TOP_CONSTRAINTS)

# Run the check: $(call clock_slew,LEVEL,MODE,CORNER,SDC,PARASITICS,REPORT_DIR[,NETLIST])
clock_slew = CLOCK_SLEW_LEVEL=$(1) CLOCK_SLEW_DESIGN=$(or $(clock_slew_design_$(1)),$(1)) CLOCK_SLEW_MODE=$(2) CLOCK_SLEW_CORNER=$(3) \
	CLOCK_SLEW_NETLIST=$(or $(7),$(CLOCK_SLEW_BUILD_$(1))/final.v) CLOCK_SLEW_SDC=$(4) CLOCK_SLEW_SPEF=$(5)/$(3).spef \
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
clock_slew_sdc = $(or $(clock_slew_constraints_$(clock_slew_level)),constraints/$(clock_slew_level))/$(clock_slew_mode).sdc
clock_slew_parasitics = $(CLOCK_SLEW_PARASITICS_$(clock_slew_level))

# The slew check must fail on a tight limit, a missing limit, a clock gate cut by a constraint, a
# missing SPEF, a SPEF without the tree, one of another design and a netlist with one net renamed,
# and pass on its own SPEF dated before the netlist
# The SPEF without the tree now stops at the comparison with the netlist, before the check of the
# clock nets' parasitics.
# Each case runs on the tile at SS in the functional mode and must end on its own reason.
CLOCK_SLEW_CASES := $(CLOCK_SLEW_OUT)/cases
CLOCK_SLEW_TILE_SDC := constraints/rast_tile/func.sdc
test-clock-slew:
	@mkdir -p $(CLOCK_SLEW_CASES)/no_clock_nets $(CLOCK_SLEW_CASES)/swapped_dates $(CLOCK_SLEW_CASES)/other_design
	awk -f tests/cases/clock_slew_strip_clock_nets.awk $(CLOCK_SLEW_PARASITICS_rast_tile)/SS.spef \
		> $(CLOCK_SLEW_CASES)/no_clock_nets/SS.spef
	cp $(CLOCK_SLEW_PARASITICS_rast_tile)/SS.spef $(CLOCK_SLEW_CASES)/swapped_dates/SS.spef
	touch -d 2000-01-01 $(CLOCK_SLEW_CASES)/swapped_dates/SS.spef
	sed '1,10s/^\*DESIGN "rast_tile"/*DESIGN "haro_rast"/' $(CLOCK_SLEW_PARASITICS_rast_tile)/SS.spef \
		> $(CLOCK_SLEW_CASES)/other_design/SS.spef
	sed -f tests/cases/flat_renamed_net.sed $(CLOCK_SLEW_BUILD_rast_tile)/final.v > $(CLOCK_SLEW_CASES)/renamed_net.v
	@cmp -s $(CLOCK_SLEW_BUILD_rast_tile)/final.v $(CLOCK_SLEW_CASES)/renamed_net.v && { echo "Case clock_slew_renamed_net: no net renamed"; exit 1; } || true
	@echo "Case clock_slew_swapped_dates: running"
	@log=$(CLOCK_SLEW_CASES)/swapped_dates.log; \
	test $(CLOCK_SLEW_CASES)/swapped_dates/SS.spef -ot $(CLOCK_SLEW_BUILD_rast_tile)/final.v || { echo "Case clock_slew_swapped_dates: the SPEF is not older"; exit 1; }; \
	if ! $(call clock_slew,rast_tile,func,SS,$(CLOCK_SLEW_TILE_SDC),$(CLOCK_SLEW_CASES)/swapped_dates,$(CLOCK_SLEW_CASES)/swapped_dates) \
		> $$log 2>&1; then echo "Case clock_slew_swapped_dates: the check failed, see $$log"; exit 1; fi; \
	grep -q "^clock_slew: .*swapped_dates/SS.spef matches" $$log || { echo "Case clock_slew_swapped_dates: no match line, see $$log"; exit 1; }; \
	grep "^clock_slew: .*PASS" $$log; \
	echo "Case clock_slew_swapped_dates: passed as expected"
	@for case in tight no_limit cut_gate no_spef no_clock_nets other_design renamed_net; do \
		sdc=$(CLOCK_SLEW_TILE_SDC); parasitics=$(CLOCK_SLEW_PARASITICS_rast_tile); netlist=$(CLOCK_SLEW_BUILD_rast_tile)/final.v; \
		case $$case in \
		tight) sdc=tests/cases/clock_slew_tight.sdc; reason="over: FAIL";; \
		no_limit) sdc=tests/cases/clock_slew_no_limit.sdc; reason="sets no set_max_transition -clock_path";; \
		cut_gate) sdc=tests/cases/clock_slew_cut_gate.sdc; reason="gives no slew";; \
		no_spef) parasitics=$(CLOCK_SLEW_CASES)/no_spef; reason="missing input .*/SS.spef";; \
		no_clock_nets) parasitics=$(CLOCK_SLEW_CASES)/no_clock_nets; reason="does not match .*first: net c[^ ]* of the netlist, with [0-9]* connections, is not in the SPEF";; \
		other_design) parasitics=$(CLOCK_SLEW_CASES)/other_design; reason="is a SPEF of haro_rast, not of rast_tile";; \
		renamed_net) netlist=$(CLOCK_SLEW_CASES)/renamed_net.v; reason="does not match .*net _00100_ of the SPEF is not in the netlist";; \
		esac; \
		log=$(CLOCK_SLEW_CASES)/$$case.log; \
		echo "Case clock_slew_$$case: running"; \
		if $(call clock_slew,rast_tile,func,SS,$$sdc,$$parasitics,$(CLOCK_SLEW_CASES)/$$case,$$netlist) > $$log 2>&1; then \
			echo "Case clock_slew_$$case: the check passed, see $$log"; exit 1; fi; \
		grep -q "^clock_slew: .*$$reason" $$log || { echo "Case clock_slew_$$case: failed for another reason, see $$log"; exit 1; }; \
		grep "^clock_slew: .*FAIL" $$log | tail -1; \
		echo "Case clock_slew_$$case: failed as expected"; \
	done

# SRAM clocks, input hold and clock gate enables of each top's sign-off layout
# The inputs' hold counts at FF and the enables' setup at SS, so both corners are reported. The
# report fails where it finds no SRAM or no register-driven SRAM input, and is not judged otherwise,
# since sign-off times the same paths.
SRAM_TIMING_OUT ?= build/sramtiming
SRAM_TIMING_RUN_haro_rast ?= $(FLAT_TOP_SIGNOFF)
SRAM_TIMING_RUN_haro_rast_c ?= $(COMPACT_TOP_SIGNOFF)

# Run the report: $(call sram_timing,RUN,CORNER)
sram_timing = SRAM_CORNER=$(2) SRAM_RUN=$(1) SRAM_TILE_VIEWS=$(TILE_VIEWS) $(call layout,scripts/sram_timing.tcl)

sram-timing-%:
	@mkdir -p $(SRAM_TIMING_OUT)
	@test -n "$(SRAM_TIMING_RUN_$*)" || { echo "sram_timing: FAIL no sign-off run of $*"; exit 1; }
	$(call sram_timing,$(SRAM_TIMING_RUN_$*),FF) 2>&1 | tee $(SRAM_TIMING_OUT)/$*_FF.log
	$(call sram_timing,$(SRAM_TIMING_RUN_$*),SS) 2>&1 | tee $(SRAM_TIMING_OUT)/$*_SS.log

# The report must fail on the tile's sign-off layout, which holds no SRAM
SRAM_TIMING_CASES := $(SRAM_TIMING_OUT)/cases
.PHONY: test-sram-timing
test-sram-timing:
	@mkdir -p $(SRAM_TIMING_CASES)
	@echo "Case sram_timing_no_sram: running"
	@log=$(SRAM_TIMING_CASES)/no_sram.log; \
	if $(call sram_timing,$(FLAT_TILE_SIGNOFF),FF) > $$log 2>&1; then \
		echo "Case sram_timing_no_sram: the report passed, see $$log"; exit 1; fi; \
	grep -q "^sram_timing: FAIL FF: found no SRAM (fakeram\*)" $$log || \
		{ echo "Case sram_timing_no_sram: failed for another reason, see $$log"; exit 1; }; \
	grep "^sram_timing: FAIL" $$log; \
	echo "Case sram_timing_no_sram: failed as expected"

# Excerpts of the sign-off logs of every level for review
# The build folder is a link to a cache outside the checkout, whose path each log names; the
# excerpt gives the folder relative to the repository instead.
.PHONY: report-excerpts
report-excerpts:
	@for config in $(SIGNOFF_CONFIGS); do \
		log=build/signoff-$$config.log; \
		test -s $$log || { echo "report-excerpts: $$log is missing"; exit 1; }; \
		tail -1 $$log | grep -q "^SIGNOFF " || { echo "report-excerpts: $$log has no verdict"; exit 1; }; \
		{ echo "Sign-off of $$config on commit $$(git rev-parse --short HEAD): signoff run signoff/$$config.toml $(SIGNOFF_FLAGS)."; \
		  echo "Excerpt of the run log, written by make report-excerpts (signoff.mk), without the lock line."; \
		  echo; sed -e "s|$$(readlink -f build)/|build/|g" -e "s|$(CURDIR)/||g" -e '/^[A-Z/]* *lock  /d' $$log; } > signoff/reports/$$config.txt; \
		echo "report-excerpts: signoff/reports/$$config.txt"; \
	done
