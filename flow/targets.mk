# the targets that the sign-off command does not measure
TARGETS_DIR := $(BUILD)/targets
LATENCY_BOUND ?= 20

.PHONY: targets latency-bound utilization-skew

targets: latency-bound utilization-skew

latency-bound: rtl/rce_pkg.sv tests/targets/latency_bound_tb.sv
	@mkdir -p $(TARGETS_DIR)
	@printf '%s\n' $(if $(LANES),+define+RCE_LANES=$(LANES)) $(RTL_DEFINES:%=+define+%) rtl/rce_pkg.sv tests/targets/latency_bound_tb.sv > $(TARGETS_DIR)/latency.f
	@$(call SIM_RUN,$(TARGETS_DIR)/latency.f,latency_bound_tb) +bound=$(LATENCY_BOUND) > $(TARGETS_DIR)/latency.log 2>&1; \
	status=$$?; \
	grep -h '^TARGET' $(TARGETS_DIR)/latency.log; \
	test $$status -eq 0 && grep -q '^TARGET PASS' $(TARGETS_DIR)/latency.log

# skew and insertion at the slow corner, on its own extraction (max RC)
utilization-skew: $(BUILD)/final/rce.odb $(BUILD)/views/rce_slow.spef flow/targets.tcl
	@mkdir -p $(TARGETS_DIR)
	$(FLOW_ENV) THREADS=$(THREADS) STAGE=targets RESULTS_DIR=$(TARGETS_DIR) INPUT_DB=$(BUILD)/final/rce.odb \
	  SPEF_FILE=$(BUILD)/views/rce_slow.spef \
	  $(PNR) flow/run.tcl < /dev/null > $(TARGETS_DIR)/targets.log 2>&1; \
	status=$$?; \
	cat $(TARGETS_DIR)/targets.txt 2>/dev/null; \
	test $$status -eq 0 || { grep -h 'Error' $(TARGETS_DIR)/targets.log | tail -n 3; exit 1; }

# cells, registers and clock gates of every level's synthesis against its planned size
COUNT_LEVELS ?= $(ONE_LANE_REVISIONS) $(DUAL_REVISIONS)
COUNT_FILE := build/synth_counts.txt

.PHONY: synth-counts

synth-counts: flow/synth_counts.py
	@for level in $(COUNT_LEVELS); do \
	  $(MAKE) --no-print-directory synth VARIANT=$$level BUILD=build/rce-$$level THREADS=$(THREADS) || exit 1; \
	done
	@mkdir -p $(dir $(COUNT_FILE))
	python3 flow/synth_counts.py $(foreach level,$(COUNT_LEVELS),--level $(level) build/rce-$(level)/synth) --out $(COUNT_FILE)

# feed points for the sign-off command's IR drop, at the integration notes' TopMetal2 crossings
.PHONY: power-sources

# the one-lane revisions share an outline and one file, and so do the two-lane ones
POWER_SOURCES := signoff/power_sources$(if $(filter $(VARIANT),$(DUAL_REVISIONS)),-dual).toml

power-sources: $(BUILD)/final/rce.def flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $(POWER_SOURCES)

# earliest and latest clock pins of one clock with their tree branches, on a routed layout
ARRIVALS_DEF ?= $(BUILD)/final/rce.def
ARRIVALS_SPEF ?= $(LAYOUT_DIR)/rce.spef
ARRIVALS_CLOCK ?= clk
ARRIVALS_COUNT ?= 10
ARRIVALS_DIR := $(BUILD)/clock_arrivals

.PHONY: clock-arrivals

clock-arrivals: flow/clock_arrivals.tcl
	@mkdir -p $(ARRIVALS_DIR)
	@$(FLOW_ENV) STAGE=clock_arrivals ARRIVALS_DEF=$(ARRIVALS_DEF) ARRIVALS_SPEF=$(ARRIVALS_SPEF) \
	  ARRIVALS_CLOCK=$(ARRIVALS_CLOCK) ARRIVALS_COUNT=$(ARRIVALS_COUNT) ARRIVALS_FILE=$(ARRIVALS_DIR)/$(ARRIVALS_CLOCK).tsv \
	  $(OPENROAD) -threads 1 -no_splash -exit flow/run.tcl < /dev/null > $(ARRIVALS_DIR)/$(ARRIVALS_CLOCK).log 2>&1; \
	status=$$?; \
	sed -n '/register clock pins/,$$p' $(ARRIVALS_DIR)/$(ARRIVALS_CLOCK).log; \
	test $$status -eq 0 || { grep -h 'Error' $(ARRIVALS_DIR)/$(ARRIVALS_CLOCK).log | tail -n 3; exit 1; }
