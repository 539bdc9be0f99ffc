# Four-state check of the control outputs after reset

XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= rtl
XCHECK_SOURCES = $(sort $(wildcard $(XCHECK_RTL)/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
	sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.sv tb/haro_rast_tb.sv

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: four-state run of the bench, +test=xcheck, sources from $(XCHECK_RTL)"
	@poppy sim $(XCHECK_SOURCES) --top haro_rast_tb --timescale 1ns/1ps --threads 4 --seed 1 \
		--cache $(XCHECK_DIR)/cache +test=xcheck +period_ns=0.833 > $(XCHECK_DIR)/xcheck.log 2>&1; \
	code=$$?; \
	grep -E "^(\[|BENCH|FIGURE)" $(XCHECK_DIR)/xcheck.log || true; \
	if [ $$code -ne 0 ] || grep -q "BENCH FAIL" $(XCHECK_DIR)/xcheck.log \
			|| ! grep -qx "BENCH PASS" $(XCHECK_DIR)/xcheck.log; then \
		echo "xcheck: FAIL (log in $(XCHECK_DIR)/xcheck.log)"; \
		exit 1; \
	fi; \
	echo "xcheck: PASS"
