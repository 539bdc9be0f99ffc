# Simulator runs of a bench

# Run a bench: $(call simulate,TOP,SOURCES,CACHE_DIR,PLUSARGS)
# The run is pinned to SIMULATE_THREADS threads and seed 1, so it repeats exactly.
SIMULATE_THREADS ?= 4
simulate = $(SIMULATOR) sim $(2) --top $(1) --timescale 1ns/1ps --threads $(SIMULATE_THREADS) --seed 1 \
	--cache $(3) $(4)
