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

scan_table = python3 scripts/scan_chains.py --top $(scan_module) --part $(BLOCK) --cell-models $(SCAN_CELL_MODELS) \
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
scan_netlists_haro_rast_c = $(SCAN_BUILD)/$(SCAN_STAGE).v $(SCAN_TILE_NETLIST) sim/fakeram_256x128.v sim/fakeram7_256x256.v
scan_clocks_rast_tile := core_clk
scan_clocks_haro_rast := core_clk apb_clk
scan_clocks_haro_rast_c := core_clk apb_clk
# The compact part builds the standard part's module
scan_module_haro_rast_c := haro_rast
scan_module = $(or $(scan_module_$(BLOCK)),$(BLOCK))
scan_top_netlist = $(firstword $(scan_netlists_$(BLOCK)))
scan_linked_netlists = $(wordlist 2,$(words $(scan_netlists_$(BLOCK))),$(scan_netlists_$(BLOCK)))
scan_environment = SCAN_PART=$(BLOCK) SCAN_SIMULATOR="$(scan_simulator)" SCAN_CELL_MODELS=$(SCAN_CELL_MODELS) \
	SCAN_CLOCKS="$(scan_clocks_$(BLOCK))" SCAN_EXPECTED=$(SCAN_EXPECTED) SPARES_USED=$(SPARES_USED)

.PHONY: scan-check test-scan-check test-scan-spares

# Shift a pattern through every chain of the block's netlist
scan-check:
	$(scan_environment) scripts/scan_shift.sh $(scan_module) $(SCAN_DIR) $(scan_netlists_$(BLOCK))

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
		if $(scan_environment) SPARES_USED=$$spares scripts/scan_shift.sh $(scan_module) $$dir/check $$dir/netlist.v $(scan_linked_netlists) \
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

