# release 2.1's RTL: release 2.0's rtl/ copied into the build folder with the patch applied
ECO_PATCH := eco/scan-capture.patch
ECO_RTL_DIR := $(BUILD)/eco_rtl
ECO_DESIGN := $(ECO_RTL_DIR)/design-$(VARIANT).json
ECO_SYNTH_DIR := $(BUILD)/eco_synth
ECO_RTL_INPUTS := $(ECO_PATCH) design-$(VARIANT).json flow/eco_design.py $(sort $(wildcard rtl/*))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_DIR)/rce.v

$(ECO_RTL_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A hunk that needs fuzz is rejected, and any rejected hunk fails the copy.
$(ECO_DESIGN): $(ECO_RTL_DIR)/inputs.sha256
	rm -rf $(ECO_RTL_DIR)/rtl $@
	cp -r rtl $(ECO_RTL_DIR)/rtl
	patch -d $(ECO_RTL_DIR) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < $(ECO_PATCH) > $(ECO_RTL_DIR)/patch.log 2>&1 || { cat $(ECO_RTL_DIR)/patch.log; rm -rf $(ECO_RTL_DIR)/rtl; exit 1; }
	python3 flow/eco_design.py design-$(VARIANT).json $(ECO_RTL_DIR)/rtl --out $@

$(eval $(call synth_rules,$(ECO_DESIGN),$(ECO_SYNTH_DIR)))
