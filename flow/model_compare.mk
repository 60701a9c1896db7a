# Liberty models against the flat routed netlist with its SPEF, one session a view and corner
MODEL_COMPARE_DIR := $(BUILD)/model_compare
MODEL_COMPARE_CORNERS := slow typ fast
MODEL_COMPARE_SDC := constraints/rce_func.sdc
MODEL_COMPARE_SCRIPTS := flow/model_compare.tcl flow/model_compare.py flow/model_wrapper.py flow/corners.tcl flow/libraries.tcl flow/config.tcl
# Limits on the difference of the model from the flat netlist. With the outputs limited
# in the model, both revisions came within 11 ps on either side at all three corners.
MODEL_PESSIMISM ?= 0.060
MODEL_OPTIMISM ?= 0.020

.PHONY: model-compare model-compare-damaged

# view, corner, Liberty model and directory, as make or shell words
MODEL_SESSION = $(FLOW_ENV) THREADS=$(THREADS) STAGE=model_compare VIEWS_DIR=$(BUILD)/views \
	  COMPARE_VIEW=$(1) COMPARE_CORNER=$(2) MODEL_LIB=$(3) WRAPPER=$(MODEL_COMPARE_DIR)/rce_top.v \
	  COMPARE_CSV=$(4)/$(1)_$(2).csv $(PNR) flow/run.tcl < /dev/null > $(4)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(4)/$(1)_$(2).log; echo "model-compare: the $(1) session at $(2) failed"; exit 1; }

model-compare: $(VIEWS) $(MODEL_COMPARE_SCRIPTS) $(MODEL_COMPARE_SDC)
	rm -rf $(MODEL_COMPARE_DIR)
	mkdir -p $(MODEL_COMPARE_DIR)
	python3 flow/model_wrapper.py --netlist $(BUILD)/views/rce.v --module rce --top rce_top -o $(MODEL_COMPARE_DIR)/rce_top.v
	@for corner in $(MODEL_COMPARE_CORNERS); do \
	  $(call MODEL_SESSION,flat,$$corner,none,$(MODEL_COMPARE_DIR)); \
	  $(call MODEL_SESSION,model,$$corner,$(BUILD)/views/rce_$$corner.lib,$(MODEL_COMPARE_DIR)); \
	  echo "model-compare: $(VARIANT) $$corner timed in both views"; \
	done
	python3 flow/model_compare.py --netlist $(BUILD)/views/rce.v --dir $(MODEL_COMPARE_DIR) \
	  --corners $(MODEL_COMPARE_CORNERS) --pessimism $(MODEL_PESSIMISM) --optimism $(MODEL_OPTIMISM) --label $(VARIANT)

# The check must fail on a model whose setup arc at adc_data[0] is 0.5 ns too large, and
# this target passes only when it does and names that port.
MODEL_DAMAGED_DIR := $(MODEL_COMPARE_DIR)/damaged

model-compare-damaged: $(VIEWS) $(MODEL_COMPARE_SCRIPTS) tests/cases/damage_model.py
	rm -rf $(MODEL_DAMAGED_DIR)
	mkdir -p $(MODEL_DAMAGED_DIR)
	python3 flow/model_wrapper.py --netlist $(BUILD)/views/rce.v --module rce --top rce_top -o $(MODEL_COMPARE_DIR)/rce_top.v
	python3 tests/cases/damage_model.py --pin 'adc_data[0]' --shift 0.5 $(BUILD)/views/rce_slow.lib $(MODEL_DAMAGED_DIR)/rce_slow.lib
	$(call MODEL_SESSION,flat,slow,none,$(MODEL_DAMAGED_DIR))
	$(call MODEL_SESSION,model,slow,$(MODEL_DAMAGED_DIR)/rce_slow.lib,$(MODEL_DAMAGED_DIR))
	@if python3 flow/model_compare.py --netlist $(BUILD)/views/rce.v --dir $(MODEL_DAMAGED_DIR) \
	  --corners slow --pessimism $(MODEL_PESSIMISM) --optimism $(MODEL_OPTIMISM) --label "$(VARIANT), damaged" > $(MODEL_DAMAGED_DIR)/compare.log; then \
	  cat $(MODEL_DAMAGED_DIR)/compare.log; echo "model-compare-damaged: the damaged model passed"; exit 1; fi
	@grep '^FAIL' $(MODEL_DAMAGED_DIR)/compare.log
	@grep -q '^FAIL slow: adc_data\[0\] setup' $(MODEL_DAMAGED_DIR)/compare.log \
	  || { echo "model-compare-damaged: the failure does not name adc_data[0]"; exit 1; }
	@echo "model-compare-damaged: the damaged model failed as it must"
