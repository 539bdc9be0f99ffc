# Scan shift check

include tools/scan.mk

BLOCK ?= rast_tile
SCAN_STAGE ?= 4_place
SCAN_BUILD ?= build/$(BLOCK)
SCAN_DIR ?= build/scan/$(BLOCK)
SCAN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Chain table that the netlist must have, and the spares that a metal-only fix used
# The integration notes (section Scan) give the same lengths and polarities. Without a list of
# used spares every spare flop must stay off the chains.
SCAN_EXPECTED ?= flow/$(BLOCK)/scan_chains.txt
SPARES_USED ?=

# Write the chain table of a layout's final netlist
# The table gives each chain's length and polarity, traced through the netlists that the scan
# check links, and a header that names them. It goes to the committed table unless SCAN_TABLE
# names another file, and nothing is written while a chain is broken or passes an unlisted spare.
SCAN_TABLE ?= flow/$(BLOCK)/scan_chains.txt
SCAN_TABLE_NETLIST ?= $(SCAN_BUILD)/final.v

scan_table = python3 scripts/scan_chains.py --top $(BLOCK) --cell-models $(SCAN_CELL_MODELS) \
	$(if $(SPARES_USED),--spares-used $(SPARES_USED))

.PHONY: scan-table test-scan-table
scan-table:
	$(scan_table) --table $(SCAN_TABLE) $(SCAN_TABLE_NETLIST) $(scan_linked_netlists)

# No table may come from a copy of that netlist with two chains' scan inputs swapped
test-scan-table:
	@dir=$(SCAN_DIR)/table; rm -rf $$dir; mkdir -p $$dir; \
	$(scan_table) --table $$dir/layout.txt --order $$dir/order.txt $(SCAN_TABLE_NETLIST) $(scan_linked_netlists) \
		> $$dir/layout.log || { cat $$dir/layout.log; exit 1; }; \
	tail -n +2 $$dir/layout.txt; \
	echo "Case table_swapped_inputs: expecting no table"; \
	python3 tests/cases/scan_swapped_inputs.py --netlist $(SCAN_TABLE_NETLIST) --order $$dir/order.txt --output $$dir/swapped.v; \
	if $(scan_table) --table $$dir/swapped.txt $$dir/swapped.v $(scan_linked_netlists) > $$dir/swapped.log; then \
		echo "Case table_swapped_inputs: a table came from a broken netlist"; exit 1; fi; \
	test ! -e $$dir/swapped.txt || { echo "Case table_swapped_inputs: $$dir/swapped.txt was written"; exit 1; }; \
	grep "FAIL chain 0 ends at" $$dir/swapped.log || { echo "Case table_swapped_inputs: no FAIL line"; exit 1; }; \
	echo "Case table_swapped_inputs: failed as expected"

# Netlists of each block
# The top links the tile's final netlist once there is one, else its placed one, so that
# its chains run through the tiles.
SCAN_TILE_NETLIST ?= $(firstword $(wildcard build/rast_tile/final.v) build/rast_tile/4_place.v)
scan_netlists_rast_tile = $(SCAN_BUILD)/$(SCAN_STAGE).v
scan_netlists_haro_rast = $(SCAN_BUILD)/$(SCAN_STAGE).v $(SCAN_TILE_NETLIST) sim/fakeram_256x128.v
scan_clocks_rast_tile := core_clk
scan_clocks_haro_rast := core_clk apb_clk
scan_top_netlist = $(firstword $(scan_netlists_$(BLOCK)))
scan_linked_netlists = $(wordlist 2,$(words $(scan_netlists_$(BLOCK))),$(scan_netlists_$(BLOCK)))
scan_environment = SCAN_SIMULATOR="$(scan_simulator)" SCAN_CELL_MODELS=$(SCAN_CELL_MODELS) \
	SCAN_CLOCKS="$(scan_clocks_$(BLOCK))" SCAN_EXPECTED=$(SCAN_EXPECTED) SPARES_USED=$(SPARES_USED)

.PHONY: scan-check test-scan-check scan-check-eco test-scan-spares

# Shift a pattern through every chain of the block's netlist
scan-check:
	$(scan_environment) scripts/scan_shift.sh $(BLOCK) $(SCAN_DIR) $(scan_netlists_$(BLOCK))

# Shift through release 2.2's top, with the chain table and the spares of its ECO
scan-check-eco:
	$(MAKE) BLOCK=haro_rast SCAN_STAGE=final SCAN_BUILD=$(ECO_BUILD) SCAN_DIR=build/scan/haro_rast_eco \
		SCAN_EXPECTED=flow/haro_rast/scan_chains_eco.txt SPARES_USED=$(ECO_BUILD)/spares_used.csv scan-check

