# Four-state check of the control outputs after reset

XCHECK_DIR ?= build/xcheck
XCHECK_RTL ?= rtl
XCHECK_PART ?= haro_rast

# Sources of each part
# The compact part reads its own list buffer in place of the standard one, and the model of its
# 256x256 list macros beside the 256x128's.
xcheck_rtl_haro_rast = $(filter-out %_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv)))
xcheck_rtl_haro_rast_c = $(filter-out %_pkg.sv $(XCHECK_RTL)/list_buf.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
	$(XCHECK_RTL)/compact/list_buf.sv
xcheck_models_haro_rast := sim/fakeram_256x128.v
xcheck_models_haro_rast_c := sim/fakeram_256x128.v sim/fakeram7_256x256.v
XCHECK_SOURCES = $(sort $(wildcard $(XCHECK_RTL)/*_pkg.sv)) $(xcheck_rtl_$(XCHECK_PART)) \
	$(xcheck_models_$(XCHECK_PART)) sim/ICGx1_ASAP7_75t_R.sv tb/haro_rast_tb.sv

.PHONY: xcheck
xcheck:
	@test -n "$(xcheck_models_$(XCHECK_PART))" || { echo "xcheck: FAIL no sources for the part $(XCHECK_PART)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@echo "xcheck: four-state run of the bench, +test=xcheck, sources from $(XCHECK_RTL)$(if $(filter-out haro_rast,$(XCHECK_PART)), for $(XCHECK_PART))"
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
