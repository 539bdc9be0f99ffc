# Scan shift check

include tools/scan.mk

BLOCK ?= rast_tile
SCAN_STAGE ?= 4_place
SCAN_DIR = build/scan/$(BLOCK)
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Netlists of each block
# The top links the tile's final netlist once there is one, else its placed one, so that
# its chains run through the tiles.
SCAN_TILE_NETLIST ?= $(firstword $(wildcard build/rast_tile/final.v) build/rast_tile/4_place.v)
scan_netlists_rast_tile = build/rast_tile/$(SCAN_STAGE).v
scan_netlists_haro_rast = build/haro_rast/$(SCAN_STAGE).v $(SCAN_TILE_NETLIST) sim/fakeram_256x128.v
scan_clocks_rast_tile := core_clk
scan_clocks_haro_rast := core_clk apb_clk
scan_top_netlist = $(firstword $(scan_netlists_$(BLOCK)))
scan_linked_netlists = $(wordlist 2,$(words $(scan_netlists_$(BLOCK))),$(scan_netlists_$(BLOCK)))
scan_environment = SCAN_SIMULATOR="$(scan_simulator)" SCAN_CELL_MODELS=$(SCAN_CELL_MODELS) \
	SCAN_CLOCKS="$(scan_clocks_$(BLOCK))"

.PHONY: scan-check test-scan-check

# Shift a pattern through every chain of the block's netlist
scan-check:
	$(scan_environment) scripts/scan_shift.sh $(BLOCK) $(SCAN_DIR) $(scan_netlists_$(BLOCK))

# Each broken copy of the netlist must fail, with the messages that its case names
SCAN_CASES := $(wildcard tests/cases/scan_*.py)
test-scan-check: scan-check
	@if [ -z "$(SCAN_CASES)" ]; then echo "test-scan-check: no cases in tests/cases"; exit 1; fi
	@for case in $(SCAN_CASES); do \
		name=$$(basename $$case .py); \
		dir=$(SCAN_DIR)/cases/$$name; \
		mkdir -p $$dir; \
		echo "Case $$name: expecting FAIL"; \
		python3 $$case --netlist $(scan_top_netlist) --order $(SCAN_DIR)/order.txt --output $$dir/netlist.v || exit 1; \
		if $(scan_environment) scripts/scan_shift.sh $(BLOCK) $$dir/check $$dir/netlist.v $(scan_linked_netlists) \
				> $$dir/check.log 2>&1; then \
			cat $$dir/check.log; \
			echo "Case $$name: the check passed a broken netlist"; exit 1; \
		fi; \
		grep "FAIL" $$dir/check.log || true; \
		sed -n 's/^# Fails: //p' $$case > $$dir/expected.txt; \
		while IFS= read -r expected; do \
			if ! grep -qF -- "$$expected" $$dir/check.log; then \
				echo "Case $$name: the check failed, but without \"$$expected\""; exit 1; \
			fi; \
		done < $$dir/expected.txt; \
		echo "Case $$name: failed as expected"; \
	done
