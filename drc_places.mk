# DRC windows at the top's pin column contacts

DRC_DRAWS ?= $(call signoff_dir,haro_rast)/drc
DRC_PLACES_OUT ?= build/drc-places
DRC_PLACES_SCRIPT := scripts/drc_places.py
DRC_PLACES_GDS ?= build/haro_rast/final.gds
DRC_PLACES_LOG ?= build/haro_rast/logs/8_final.log
DRC_PLACES_REPORT ?= build/haro_rast/reports/final_drc.rpt
DRC_PLACES_INPUTS := --gds $(DRC_PLACES_GDS) --log $(DRC_PLACES_LOG) --drc-report $(DRC_PLACES_REPORT)

.PHONY: drc-places test-drc-places

# Tell which window of each draw held each place, and the markers near it
# Nothing is rebuilt here: the draws are sign-off DRC folders of the top's final GDS.
drc-places:
	@mkdir -p $(DRC_PLACES_OUT)
	@echo "drc-places: draws $(DRC_DRAWS)"
	$(KLAYOUT_PYTHON) $(DRC_PLACES_SCRIPT) $(DRC_PLACES_INPUTS) $(addprefix --draw ,$(DRC_DRAWS)) \
		--table $(DRC_PLACES_OUT)/places.tsv 2>&1 | tee $(DRC_PLACES_OUT)/drc-places.log

# The script must fail on a draw that holds none of the places, and on a missing draw
# The first case is a copy of the first draw's violations.txt and of one of its windows that
# reaches no place, found from a report-only run on that draw.
DRC_PLACES_CASES := $(DRC_PLACES_OUT)/cases
DRC_PLACES_DRAW := $(firstword $(DRC_DRAWS))
test-drc-places:
	@rm -rf $(DRC_PLACES_CASES) && mkdir -p $(DRC_PLACES_CASES)/far_window
	@echo "drc-places: reading $(DRC_PLACES_DRAW) for a window far from every place"
	$(KLAYOUT_PYTHON) $(DRC_PLACES_SCRIPT) $(DRC_PLACES_INPUTS) --draw $(DRC_PLACES_DRAW) --report-only \
		--table $(DRC_PLACES_CASES)/draw.tsv > $(DRC_PLACES_CASES)/draw.log 2>&1 || \
		{ echo "drc-places: the report-only run failed"; cat $(DRC_PLACES_CASES)/draw.log; exit 1; }
	@near=" $$(tail -n +2 $(DRC_PLACES_CASES)/draw.tsv | cut -f 3,4 | tr -c '0-9\n' ' ' | tr '\n' ' ') "; \
	far=$$(ls $(DRC_PLACES_DRAW) | sed -n 's/^window\([0-9]*\)\.gds$$/\1/p' | sort -n | \
		while read number; do case "$$near" in *" $$number "*) ;; *) echo $$number; break ;; esac; done); \
	test -n "$$far" || { echo "drc-places: every window of $(DRC_PLACES_DRAW) reaches a place"; exit 1; }; \
	cp $(DRC_PLACES_DRAW)/window$$far.gds $(DRC_PLACES_DRAW)/violations.txt $(DRC_PLACES_CASES)/far_window/; \
	echo "Case far_window: window $$far alone, expecting FAIL held by no window"
	@if $(KLAYOUT_PYTHON) $(DRC_PLACES_SCRIPT) $(DRC_PLACES_INPUTS) --draw $(DRC_PLACES_CASES)/far_window \
		> $(DRC_PLACES_CASES)/far_window.log 2>&1; then \
		echo "Case far_window: the script passed a draw that holds no place"; exit 1; fi
	@grep -q "^drc_places: FAIL .* was held by no window of any draw" $(DRC_PLACES_CASES)/far_window.log || \
		{ echo "Case far_window: the script failed, but not on an unheld place"; cat $(DRC_PLACES_CASES)/far_window.log; exit 1; }
	@echo "Case far_window: failed as expected"
	@echo "Case missing_draw: expecting FAIL missing draw folder"
	@if $(KLAYOUT_PYTHON) $(DRC_PLACES_SCRIPT) $(DRC_PLACES_INPUTS) --draw $(DRC_PLACES_CASES)/missing_draw \
		> $(DRC_PLACES_CASES)/missing_draw.log 2>&1; then \
		echo "Case missing_draw: the script passed a missing draw"; exit 1; fi
	@grep -q "^drc_places: FAIL missing draw folder $(DRC_PLACES_CASES)/missing_draw" $(DRC_PLACES_CASES)/missing_draw.log || \
		{ echo "Case missing_draw: the script failed, but not on the missing draw"; cat $(DRC_PLACES_CASES)/missing_draw.log; exit 1; }
	@echo "Case missing_draw: failed as expected"
