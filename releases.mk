# Rebuild of the earlier releases

# Release commits to rebuild, one after the other
# Release 1.1's commit also rebuilds release 1.0, whose layout its make signoff makes before the
# ECO, and release 2.2's commit rebuilds release 2.1, whose tile and top its make signoff builds
# before the metal-only ECO. Each commit gets a work tree with an empty build folder of its own in
# build/release-NAME.
# A work tree has no lock folder beside it, so sign-off reports lock as N/A and judges each
# commit by the limits that it holds itself. The verdict records hold those N/A lines, so that a
# rebuild beside a lock fails its comparison.
RELEASES := 1.1 2.0 2.2 2.3 2.4
release_title_1.1 := releases 1.0 and 1.1
release_title_2.0 := release 2.0
release_title_2.2 := releases 2.1 and 2.2
release_title_2.3 := release 2.3
release_title_2.4 := release 2.4
release_root = build/release-$(1)
release_tree = $(call release_root,$(1))/repo
release_logs = $(call release_root,$(1))/logs

# Steps of each release commit, in the order they run
# Release 2.2's commit hands off release 2.1's two levels, and then release 2.2's top beside
# release 2.1's tile.
release_steps_1.1 := signoff handoff check-handoff
release_steps_2.0 := signoff handoff check-handoff
release_steps_2.2 := signoff handoff check-handoff handoff-eco check-handoff-eco
release_steps_2.3 := signoff handoff check-handoff
release_steps_2.4 := signoff handoff check-handoff
release_steps = $(release_steps_$(1))
RELEASE_COMPARE := python3 scripts/release_compare.py
RELEASE_VERDICTS := python3 scripts/release_verdicts.py
RELEASES_STATUS := build/releases-status

# Sign-off folders of each rebuild
# Release 1.1's commit signs release 1.1's tile and top off in its patched copy, whose build
# folder is build/eco/build. Release 2.0's commit signs off in build/signoff alone. Release 2.2's
# commit signs haro_rast_eco off in its patched copy too, but that copy's build/eco/build/signoff
# is a link to build/signoff, so build/signoff holds all three runs. Naming the link as well would
# find each report twice.
release_reports_1.1 := build/signoff build/eco/build/signoff
release_reports_2.0 := build/signoff
release_reports_2.2 := build/signoff
release_reports_2.3 := build/signoff
release_reports_2.4 := build/signoff
release_reports = $(addprefix $(call release_tree,$(1))/,$(release_reports_$(1)))

# Recorded configurations that a commit's steps do not sign off
# Release 2.3's runs/signoff.csv keeps release 2.2's rows of haro_rast_eco unchanged, while its
# make signoff signs off rast_tile_1200 and haro_rast_1200 alone. Those rows are compared in the
# rebuild of release 2.2's commit.
release_skipped_2.3 := haro_rast_eco

# Memory a release's step waits for
# Each sign-off takes up to 8 cores and much memory, and the machine is shared, so a step waits
# until this much is available, and fails after the given minutes.
RELEASE_MEMORY_GB ?= 12
RELEASE_MEMORY_WAIT ?= 60

# Record of every verdict line of each rebuild's steps
# scripts/release_verdicts.py knows each shape of verdict line, the sign-off command's table and
# summary, the own checks' lines, the hand-written mutants' lines and make's errors, and fails on a
# verdict word in any other shape.
release_verdict_record = runs/release-$(1)-verdicts.txt
release_verdict_logs = $(foreach step,$(call release_steps,$(1)),--log $(step)=$(call release_logs,$(1))/$(step).log)

RELEASE_TREE_TARGETS := $(addprefix release-tree-,$(RELEASES))
RELEASE_STEP_TARGETS := $(addprefix release-steps-,$(RELEASES))
RELEASE_COMPARE_TARGETS := $(addprefix release-compare-,$(RELEASES))
RELEASE_RECORD_TARGETS := $(addprefix release-verdicts-record-,$(RELEASES))

