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
