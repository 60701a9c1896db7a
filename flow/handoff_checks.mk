# the hand-off views tried as the chip's integration would use them
.PHONY: abstract-trial abstract-trial-bad abstract-trial-strap density views-capacitance

# abstract in a scratch top level, and its coverage of the routed layout
TRIAL_DIR := $(BUILD)/abstract_trial
TRIAL_LEF ?= $(BUILD)/views/rce.lef
TRIAL_ENV = $(FLOW_ENV) THREADS=$(THREADS) RESULTS_DIR=$(TRIAL_DIR) ABSTRACT_LEF=$(TRIAL_LEF) \
  PORT_NETLIST=$(BUILD)/views/rce.v LAYOUT_DEF=$(BUILD)/final/rce.def

abstract-trial: $(BUILD)/views/rce.lef $(BUILD)/views/rce.v $(BUILD)/final/rce.def $(BUILD)/final/rce.odb \
    flow/abstract_trial.tcl flow/abstract_cover.tcl flow/config.tcl
	@mkdir -p $(TRIAL_DIR)
	@rm -f $(TRIAL_DIR)/trial.txt $(TRIAL_DIR)/cover.txt
	@$(TRIAL_ENV) STAGE=abstract_trial $(PNR) flow/run.tcl < /dev/null > $(TRIAL_DIR)/trial.log 2>&1; \
	trial=$$?; \
	$(TRIAL_ENV) STAGE=abstract_cover INPUT_DB=$(BUILD)/final/rce.odb $(PNR) flow/run.tcl < /dev/null > $(TRIAL_DIR)/cover.log 2>&1; \
	cover=$$?; \
	cat $(TRIAL_DIR)/trial.txt $(TRIAL_DIR)/cover.txt 2>/dev/null | tee $(TRIAL_DIR)/report.txt; \
	test $$trial -eq 0 || { echo "abstract-trial, $(VARIANT): the scratch top failed (exit $$trial), see $(TRIAL_DIR)/trial.log"; exit 1; }; \
	test $$cover -eq 0 || { echo "abstract-trial, $(VARIANT): the coverage check failed (exit $$cover), see $(TRIAL_DIR)/cover.log"; exit 1; }; \
	echo "abstract-trial, $(VARIANT): every item passed"

# A hand-written abstract with an ADC pin on the south edge, a shape on TopMetal2 and
# two supply straps must fail exactly those items and the cover of the TopMetal1 straps,
# while its outline passes.
BAD_LEF := tests/cases/abstract_bad.lef
BAD_DIR := $(BUILD)/abstract_trial_bad
BAD_ENV = $(FLOW_ENV) THREADS=$(THREADS) RESULTS_DIR=$(BAD_DIR) ABSTRACT_LEF=$(BAD_LEF) \
  PORT_NETLIST=$(BUILD)/views/rce.v LAYOUT_DEF=$(BUILD)/final/rce.def

abstract-trial-bad: $(BAD_LEF) $(BUILD)/views/rce.v $(BUILD)/final/rce.def $(BUILD)/final/rce.odb \
    flow/abstract_trial.tcl flow/abstract_cover.tcl
	@mkdir -p $(BAD_DIR)
	@rm -f $(BAD_DIR)/trial.txt $(BAD_DIR)/cover.txt
	@$(BAD_ENV) STAGE=abstract_trial $(PNR) flow/run.tcl < /dev/null > $(BAD_DIR)/trial.log 2>&1; \
	trial=$$?; \
	$(BAD_ENV) STAGE=abstract_cover INPUT_DB=$(BUILD)/final/rce.odb $(PNR) flow/run.tcl < /dev/null > $(BAD_DIR)/cover.log 2>&1; \
	cover=$$?; \
	cat $(BAD_DIR)/trial.txt $(BAD_DIR)/cover.txt; \
	test $$trial -ne 0 -a $$cover -ne 0 || { echo "abstract-trial-bad: the bad abstract passed"; exit 1; }; \
	for item in 'FAIL pins adc: side' 'FAIL topmetal2' 'FAIL cover TopMetal1' 'PASS size'; do \
	  grep -q "^$$item" $(BAD_DIR)/trial.txt $(BAD_DIR)/cover.txt || { echo "abstract-trial-bad: no line '$$item'"; exit 1; }; \
	done; \
	echo "abstract-trial-bad: the bad abstract failed as expected"