# Each broken copy of the netlist must fail, with the messages that its case names
# A case that writes spares_used.csv beside its netlist is checked with that list.
SCAN_CASES := $(wildcard tests/cases/scan_*.py)
test-scan-check: scan-check
	@if [ -z "$(SCAN_CASES)" ]; then echo "test-scan-check: no cases in tests/cases"; exit 1; fi
	@for case in $(SCAN_CASES); do \
		name=$$(basename $$case .py); \
		dir=$(SCAN_DIR)/cases/$$name; \
		rm -rf $$dir; \
		mkdir -p $$dir; \
		echo "Case $$name: expecting FAIL"; \
		python3 $$case --netlist $(scan_top_netlist) --order $(SCAN_DIR)/order.txt --output $$dir/netlist.v || exit 1; \
		spares=$(SPARES_USED); \
		if [ -f $$dir/spares_used.csv ]; then spares=$$dir/spares_used.csv; fi; \
		if $(scan_environment) SPARES_USED=$$spares scripts/scan_shift.sh $(BLOCK) $$dir/check $$dir/netlist.v $(scan_linked_netlists) \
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

# The check on a copy of release 2.1's final top with a spare flop joined to the APB chain, as
# release 2.2's ECO joins it
# It must pass with both spares listed and release 2.2's table, and fail with either spare left
# out of the list, with a list that names a missing instance or a cell that is not a spare, and
# with the other release's table.
SCAN_SPARES_DIR ?= build/scan/spares
test-scan-spares: BLOCK := haro_rast
scan_spares_case = tests/cases/scan_spare_unlisted.py
test-scan-spares:
	$(MAKE) BLOCK=haro_rast SCAN_STAGE=final SCAN_DIR=$(SCAN_SPARES_DIR)/release_2.1 scan-check
	@dir=$(SCAN_SPARES_DIR); \
	shift_check() { \
		$(scan_environment) SCAN_EXPECTED=$$2 SPARES_USED=$$3 scripts/scan_shift.sh haro_rast $$dir/$$1/check \
			$$4 $(scan_linked_netlists) > $$dir/$$1/check.log 2>&1; \
	}; \
	for name in listed unlisted_flop unlisted_inverter missing_instance not_spare release_table eco_table; do \
		rm -rf $$dir/$$name; mkdir -p $$dir/$$name; \
		listed=both; extra=; table=flow/haro_rast/scan_chains_eco.txt; netlist=$$dir/$$name/netlist.v; \
		spares=$$dir/$$name/spares_used.csv; \
		case $$name in \
		listed) message="scan_shift: haro_rast PASS";; \
		unlisted_flop) listed=inverter; message="passes the spare flop spare_apb_0_0_flop_0, which no list of used spares names";; \
		unlisted_inverter) listed=flop; message="passes the spare cell spare_apb_0_0_inv_0 after spare_apb_0_0_flop_0, which no list";; \
		missing_instance) extra="--add-entry spare_apb_9_9_inv_0,INVx1_ASAP7_75t_R"; \
			message="names spare_apb_9_9_inv_0, which haro_rast does not hold";; \
		not_spare) extra="--add-entry clkbuf_leaf_0_apb_clk,BUFx16f_ASAP7_75t_L"; \
			message="names clkbuf_leaf_0_apb_clk, which is not a spare";; \
		release_table) table=flow/haro_rast/scan_chains.txt; \
			message="chain 16 holds 80 flops, inverting, the expected table flow/haro_rast/scan_chains.txt gives 79 flops, inverting";; \
		eco_table) netlist=$(SCAN_BUILD)/final.v; spares=; \
			message="chain 16 holds 79 flops, inverting, the expected table flow/haro_rast/scan_chains_eco.txt gives 80 flops, inverting";; \
		esac; \
		if [ $$name = eco_table ]; then echo "Case spares_$$name: release 2.1's top against release 2.2's table, expecting FAIL"; \
		else \
			echo "Case spares_$$name: expecting $$([ $$name = listed ] && echo PASS || echo FAIL)"; \
			python3 $(scan_spares_case) --netlist $(SCAN_BUILD)/final.v --order $$dir/release_2.1/order.txt \
				--output $$netlist --listed $$listed $$extra || exit 1; \
		fi; \
		if shift_check $$name $$table "$$spares" $$netlist; then verdict=PASS; else verdict=FAIL; fi; \
		if [ $$name = listed ] && [ $$verdict = FAIL ]; then cat $$dir/$$name/check.log; echo "Case spares_listed: the check failed"; exit 1; fi; \
		if [ $$name != listed ] && [ $$verdict = PASS ]; then echo "Case spares_$$name: the check passed a bad case"; exit 1; fi; \
		grep -qF -- "$$message" $$dir/$$name/check.log \
			|| { grep "FAIL" $$dir/$$name/check.log; echo "Case spares_$$name: no \"$$message\""; exit 1; }; \
		grep -F -- "$$message" $$dir/$$name/check.log; \
		if [ $$name = listed ]; then \
			grep "chain 16" $$dir/$$name/check.log; \
			grep -q "chain 16 PASS: .* after 80 shifts, inverted" $$dir/$$name/check.log \
				|| { echo "Case spares_listed: the APB chain does not shift 80 flops, inverted"; exit 1; }; \
			echo "Case spares_listed: passed as expected"; \
		else \
			echo "Case spares_$$name: failed as expected"; \
		fi; \
	done
