# Layout pictures

PICTURE_BLOCKS := rast_tile haro_rast
PICTURE_SCRIPT := scripts/layout_picture.py

.PHONY: pictures $(addprefix picture-,$(PICTURE_BLOCKS) haro_rast_c)

# The compact part is drawn by make picture-haro_rast_c, into doc/images/haro_rast_c.png
pictures: $(addprefix picture-,$(PICTURE_BLOCKS))

# Draw a block's last GDS
# The layout is not rebuilt here, so a picture never starts a layout run; make BLOCK=NAME gds
# brings the GDS up to date first, and a block without one fails.
$(addprefix picture-,$(PICTURE_BLOCKS) haro_rast_c): picture-%:
	@echo "$* picture: drawing build/$*/final.gds"
	$(KLAYOUT_PYTHON) $(PICTURE_SCRIPT) --gds build/$*/final.gds --output doc/images/$*.png

# Draw the top's static drop on each rail from a sign-off run's voltage files
# The colour scale ends at the top's limit, 1.8% of the 0.7 V supply of the drop analysis, so
# that maps of different runs compare.
# The macros drawn are the tile and the SRAM masters that the DEF places (fakeram*).
# make drop-map-haro_rast_c draws the compact part's map from its own run and layout.
DROP_SIGNOFF ?= build/signoff/haro_rast_1200
DROP_DEF ?= build/haro_rast/final.def
DROP_MAP ?= doc/images/haro_rast_drop.png
drop_srams = $(sort $(shell sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- [^ ]* \(fakeram[A-Za-z0-9_]*\) .*/\1/p' $(DROP_DEF)))
.PHONY: drop-map drop-map-haro_rast_c
drop-map:
	@echo "drop map: drawing $(DROP_SIGNOFF)/ir on $(DROP_DEF)"
	python3 scripts/drop_map.py --rail VDD=$(DROP_SIGNOFF)/ir/VDD.voltage.csv --rail VSS=$(DROP_SIGNOFF)/ir/VSS.voltage.csv \
		--supply 0.7 --def $(DROP_DEF) --lef $(TILE_VIEWS)/rast_tile.lef $(foreach master,$(drop_srams),--lef $(KIT_VIEWS)/lef/$(master).lef) \
		--full-scale 1.8 --output $(DROP_MAP)

drop-map-haro_rast_c:
	$(MAKE) --no-print-directory drop-map DROP_SIGNOFF=build/signoff/haro_rast_c_1200 DROP_DEF=build/haro_rast_c/final.def \
		DROP_MAP=doc/images/haro_rast_c_drop.png
