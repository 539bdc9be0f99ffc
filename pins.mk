# Top pins against release 1.1

PINS_OUT := build/pins
PINS_SCRIPT := scripts/compare_pins.py
PINS_REFERENCE := tests/cases/haro_rast_pins_release_1.1.txt
PINS_LEF ?= build/haro_rast/abstract/haro_rast.lef
PINS_RELEASE_REPO ?= build/release-1.1/repo
PINS_RELEASE_LEF ?= $(PINS_RELEASE_REPO)/build/haro_rast_eco/abstract/haro_rast.lef
# The commit is read only from a work tree of its own, never from a checkout that holds it.
PINS_RELEASE_COMMIT ?= $(shell cd -P $(PINS_RELEASE_REPO) 2>/dev/null && \
	[ "$$(git rev-parse --show-toplevel 2>/dev/null)" = "$$(pwd -P)" ] && git rev-parse --short=7 HEAD)
PINS_CASES := $(sort $(wildcard tests/cases/pins_*.sed))

.PHONY: check-pins pins-reference test-check-pins

# Compare the top's LEF with release 1.1's outline and pins
# The LEF is read as it stands; make top-views writes it from the final top.
check-pins:
	@mkdir -p $(PINS_OUT)
	@echo "check-pins: $(PINS_LEF) against $(PINS_REFERENCE)"
	python3 $(PINS_SCRIPT) --lef $(PINS_LEF) --reference $(PINS_REFERENCE) 2>&1 | tee $(PINS_OUT)/check-pins.log

# Write the reference table from release 1.1's top LEF in its work tree
pins-reference:
	@test -f $(PINS_RELEASE_LEF) || \
		{ echo "pins-reference: FAIL release 1.1's top LEF $(PINS_RELEASE_LEF) is missing; make releases builds it"; exit 1; }
	@test -n "$(PINS_RELEASE_COMMIT)" || \
		{ echo "pins-reference: FAIL $(PINS_RELEASE_REPO) is not a git work tree, so the release commit is unknown"; exit 1; }
	python3 $(PINS_SCRIPT) --lef $(PINS_RELEASE_LEF) --reference $(PINS_REFERENCE) --write \
		--source "the top LEF of release 1.1 (commit $(PINS_RELEASE_COMMIT))"

# Show the check failing on each bad LEF, for the reason that the case names
# Each case edits release 1.1's own LEF, which must pass first; the check must then fail on
# the case's reason and on no other.
test-check-pins:
	@test -f $(PINS_RELEASE_LEF) || \
		{ echo "test-check-pins: FAIL release 1.1's top LEF $(PINS_RELEASE_LEF) is missing; make releases builds it"; exit 1; }
	@mkdir -p $(PINS_OUT)/cases
	@echo "Case release: expecting PASS on release 1.1's own LEF"
	@python3 $(PINS_SCRIPT) --lef $(PINS_RELEASE_LEF) --reference $(PINS_REFERENCE) > $(PINS_OUT)/cases/release.log 2>&1 || \
		{ echo "Case release: the check failed on the LEF that the reference comes from"; cat $(PINS_OUT)/cases/release.log; exit 1; }
	@echo "Case release: passed as expected"
	@for case in $(PINS_CASES) missing_file; do \
		name=$$(basename $$case .sed); \
		lef=$(PINS_OUT)/cases/$$name.lef; \
		if [ $$case = missing_file ]; then \
			expected=file; rm -f $$lef; \
		else \
			expected=$$(sed -n 's/^# Fails: //p' $$case); \
			sed -f $$case $(PINS_RELEASE_LEF) > $$lef; \
			if cmp -s $$lef $(PINS_RELEASE_LEF); then echo "Case $$name: the edit changed nothing"; exit 1; fi; \
		fi; \
		echo "Case $$name: expecting FAIL $$expected"; \
		if python3 $(PINS_SCRIPT) --lef $$lef --reference $(PINS_REFERENCE) > $(PINS_OUT)/cases/$$name.log 2>&1; then \
			echo "Case $$name: the check passed a bad LEF"; exit 1; \
		fi; \
		reasons=$$(sed -n 's/^compare_pins: FAIL \([a-z]*\) .*/\1/p' $(PINS_OUT)/cases/$$name.log | sort -u | xargs); \
		if [ "$$reasons" != "$$expected" ]; then \
			echo "Case $$name: the check failed on '$$reasons', not on $$expected"; cat $(PINS_OUT)/cases/$$name.log; exit 1; \
		fi; \
		grep "^compare_pins: FAIL" $(PINS_OUT)/cases/$$name.log | head -2; \
		echo "Case $$name: failed as expected"; \
	done
