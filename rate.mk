# Short-list rate bench

RATE_DESIGN ?= designs/haro_rast.json
RATE_BENCH := tb/rate/haro_rast_rate_tb.sv
# Models of the design's SRAM macros, then the clock gate cell
rate_macros = $(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(RATE_DESIGN))
RATE_MODELS = $(patsubst %,sim/%.v,$(filter fakeram%,$(rate_macros))) sim/ICGx1_ASAP7_75t_R.sv
RATE_PERIOD ?= 0.833
RATE_FLOOR ?= 912
RATE_NAME ?= rate15
RATE_PLUSARGS ?=
# Another design than the standard part gets a folder of its own
RATE_DIR = build/rate/$(subst /,_,$(RTL_DIR))$(if $(filter-out designs/haro_rast.json,$(RATE_DESIGN)),_$(basename $(notdir $(RATE_DESIGN))))

include tools/simulate.mk

# Take the design's RTL list from RTL_DIR instead of rtl
rate_rtl = $(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RATE_DESIGN)))
RATE_SOURCES = $(rate_rtl) $(RATE_MODELS) $(RATE_BENCH)
RATE_MAIN_SOURCES = $(rate_rtl) $(RATE_MODELS) tb/haro_rast_tb.sv

.PHONY: rate-short rate-short-verilator test-rate-short rate-main-bench

# Judge a run: $(1) log, $(2) figure that the run must print, with the exit code in $$code
# A run passes only with exit 0, no BENCH FAIL, BENCH PASS as its last verdict and the figure printed.
define rate_judge
grep -E "^(BENCH|FIGURE|  expected|  seen)" $(1) || true; \
verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(1) | tail -n 1 || true); \
if [ $$code -ne 0 ] || grep -q "^BENCH FAIL" $(1) || [ "$$verdict" != "BENCH PASS" ] \
		|| ! grep -q "^FIGURE $(2) " $(1); then \
	echo "$@: FAIL (exit $$code, log in $(1))"; \
	exit 1; \
fi; \
echo "$@: PASS (log in $(1))"
endef

# Check that the sources are there
define rate_sources_check
for file in $(1); do \
	[ -f $$file ] || { echo "$@: FAIL, $$file is missing"; exit 1; }; \
done
endef

# Sixteen bins of 15 records in the simulator
rate-short:
	@mkdir -p $(RATE_DIR)
	@echo "rate-short: $(RATE_NAME) on $(RTL_DIR), core_clk $(RATE_PERIOD) ns, floor $(RATE_FLOOR) per mille"
	@$(call rate_sources_check,$(RATE_DESIGN) $(RATE_SOURCES))
	@code=0; \
	$(call simulate,haro_rast_rate_tb,$(RATE_SOURCES),$(RATE_DIR)/cache,+period_ns=$(RATE_PERIOD) \
		+rate_floor=$(RATE_FLOOR) $(RATE_PLUSARGS)) > $(RATE_DIR)/$(RATE_NAME).log 2>&1 || code=$$?; \
	$(call rate_judge,$(RATE_DIR)/$(RATE_NAME).log,pair_rate_permille)

# The same run built with Verilator, as sign-off builds benches
rate-short-verilator:
	@mkdir -p $(RATE_DIR)/verilator
	@echo "rate-short-verilator: building the bench on $(RTL_DIR)"
	@$(call rate_sources_check,$(RATE_DESIGN) $(RATE_SOURCES))
	@verilator --binary --timing -j $(SIMULATE_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--top-module haro_rast_rate_tb --Mdir $(RATE_DIR)/verilator -o haro_rast_rate_tb $(RATE_SOURCES) \
		> $(RATE_DIR)/verilator/build.log 2>&1 \
		|| { tail -n 20 $(RATE_DIR)/verilator/build.log; echo "$@: FAIL, the build failed"; exit 1; }
	@echo "rate-short-verilator: $(RATE_NAME), core_clk $(RATE_PERIOD) ns, floor $(RATE_FLOOR) per mille"
	@code=0; \
	$(RATE_DIR)/verilator/haro_rast_rate_tb +period_ns=$(RATE_PERIOD) +rate_floor=$(RATE_FLOOR) $(RATE_PLUSARGS) \
		> $(RATE_DIR)/verilator/$(RATE_NAME).log 2>&1 || code=$$?; \
	$(call rate_judge,$(RATE_DIR)/verilator/$(RATE_NAME).log,pair_rate_permille)

# Expect a run of the bench to fail: $(1) name, $(2) make settings, $(3) the line that names the reason
define rate_expect_fail
echo "test-rate-short: $(1): expecting a failure"; \
if $(MAKE) --no-print-directory rate-short RATE_NAME=bad_$(1) $(2) > $(RATE_DIR)/bad_$(1).make.log 2>&1; then \
	echo "test-rate-short: $(1): the bench passed a bad input"; \
	exit 1; \
fi; \
if ! grep -Eq "^$(3)" $(RATE_DIR)/bad_$(1).log; then \
	echo "test-rate-short: $(1): the bench failed, but without the line '$(3)'"; \
	exit 1; \
fi; \
grep -E "^$(3)" $(RATE_DIR)/bad_$(1).log | head -n 1; \
echo "test-rate-short: $(1): failed as expected"
endef

# The bench must fail on a damaged expected file, on a floor above the rate and on a hang
test-rate-short:
	@mkdir -p $(RATE_DIR)
	@$(call rate_expect_fail,flipped,RATE_PLUSARGS=+out_file=tests/cases/rate15_flipped.out.hex,BENCH FAIL: bin 9 pixel 77 )
	@$(call rate_expect_fail,floor,RATE_FLOOR=1001,BENCH FAIL: pair rate [0-9]+ per mille is below 1001)
	@$(call rate_expect_fail,hang,RATE_PLUSARGS=+watchdog_cycles=3000,BENCH FAIL: watchdog)
	@echo "test-rate-short: PASS, every bad input failed for its own reason"

# The main testbench's 64-record workload and early termination runs at the same period
rate-main-bench:
	@mkdir -p $(RATE_DIR)/main
	@$(call rate_sources_check,$(RATE_DESIGN) $(RATE_MAIN_SOURCES))
	@echo "rate-main-bench: +test=workload on $(RTL_DIR), core_clk $(RATE_PERIOD) ns"
	@code=0; \
	$(call simulate,haro_rast_tb,$(RATE_MAIN_SOURCES),$(RATE_DIR)/main/cache,+test=workload \
		+period_ns=$(RATE_PERIOD)) > $(RATE_DIR)/main/workload.log 2>&1 || code=$$?; \
	$(call rate_judge,$(RATE_DIR)/main/workload.log,pair_rate_permille)
	@echo "rate-main-bench: +test=early on $(RTL_DIR), core_clk $(RATE_PERIOD) ns"
	@code=0; \
	$(call simulate,haro_rast_tb,$(RATE_MAIN_SOURCES),$(RATE_DIR)/main/cache,+test=early \
		+period_ns=$(RATE_PERIOD)) > $(RATE_DIR)/main/early.log 2>&1 || code=$$?; \
	$(call rate_judge,$(RATE_DIR)/main/early.log,early_time_permille)
