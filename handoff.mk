# Hand-off views of both levels

HANDOFF_DIR := build/handoff
TOP_VIEWS := build/haro_rast/abstract
TOP_VIEW_INPUTS := build/haro_rast/final.odb flow/haro_rast/abstract.tcl flow/lib/kit.tcl flow/lib/checks.tcl \
	$(wildcard constraints/haro_rast/*.sdc) $(TILE_VIEW_FILES)

.PHONY: handoff top-views

# Write one corner's timing view of the top, and its LEF with the slow one
define top_view
	@mkdir -p build/haro_rast/logs
	ABSTRACT_CORNER=$(1) STAGE_INPUT=build/haro_rast/final.odb STAGE_DIR=build/haro_rast \
		$(call layout,flow/haro_rast/abstract.tcl) 2>&1 | tee build/haro_rast/logs/9_abstract_$(1).log
endef

$(TOP_VIEWS)/haro_rast.lef $(TOP_VIEWS)/haro_rast_ss.lib &: $(TOP_VIEW_INPUTS)
	$(call top_view,slow)

$(TOP_VIEWS)/haro_rast_tt.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,typical)

$(TOP_VIEWS)/haro_rast_ff.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,fast)

top-views: $(TOP_VIEWS)/haro_rast.lef $(addprefix $(TOP_VIEWS)/haro_rast_,ss.lib tt.lib ff.lib)

# Gather GDS, LEF, Liberty, netlist, SPEF and SDC of each level
handoff: top-views tile-views
	@for level in rast_tile haro_rast; do \
		mkdir -p $(HANDOFF_DIR)/$$level; \
		cp build/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
		cp build/$$level/abstract/$$level.lef build/$$level/abstract/$$level\_*.lib $(HANDOFF_DIR)/$$level/; \
		cp build/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
		cp build/$$level/final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
		cp constraints/$$level/*.sdc $(HANDOFF_DIR)/$$level/; \
		echo "handoff: $$level views in $(HANDOFF_DIR)/$$level"; \
	done
