# Power tables

# POWER_SIGNOFF names the folder of sign-off runs to read, such as another build's signoff folder.
# The tables read finished runs only, and start no layout or sign-off run.
POWER_SIGNOFF ?= build/signoff
POWER_OUT ?= build/power
POWER_LEVELS := rast_tile haro_rast
power_title_rast_tile := Tile power by unit and kind
power_title_haro_rast := Top power by unit and kind
power_title_haro_rast_c := Compact top power by unit and kind

# The compact part's list SRAMs have the 256x128's view, so its table adds a figure with their
# view power counted twice (design review R30-4).
power_options_haro_rast_c := --double-view fakeram7_256x256

.PHONY: power-table power-table-haro_rast_c workload-pairs test-power-table

# Tabulate each level's sign-off power
power-table:
	@mkdir -p $(POWER_OUT)
	@for level in $(POWER_LEVELS); do \
		title="$$(case $$level in rast_tile) echo '$(power_title_rast_tile)';; haro_rast) echo '$(power_title_haro_rast)';; \
			haro_rast_c) echo '$(power_title_haro_rast_c)';; esac)"; \
		options="$$(case $$level in haro_rast_c) echo '$(power_options_haro_rast_c)';; esac)"; \
		python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/$${level}_1200 --limits signoff/$${level}_1200.limits.toml \
			$$options --title "$$title" --output $(POWER_OUT)/$$level.rst > $(POWER_OUT)/$$level.log \
			|| { cat $(POWER_OUT)/$$level.log; exit 1; }; \
		grep '^power-breakdown\|^POWER' $(POWER_OUT)/$$level.log; \
	done

# Tabulate the compact top's sign-off power, with both figures
power-table-haro_rast_c:
	$(MAKE) --no-print-directory power-table POWER_LEVELS=haro_rast_c

# Count the workload's pairs that contribute nothing
workload-pairs:
	python3 scripts/workload_pairs.py tests/cases/workload.in.hex --output $(POWER_OUT)/workload_pairs.rst

# Both scripts must fail on each bad input, with the message that the case names
# The cases are copies of the tile's run and of the workload with one fault each, and two ask
# the tile's run for a second figure with the view power of a macro that it lacks and of a flop.
POWER_CASE_RUN := $(POWER_SIGNOFF)/rast_tile_1200
POWER_CASES := $(POWER_OUT)/cases
test-power-table:
	@test -f $(POWER_CASE_RUN)/power/instances.tsv || { echo "test-power-table: FAIL $(POWER_CASE_RUN) holds no power table"; exit 1; }
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)
	@run=$$(realpath $(POWER_CASE_RUN)); \
	make_case() { \
		mkdir -p $(POWER_CASES)/$$1/power $(POWER_CASES)/$$1/layout; \
		ln -s $$run/report.json $(POWER_CASES)/$$1/report.json; \
		ln -s $$run/layout/final.v $(POWER_CASES)/$$1/layout/final.v; \
		for file in power.tcl mode.sdc instances.tsv; do ln -s $$run/power/$$file $(POWER_CASES)/$$1/power/$$file; done; \
	}; \
	edit_table() { rm $(POWER_CASES)/$$1/power/instances.tsv; awk -F'\t' -v OFS='\t' "$$2" $$run/power/instances.tsv > $(POWER_CASES)/$$1/power/instances.tsv; }; \
	make_case missing_file; rm $(POWER_CASES)/missing_file/power/instances.tsv; \
	make_case missing_column; edit_table missing_column 'NR == 1 { $$5 = "leak_w" } { print }'; \
	make_case unparsed_line; edit_table unparsed_line 'NR == 100 { $$3 = "n/a" } { print }'; \
	make_case short_line; edit_table short_line 'NR == 200 { print $$1, $$2, $$3; next } { print }'; \
	make_case totals_differ; edit_table totals_differ '$$1 ~ /^u_recip\./ && !done { $$4 = sprintf("%.17g", $$4 + 0.00001); $$6 = sprintf("%.17g", $$6 + 0.00001); done = 1 } { print }'; \
	make_case missing_netlist; rm $(POWER_CASES)/missing_netlist/layout/final.v; \
	make_case double_absent; make_case double_not_sram; \
	for case in missing_file:"missing instance table" missing_column:"has no column leakage_w" unparsed_line:"unparsed power figures" \
		short_line:"3 fields, expected 6" totals_differ:"where sign-off's power_mw is" missing_netlist:"missing netlist" \
		double_absent:"has no instance of fakeram7_256x256, whose view power was to count twice" \
		double_not_sram:"SDFHx1_ASAP7_75t_R is not an SRAM with a macro_mw"; do \
		name=$${case%%:*}; message=$${case#*:}; \
		options=; \
		case $$name in \
		double_absent) options="--double-view fakeram7_256x256";; \
		double_not_sram) options="--double-view SDFHx1_ASAP7_75t_R";; \
		esac; \
		echo "Case $$name: expecting FAIL $$message"; \
		if python3 scripts/power_breakdown.py $(POWER_CASES)/$$name --limits signoff/rast_tile_1200.limits.toml $$options \
			--title "Case $$name" --output $(POWER_CASES)/$$name.rst > $(POWER_CASES)/$$name.log 2>&1; then \
			echo "Case $$name: the table passed a bad run"; exit 1; \
		fi; \
		grep -F "FAIL" $(POWER_CASES)/$$name.log | grep -qF "$$message" || { cat $(POWER_CASES)/$$name.log; echo "Case $$name: failed, but not on \"$$message\""; exit 1; }; \
		grep -F "FAIL" $(POWER_CASES)/$$name.log; \
		echo "Case $$name: failed as expected"; \
	done
	@sed '5s/^0/x/' tests/cases/workload.in.hex > $(POWER_CASES)/pairs_unparsed.in.hex
	@cp tests/cases/workload.out.hex $(POWER_CASES)/pairs_unparsed.out.hex
	@sed '5s/^0\(.\)/0f/' tests/cases/workload.in.hex > $(POWER_CASES)/pairs_changed.in.hex
	@cp tests/cases/workload.out.hex $(POWER_CASES)/pairs_changed.out.hex
	@for case in pairs_unparsed:"line 5: unparsed line" pairs_changed:"differ from the case's expected results"; do \
		name=$${case%%:*}; message=$${case#*:}; \
		echo "Case $$name: expecting FAIL $$message"; \
		if python3 scripts/workload_pairs.py $(POWER_CASES)/$$name.in.hex --output $(POWER_CASES)/$$name.rst \
			> $(POWER_CASES)/$$name.log 2>&1; then \
			echo "Case $$name: the count passed a bad case file"; exit 1; \
		fi; \
		grep -F "FAIL" $(POWER_CASES)/$$name.log | grep -qF "$$message" || { cat $(POWER_CASES)/$$name.log; echo "Case $$name: failed, but not on \"$$message\""; exit 1; }; \
		grep -F "FAIL" $(POWER_CASES)/$$name.log; \
		echo "Case $$name: failed as expected"; \
	done