.PHONY: releases release-compare test-release-compare test-release-commit
.PHONY: $(RELEASE_TREE_TARGETS) $(RELEASE_STEP_TARGETS) $(RELEASE_COMPARE_TARGETS) $(RELEASE_RECORD_TARGETS)

# Find a release's commit in the README's Releases table
# The columns are found by their headings, so the table stays the one place that names the commit.
define release_commit_awk
/^#/ { in_table = ($$0 ~ /^## Releases[[:space:]]*$$/); next }
in_table && /^\|/ {
	for (column = 2; column < NF; column++) {
		cell = $$column
		gsub(/^[[:space:]`]+|[[:space:]`]+$$/, "", cell)
		cells[column] = cell
	}
	if (!release_column) {
		for (column = 2; column < NF; column++) {
			if (cells[column] == "release") release_column = column
			if (cells[column] == "commit") commit_column = column
		}
		next
	}
	if (commit_column && cells[release_column] == release) print cells[commit_column]
}
endef
export release_commit_awk

# Set commit to release $(1)'s commit in the Releases table of $(2), or fail
# Two rows of one release give two lines, which the hexadecimal test refuses.
release_commit = commit=$$(awk -F'|' -v release=$(1) "$$release_commit_awk" $(2)); \
	case "$$commit" in \
	""|*[!0-9a-f]*) echo "releases: FAIL the Releases table of $(2) gives no single commit for release $(1) (found '$$commit')"; exit 1;; \
	esac

# Fail at once on a release that lacks a title, steps or sign-off folders here
release_known = test -n "$(release_title_$(1))" -a -n "$(call release_steps,$(1))" -a -n "$(release_reports_$(1))" || \
	{ echo "releases: FAIL release $(1) has no title, steps or sign-off folders in releases.mk"; exit 1; }

# Give release $(1)'s verdict from the steps that failed
release_verdict = commit=$$(cat $(call release_root,$(1))/commit 2>/dev/null || echo unknown); \
	failed=$$(awk '$$1 == "$(1)" { printf " %s", $$2 }' $(RELEASES_STATUS)/failed); \
	if [ -n "$$failed" ]; then \
		echo "releases: FAIL $(release_title_$(1)) from commit $$commit, failed:$$failed"; status=1; \
	else \
		echo "releases: PASS $(release_title_$(1)) rebuilt from commit $$commit"; \
	fi;

# Rebuild every release in a work tree of its commit, then compare with its record
# The releases run one after the other. Every step runs even when an earlier one fails, and the
# target fails if any did. The verdict stands on a line of its own, so that make -n prints it
# rather than reporting on steps that it did not run.
releases:
	@rm -rf $(RELEASES_STATUS)
	@mkdir -p $(RELEASES_STATUS)
	@date -u +%s > $(RELEASES_STATUS)/start
	@touch $(RELEASES_STATUS)/failed
	@for release in $(RELEASES); do \
		if ! $(MAKE) --no-print-directory release-tree-$$release; then \
			echo "$$release tree" >> $(RELEASES_STATUS)/failed; continue; \
		fi; \
		$(MAKE) --no-print-directory release-steps-$$release || echo "$$release steps" >> $(RELEASES_STATUS)/failed; \
		$(MAKE) --no-print-directory release-compare-$$release || echo "$$release comparison" >> $(RELEASES_STATUS)/failed; \
	done
	@echo "releases: finished after $$(( $$(date -u +%s) - $$(cat $(RELEASES_STATUS)/start) )) s"; \
	status=0; \
	$(foreach release,$(RELEASES),$(call release_verdict,$(release))) \
	exit $$status

