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


# Draw the corner of release 2.2's top that its metal-only change rewired
# The marks outline the spare cluster that holds the change and the APB block that it joins.
.PHONY: picture-eco
picture-eco:
	@echo "haro_rast_eco picture: drawing the APB corner of build/haro_rast_eco/final.gds"
	$(KLAYOUT_PYTHON) $(PICTURE_SCRIPT) --gds build/haro_rast_eco/final.gds --output doc/images/haro_rast_eco.png \
		--window 0 0 80 45 --mark 32.9 33.5 35.7 35.9 --mark 58 0.5 69 7.5
