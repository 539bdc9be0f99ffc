# Tool commands

THREADS := 8
SDC_HELPER_DIR := /opt/signoff

# Synthesis: $(call synthesize,THREADS)
synthesize = gatesyn tools/synth.tcl $(1)

# Layout: $(call layout,SCRIPT)
layout = laypnr -threads $(THREADS) -no_splash -exit $(1)

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Equivalence of a netlist with the RTL, settings in EQUIV_* variables
prove_equivalence = THREADS=$(THREADS) tools/equiv.sh

# Versions for the build stamps and the run records
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# Tools that the project needs
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null 2>&1 || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tool-check: gatesyn, laypnr, poppy and eqcheck found"

# Timer settings of the project's own timing checks
TIMER_SETTINGS := tools/timer.tcl
