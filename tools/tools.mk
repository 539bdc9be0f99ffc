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

# Versions for the build stamps and the run records
tool_versions = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