# Make a fresh work tree of a release's commit
# A stale tree is removed with its build folder, which is a plain folder inside the tree.
$(RELEASE_TREE_TARGETS): release-tree-%:
	@$(call release_known,$*)
	@$(call release_commit,$*,README.md); \
	if ! full=$$(git rev-parse --verify --quiet "$$commit^{commit}"); then \
		echo "releases: FAIL commit $$commit of release $*, named in the README, is not in this repository's history"; exit 1; \
	fi; \
	echo "releases: release $* is commit $$commit ($$full), read from the README"; \
	if [ -e $(call release_tree,$*) ]; then \
		echo "releases: removing the stale work tree $(call release_tree,$*)"; \
		git worktree remove --force $(call release_tree,$*) 2>/dev/null || true; \
	fi; \
	rm -rf $(call release_root,$*); \
	git worktree prune; \
	mkdir -p $(call release_logs,$*); \
	git worktree add --detach $(call release_tree,$*) $$full; \
	mkdir $(call release_tree,$*)/build; \
	echo $$commit > $(call release_root,$*)/commit; \
	echo "main $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ' with changes'), release $$commit" \
		> $(call release_logs,$*)/commits.txt; \
	echo "releases: work tree $(call release_tree,$*) at $$commit, with an empty build folder"

# Run a release commit's own steps in its work tree
# The commit's make runs with its own settings and thread count, so this make's flags and
# variables are kept from it. It is called by name rather than as $(MAKE), so that make -n
# prints the steps instead of starting an hour of work.
release_make = cd $(call release_tree,$(1)) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u BLOCK \
	-u release_commit_awk TMPDIR=/tmp make
