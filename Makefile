VARIANT ?= base
BUILD := build/rce-$(VARIANT)
THREADS ?= 4

# the one-lane revisions and the two-lane derivative, each with its own limits
ONE_LANE_REVISIONS := base mitigation
DUAL_REVISIONS := dual-base dual-mitigation
ifneq ($(filter $(VARIANT),$(DUAL_REVISIONS)),)
SIGNOFF_CONFIG := signoff/rce-dual.toml
else
SIGNOFF_CONFIG := signoff/rce.toml
endif

.PHONY: all model

all: place

include tools/tools.mk
include flow/flow.mk
include tests/gate/gate.mk
include tests/registers/registers.mk
include tb/bench.mk
include tests/gating/gating.mk
include flow/targets.mk
include tests/issue/issue.mk
include flow/model_compare.mk
include flow/handoff_checks.mk
include flow/power.mk
include flow/clock_checks.mk
include flow/path_groups.mk
include flow/trials/clock_plan.mk

model:
	$(MAKE) -C model/murphi all

# sign-off of the sources: lock, design, bench, coverage and mutants
.PHONY: bench test ci ci-revision

bench:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

test: $(BUILD)/place/rce.def
	python3 -m pytest -q tests

REVISIONS ?= $(ONE_LANE_REVISIONS) $(DUAL_REVISIONS)

# checks of every landing, every revision side by side with THREADS each, then the Python tests.
# The issue unit test needs two lanes, so only the two-lane levels run it.
CI_DUAL_STEPS := issue-test
CI_STEPS := $(strip bench memory-reset-rtl reset-skew status-set status-set-fault $(if $(filter $(VARIANT),$(DUAL_REVISIONS)),$(CI_DUAL_STEPS)) place equivalence early check-floorplan)

# The status of a pipeline is that of sed, so each revision writes its own exit code to
# ci.status, and a missing one fails.
ci:
	@for revision in $(REVISIONS); do mkdir -p build/rce-$$revision; rm -f build/rce-$$revision/ci.status; done
	@for revision in $(REVISIONS); do \
	  { $(MAKE) --no-print-directory ci-revision VARIANT=$$revision BUILD=build/rce-$$revision THREADS=$(THREADS) 2>&1; \
	    echo $$? > build/rce-$$revision/ci.status; } \
	  | tee build/rce-$$revision/ci.log | sed -u "s/^/$$revision | /" & \
	done; \
	wait
	@failed=""; \
	for revision in $(REVISIONS); do \
	  status=$$(cat build/rce-$$revision/ci.status 2>/dev/null); \
	  if [ "$$status" != 0 ]; then \
	    failed="$$failed $$revision"; \
	    echo "make ci, $$revision: failed (exit $${status:-unknown}), last lines of build/rce-$$revision/ci.log:"; \
	    tail -n 30 build/rce-$$revision/ci.log; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci: failed in:$$failed"; exit 1; fi; \
	echo "make ci: $(CI_STEPS) passed in $(REVISIONS)$(if $(filter $(DUAL_REVISIONS),$(REVISIONS)),$(comma) $(CI_DUAL_STEPS) in $(filter $(DUAL_REVISIONS),$(REVISIONS)))"
	@$(MAKE) --no-print-directory test VARIANT=base BUILD=build/rce-base

# one revision, step by step; the first failure ends it and is named
ci-revision:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step || { echo "make ci, $(VARIANT): $$step failed"; exit 1; }; \
	  echo "make ci, $(VARIANT): $$step passed, $$(($$(date +%s) - start)) s"; \
	done

# every stage to GDS, the sign-off command and the project's own checks, the revisions side
# by side with THREADS each. Each revision's outputs go to $(BUILD)/checks/, its console to
# signoff.log there, and its exit code to signoff.status, whose absence fails.
.PHONY: signoff signoff-revision release release-revision handoff

CHECKS_DIR := $(BUILD)/checks
SIGNOFF_FLAGS ?=
# capture observes the clock gates' enables, a core reset leaves the parameter and window
# memory pins still between clk edges and makes no refused write, STATUS shows the set of the
# pass under way, and scan_out is low while scan_en is low
LEVEL_CHECKS := capture-faults memory-reset reset-skew status-set
LEVEL_DESIGN_VARS := SCAN_OUT_ENABLE=scan_en

# revisions side by side, as many at a time as THREADS leaves room for on the machine's cores:
# target, log name
PARALLEL = $(shell cores=$$(nproc); runs=$$((cores / $(THREADS))); echo $$((runs > 0 ? runs : 1)))