# The check on a copy of the final top with a spare flop joined to the APB chain, as a metal-only
# fix of the APB block would join it
# The spare's QN passes a spare inverter, so the case's table is the top's own with that chain one
# flop longer and of the same polarity. The check must pass with both spares listed and that
# table, and fail with either spare left out of the list, with a list that names a missing
# instance or a flop that is not a spare, with the top's own table on the joined netlist, and with
# the case's table on the top as built. The names and lengths that the messages give come from
# the case and the tables.
SCAN_SPARES_DIR ?= build/scan/spares
test-scan-spares: BLOCK := haro_rast
scan_spares_case = tests/cases/scan_spare_unlisted.py
test-scan-spares:
	$(MAKE) BLOCK=haro_rast SCAN_STAGE=final SCAN_DIR=$(SCAN_SPARES_DIR)/final scan-check
	@dir=$(SCAN_SPARES_DIR); table=$(SCAN_EXPECTED); joined=$$dir/joined_table.txt; \
	shift_check() { \
		$(scan_environment) SCAN_EXPECTED=$$2 SPARES_USED=$$3 scripts/scan_shift.sh haro_rast $$dir/$$1/check \
			$$4 $(scan_linked_netlists) > $$dir/$$1/check.log 2>&1; \
	}; \
	make_case() { \
		python3 $(scan_spares_case) --netlist $(SCAN_BUILD)/final.v --order $$dir/final/order.txt \
			--output $$dir/$$1/netlist.v --facts $$dir/$$1/facts.txt "$${@:2}"; \
	}; \
	rm -rf $$dir/listed; mkdir -p $$dir/listed; \
	echo "Case spares_listed: expecting PASS"; \
	make_case listed --listed both || exit 1; \
	flop=$$(sed -n 's/^flop //p' $$dir/listed/facts.txt); \
	inverter=$$(sed -n 's/^inverter //p' $$dir/listed/facts.txt); \
	chained=$$(sed -n 's/^chained //p' $$dir/listed/facts.txt); \
	chain=$$(sed -n 's/^chain //p' $$dir/listed/facts.txt); \
	read -r length polarity < <(awk -v chain="$$chain" '$$1 == chain { print $$2, $$3 }' $$table) || true; \
	[ -n "$$length" ] && [ -n "$$polarity" ] || { echo "test-scan-spares: FAIL chain $$chain is not in $$table"; exit 1; }; \
	awk -v chain="$$chain" '$$1 == chain { $$2 = $$2 + 1 } { print }' $$table > $$joined; \
	shifted=$$([ $$polarity = inverting ] && echo inverted || echo "as sent"); \
	echo "test-scan-spares: chain $$chain, $$length flops, $$polarity in $$table, one flop more in $$joined"; \
	for name in listed unlisted_flop unlisted_inverter missing_instance not_spare top_table joined_table; do \
		expected=$$joined; netlist=$$dir/$$name/netlist.v; spares=$$dir/$$name/spares_used.csv; \
		case $$name in \
		listed) message="scan_shift: haro_rast PASS";; \
		unlisted_flop) edit="--listed inverter"; message="passes the spare flop $$flop, which no list of used spares names";; \
		unlisted_inverter) edit="--listed flop"; message="passes the spare cell $$inverter after $$flop, which no list";; \
		missing_instance) edit="--listed both --add-entry spare_apb_9_9_inv_0,INVx1_ASAP7_75t_R"; \
			message="names spare_apb_9_9_inv_0, which haro_rast does not hold";; \
		not_spare) edit="--listed both --list-chained"; message="names $$chained, which is not a spare";; \
		top_table) edit="--listed both"; expected=$$table; \
			message="chain $$chain holds $$((length + 1)) flops, $$polarity, the expected table $$table gives $$length flops, $$polarity";; \
		joined_table) netlist=$(SCAN_BUILD)/final.v; spares=; \
			message="chain $$chain holds $$length flops, $$polarity, the expected table $$joined gives $$((length + 1)) flops, $$polarity";; \
		esac; \
		if [ $$name = joined_table ]; then echo "Case spares_joined_table: the top as built against the case's table, expecting FAIL"; \
		elif [ $$name != listed ]; then \
			echo "Case spares_$$name: expecting FAIL"; \
			rm -rf $$dir/$$name; mkdir -p $$dir/$$name; \
			make_case $$name $$edit || exit 1; \
		fi; \
		mkdir -p $$dir/$$name; \
		if shift_check $$name $$expected "$$spares" $$netlist; then verdict=PASS; else verdict=FAIL; fi; \
		if [ $$name = listed ] && [ $$verdict = FAIL ]; then cat $$dir/$$name/check.log; echo "Case spares_listed: the check failed"; exit 1; fi; \
		if [ $$name != listed ] && [ $$verdict = PASS ]; then echo "Case spares_$$name: the check passed a bad case"; exit 1; fi; \
		grep -qF -- "$$message" $$dir/$$name/check.log \
			|| { grep "FAIL" $$dir/$$name/check.log; echo "Case spares_$$name: no \"$$message\""; exit 1; }; \
		grep -F -- "$$message" $$dir/$$name/check.log; \
		if [ $$name = listed ]; then \
			grep "chain $$chain PASS" $$dir/$$name/check.log; \
			grep -q "chain $$chain PASS: .* after $$((length + 1)) shifts, $$shifted" $$dir/$$name/check.log \
				|| { echo "Case spares_listed: chain $$chain does not shift $$((length + 1)) flops, $$shifted"; exit 1; }; \
			echo "Case spares_listed: passed as expected"; \
		else \
			echo "Case spares_$$name: failed as expected"; \
		fi; \
	done

# Floorplan check of the compact part, as floorplan-haro_rast for the standard one
# Its channels and its placed database are held to the compact part's own settings.
.PHONY: floorplan-haro_rast_c
floorplan-haro_rast_c:
	$(MAKE) BLOCK=haro_rast_c check-channels
	$(MAKE) BLOCK=haro_rast_c check-floorplan

# Own checks of the compact part, for make signoff
# Each reads build/haro_rast_c and build/signoff/haro_rast_c_1200, and the bad cases stay on the
# standard part, whose scripts are the same. The hand-off check covers both parts.
OWN_CHECKS_haro_rast_c = vt-mix-haro_rast_c scan-final-haro_rast_c floorplan-haro_rast_c spares-haro_rast_c \
	power-table-haro_rast_c
