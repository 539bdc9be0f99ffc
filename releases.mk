# Rebuild of releases 1.0 and 1.1

RELEASE := 1.1
RELEASE_ROOT := build/release-$(RELEASE)
RELEASE_TREE := $(RELEASE_ROOT)/repo
RELEASE_LOGS := $(RELEASE_ROOT)/logs
RELEASE_STEPS := signoff handoff check-handoff
RELEASE_COMPARE := python3 scripts/release_compare.py

# Sign-off folders of the rebuild
# The release commit signs release 1.1's tile and top off in its patched copy, whose build folder
# is build/eco/build.
RELEASE_REPORTS := $(RELEASE_TREE)/build/signoff $(RELEASE_TREE)/build/eco/build/signoff

# Lines of the steps' logs that give a verdict
RELEASE_VERDICTS := ^SIGNOFF |^[a-z_]+: .*(PASS|FAIL)|^make(\[[0-9]+\])?: \*\*\*

.PHONY: releases release-tree release-steps release-compare test-release-compare

# Find the release's commit in the README's Releases table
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

# Rebuild both releases in a work tree of the release commit, then compare with its record
# Every step runs even when an earlier one fails, and the target fails if any did.
releases: release-tree
	@start=$$(date -u +%s); status=0; \
	$(MAKE) --no-print-directory release-steps || status=1; \
	$(MAKE) --no-print-directory release-compare || status=1; \
	echo "releases: finished after $$(( $$(date -u +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "releases: FAIL releases 1.0 and $(RELEASE) from commit $$(cat $(RELEASE_ROOT)/commit)"; exit 1; fi; \
	echo "releases: PASS releases 1.0 and $(RELEASE) rebuilt from commit $$(cat $(RELEASE_ROOT)/commit)"

# Make a fresh work tree of the release commit
# A stale tree is removed with its build folder, which is a plain folder inside the tree.
release-tree:
	@commit=$$(awk -F'|' -v release=$(RELEASE) "$$release_commit_awk" README.md); \
	case "$$commit" in \
	""|*[!0-9a-f]*) echo "releases: FAIL the README's Releases table gives no single commit for release $(RELEASE) (found '$$commit')"; exit 1;; \
	esac; \
	if ! full=$$(git rev-parse --verify --quiet "$$commit^{commit}"); then \
		echo "releases: FAIL commit $$commit of release $(RELEASE), named in the README, is not in this repository's history"; exit 1; \
	fi; \
	echo "releases: release $(RELEASE) is commit $$commit ($$full), read from the README"; \
	if [ -e $(RELEASE_TREE) ]; then \
		echo "releases: removing the stale work tree $(RELEASE_TREE)"; \
		git worktree remove --force $(RELEASE_TREE) 2>/dev/null || true; \
	fi; \
	rm -rf $(RELEASE_ROOT); \
	git worktree prune; \
	mkdir -p $(RELEASE_LOGS); \
	git worktree add --detach $(RELEASE_TREE) $$full; \
	mkdir $(RELEASE_TREE)/build; \
	echo $$commit > $(RELEASE_ROOT)/commit; \
	echo "main $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ' with changes'), release $$commit" \
		> $(RELEASE_LOGS)/commits.txt; \
	echo "releases: work tree $(RELEASE_TREE) at $$commit, with an empty build folder"

# Run the release commit's own steps in its work tree
# The commit's make runs with its own settings and thread count, so this make's flags and
# variables are kept from it. It is called by name rather than as $(MAKE), so that make -n
# prints the steps instead of starting an hour of work.
release_make = cd $(RELEASE_TREE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u BLOCK TMPDIR=/tmp make
release-steps:
	@test -s $(RELEASE_ROOT)/commit || { echo "releases: FAIL no work tree in $(RELEASE_TREE), see make release-tree"; exit 1; }
	@mkdir -p $(RELEASE_LOGS)
	@rm -f $(RELEASE_LOGS)/times.txt $(RELEASE_LOGS)/verdicts.txt
	@failed=""; \
	for step in $(RELEASE_STEPS); do \
		log=$(RELEASE_LOGS)/$$step.log; \
		start=$$(date -u +%s); \
		echo "releases: make $$step in $(RELEASE_TREE), started $$(date -u '+%F %T') UTC, log in $$log"; \
		status=0; ( $(release_make) $$step ) > $$log 2>&1 || status=$$?; \
		seconds=$$(( $$(date -u +%s) - start )); \
		echo "$$step $$(date -u -d @$$start '+%F %T') $$seconds s exit $$status" >> $(RELEASE_LOGS)/times.txt; \
		{ grep -E '$(RELEASE_VERDICTS)' $$log || true; } | tee -a $(RELEASE_LOGS)/verdicts.txt; \
		echo "releases: make $$step exited with $$status after $$seconds s"; \
		[ $$status -eq 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "releases: FAIL make$$failed in $(RELEASE_TREE)"; exit 1; fi

# Compare every sign-off run of the rebuild with the release commit's record
release-compare:
	@test -s $(RELEASE_ROOT)/commit || { echo "releases: FAIL no work tree in $(RELEASE_TREE), see make release-tree"; exit 1; }
	@commit=$$(cat $(RELEASE_ROOT)/commit); \
	git show $$commit:runs/signoff.csv > $(RELEASE_ROOT)/signoff.csv || \
		{ echo "releases: FAIL commit $$commit has no runs/signoff.csv"; exit 1; }; \
	echo "releases: comparing the rebuild's sign-off runs with runs/signoff.csv of $$commit"
	$(RELEASE_COMPARE) --record $(RELEASE_ROOT)/signoff.csv $(addprefix --reports ,$(RELEASE_REPORTS)) \
		2>&1 | tee $(RELEASE_LOGS)/compare.log

# The comparison must pass a good report and fail on each damaged input, for its own reason
# Each case is one report of rast_tile, or the record with one line cut short.
RELEASE_CASES := build/release-compare-cases
RELEASE_CASE_RECORD := tests/cases/release_compare.csv
test-release-compare:
	@rm -rf $(RELEASE_CASES)
	@mkdir -p $(RELEASE_CASES)/missing
	@for case in good slack_off verdict_fail no_figure; do \
		mkdir -p $(RELEASE_CASES)/$$case/rast_tile; \
		cp tests/cases/release_compare_$$case.json $(RELEASE_CASES)/$$case/rast_tile/report.json; \
	done
	@echo "Case release_compare_good: expecting PASS"
	@$(RELEASE_COMPARE) --record $(RELEASE_CASE_RECORD) --reports $(RELEASE_CASES)/good \
		> $(RELEASE_CASES)/good.log 2>&1 || \
		{ cat $(RELEASE_CASES)/good.log; echo "Case release_compare_good: the comparison failed a good report"; exit 1; }
	@grep "^release_compare: PASS" $(RELEASE_CASES)/good.log
	@echo "Case release_compare_good: passed as expected"
	@while read name record reports expected; do \
		log=$(RELEASE_CASES)/$$name.log; \
		echo "Case release_compare_$$name: expecting FAIL $$expected"; \
		if $(RELEASE_COMPARE) --record $$record --reports $(RELEASE_CASES)/$$reports > $$log 2>&1; then \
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
		"unparsed tests/cases/release_compare_unparsed.csv good tests/cases/release_compare_unparsed.csv line 4: unparsed line" \
		"missing $(RELEASE_CASE_RECORD) missing rast_tile: no report.json in")