$(RELEASE_STEP_TARGETS): release-steps-%:
	@$(call release_known,$*)
	@test -s $(call release_root,$*)/commit || { echo "releases: FAIL no work tree in $(call release_tree,$*), see make release-tree-$*"; exit 1; }
	@mkdir -p $(call release_logs,$*)
	@rm -f $(call release_logs,$*)/times.txt $(call release_logs,$*)/verdicts.txt
	@failed=""; \
	for step in $(call release_steps,$*); do \
		log=$(call release_logs,$*)/$$step.log; \
		waited=0; \
		while :; do \
			available=$$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo); \
			case "$$available" in ""|*[!0-9]*) echo "releases: FAIL cannot read the available memory"; exit 1;; esac; \
			[ $$available -lt $(RELEASE_MEMORY_GB) ] || break; \
			if [ $$waited -ge $(RELEASE_MEMORY_WAIT) ]; then \
				echo "releases: FAIL make $$step of release $*, $$available GB available after $$waited min, below $(RELEASE_MEMORY_GB) GB"; exit 1; \
			fi; \
			echo "releases: $$available GB available, waiting for $(RELEASE_MEMORY_GB) GB before make $$step"; \
			sleep 60; waited=$$(( waited + 1 )); \
		done; \
		start=$$(date -u +%s); \
		echo "releases: make $$step in $(call release_tree,$*), started $$(date -u '+%F %T') UTC with $$available GB available, log in $$log"; \
		status=0; ( $(call release_make,$*) $$step ) > $$log 2>&1 || status=$$?; \
		seconds=$$(( $$(date -u +%s) - start )); \
		echo "$$step $$(date -u -d @$$start '+%F %T') $$seconds s exit $$status" >> $(call release_logs,$*)/times.txt; \
		$(RELEASE_VERDICTS) --list --log $$step=$$log | tee -a $(call release_logs,$*)/verdicts.txt || \
			echo "releases: FAIL the verdict lines of $$log could not be listed"; \
		echo "releases: make $$step exited with $$status after $$seconds s"; \
		[ $$status -eq 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "releases: FAIL make$$failed in $(call release_tree,$*)"; exit 1; fi

# Compare every sign-off run of a rebuild with its release commit's record, and every verdict
# line of its steps' logs with the record of that release's verdicts
# Both comparisons run, and the target fails if either does.
$(RELEASE_COMPARE_TARGETS): release-compare-%:
	@$(call release_known,$*)
	@test -s $(call release_root,$*)/commit || { echo "releases: FAIL no work tree in $(call release_tree,$*), see make release-tree-$*"; exit 1; }
	@commit=$$(cat $(call release_root,$*)/commit); \
	git show $$commit:runs/signoff.csv > $(call release_root,$*)/signoff.csv || \
		{ echo "releases: FAIL commit $$commit has no runs/signoff.csv"; exit 1; }; \
	echo "releases: comparing the sign-off runs of release $*'s rebuild with runs/signoff.csv of $$commit"
	@status=0; \
	$(RELEASE_COMPARE) --record $(call release_root,$*)/signoff.csv $(addprefix --reports ,$(call release_reports,$*)) \
		$(addprefix --skip ,$(release_skipped_$*)) \
		2>&1 | tee $(call release_logs,$*)/compare.log || status=1; \
	echo "releases: comparing the verdict lines of release $*'s rebuild with $(call release_verdict_record,$*)"; \
	$(RELEASE_VERDICTS) --record $(call release_verdict_record,$*) $(call release_verdict_logs,$*) \
		2>&1 | tee $(call release_logs,$*)/verdicts-compare.log || status=1; \
	exit $$status

# Write the record of a release's verdicts from the logs of its kept rebuild
# The record is committed, so only a rebuild in which every step of the release ran and passed
# should write it.
$(RELEASE_RECORD_TARGETS): release-verdicts-record-%:
	@test -s $(call release_logs,$*)/commits.txt || \
		{ echo "releases: FAIL no logs of a rebuild of release $* in $(call release_logs,$*)"; exit 1; }
	@if grep -qv ' exit 0$$' $(call release_logs,$*)/times.txt; then \
		echo "releases: FAIL a step of the kept rebuild of release $* did not exit with 0, see $(call release_logs,$*)/times.txt"; exit 1; \
	fi
	@for step in $(call release_steps,$*); do \
		grep -q "^$$step .* exit 0$$" $(call release_logs,$*)/times.txt || \
			{ echo "releases: FAIL make $$step did not run in the kept rebuild of release $*, see $(call release_logs,$*)/times.txt"; exit 1; }; \
	done
	$(RELEASE_VERDICTS) --write --record $(call release_verdict_record,$*) $(call release_verdict_logs,$*) \
		--source "the rebuild of $(release_title_$*) by make releases ($$(cat $(call release_logs,$*)/commits.txt))" \
		--generator "make $@ (releases.mk)"

# Compare every kept rebuild again
release-compare:
	@status=0; for release in $(RELEASES); do \
		$(MAKE) --no-print-directory release-compare-$$release || status=1; \
	done; exit $$status

# The comparison must pass a good report and fail on each damaged input, for its own reason
# Each case of release 1.1's figures is one report of rast_tile, or the record with one line cut
# short. The cases of release 2.0 hold a report of each 1.2 GHz configuration, and the top's
# setup slack lies between 2% of 0.833 ns and 2% of 1 ns from its record, so that the bar must
# follow the record's own period. The cases of release 2.2 add haro_rast_eco's report to the same
# folder, and show the comparison failing where the folder is named twice, as it would be through
# the link of the patched copy's sign-off folder. A case names several folders with commas.
# Release 2.3's record still holds release 2.2's rows of haro_rast_eco, which its commit does not
# sign off, so the cases of leaving a configuration out pass the record of release 2.2's cases
# without that report, and fail where the left-out name is not recorded, where the rebuild signed
# it off, and where nothing is left.
RELEASE_CASES := build/release-compare-cases
RELEASE_CASE_RECORD := tests/cases/release_compare.csv
RELEASE_CASE_RECORD_1200 := tests/cases/release_compare_1200.csv
RELEASE_CASE_RECORD_ECO := tests/cases/release_compare_eco.csv
test-release-compare:
	@rm -rf $(RELEASE_CASES)
	@mkdir -p $(RELEASE_CASES)/missing
	@for case in good slack_off verdict_fail no_figure not_release; do \
		mkdir -p $(RELEASE_CASES)/$$case/rast_tile; \
		cp tests/cases/release_compare_$$case.json $(RELEASE_CASES)/$$case/rast_tile/report.json; \
	done
	@for case in good slack_off; do \
		mkdir -p $(RELEASE_CASES)/$${case}_1200/rast_tile_1200 $(RELEASE_CASES)/$${case}_1200/haro_rast_1200; \
		cp tests/cases/release_compare_1200_good.rast_tile_1200.json $(RELEASE_CASES)/$${case}_1200/rast_tile_1200/report.json; \
		cp tests/cases/release_compare_1200_$$case.haro_rast_1200.json $(RELEASE_CASES)/$${case}_1200/haro_rast_1200/report.json; \
		cp -r $(RELEASE_CASES)/good_1200 $(RELEASE_CASES)/$${case}_eco; \
		mkdir -p $(RELEASE_CASES)/$${case}_eco/haro_rast_eco; \
		cp tests/cases/release_compare_eco_$$case.haro_rast_eco.json $(RELEASE_CASES)/$${case}_eco/haro_rast_eco/report.json; \
	done
	@ln -sfn good_eco $(RELEASE_CASES)/good_eco_link
	@while read name record reports equal; do \
		log=$(RELEASE_CASES)/$$name.log; \
		echo "Case release_compare_$$name: expecting PASS"; \
		$(RELEASE_COMPARE) --record $$record --reports $(RELEASE_CASES)/$$reports > $$log 2>&1 || \
			{ cat $$log; echo "Case release_compare_$$name: the comparison failed a good report"; exit 1; }; \
		grep "^release_compare: PASS" $$log; \
		grep -q "^release_compare: $$equal figures equal to the record" $$log || \
			{ cat $$log; echo "Case release_compare_$$name: expected $$equal figures equal to the record"; exit 1; }; \
		echo "Case release_compare_$$name: passed as expected, with $$equal figures equal"; \
	done < <(printf '%s\n' \
		"good $(RELEASE_CASE_RECORD) good 4 of 6" \
		"good_1200 $(RELEASE_CASE_RECORD_1200) good_1200 9 of 12" \
		"good_eco $(RELEASE_CASE_RECORD_ECO) good_eco 14 of 18")
	@while read name record reports expected; do \
		log=$(RELEASE_CASES)/$$name.log; \
		echo "Case release_compare_$$name: expecting FAIL $$expected"; \
		if $(RELEASE_COMPARE) --record $$record $$(for folder in $${reports//,/ }; do echo --reports $(RELEASE_CASES)/$$folder; done) \
				> $$log 2>&1; then \
			echo "Case release_compare_$$name: the comparison passed a bad input, see $$log"; exit 1; \
		fi; \
		grep -q "^release_compare: FAIL $$expected" $$log || \
			{ cat $$log; echo "Case release_compare_$$name: the comparison failed for another reason"; exit 1; }; \
		grep "^release_compare: FAIL $$expected" $$log; \
		echo "Case release_compare_$$name: failed as expected"; \
	done < <(printf '%s\n' \
		"slack_off $(RELEASE_CASE_RECORD) slack_off rast_tile setup_slack_ns: " \
		"verdict_fail $(RELEASE_CASE_RECORD) verdict_fail rast_tile: verdict FAIL, not PASS" \
		"no_figure $(RELEASE_CASE_RECORD) no_figure rast_tile power_mw: recorded as 9.5399, not measured" \
		"not_release $(RELEASE_CASE_RECORD) not_release rast_tile: the run did not apply the release bars" \
		"unparsed tests/cases/release_compare_unparsed.csv good tests/cases/release_compare_unparsed.csv line 4: unparsed line" \
		"missing $(RELEASE_CASE_RECORD) missing rast_tile: no report.json in" \
		"slack_off_1200 $(RELEASE_CASE_RECORD_1200) slack_off_1200 haro_rast_1200 setup_slack_ns: " \
		"wrong_folder_1200 $(RELEASE_CASE_RECORD_1200) good rast_tile_1200: no report.json in" \
		"slack_off_eco $(RELEASE_CASE_RECORD_ECO) slack_off_eco haro_rast_eco setup_slack_ns: " \
		"missing_eco $(RELEASE_CASE_RECORD_ECO) good_1200 haro_rast_eco: no report.json in" \
		"linked_eco $(RELEASE_CASE_RECORD_ECO) good_eco,good_eco_link haro_rast_eco: more than one report")
	@echo "Case release_compare_skip_eco: expecting PASS"
	@$(RELEASE_COMPARE) --record $(RELEASE_CASE_RECORD_ECO) --reports $(RELEASE_CASES)/good_1200 --skip haro_rast_eco \
		> $(RELEASE_CASES)/skip_eco.log 2>&1 || \
		{ cat $(RELEASE_CASES)/skip_eco.log; echo "Case release_compare_skip_eco: the comparison failed a good report"; exit 1; }
	@grep "^release_compare: haro_rast_eco: 6 recorded figures left out" $(RELEASE_CASES)/skip_eco.log
	@grep -q "^release_compare: 9 of 12 figures equal to the record" $(RELEASE_CASES)/skip_eco.log || \
		{ cat $(RELEASE_CASES)/skip_eco.log; echo "Case release_compare_skip_eco: expected 9 of 12 figures equal to the record"; exit 1; }
	@echo "Case release_compare_skip_eco: passed as expected, with 9 of 12 figures equal"
	@while read name record reports skip expected; do \
		log=$(RELEASE_CASES)/$$name.log; \
		echo "Case release_compare_$$name: expecting FAIL $$expected"; \
		if $(RELEASE_COMPARE) --record $$record --reports $(RELEASE_CASES)/$$reports \
				$$(for configuration in $${skip//,/ }; do echo --skip $$configuration; done) > $$log 2>&1; then \
			echo "Case release_compare_$$name: the comparison passed a bad input, see $$log"; exit 1; \
		fi; \
		grep -q "^release_compare: FAIL $$expected" $$log || \
			{ cat $$log; echo "Case release_compare_$$name: the comparison failed for another reason"; exit 1; }; \
		grep "^release_compare: FAIL $$expected" $$log; \
		echo "Case release_compare_$$name: failed as expected"; \
	done < <(printf '%s\n' \
		"skip_unknown $(RELEASE_CASE_RECORD_1200) good_1200 haro_rast_eco haro_rast_eco: to be left out, but the record has no such" \
		"skip_rebuilt $(RELEASE_CASE_RECORD_ECO) good_eco haro_rast_eco haro_rast_eco: to be left out, but the rebuild signed it off" \
		"skip_all $(RELEASE_CASE_RECORD_1200) missing haro_rast_1200,rast_tile_1200 every recorded configuration was left out")
	@$(MAKE) --no-print-directory test-release-verdicts

# The verdict comparison must pass a good rebuild whose wall times and table order differ from its
# record, and fail on each damaged log and on a missing log, for its own reason and no other
# The good log holds a bad-input test's case lines with a description before the verdict that
# they expect, as release 2.3's spare cases print them.
RELEASE_VERDICT_CASE_RECORD := tests/cases/release_verdicts_record.txt
RELEASE_VERDICT_CASE_LOG := tests/cases/release_verdicts_make_signoff.txt
RELEASE_VERDICT_CASE_HANDOFF := tests/cases/release_verdicts_make_check-handoff.txt
RELEASE_VERDICT_CASES := $(sort $(wildcard tests/cases/release_verdicts_*.sed))
.PHONY: test-release-verdicts
test-release-verdicts:
	@mkdir -p $(RELEASE_CASES)/verdicts
	@echo "Case release_verdicts_good: expecting PASS"
	@$(RELEASE_VERDICTS) --record $(RELEASE_VERDICT_CASE_RECORD) --log signoff=$(RELEASE_VERDICT_CASE_LOG) \
		--log check-handoff=$(RELEASE_VERDICT_CASE_HANDOFF) > $(RELEASE_CASES)/verdicts/good.out 2>&1 || \
		{ cat $(RELEASE_CASES)/verdicts/good.out; echo "Case release_verdicts_good: the comparison failed a good rebuild"; exit 1; }
	@grep "^release_verdicts: PASS" $(RELEASE_CASES)/verdicts/good.out
	@grep -q " 32 lines are equal to the record apart from wall times" $(RELEASE_CASES)/verdicts/good.out || \
		{ cat $(RELEASE_CASES)/verdicts/good.out; echo "Case release_verdicts_good: expected 32 lines equal to the record"; exit 1; }
	@echo "Case release_verdicts_good: passed as expected"
	@for case in $(RELEASE_VERDICT_CASES) missing_log; do \
		name=$$(basename $$case .sed); \
		signoff=$(RELEASE_CASES)/verdicts/$$name.signoff.log; handoff=$(RELEASE_VERDICT_CASE_HANDOFF); \
		if [ $$case = missing_log ]; then \
			name=release_verdicts_missing_log; expected=file; handoff=$(RELEASE_CASES)/verdicts/missing.log; \
			cp $(RELEASE_VERDICT_CASE_LOG) $$signoff; \
		else \
			expected=$$(sed -n 's/^# Fails: //p' $$case); \
			sed -f $$case $(RELEASE_VERDICT_CASE_LOG) > $$signoff; \
			if cmp -s $$signoff $(RELEASE_VERDICT_CASE_LOG); then echo "Case $$name: the edit changed nothing"; exit 1; fi; \
		fi; \
		out=$(RELEASE_CASES)/verdicts/$$name.out; \
		echo "Case $$name: expecting FAIL $$expected"; \
		if $(RELEASE_VERDICTS) --record $(RELEASE_VERDICT_CASE_RECORD) --log signoff=$$signoff --log check-handoff=$$handoff \
			> $$out 2>&1; then \
			echo "Case $$name: the comparison passed a bad rebuild, see $$out"; exit 1; \
		fi; \
		reasons=$$(sed -n 's/^release_verdicts: FAIL \([a-z]*\) .*/\1/p' $$out | sort -u | xargs); \
		if [ "$$reasons" != "$$expected" ]; then \
			cat $$out; echo "Case $$name: the comparison failed on '$$reasons', not on $$expected"; exit 1; \
		fi; \
		grep -m 2 "^release_verdicts: FAIL $$expected" $$out; \
		echo "Case $$name: failed as expected"; \
	done
	@$(MAKE) --no-print-directory test-release-verdicts-eco

# The same comparison on a short rebuild of release 2.2's commit, whose record has five steps and
# whose sign-off holds the hand-written mutants' lines
# It must pass the good logs, and fail on a mutant that survived, on a missing log of the last step,
# and on the logs of the five steps against the same record cut to the first three.
RELEASE_ECO_VERDICT_CASE_RECORD := tests/cases/release_eco_verdicts_record.txt
RELEASE_ECO_VERDICT_CASE_LOGS := --log signoff=tests/cases/release_eco_verdicts_make_signoff.txt \
	--log handoff=tests/cases/release_eco_verdicts_make_handoff.txt --log check-handoff=$(RELEASE_VERDICT_CASE_HANDOFF) \
	--log handoff-eco=tests/cases/release_eco_verdicts_make_handoff.txt \
	--log check-handoff-eco=tests/cases/release_eco_verdicts_make_check-handoff-eco.txt
.PHONY: test-release-verdicts-eco
test-release-verdicts-eco:
	@mkdir -p $(RELEASE_CASES)/verdicts-eco
	@echo "Case release_eco_verdicts_good: expecting PASS"
	@$(RELEASE_VERDICTS) --record $(RELEASE_ECO_VERDICT_CASE_RECORD) $(RELEASE_ECO_VERDICT_CASE_LOGS) \
		> $(RELEASE_CASES)/verdicts-eco/good.out 2>&1 || \
		{ cat $(RELEASE_CASES)/verdicts-eco/good.out; echo "Case release_eco_verdicts_good: the comparison failed a good rebuild"; exit 1; }
	@grep "^release_verdicts: PASS" $(RELEASE_CASES)/verdicts-eco/good.out
	@grep -q " 29 lines are equal to the record apart from wall times" $(RELEASE_CASES)/verdicts-eco/good.out || \
		{ cat $(RELEASE_CASES)/verdicts-eco/good.out; echo "Case release_eco_verdicts_good: expected 29 lines equal to the record"; exit 1; }
	@echo "Case release_eco_verdicts_good: passed as expected"
	@for name in survivor missing_step three_steps; do \
		out=$(RELEASE_CASES)/verdicts-eco/$$name.out; \
		record=$(RELEASE_ECO_VERDICT_CASE_RECORD); \
		logs="$(RELEASE_ECO_VERDICT_CASE_LOGS)"; \
		case $$name in \
		survivor) \
			signoff=$(RELEASE_CASES)/verdicts-eco/survivor.signoff.log; \
			sed -f tests/cases/release_eco_verdicts_survivor.sed tests/cases/release_eco_verdicts_make_signoff.txt > $$signoff; \
			if cmp -s $$signoff tests/cases/release_eco_verdicts_make_signoff.txt; then echo "Case release_eco_verdicts_$$name: the edit changed nothing"; exit 1; fi; \
			logs=$$(echo "$$logs" | sed "s|signoff=[^ ]*|signoff=$$signoff|"); expected=changed;; \
		missing_step) logs=$$(echo "$$logs" | sed "s|--log check-handoff-eco=[^ ]*||"); expected=file;; \
		three_steps) \
			record=$(RELEASE_CASES)/verdicts-eco/three_steps.record.txt; \
			sed '/^step handoff-eco$$/,$$d' $(RELEASE_ECO_VERDICT_CASE_RECORD) > $$record; expected=step;; \
		esac; \
		echo "Case release_eco_verdicts_$$name: expecting FAIL $$expected"; \
		if $(RELEASE_VERDICTS) --record $$record $$logs > $$out 2>&1; then \
			echo "Case release_eco_verdicts_$$name: the comparison passed a bad rebuild, see $$out"; exit 1; \
		fi; \
		reasons=$$(sed -n 's/^release_verdicts: FAIL \([a-z]*\) .*/\1/p' $$out | sort -u | xargs); \
		if [ "$$reasons" != "$$expected" ]; then \
			cat $$out; echo "Case release_eco_verdicts_$$name: the comparison failed on '$$reasons', not on $$expected"; exit 1; \
		fi; \
		grep -m 3 "^release_verdicts: FAIL $$expected" $$out; \
		echo "Case release_eco_verdicts_$$name: failed as expected"; \
	done

# The README's Releases table must give each release's commit, and fail where it gives none or two
# The good case also holds a table of the same headings under a later section, which must not be
# read, and a row of a release whose commit is not yet known, which fails only when asked for.
# The project's own table must then give every release of RELEASES a commit of this history.
test-release-commit:
	@while read release readme expected; do \
		echo "Case release_commit $$release, $$readme: expecting $$expected"; \
		found=$$( ( $(call release_commit,$$release,$$readme); echo "commit $$commit" ) 2>&1 ) || true; \
		echo "$$found"; \
		case "$$found" in \
		"$$expected"*) echo "Case release_commit $$release, $$readme: as expected";; \
		*) echo "Case release_commit $$release, $$readme: expected $$expected"; exit 1;; \
		esac; \
	done < <(printf '%s\n' \
		"1.1 tests/cases/release_readme.md commit 1a2b3c4" \
		"2.0 tests/cases/release_readme.md commit 5d6e7f8" \
		"2.2 tests/cases/release_readme.md commit 2c2d2e2" \
		"2.3 tests/cases/release_readme.md commit 3a3b3c3" \
		"2.1 tests/cases/release_readme.md releases: FAIL the Releases table of tests/cases/release_readme.md gives no single commit for release 2.1" \
		"2.4 tests/cases/release_readme.md releases: FAIL the Releases table of tests/cases/release_readme.md gives no single commit for release 2.4 (found '')" \
		"2.0 tests/cases/release_readme_twice.md releases: FAIL the Releases table of tests/cases/release_readme_twice.md gives no single commit for release 2.0")
	@for release in $(RELEASES); do \
		$(call release_commit,$$release,README.md); \
		git rev-parse --verify --quiet "$$commit^{commit}" > /dev/null || \
			{ echo "Case release_commit $$release, README.md: commit $$commit is not in this repository's history"; exit 1; }; \
		echo "Case release_commit $$release, README.md: commit $$commit of this history"; \
	done
