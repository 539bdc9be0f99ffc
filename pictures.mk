# Layout pictures

PICTURE_BLOCKS := rast_tile haro_rast
PICTURE_SCRIPT := scripts/layout_picture.py

.PHONY: pictures $(addprefix picture-,$(PICTURE_BLOCKS))

pictures: $(addprefix picture-,$(PICTURE_BLOCKS))

# Draw a block's last GDS
# The layout is not rebuilt here, so a picture never starts a layout run; make BLOCK=NAME gds
# brings the GDS up to date first, and a block without one fails.
$(addprefix picture-,$(PICTURE_BLOCKS)): picture-%:
	@echo "$* picture: drawing build/$*/final.gds"
	$(KLAYOUT_PYTHON) $(PICTURE_SCRIPT) --gds build/$*/final.gds --output doc/images/$*.png

# Draw the corner of release 1.1's top where the ECO placed its cells
# The black box holds the six new cells, placed between (63.77, 2.97) and (64.80, 4.05) um by the
# ECO stage (its log gives each cell's place).
.PHONY: picture-eco
picture-eco:
	@echo "eco picture: drawing build/haro_rast_eco/final.gds near the new cells"
	$(KLAYOUT_PYTHON) $(PICTURE_SCRIPT) --gds build/haro_rast_eco/final.gds --window 60 0.5 68 6.5 --size 640 \
		--mark 63.7 2.9 64.9 4.1 --output doc/images/haro_rast_eco.png