# The abstract with its last TopMetal1 strap taken out must fail the trial's strap count,
# and that item alone, since the other straps keep their pitch.
STRAP_DIR := $(BUILD)/abstract_trial_strap
STRAP_LEF := $(STRAP_DIR)/rce_strap_removed.lef
STRAP_ENV = $(FLOW_ENV) THREADS=$(THREADS) RESULTS_DIR=$(STRAP_DIR) ABSTRACT_LEF=$(STRAP_LEF) \
  PORT_NETLIST=$(BUILD)/views/rce.v LAYOUT_DEF=$(BUILD)/final/rce.def

abstract-trial-strap: $(BUILD)/views/rce.lef $(BUILD)/views/rce.v $(BUILD)/final/rce.def \
    flow/abstract_trial.tcl flow/abstract_remove_strap.py flow/config.tcl
	@mkdir -p $(STRAP_DIR)
	@rm -f $(STRAP_DIR)/trial.txt $(STRAP_LEF)
	python3 flow/abstract_remove_strap.py --lef $(BUILD)/views/rce.lef --layer TopMetal1 -o $(STRAP_LEF)
	@$(STRAP_ENV) STAGE=abstract_trial $(PNR) flow/run.tcl < /dev/null > $(STRAP_DIR)/trial.log 2>&1; \
	trial=$$?; \
	test -s $(STRAP_DIR)/trial.txt || { echo "abstract-trial-strap: the trial wrote no report, see $(STRAP_DIR)/trial.log"; exit 1; }; \
	grep -E '^(FAIL|abstract-trial:)' $(STRAP_DIR)/trial.txt; \
	test $$trial -ne 0 || { echo "abstract-trial-strap: the abstract without a strap passed"; exit 1; }; \
	test "$$(grep -c '^FAIL' $(STRAP_DIR)/trial.txt)" = 1 || { echo "abstract-trial-strap: other items failed too"; exit 1; }; \
	grep -q '^FAIL supply straps: ' $(STRAP_DIR)/trial.txt || { echo "abstract-trial-strap: the strap count did not fail"; exit 1; }; \
	echo "abstract-trial-strap: the strap count failed, and no other item"

# kit's density rules on the block's GDS, which has no fill, in a folder of their own
# Failing rules are information for the chip's fill. Only a run that does not finish,
# or a figure that cannot be read, fails the target.
DENSITY_DIR := $(BUILD)/density
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_TIMEOUT := 1800

density: $(BUILD)/final/rce.gds flow/density_report.py
	@test -n "$(PYTHON_EXE)" || { echo "density: PYTHON_EXE is not set"; exit 1; }
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	@timeout $(DENSITY_TIMEOUT) $(PYTHON_EXE) $(DENSITY_DECK) --path=$(abspath $<) --topcell=rce \
	  --run_dir=$(abspath $(DENSITY_DIR))/run --density_only --density_thr=$(THREADS) --mp=1 \
	  < /dev/null > $(DENSITY_DIR)/density.log 2>&1; \
	python3 flow/density_report.py --log $(DENSITY_DIR)/density.log --run-dir $(DENSITY_DIR)/run \
	  --status $$? --out $(DENSITY_DIR)/density.txt

# wire capacitance of each corner's SPEF against a sign-off run that judged the same final DEF
CAPACITANCE_REPORT ?= build/signoff/rce-$(VARIANT)/report.json

views-capacitance: $(VIEWS) $(BUILD)/final/rce.def flow/spef_capacitance.py
	python3 flow/spef_capacitance.py $(foreach corner,$(VIEW_CORNERS),--spef $(corner)=$(BUILD)/views/rce_$(corner).spef) \
	  --report $(CAPACITANCE_REPORT) --def $(BUILD)/final/rce.def --label $(VARIANT)
