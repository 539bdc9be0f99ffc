# Simulation model test of the 256x256 list SRAM

SRAM_MODEL := sim/fakeram7_256x256.v
SRAM_MODEL_TEST := tb/models/fakeram7_256x256_tb.sv
SRAM_MODEL_DIR := build/sram-model

include tools/simulate.mk

.PHONY: sram-model test-sram-model

# Run the test on a model: $(1) model, $(2) output folder, with the exit code in $$code
define sram_model_run
for file in $(1) $(SRAM_MODEL_TEST); do \
	[ -f $$file ] || { echo "$@: FAIL, $$file is missing"; exit 1; }; \
done; \
mkdir -p $(2); \
code=0; \
$(call simulate,fakeram7_256x256_tb,$(1) $(SRAM_MODEL_TEST),$(2)/cache,) > $(2)/test.log 2>&1 || code=$$?
endef

# The model passes only with exit 0, MODEL PASS and no MODEL FAIL
sram-model:
	@echo "sram-model: testing $(SRAM_MODEL)"
	@$(call sram_model_run,$(SRAM_MODEL),$(SRAM_MODEL_DIR)/good); \
	grep -E "^(MODEL|fakeram7_256x256_tb:)" $(SRAM_MODEL_DIR)/good/test.log || true; \
	if [ $$code -ne 0 ] || grep -q "^MODEL FAIL" $(SRAM_MODEL_DIR)/good/test.log \
			|| ! grep -q "^MODEL PASS" $(SRAM_MODEL_DIR)/good/test.log; then \
		echo "sram-model: FAIL (exit $$code, log in $(SRAM_MODEL_DIR)/good/test.log)"; \
		exit 1; \
	fi; \
	echo "sram-model: PASS"

# Expect the test to fail on a bad copy of the model: $(1) case name, $(2) the reason it must print
# A copy that the script leaves equal to the model is an error, since the case would test nothing.
define sram_model_bad_case
echo "test-sram-model: $(1): expecting '$(2)'"; \
rm -rf $(SRAM_MODEL_DIR)/bad_$(1); \
mkdir -p $(SRAM_MODEL_DIR)/bad_$(1); \
copy=$(SRAM_MODEL_DIR)/bad_$(1)/fakeram7_256x256.v; \
cp $(SRAM_MODEL) $$copy; \
if [ -f tests/cases/sram_model_$(1).sed ]; then \
	sed -i -f tests/cases/sram_model_$(1).sed $$copy; \
elif [ -f tests/cases/sram_model_$(1).patch ]; then \
	patch -s $$copy < tests/cases/sram_model_$(1).patch \
		|| { echo "test-sram-model: $(1): the patch does not apply"; exit 1; }; \
else \
	echo "test-sram-model: $(1): no script tests/cases/sram_model_$(1).sed or .patch"; \
	exit 1; \
fi; \
if cmp -s $(SRAM_MODEL) $$copy; then \
	echo "test-sram-model: $(1): the script left the model unchanged"; \
	exit 1; \
fi; \
$(call sram_model_run,$$copy,$(SRAM_MODEL_DIR)/bad_$(1)); \
log=$(SRAM_MODEL_DIR)/bad_$(1)/test.log; \
if [ $$code -eq 0 ] || grep -q "^MODEL PASS" $$log; then \
	echo "test-sram-model: $(1): the test passed a bad model (log in $$log)"; \
	exit 1; \
fi; \
reasons=$$(grep -c "^MODEL FAIL" $$log || true); \
if [ "$$reasons" != 1 ] || ! grep -Eq "^MODEL FAIL: $(2)" $$log; then \
	grep "^MODEL FAIL" $$log || true; \
	echo "test-sram-model: $(1): the test failed, but not with 'MODEL FAIL: $(2)' alone (exit $$code, log in $$log)"; \
	exit 1; \
fi; \
grep "^MODEL FAIL" $$log; \
echo "test-sram-model: $(1): failed as expected"
endef

# A write that also lands at another address, read data that change on an edge without an access,
# and read data one access late
test-sram-model:
	@$(call sram_model_bad_case,stray_write,a write to address [0-9]+ also changed address [0-9]+)
	@$(call sram_model_bad_case,read_without_access,read data changed without a read)
	@$(call sram_model_bad_case,late_output,read data one cycle late)
	@echo "test-sram-model: PASS, every bad model failed for its own reason"