define each_revision
	@for revision in $(REVISIONS); do mkdir -p build/rce-$$revision/checks; rm -f build/rce-$$revision/checks/$(2).status; done
	@printf '%s\n' $(REVISIONS) | xargs -P $(PARALLEL) -I '{}' $(MAKE) --no-print-directory one-revision \
	  ONE_TARGET=$(1) ONE_LOG=$(2) ONE_REVISION='{}' THREADS=$(THREADS)
	@failed=""; \
	for revision in $(REVISIONS); do \
	  status=$$(cat build/rce-$$revision/checks/$(2).status 2>/dev/null); \
	  if [ "$$status" != 0 ]; then failed="$$failed $$revision"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@: failed in:$$failed, see build/rce-*/checks/$(2).log"; exit 1; fi; \
	echo "make $@: no check failed in $(REVISIONS); open items, if any, are named on their levels' lines"
endef

# The status of a pipeline is that of sed, so the target's own exit code goes to a file.
.PHONY: one-revision
one-revision:
	@{ $(MAKE) --no-print-directory $(ONE_TARGET) VARIANT=$(ONE_REVISION) BUILD=build/rce-$(ONE_REVISION) \
	    THREADS=$(THREADS) 2>&1; echo $$? > build/rce-$(ONE_REVISION)/checks/$(ONE_LOG).status; } \
	  | tee build/rce-$(ONE_REVISION)/checks/$(ONE_LOG).log | sed -u "s/^/$(ONE_REVISION) | /"

# The layouts are built first at the thread count of the release runs, since the router's
# result follows the count, then judged at THREADS.
LAYOUT_THREADS := 6

signoff:
	$(MAKE) --no-print-directory layouts THREADS=$(LAYOUT_THREADS)
	$(call each_revision,signoff-revision,signoff)

.PHONY: layouts layout-revision
layouts:
	$(call each_revision,layout-revision,layouts)

layout-revision: final views

# one revision; each check runs, its output is kept, and any failure fails the target but one
# that signoff/pending lists under CHECK@LEVEL, which stays open, as the sign-off command
# treats its own pending items
signoff-revision: final views
	@mkdir -p $(CHECKS_DIR); failed=""; \
	{ signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1; echo $$? > $(CHECKS_DIR)/command.status; } \
	  | tee $(CHECKS_DIR)/command.txt; \
	test "$$(cat $(CHECKS_DIR)/command.status)" = 0 || failed="$$failed signoff"; \
	for check in scan-sim xprop-sim; do \
	  $(MAKE) --no-print-directory $$check GATE_NETLIST=$(BUILD)/final/rce.v GATE_DIR=$(BUILD)/gate-final \
	    $(LEVEL_DESIGN_VARS) > $(CHECKS_DIR)/$$check.txt 2>&1; \
	  echo $$? > $(CHECKS_DIR)/$$check.status; \
	  cat $(CHECKS_DIR)/$$check.txt; \
	done; \
	for check in latency-bound utilization-skew check-floorplan clock-crossings $(LEVEL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOORPLAN_DEF=$(BUILD)/final/rce.def \
	    EQUIVALENCE_NETLIST=$(BUILD)/final/rce.v $(LEVEL_DESIGN_VARS) > $(CHECKS_DIR)/$$check.txt 2>&1; \
	  echo $$? > $(CHECKS_DIR)/$$check.status; \
	  cat $(CHECKS_DIR)/$$check.txt; \
	done; \
	open=""; \
	for check in scan-sim xprop-sim latency-bound utilization-skew check-floorplan clock-crossings $(LEVEL_CHECKS); do \
	  test "$$(cat $(CHECKS_DIR)/$$check.status)" = 0 && continue; \
	  if grep -q "^$$check@$(VARIANT) " signoff/pending; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff, $(VARIANT): failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "make signoff, $(VARIANT): open in signoff/pending:$$open; every other check passed"; \
	else echo "make signoff, $(VARIANT): every check passed"; fi

# release: the whole sign-off, then the command's release bars and the hand-off package of
# each revision. The release run's report is the one that the package carries.
release: signoff
	$(call each_revision,release-revision,release)

release-revision:
	$(MAKE) --no-print-directory signoff-revision SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff

# hand-off package of one revision from its last full sign-off run
HANDOFF_DIR := $(BUILD)/handoff
SIGNOFF_REPORT_DIR := build/signoff/rce-$(VARIANT)

handoff: final views
	python3 flow/handoff.py --variant $(VARIANT) --build $(BUILD) --report $(SIGNOFF_REPORT_DIR) \
	  --checks $(CHECKS_DIR) --out $(HANDOFF_DIR)
