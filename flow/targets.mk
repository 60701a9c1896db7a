# the targets that the sign-off command does not measure
TARGETS_DIR := $(BUILD)/targets
LATENCY_BOUND ?= 20

# read issue to write-back of every sample under the locked testbench, with the banks of both
# lanes, pending writes and ingest; LATENCY_FILES takes a copy of the sources
LATENCY_TESTS ?= $(BENCH_TESTS)
LATENCY_FILES ?= $(RTL_FILES)
LANES_BUILT = $(or $(LANES),$(patsubst RCE_LANES=%,%,$(filter RCE_LANES=%,$(RTL_DEFINES))),1)

.PHONY: targets latency-bound utilization-skew

targets: latency-bound utilization-skew

latency-bound: rtl/rce_pkg.sv tests/targets/latency_bound_tb.sv tests/targets/issue_monitor_tb.sv $(LATENCY_FILES) tb/rce_tb.sv
	@mkdir -p $(TARGETS_DIR)
	@printf '%s\n' $(if $(LANES),+define+RCE_LANES=$(LANES)) $(RTL_DEFINES:%=+define+%) rtl/rce_pkg.sv tests/targets/latency_bound_tb.sv > $(TARGETS_DIR)/latency.f
	@for file in $(CELL_MODELS) $(SRAM_MODELS); do test -f $$file || { echo "$@: no $$file"; exit 1; }; done
	@printf '%s\n' $(GATE_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) $(LATENCY_FILES) tb/rce_tb.sv tests/targets/issue_monitor_tb.sv > $(TARGETS_DIR)/monitor.f
	@failed=0; samples=0; paired=0; \
	$(call SIM_RUN,$(TARGETS_DIR)/latency.f,latency_bound_tb) +bound=$(LATENCY_BOUND) > $(TARGETS_DIR)/latency.log 2>&1; \
	status=$$?; \
	grep -h '^TARGET' $(TARGETS_DIR)/latency.log; \
	if [ $$status -ne 0 ] || ! grep -q '^TARGET PASS' $(TARGETS_DIR)/latency.log; then failed=1; fi; \
	for test in $(LATENCY_TESTS); do \
	  $(call SIM_RUN,$(TARGETS_DIR)/monitor.f,issue_monitor_tb) +test=$$test +bound=$(LATENCY_BOUND) > $(TARGETS_DIR)/monitor-$$test.log 2>&1; \
	  status=$$?; \
	  count=$$(sed -n 's/^monitor: .*, samples \([0-9]*\),.*/\1/p' $(TARGETS_DIR)/monitor-$$test.log); \
	  samples=$$((samples + $${count:-0})); \
	  count=$$(sed -n 's/^monitor: .*, paired issues \([0-9]*\),.*/\1/p' $(TARGETS_DIR)/monitor-$$test.log); \
	  paired=$$((paired + $${count:-0})); \
	  if [ $$status -eq 0 ] && grep -q '^TARGET PASS' $(TARGETS_DIR)/monitor-$$test.log && ! grep -q '^BENCH FAIL' $(TARGETS_DIR)/monitor-$$test.log \
	    && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(TARGETS_DIR)/monitor-$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "test=$$test: $$(grep -h '^TARGET' $(TARGETS_DIR)/monitor-$$test.log)"; \
	  else \
	    grep -h -E '^(monitor|TARGET|BENCH)' $(TARGETS_DIR)/monitor-$$test.log | head -n 12; \
	    echo "TARGET FAIL: test=$$test (exit $$status), see $(TARGETS_DIR)/monitor-$$test.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$samples samples written back, $$paired issues of both lanes with write-back"; \
	if [ $$samples -eq 0 ]; then echo "TARGET FAIL: no run wrote a sample back"; failed=$$((failed + 1)); fi; \
	if [ $(LANES_BUILT) -eq 2 ] && [ $$paired -eq 0 ]; then echo "TARGET FAIL: no run issued both lanes"; failed=$$((failed + 1)); fi; \
	test $$failed -eq 0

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
